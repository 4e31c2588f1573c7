Sign-off of the 1.12 GHz grade
==============================

``make signoff-fast SIGNOFF_FLAGS=--record`` ran the sign-off command on
``flim_partition_fast`` and then on ``flim_top_fast``, on the layouts of run
3 of the record Budgets of the 1.12 GHz grade, with the configurations
of the commit that adds this record, in 29.5 minutes. Both passed, and the figures went into runs/signoff.csv::

    SIGNOFF PASS flim_partition_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flim_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier run of the partition, on run 2's layout, failed two items and
decided the changes of run 3: ``frozen`` (the outline and 153 pins differed
from revision A's, since the core was sized from the grade's own area) and
``electrical`` (``swp_addr[9]`` met logic at its pin after setup repair had
taken its port buffer out). A later run on run 3's layout passed and was
emptied by a second run that we stopped, so the run above repeats it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim or limit
     - Partition
     - Top
   * - Setup at SS, func
     - +10 ps (aim)
     - +59.5 ps
     - +15.7 ps
   * - Hold at SS / FF
     - 0 ps
     - +28.5 / +8.6 ps
     - +32.4 / +11.2 ps
   * - Shift, setup at SS / hold at FF
     - 100 MHz
     - +6.21 ns / +8.6 ps
     - +6.14 ns / +11.2 ps
   * - Static IR drop
     - 0.6% and 2.4%
     - 0.19%
     - 1.04%
   * - Power, bench workload at TT
     - n/a
     - 33.2 mW
     - 279.8 mW
   * - Cells placed
     - n/a
     - 21,980
     - 25,782
   * - Mutants caught, all / control
     - 85% / 70%
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Bench figures
     - 32 events per cycle, 8,192 cycles
     - 32.0, 8,192, 64 merges, 3.9377 pinned
     - the same runs
   * - Frozen against revision A
     - ports, pins, pin order, outline
     - 0 changes
     - 0 changes
   * - DRC
     - no class beyond a stock block's
     - 0 violations
     - 0 violations

Power rose from revision A's 32.5 and 273.0 mW by 2% and 2.5%, less than
the clock ratio, since the SRAMs' 192 mW are taken at a fixed 3 mW each.

The project's own checks on these layouts are in the record Budgets of the
1.12 GHz grade (``make checks-fast``: flat setup +40.3 ps, hold +4.3 ps,
lane-input hold +19.6 ps, insertion 525 ps, skew 6 ps, SLVT 4.56%, every
scan chain shifts, no control output unknown after reset).

Surviving mutants
-----------------

The top's survivor is revision A's mutant 7 again, ``clear_addr[5]``
inverted in ``u_part3``, which clears the same words in another order (run
record Surviving mutants of the sign-off mutant check).

The partition's survivor is new. Mutant 15 holds at 0 the term of
``slot_popped`` in ``flim_bank_queue`` (line 68) in bank 1, the slot that a
lane's push takes when the queue pops in the same cycle. Revision A's and
B's partitions caught all 30 of their draws, which did not include this
one. The command's bounded proof found no difference in 8 cycles and
decided nothing. We have not shown it equivalent, and the bench that would
have to catch it is locked for the grade's work, so it stands as a survivor
and a weakness of the bench. We have not found which case of a push during
a pop in bank 1 the runs leave out.

Not run
-------

This was not the release run. The six configurations' release run from a
clean checkout is recorded in its own run record.
