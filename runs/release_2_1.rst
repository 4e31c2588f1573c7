Release 2.1
===========

Release 2.1 is commit 93fa013. It keeps release 2.0's layouts and adds the
push-during-pop cover to the bench of every revision, the formal decision of
which pushes during a pop each bank queue can take, the grade partition's
lane budget derived from its routed top, and the lockstep of the grade's RTL
with revision B's (run records Pushes during pops, Lane budgets derived from
the tops, and Lockstep of the grade with revision B).

It was made by one ``make -j4 signoff SIGNOFF_FLAGS=--release THREADS=4``
in a fresh clone of that commit, with ``build/`` linked to a new, empty
folder under /var/cache. The run laid out and signed off revisions A, B and
the grade, one configuration at a time, and then ran the project's own
checks on every revision, the grade's right after its sign-off, and the
lane budget derivations of A and B. It started at 15:10:53 and ended with
exit status 0 after 7,402 s (123.4 minutes) of wall time. Every final DEF
is identical to release 2.0's.

Attempts before it
------------------

Three runs from clean clones of earlier commits stopped, each on a fault of
the project's that this release fixes:

* d630911: ``flim_partition_revb`` failed sign-off's ``record`` item
  (``bench_random_valid_pixels: 253, recorded as 240``). The new cover in
  the queues run moves the random draws that revision B's low-count case
  sees after it. The bench figures of B and the grade, and the grade
  partition's setup slack, were recorded again with ``signoff --record``
  (commit 1a69340).
* 1a69340: ``flim_top`` failed ``drc``, ``lvs`` and ``record``: 5,150 cells
  and 4,679 wires of the database were missing from the GDS, and the cell
  area and setup differed from the record. ``make -j4 signoff`` had run its
  scan, equivalence and revision B checks beside the sign-off levels, and
  one of them found revision A's top out of date while the sign-off's own
  make was laying it out, so the top was laid out twice and sign-off read
  the second database with the first one's GDS. The steps of ``make
  signoff`` now run one after the other (commit 3b45f2c).
* 3b45f2c: ``flim_top_revb`` failed ``size``, ``equiv`` and ``gatesim``,
  since no step before its sign-off had synthesized revision B's top from
  the patched RTL. That netlist is now a prerequisite of the sign-off
  (commit 93fa013). The three configurations before it had passed.

Verdicts
--------

::

    SIGNOFF PASS flim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_fast: 31 passed; not applicable: antenna, rebuilt, faults

Own checks, from the run's log::

    flat timing PASS over 4 corner and mode sessions: worst setup 39.3 ps, worst hold 8.7 ps, worst lane-input hold 8.9 ps    (A and B)
    flat timing PASS over 4 corner and mode sessions: worst setup 40.3 ps, worst hold 4.3 ps, worst lane-input hold 19.6 ps   (grade)
    core clock PASS at SS: insertion 526 ps (limit 595), skew across partitions 4 ps between mean arrivals (limit 100)       (A and B)
    core clock PASS at SS: insertion 525 ps (limit 595), skew across partitions 6 ps between mean arrivals (limit 100)       (grade)
    SLVT share PASS: 1479 of 200315 cells over all levels, 0.74% (limit 25%), partitions counted 8 times                     (A and B)
    SLVT share PASS: 9201 of 201686 cells over all levels, 4.56% (limit 25%), partitions counted 8 times                     (grade)
    SCAN PASS 8 chains, longest 381 flops                                                                                   (each revision)
    SCAN PASS 16 chains, longest 3048 flops, chains 0 to 7 through u_part0 to u_part7 in order                              (each revision)
    RESET X PASS 414 core_clk and 101 ahb_hclk cycles checked                                                               (RTL and netlists, each revision)
    flim_partition: 7 passed, 0 failed; flim_top: 6 passed, 0 failed                                                        (grade's floorplan and scan targets)
    eco routing: no M1 wire on these nets                                                                                   (A, B and the grade)
    bench caught the stream stage on a registered ready in the backpressure run
    lockstep runs took 115.235 s / 12 passed, 0 failed                                                                      (make lockstep-fast)
    lockstep caught tests/cases/fast/frm_busy_late.patch in the frames run
    lockstep caught tests/cases/fast/stream_ready_registered.patch in the backpressure run
    queues run caught mutant 15 in banks 1 and 6, and the cover caught the chain left out of bank 5
    PASS lane budget at least as strict as derived from the top                                                             (grade)
    lane budget caught the grade at 415 ps
    grade tables: committed spare maps and pin orders match the layouts
    14 passed, 0 failed                                                                                                     (make bench-revb)
    lane budget of A: need 504.4 / 5.8 ps, derived 507 / 3 ps, partition at it +21.9 / +21.8 ps, top +36.1 / +16.5 ps
    lane budget of B: need 504.4 / 5.7 ps, derived 507 / 3 ps, partition at it +22.1 / +21.8 ps, top +36.2 / +16.5 ps

Equivalence: A's final netlists, B's rewired partition and top, and the
grade's final partition and top were each proved equal to their RTL
(exit 0), and both revision A cases were proved different (exit 1). Every
must-fail case of the project's checks failed as it must, and every bank of
every partition reached 216 of 216 pushes during pops in the queues runs
of all six configurations.

The landing tests at dcd10d9 (the code of this commit but for the
recorded figures and make's step order) passed 18 of 18 in 1,001 s from a
clean clone with an empty HOME, with an earlier release attempt sharing the
machine from the eighth minute.

Figures
-------

Every final DEF of the run (both levels of A, B and the grade) is
identical to release 2.0's, so the layout figures stand. The sign-off
figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition A / B / grade
     - Top A / B / grade
   * - Setup at SS
     - +57.0 / +57.0 / +23.9 ps
     - +17.1 / +17.4 / +15.7 ps
   * - Hold at FF
     - +8.8 / +8.8 / +8.6 ps
     - +11.4 / +11.4 / +11.2 ps
   * - IR drop
     - 0.17% / 0.17% / 0.19%
     - 1.02% / 1.02% / 1.04%
   * - Power
     - 32.5 / 32.5 / 33.2 mW
     - 273.0 / 272.9 / 279.8 mW
   * - Mutants caught, all and control
     - 30/30 and 20/20 in each
     - 29/30 and 20/20 in each (mutant 7)
   * - Coverage, lines and branches
     - 100% in each
     - 100% in each
   * - Revision B's directed cases
     - 64 merges; 225 pixels under 16 counts, 253 valid (B); 220 and 247
       (grade)
     - the same runs

The grade partition's setup is now on its lane inputs against the budget
derived from its top (run record Lane budgets derived from the tops); it
was +59.5 ps elsewhere in release 2.0 against the 415 ps budget. The bench
figures of B and the grade moved with the new cover in the queues run
(run record Lockstep of the grade with revision B gives the mechanism).
Every bank of every partition reached 216 of 216 pushes during pops in the
queues runs of all six configurations.
