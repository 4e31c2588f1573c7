Release 1.1
===========

Release 1.1 is commit bea8400. It differs from release 1.0 (commit 623be95)
in revision B's sign-off bench, which now carries B's two directed cases in
its twelve runs (record Revision B's directed cases in the signed-off
bench), in the hand-off folders of revision A, which now hold a manifest,
and in the protocol models, which now run on one thread in the landing
tests. No RTL, constraint or layout script of either revision changed.

It was made by one ``make -j4 signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of that commit, with ``build/`` linked to a new, empty folder under
/var/cache and every tool at four threads. The run synthesized and laid out
both levels of revision A, made revision B's partition and top by their ECO
stages on A's routed databases, ran the sign-off command with ``--release``
once on each of the four configurations, one at a time, and ran the
project's own checks on the layouts of both revisions. It started at 03:37
and ended with exit status 0 after 2,990 s (49.8 minutes) of wall time. The
four final DEFs are identical to those of the build tree, and to those of
release 1.0.

Verdicts
--------

::

    SIGNOFF PASS flim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

Revision B's bench items at the release (both B levels)::

    run/test=banks,rev=B,then=merge pass BENCH PASS
    run/test=queues,rev=B,then=low_counts pass BENCH PASS
    figures: bench_merges=64 bench_low_count_pixels=229 bench_random_valid_pixels=240

Own checks of both revisions, from the run's log::

    flat timing PASS over 4 corner and mode sessions: worst setup 39.3 ps, worst hold 8.7 ps, worst lane-input hold 8.9 ps   (A and B)
    core clock PASS at SS: insertion 526 ps (limit 595), skew across partitions 4 ps between mean arrivals (limit 100)     (A and B)
    SLVT share PASS: 1479 of 200315 cells over all levels, 0.74% (limit 25%), partitions counted 8 times                  (A and B)
    SCAN PASS 8 chains, longest 381 flops                                                                                (A and B)
    SCAN PASS 16 chains, longest 3048 flops, chains 0 to 7 through u_part0 to u_part7 in order                           (A and B)
    RESET X PASS 414 core_clk and 101 ahb_hclk cycles checked                                                            (RTL and netlists, A and B)
    base layers: 20 layers compared, 0 differ                     (B against A, partition)
    base layers: 21 layers compared, 0 differ                     (B against A, top)
    eco routing: no M1 wire on these nets                          (B: 943 nets in the partition, 559 in the top)
    spares: committed tables match the layouts; pins: committed tables match the layouts
    14 passed, 0 failed                                            (make bench-revb: B's twelve runs and each directed case alone)

Equivalence: A's final netlists against the RTL, B's routed partition and
top against the patched RTL, and B's top start netlist against A's RTL were
each proved equal (exit 0); both revision A cases were proved different
(exit 1). The checker's own verdict lines, by folder, are among the log
excerpts in the tools' notes.

Every must-fail case failed as it must: the SLVT share, the clock
insertion, the reset check, the scan shift, the flat timing, the base-layer
comparison, the spare map and pin order, the merge case without change 1
and the low-count case without change 2, each alone and on its run, and the
run list without the merge case.

Figures
-------

Equal to release 1.0 in every row:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition A
     - Partition B
     - Top A
     - Top B
   * - Setup at SS (ps)
     - +57.0
     - +57.0
     - +17.1
     - +17.4
   * - Hold at FF (ps)
     - +8.8
     - +8.8
     - +11.4
     - +11.4
   * - IR drop
     - 0.17%
     - 0.17%
     - 1.02%
     - 1.02%
   * - Power (mW)
     - 32.5
     - 32.5
     - 273.0
     - 272.9
   * - Cells
     - 21,865
     - 21,865
     - 25,331
     - 25,331
   * - Mutants caught, all / control
     - 30/30, 20/20
     - 30/30, 20/20
     - 29/30, 20/20
     - 29/30, 20/20
   * - Cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 0, 0, 0, 0
   * - Nets rerouted
     - n/a
     - 24
     - n/a
     - 42

The top's surviving mutant is mutant 7 at both revisions (record Surviving
mutants of the sign-off mutant check).

Landing tests
-------------

``.ci/run`` (``make test``, now with the protocol models) in a fresh clone
with an empty build folder and an empty HOME: 12 passed, 0 failed, in 522 s
at commit 463d74f and in 579 s at commit a569a09. The limit is 20 minutes.
The commit after this record takes the protocol models out of the landing
tests again, since the requirements keep ``make model`` outside CI; they
still run on one thread. At that commit, f1b54c9, ``.ci/run`` in a fresh
clone passed 11 of 11 steps in 592 s.
