Release 1.0
===========

Release 1.0 is commit 623be95. It was made by one
``make -j4 signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit,
with ``build/`` linked to a new, empty folder under /var/cache and every
tool at four threads. The run synthesized and laid out both levels of
revision A, made revision B's partition and top by their ECO stages on A's
routed databases, ran the sign-off command with ``--release`` once on each of
the four configurations, one at a time, and ran the project's own checks on
the layouts of both revisions. It ended with exit status 0 after 2,722 s (45.4 minutes) of wall time. The
four final DEFs are identical to those of the build tree from which the
revision B records were made.

Verdicts
--------

::

    SIGNOFF PASS flim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of both revisions, from the run's log::

    flat timing PASS over 4 corner and mode sessions: worst setup 39.3 ps, worst hold 8.7 ps, worst lane-input hold 8.9 ps   (A and B)
    core clock PASS at SS: insertion 526 ps (limit 595), skew across partitions 4 ps between mean arrivals (limit 100)     (A and B)
    SLVT share PASS: 1479 of 200315 cells over all levels, 0.74% (limit 25%), partitions counted 8 times                  (A and B)
    SCAN PASS 8 chains, longest 381 flops                                                                                (A and B)
    SCAN PASS 16 chains, longest 3048 flops, chains 0 to 7 through u_part0 to u_part7 in order                           (A and B)
    RESET X PASS 414 core_clk and 101 ahb_hclk cycles checked                                                            (RTL and netlists, A and B)
    equivalence: proved equal, exit 0                             (A's final netlists, B's routed partition and top against the patched RTL)
    base layers: 20 layers compared, 0 differ                     (B against A, partition)
    base layers: 21 layers compared, 0 differ                     (B against A, top)
    eco routing: no M1 wire on these nets                          (B: 943 nets in the partition, 559 in the top)
    spares: committed tables match the layouts; pins: committed tables match the layouts

The equivalence line gives the checker's verdict in other words; its own
line is among the log excerpts in the tools' notes.

Revision B's directed runs passed on B's RTL (the merge case in every bank,
64 merges; the low-count pixels and their random neighbours), and each
failed on A's RTL, as its case requires. Every must-fail case of the own
checks failed as it must.

Figures
-------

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
   * - Gates changed (ECO report)
     - n/a
     - 16 (8 spare INVx1, 8 AND2 outputs left open)
     - n/a
     - 10 (6 NAND4xp25, 2 NOR4xp25, 2 AO22x1)

The ``[frozen]`` check compares revision B with A's final routed database
for ports, pins, pin order, outline, placement, base layers (every cell,
fill included), the clock tree and the V0 and M1 layers, and passed with 10
of 10 items at both levels. It counts each V1 cut by its lower layer as an
M1 change, so the nets whose V1 cuts the router moved along their cell pins
are listed under ``except`` (22 in the partition, 34 in the top), and the
comparison of every GDS layer below V1 as a mask stands for them.

An earlier attempt
------------------

A first release run, of commit 971a29e, passed all four sign-off runs with
the same verdict lines, and then failed the top's base-layer comparison
(``9 differ``). Its parallel build had streamed revision A's top for the
comparison from the DEF before the post-route hold repair rewrote it, so the
comparison saw the hold buffers. Commit 623be95 makes that step wait for the
repair, and the run above is the release.

Landing tests
-------------

``make test`` in a fresh clone of commit 9568a0b with an empty build folder
(the steps that ``.ci/run`` calls): 11 passed, 0 failed, in 621 s, beside a
sign-off run of revision B's top. The limit is 20 minutes.
