Release 4.0
===========

Release 4.0 is commit 9b5146b. It keeps the layouts of revisions A and B,
the dual-edge top and the 1.12 GHz grade, and adds the register-file
derivative, ``flim_partition_rf64`` and ``flim_top_rf64``, as laid out in
its seventh run (run record Layout of the register-file derivative).

It was made by one ``make -j4 signoff SIGNOFF_FLAGS=--release THREADS=4`` in
a fresh clone of that commit, with ``build/`` linked to a new, empty folder
under /var/cache. The run laid out and signed off every configuration, one
at a time, and then ran the project's own checks on every revision, the
shared partition's port budget check with its case, and every own check of
the derivative. It started at 22:06 and ended with exit status 0 at 02:17
after 15,054 s (250.9 minutes) of wall time. It was the second attempt; the
first is recorded below. From about 23:30 the machine also ran the working
build's sign-off runs of the status crossing repair (run record Status
crossing under a core reset), at a lower priority, so the wall time is no
measure of a release.

Revision A's final partition and top DEFs of the run equal, byte for byte,
those that the working build made at ``THREADS=4`` from the same files. The
release 3.0 and first-attempt build folders no longer existed on the build
machine, so the final DEFs were not compared with theirs. Every configuration
passed sign-off's ``record`` check, which holds its main figures within 2%
of runs/signoff.csv as committed at 9b5146b.

Verdicts
--------

::

    SIGNOFF PASS flim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_top_dual: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS flim_top_rf64: 31 passed; not applicable: antenna, rebuilt, faults

Own checks, from the run's log::

    flat timing PASS over 4 corner and mode sessions: worst setup 39.3 ps, worst hold 8.7 ps, worst lane-input hold 8.9 ps    (A and B)
    flat timing PASS over 4 corner and mode sessions: worst setup 27.7 ps, worst hold 4.6 ps, worst lane-input hold 16.6 ps   (dual)
    flat timing PASS over 4 corner and mode sessions: worst setup 40.3 ps, worst hold 4.3 ps, worst lane-input hold 19.6 ps   (grade)
    flat timing PASS over 4 corner and mode sessions: worst setup 16.0 ps, worst hold 8.7 ps, worst lane-input hold 54.5 ps   (derivative)
    core clock PASS at SS: insertion 526 ps (limit 595), skew across partitions 4 ps between mean arrivals (limit 100)   (A and B)
    core clock PASS at SS: insertion 375 ps (limit 595), skew across partitions 0 ps between mean arrivals (limit 100)   (dual)
    core clock PASS at SS: insertion 525 ps (limit 595), skew across partitions 6 ps between mean arrivals (limit 100)   (grade)
    core clock PASS at SS: insertion 594 ps (limit 595), skew across partitions 13 ps between mean arrivals (limit 100)  (derivative)
    SLVT share PASS: 1305 of 212603 cells over all levels, 0.61% (limit 25%), partitions counted 8 times   (derivative)
    SCAN PASS 16 chains, longest 3048 flops, chains 0 to 7 through u_part0 to u_part7 in order   (A, B, dual, grade)
    RESET X PASS 414 core_clk and 101 ahb_hclk cycles checked   (RTL and netlist of each revision)
    flim_partition_rf64: 10 passed, 0 failed
    flim_top_dual: 11 passed, 0 failed
    dual hand-off: 6 sessions loaded with no warning and no gap
    rf64 hand-off: 6 sessions a level loaded with no warning and no gap
    equivalence exit 0   (every final netlist against its RTL)
    every mutant caught: select_unregistered select_inverted write_wrong_macro grant_count_drift write_clock_inverted
    lockstep caught grant_count_drift in the queues run in 1.12356 s
    PASS port budgets   (the shared partition, and the derivative's partition)
    port budget caught evt_ready at 415 ps and the return outputs at 480 ps
    port budget caught the lanes at 415 ps and the sweep inputs at 300 ps

The figures of each configuration are those of the README's tables, where
they are given as from the release 4.0 run.

First attempt
-------------

Release 4.0 adds the register-file derivative, ``flim_partition_rf64`` and
``flim_top_rf64``, to the seven configurations of release 3.0. Its first
attempt was one ``make -j4 signoff SIGNOFF_FLAGS=--release THREADS=4`` in
a fresh clone of commit 2171fcf, with ``build/`` linked to a new, empty
folder under /var/cache. It started at 09:15:08 and stopped with exit
status 2 at 13:06:39, after 13,891 s (231.5 minutes) of wall time. For its
first two hours it shared the machine with the derivative's own sign-off
runs and checks in the working build (run record Layout of the
register-file derivative, run 7), so its time is no measure of a release.

The attempt failed. Eight configurations gave SIGNOFF PASS with
``--release``, and the last, ``flim_top_rf64``, failed sign-off's
``record`` check, which holds a release's figures to those recorded in
runs/signoff.csv:

::

    SIGNOFF PASS flim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_top_dual: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL  record       19 of 21 items passed, 0 s
            fail synth_cells: 17718, recorded as 18217 (within 364)
            fail wire_length_um: 2.4603e+05, recorded as 2.5442e+05 (within 5.09e+03)
    SIGNOFF FAIL flim_top_rf64 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Cause
~~~~~

Commit 2171fcf holds the seventh layout's constraints but the sixth
layout's recorded figures. The attempt was started as soon as that commit
was made, beside the sign-off of the seventh layout that recorded its
figures (commit 12b1c45), so the release compared the seventh layout with
the sixth's record. The derivative's top synthesizes against the
partition's timing view, and the new view gave 499 fewer cells and 3.3%
less wire. The partition's figures stayed inside their tolerances.

The attempt would also have failed later, on the derivative's table check:
the spare maps and the top's pin order under doc/generated were still the
sixth layout's (``make check-rf64-generated`` in the working build on the
same layout: ``rf64 tables: committed tables differ from the layouts``).
They were regenerated at commit 519f870.

Since ``make signoff`` stops at the first failure, the own checks that run
after every sign-off did not run in the attempt: revision A's scan and
reset checks, the final equivalence runs, revision B's and the dual's own
checks, the shared partition's port budget check and its case, and every
own check of the derivative. Those that run with a configuration's
sign-off passed: revision A's top SLVT share, insertion and flat timing
with their cases, and every own check of the grade.

What held
~~~~~~~~~

Every final DEF of revisions A and B, the grade and the dual is byte for
byte release 3.0's, and the derivative's two final DEFs equal those of
the working build's seventh layout, which signed off with ``--record``
(run record Layout of the register-file derivative). The figures line of
each of the first seven configurations equals release 3.0's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
   * - ``flim_partition``, ``flim_partition_revb``
     - +19.4 ps, +19.2 ps
     - +7.8 ps, +7.9 ps
   * - ``flim_top``, ``flim_top_revb``
     - +17.1 ps, +17.4 ps
     - +11.4 ps
   * - ``flim_top_dual``
     - +14.1 ps
     - +11.2 ps
   * - ``flim_partition_fast``, ``flim_top_fast``
     - +23.9 ps, +15.7 ps
     - +8.6 ps, +11.2 ps
   * - ``flim_partition_rf64``, ``flim_top_rf64``
     - +31.3 ps, +8.3 ps
     - +8.4 ps, +7.2 ps

Next attempt
~~~~~~~~~~~~

A release run must start from a commit whose records, tables and
pictures come from the layouts that the run will rebuild. The next
attempt runs from a clean clone of a commit after 519f870. Before it,
the own checks that ``make signoff`` runs after the sign-off steps were
run outside a release, so that the release run is not the first to try
them. The working build's files were those of 519f870 with this record's
documents being written beside them:

.. list-table::
   :header-rows: 1

   * - Step
     - Where
     - Result
   * - ``checks-scan``, ``equivalence-final``
     - working build at 519f870
     - pass, 24 s and 19 s
   * - ``checks-revb-all``
     - working build at 519f870
     - every step and case passed (its exit status was not kept, since
       its calling shell was stopped; the log ends on its last case)
   * - ``checks-dual-all``
     - working build at 519f870
     - pass, 1,116 s
   * - ``checks-rf64-all``
     - working build at 519f870, the seventh layout
     - pass, 532 s
   * - ``check-port-budget-revb``, ``check-port-budget-case``
     - the attempt's clone at 2171fcf, after it stopped
     - pass, 494 s and 343 s

The shared partition's port budget check and its case cannot run in the
working build, whose sign-off folder of revision A's top does not come
from the final DEF as it stands there; in the attempt's clone, whose
sign-off folders of A, B and the dual are fresh and whose layouts and
constraints of those configurations equal the current ones, both passed.
