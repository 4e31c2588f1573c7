Release 2.0
===========

Release 2.0 is commit 7276906. It adds the 1.12 GHz grade
(``flim_partition_fast``, ``flim_top_fast``) to revisions A and B of
release 1.2. Revisions A and B are unchanged: their RTL, constraints,
benches and sign-off configurations are those of release 1.1, and their
final DEFs in this run are identical to release 1.1's.

It was made by one ``make -j4 signoff SIGNOFF_FLAGS=--release THREADS=4``
in a fresh clone of that commit, with ``build/`` linked to a new, empty
folder under /var/cache. The run synthesized and laid out both levels of
revision A, made revision B by its ECO stages on A's routed databases,
built the grade's RTL from B's patches and its own and laid it out in its
own make, ran the sign-off command with ``--release`` on the six
configurations one at a time (A, B, then the grade, each partition before
its top), and ran the project's own checks on every revision, the grade's
after its sign-off. It started at 07:41:34 and ended with exit status 0
after 4,867 s (81.1 minutes) of wall time. The grade's final DEFs are
identical to those of the build tree that its sign-off record read.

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
    grade tables: committed spare maps and pin orders match the layouts
    bench caught the stream stage on a registered ready in the backpressure run
    14 passed, 0 failed                                                                                                     (make bench-revb)

Equivalence: A's final netlists, B's rewired partition and top, and the
grade's final partition and top were each proved equal to their RTL
(exit 0, seven proofs), and both revision A cases were proved different
(exit 1). The checker's own verdict lines, by folder, are among the log
excerpts in the tools' notes. Every must-fail case of the project's checks
failed as it must.

Figures
-------

The grade's, from this run's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS (aim +10 ps)
     - +59.5 ps
     - +15.7 ps
   * - Hold at SS / FF
     - +28.5 / +8.6 ps
     - +32.4 / +11.2 ps
   * - IR drop
     - 0.19%
     - 1.04%
   * - Power
     - 33.2 mW
     - 279.8 mW
   * - Cells
     - 21,980
     - 25,782
   * - Mutants caught, all / control
     - 29/30, 20/20
     - 29/30, 20/20
   * - Bench
     - 32.0 events per cycle, 8,192 readout cycles, 64 merges
     - the same runs

Revision A and B figures equal release 1.1's: setup at SS +57.0 ps
(partition) and +17.1 / +17.4 ps (top A / B), hold at FF +8.8 and +11.4 ps,
power 32.5 and 273.0 mW (272.9 mW in B).

The surviving mutants are the top's mutant 7 in all three revisions and the
grade partition's mutant 15 (run record Sign-off of the 1.12 GHz grade).
