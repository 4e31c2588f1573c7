Release 4.1
===========

Release 4.1 is commit 84f33cf. It keeps the layouts of revisions A and B's
partition, and holds every layout of the status crossing repair (run record
Status crossing under a core reset): revision B's top with its third metal
change, the dual-edge top, the 1.12 GHz grade's top, and the register-file
derivative as laid out in its fifteenth run (run record Layout of the
register-file derivative, section Run 15).

It was made by one ``make -j4 signoff SIGNOFF_FLAGS=--release THREADS=4`` in
a fresh clone of that commit, with ``build/`` linked to a new, empty folder
under /var/cache. The run laid out and signed off every configuration and
then ran the project's own checks on every revision, the shared
partition's port budget check with its case, and every own check of the
derivative. It started at 18:02:40 and ended with exit status 0 at 21:30:51,
after 12,491 s (208.2 minutes) of wall time. For its first 18 minutes the
machine also ran the landing tests from a clean clone of the same commit.

Verdicts
--------

::

    SIGNOFF PASS flim_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS flim_top_dual: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flim_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS flim_partition_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS flim_top_rf64: 31 passed; not applicable: antenna, rebuilt, faults

The lock check
~~~~~~~~~~~~~~

Sign-off's ``lock`` check compares each configuration's limits with the
locked targets, which it finds only beside the checkout. The release clone
was made under /var/cache, where sign-off found no locked targets, so the
check did not apply to the first five configurations. A link that made the
targets visible from the clone was added during the run, before the
grade's partition started, and the last four configurations passed the
check. After the run, ``signoff run CONFIG --only lock`` from the same
clone passed for each of the first five (2, 2, 1, 1 and 2 items). Those
runs are partial and sign nothing off; the limits files are the same as
those of the working build's runs of the status crossing repair, which
passed the check.

Own checks
----------

From the run's log (checks that must fail on their cases did, and make
stops at the first failure):

::

    flat timing PASS over 4 corner and mode sessions: worst setup 39.3 ps, worst hold 8.7 ps, worst lane-input hold 8.9 ps    (A, and B with its repaired top)
    flat timing PASS over 4 corner and mode sessions: worst setup 41.7 ps, worst hold 8.7 ps, worst lane-input hold 18.0 ps   (dual)
    flat timing PASS over 4 corner and mode sessions: worst setup 29.5 ps, worst hold 4.8 ps, worst lane-input hold 21.7 ps   (grade)
    flat timing PASS over 4 corner and mode sessions: worst setup 29.4 ps, worst hold 12.0 ps, worst lane-input hold 52.0 ps  (derivative)
    core clock PASS at SS: insertion 526 ps (limit 595), skew across partitions 4 ps between mean arrivals (limit 100)   (A and B)
    core clock PASS at SS: insertion 382 ps (limit 595), skew across partitions 1 ps between mean arrivals (limit 100)   (dual)
    core clock PASS at SS: insertion 539 ps (limit 595), skew across partitions 6 ps between mean arrivals (limit 100)   (grade)
    core clock PASS at SS: insertion 569 ps (limit 595), skew across partitions 14 ps between mean arrivals (limit 100)  (derivative)
    SLVT share PASS: 1533 of 214372 cells over all levels, 0.72% (limit 25%), partitions counted 8 times   (derivative)
    RESET X PASS 414 core_clk and 101 ahb_hclk cycles checked   (RTL and netlist of each revision)
    flim_partition_rf64: 10 passed, 0 failed
    flim_top_rf64: 11 passed, 0 failed
    flim_top_dual: 11 passed, 0 failed
    rf64 tables: committed spare maps and pin orders match the layouts
    rf64 hand-off: 6 sessions a level loaded with no warning and no gap
    dual hand-off: 6 sessions loaded with no warning and no gap
    every mutant caught: select_unregistered select_inverted write_wrong_macro grant_count_drift write_clock_inverted
    lockstep caught grant_count_drift in the queues run in 1.17401 s
    PASS port budgets   (the shared partition, and the derivative's partition)
    port budget caught evt_ready at 415 ps and the return outputs at 480 ps
    port budget caught the lanes at 415 ps and the sweep inputs at 300 ps

The derivative's port budget check derived the same figures as the
working build's run 15 (sweep setup 488 ps, return hold -35 ps, reset
setup 299 ps).

What held
---------

The final DEFs of revision A's partition and top and of the derivative's
partition and top equal, byte for byte, those of the working build, which
made them at ``THREADS=4`` from the same files; the derivative's partition
there had its stages up to the final one from run 14's build. Every
configuration passed sign-off's ``record`` check, which holds its main
figures within 2% of runs/signoff.csv as committed at 84f33cf. The other
configurations' final DEFs were not compared.

The figures of each configuration are those of the README's tables for the
layouts of the status crossing repair and the derivative's fifteenth
layout.
