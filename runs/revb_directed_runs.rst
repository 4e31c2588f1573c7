Revision B's directed cases in the signed-off bench
===================================================

Revision B's two directed cases, the merge case of change 1 (a detection
and the sweep of its word in one slot, in every bank) and the low-count
pixels of change 2 (the lifetime table's cases and random pixels against
the reference), ran until commit f04d74a as extra benches of B's sign-off
configurations, since the bench already held the twelve runs that the
sign-off command takes. The sign-off command leaves extra benches out of a
release, so release 1.0 signed off B without them; they ran there only as
the project's own targets. This record covers the change that puts them
into the twelve runs, at commit bea8400. Revision A's bench, RTL and
design files are unchanged.

Change
------

A third bench patch of revision B, ``eco/revision_b_runs_tb.patch``, applied
after the other two, adds the plusarg ``+then=NAME``. After the run's own
test the bench drains the lanes, runs one frame without traffic, which reads
out and checks what that test left, and then runs the named directed case,
so that the case starts from empty arrays as it does alone. The watchdog
grows by the case's time, and an unknown name fails the run. Revision B's
design files carry the cases on two runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Wall time (simulator of the project's bench, this machine)
   * - ``+test=banks +rev=B +then=merge``
     - 32.7 us, 4 frames
     - 5.8 s
   * - ``+test=queues +rev=B +then=low_counts``
     - 97.5 us, 4 frames
     - 17.0 s

The low-count case needs the reset gate spacing at its first frame, so it
cannot follow ``frames``, which changes it (a trial of ``+test=frames
+then=low_counts`` failed on its gate spacing, as expected). Without the
empty frame, ``+test=banks +then=low_counts`` failed on the counts that
banks left in row 0; with it, that pairing passed too. The ``[[extra_bench]]``
tables of both B configurations were taken out.

``eco/bench_runs.py`` reads both B design files and stops unless their run
lists are equal, every run selects revision B, and each directed case rides
on exactly one run; it prints the runs that ``make bench-revb`` then runs,
followed by each directed case alone (14 runs).

Cases
-----

Each case now runs on revision B's RTL with one change undone, so that only
that change can fail it: ``bench-revb-case`` uses revision A's bank (change 1
undone, change 2 kept), ``bench-revb-invalid-case`` revision A's lifetime lane
(change 2 undone, change 1 kept). Each runs its case alone and on its
sign-off run, and every one of the four runs failed as it must::

    FAIL test=merge
    BENCH FAIL 8509000 merge: frame 2 beat 260: row 4 column 8: intensity 90 code 0, expected early 91..91 late 0..0
    FAIL test=banks,then=merge
    BENCH FAIL 8764000 banks: frame 2 beat 260: row 4 column 8: intensity 7852 code 0, expected early 7853..7853 late 0..0
    BENCH FAIL 63438000 low_counts: frame 1 beat 0: row 0 column 0: intensity 15 code 2885, expected early 10..10 late 5..5
    BENCH FAIL 2240000 queues: frame 1 beat 11: row 0 column 23: intensity 5 code 1442, expected early 4..4 late 1..1

On the banks run, the empty frame already shows the counts that banks' own
traffic lost to merges, before the merge case starts. On the queues run,
queues' own traffic already holds pixels under 16 counts. A copy of
partition B's design file without ``+then=merge`` stopped the run list, as
it must.

Sign-off
--------

Whole runs of both B configurations on the build tree at commit bea8400,
partition then top, with ``--record`` to write the new bench figures
(``bench_merges``, ``bench_low_count_pixels``, ``bench_random_valid_pixels``)
to the sign-off table; a first run without it failed only ``record`` on
those three figures. Both took 23 minutes together::

    PASS  bench        15 of 15 items passed, 202 s                 (partition B)
    PASS  mutants      2 of 2 items passed, 409 s                   (30 of 30, 20 of 20)
    SIGNOFF PASS flim_partition_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 154 s                 (top B)
    PASS  mutants      2 of 2 items passed, 780 s                   (29 of 30, 20 of 20)
    SIGNOFF PASS flim_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

figures: ``bench_merges=64 bench_low_count_pixels=229
bench_random_valid_pixels=240`` at both levels; timing, power and the
frozen figures are those of release 1.0 (top B setup +17.4 ps, hold
+11.4 ps). The top's survivor is the same mutant 7 as before (record
Surviving mutants of the sign-off mutant check). The release run that
signs these configurations off with ``--release`` is in the record
Release 1.1.
