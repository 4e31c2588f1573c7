Clean build and sign-off of revision A
======================================

Revision A was rebuilt and signed off in one ``make -j4 signoff`` from a
fresh clone of commit d67111d, with ``build/`` linked to a new, empty folder
under /var/cache and every tool at four threads. The run synthesized both
levels, laid them out to GDS, ran the sign-off command on the partition and
then on the top, and ran the project's own checks on the same layouts. It
ended with exit status 0 after 1,429 s (23.8 minutes) of wall time.

A first attempt, from commit 505e670, was stopped during its top layout: a
clean build synthesized the top without the partition's timing view, which
make took only if it already existed when it started. Commit d67111d makes
the view a prerequisite of the top's synthesis. A trial build from a clean
clone of 241b29f had earlier found the top's GDS merge missing its wait for
the partition's GDS under ``-j4`` (fixed in 505e670).

Verdicts
--------

::

    SIGNOFF PASS flim_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The sign-off command's lock check has no copy of the locked files to compare
with outside the project's own work tree, so it was not applicable in the
clone. The same check passes in the work tree.

Own checks, from the run's log::

    flat timing PASS over 4 corner and mode sessions: worst setup 39.3 ps, worst hold 8.7 ps, worst lane-input hold 8.9 ps
    core clock PASS at SS: insertion 526 ps (limit 595), skew across partitions 4 ps between mean arrivals (limit 100)
    SLVT share PASS: 1479 of 200315 cells over all levels, 0.74% (limit 25%), partitions counted 8 times
    SCAN PASS 8 chains, longest 381 flops
    SCAN PASS 16 chains, longest 3048 flops, chains 0 to 7 through u_part0 to u_part7 in order
    RESET X PASS 414 core_clk and 101 ahb_hclk cycles checked     (RTL and final netlists)
    equivalence: proved equal, exit 0                              (both final netlists)

The equivalence line gives the checker's verdict in other words; its own
line is among the log excerpts in the tools' notes.

Each check's must-fail case failed as it must (a third SLVT, clocks past
the insertion and skew limits, a broken chain, an unknown ``frm_busy``, lanes
launched 300 ps early).

Against the build tree
----------------------

Both final DEFs are identical to the build tree's, so the layout of the
clean build is the one that the earlier level-by-level runs judged. The GDS
files differ only in their time stamps. The figures against the README's
table, which came from those earlier runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before
     - Clean run
     - Note
   * - Top setup at SS
     - +1.4 ps
     - +17.1 ps
     - new lane buffers since (the record of the top's setup margin)
   * - Top hold at FF
     - +10.9 ps
     - +11.4 ps
     - the new layout, as above
   * - Top cells
     - 25,634
     - 25,331
     - fewer hold buffers after the relayout
   * - Flat setup / hold
     - +46.5 / +2.4 ps
     - +39.3 / +8.7 ps
     - the new layout, as above
   * - Insertion, skew
     - 546 / 9 ps
     - 526 / 4 ps
     - the new layout, as above
   * - SLVT share
     - 0.85%
     - 0.74%
     - the new layout, as above
   * - Top mutants
     - 28 of 30
     - 29 of 30
     - the SRAM clock checks (record of the surviving mutants)
   * - Partition mutants
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - the new layout, as above
   * - Partition setup SS / hold FF, IR, power
     - +57 / +8.8 ps, 0.17%, 32.5 mW
     - +57.0 / +8.8 ps, 0.17%, 32.5 mW
     - unchanged
   * - Top IR at the bumps, power
     - 1.02%, 273 mW
     - 1.02%, 273 mW
     - unchanged

Every difference comes from a change made since those runs, none from the
clean build. The README now takes its figures from the release run.

Landing tests
-------------

``make test``, the command that ``.ci/run`` calls, was run in a second
fresh clone of commit 9568a0b with an empty build folder, beside a sign-off
run of revision B's top. Its time is given in the release record.
