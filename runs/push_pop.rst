Pushes during pops
==================

Release 2.0's sign-off of ``flim_partition_fast`` left mutant 15 of its
draw alive::

    15,all,survived,,".../flim_bank_queue.sv:68: 'push[l] & push_rank[l][r] & free_popped[i-r]'
      stuck at 0 in 'slot_popped[l][i] | (...)', in the logic of g_bank[1].u_bank.u_queue.slot_popped"

The report names the expression but not the loop indices. In the mutated
netlist the selected gate ANDs a rank-1 push of the lane whose rank is
formed from the other three lanes (lane 3) with ``occupied[11] &
~occupied[12]``, the first free slot after a pop at 11. So the term is lane
3, rank 1, target slot 12: lane 3 pushed behind one other lane in a cycle
in which bank 1's queue holds 12 entries and pops.

Reachable or not
----------------

The crossbar grants against ``space``, which reads the occupancy before the
pop, so rank r needs r + 1 free entries and a push during a pop lands in
slot r to 14. Slot 15 is never written in a pop cycle, and slot 12 at rank 1
is. ``make check-queue-reach`` decides this on the RTL of the crossbar and
the eight queues, with free lanes and free sweep stalls: in every bank the
216 combinations of lane, rank and slot with slot r to 14 are covered from
reset, and the other 40 are proved never to happen (PDR, no depth bound),
in about 70 s. Lane 3, rank 1, slot 12 of bank 1 is covered at the fifth
cycle: three cycles of four pushes, two of them with the pop held by a
sweep stall, then lanes 2 and 3 into a queue of 12 that pops. The free
lanes may drop a request that was not granted, which a lane slice never
does, so a trace need not be one that the partition can produce; the bench
below shows that the partition does reach all 216.

Before the change, a monitor on ``slot_popped`` in a scratch copy of the
grade's RTL (not committed) counted what the twelve sign-off runs reach:
116 to 150 of the 216 in each bank, and the mutant's term in 16 of the 64
banks of the eight partitions, never in bank 1. The queues run fills a
queue only with every lane at once and a fixed lead lane, so ranks and
occupancies come in a few fixed steps. Revision A's and B's draws hold a
mutant 15 with the same text, and their queues runs caught it at
0.961538 ns. Revision B's partition RTL is the grade's file for file, so
only the bench differs: at the grade's period its random draws fall
differently (run record Lockstep of the grade with revision B), and the
queues run no longer reached the term. A and B were caught by chance.

The case
--------

The ``queues`` run now covers the pushes during pops before its frame
(tb/flim_tb.sv, ``cover_push_pop``). One bank at a time, in all partitions
at once, a lone push from lane 3 starts the order at lane 0, then twelve
chains each offer all four lanes at k, k + 3, k + 6 and k + 9 entries (k
from 1 to 3) and the first 4 - k lanes at k + 12. Each chain ends where the
next one starts in the round-robin order, and the twelve take every start
at every k, so every requester is granted and the acceptance model, which
the bench holds to ``evt_ready`` every cycle, knows the queue exactly. The
model marks the lane, rank and slot of each push when the queue holds at
least one entry before the pop, and the run prints one line per bank::

    COVER push_pop partition 0 bank 1: 216 of 216

and fails any bank below 216. The case takes 203 cycles a bank, the run
grew from 10,693 to 12,356 core cycles (2.6 s in Verilator), and the
detections it sends are counted exactly in the run's frame.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Revision A, ``make bench`` and ``make bench-four-state``
     - 12 and 12 passed, 64 banks at 216
   * - Revision B, ``make bench-revb`` and the same runs in the four-state
       simulator
     - 14 and 14 passed, 64 banks at 216
   * - The grade, its twelve sign-off runs in Verilator and in the
       four-state simulator (``make bench`` and ``make bench-four-state`` on
       the grade's copy, at 0.892857 ns)
     - 12 and 12 passed, 64 banks at 216
   * - Mutant 15 in bank 1, queues run, unchanged bench
     - passes
   * - Mutant 15 in bank 1, queues run, new bench, without the RTL's
       assertions
     - ``BENCH FAIL ... queues: frame 1 beat 1537: row 24 column 2: intensity
       2 code 0, expected early 1..1 late 2..2``
   * - Mutant 15 in bank 6, the same
     - ``BENCH FAIL ... queues: frame 1 beat 668: row 10 column 56``
   * - The cover without the last chain of bank 5
     - ``COVER push_pop partition 0 bank 5: 199 of 216`` in every partition,
       and no other failure
   * - Sign-off ``mutants`` of ``flim_partition_fast`` (``--only
       bench,mutants``)
     - 30 of 30 and 20 of 20 caught; mutant 15 in
       ``test=queues,rev=B,then=low_counts``

``make bench-push-pop-case`` repeats the two mutant runs and the short
cover and requires each to fail for its own reason. The mutant cases are
built without the RTL's assertions because sign-off's mutant check runs the
bench on a netlist that has none. With them, Verilator stops first on the
queue's own check that a granted entry lands in exactly one slot. Bank 6's
term was already reached by the old runs in some partition, so that case
shows the new bench catches it, not that only the new bench does.

The grade's bench runs took 58 s in that sign-off run, over the 40 s above
which sign-off notes that the gate-level and mutant checks slow down; the
mutant check took 202 s.

No file under rtl/ changed, and the mutant draw is the same.
