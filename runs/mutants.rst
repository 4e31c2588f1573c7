Surviving mutants of the sign-off mutant check
==============================================

The sign-off command's mutant check draws single-bit faults in the RTL and
runs the testbench on each. Its last runs left three survivors, one change
drawn twice at the partition level and two at the top. Two of them change
only when the SRAM clocks tick, which no port shows, so we gave the testbench
a check on the SRAM clocks. The third changes nothing that the specification
defines. All runs below are on the RTL of commit 241b29f. The
RTL is frozen, and no file under ``rtl/`` was changed.

How the testbench sees the SRAM clocks
--------------------------------------

The sign-off bench rules forbid hierarchical names through ``dut`` and
``bind``, and the mutant check runs a flattened netlist in which the RTL's
hierarchy is gone. The SRAM macros stay as instances of ``fakeregfile_128x64``
in every netlist, and sign-off simulates them with the project's own macro
model. That model now counts, in a package of its own, every rising edge of
``rclk`` and ``wclk`` and those that come while ``ren_in`` or ``wen_in`` is
low. The testbench reads the two counters at every falling core clock edge
and checks two rules:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule and source
   * - Gated clock edges
     - No SRAM clock edge comes with its enable low, from the end of the
       power-up reset on. Every bank gates its SRAM's read and write clocks
       by its read and write enables (specification, section Clocking).
   * - SRAM clocks in reset
     - No SRAM clock edge comes from the second internal reset edge until
       ``core_rst_n`` rises. One reset edge clears every control flop
       (specification, section Resets), and the internal reset's first edge
       is six edges after the pin is first sampled low (interface document,
       section Fixed latencies, last transfer at e0+5).

The reset check uses the exact latency, not the bound that the port checks
allow, because the simulated synchronizer never takes the extra edge that
the interface document allows in silicon.

A new run, ``test=reset_sweep``, resets the core 65 times with one sweep
command in the issue stage, once for each of the 64 banks (command 8p + b of
row 0, and row 1 for partition 0's bank 0), and then 8 times with bank b's
queue backed up in every partition. It takes 3.1 s, and the bench now has 12
runs, the most that sign-off takes.

Survivors
---------

Lost reset of a bank's issue flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition mutants 8 and 107, ``flim_bank``, line 94: ``if (!rst_n)`` stuck
at 1 for ``issue_detection`` of bank 1 (8) and ``issue_sweep`` of bank 4
(107). The issue flops then take the queue's pop and the sweep request at
the first internal reset edge instead of clearing. That edge clears both
sources, so the second edge clears the issue flops anyway. With the 20-cycle
minimum reset no port, register or count changes, because R, M and W are
reset at the same edges and the stale operation's read data reaches nothing.
What remains is one SRAM read at the second internal reset edge, which the
reset check catches::

  BENCH FAIL 12303000 reset_sweep: 1 SRAM clock edges at edge 7 of a core reset   (mutant 8, by hand)
  BENCH FAIL 625000 reset_sweep: 1 SRAM clock edges at edge 7 of a core reset     (mutant 107, by hand)

Mutant 8 is also caught by ``reset_traffic``, whose random traffic leaves
bank 1's queue busy at some resets. In the sign-off run, which starts from
all ones, mutant 8 was caught already in the power-up reset of ``test=ahb``,
and mutant 107 by ``test=reset_sweep``.

Clear address bit inverted
~~~~~~~~~~~~~~~~~~~~~~~~~~

Top mutant 7, ``flim_partition``, line 65: ``u_part3.clear_addr[5]``
inverted at the register's output. It is equivalent at every port, and we
left it as a survivor. The reasoning, line by line:

* Every reader of the register sees Q with bit 5 inverted: the increment, the
  compare with 127 and the banks' write address. From each release the
  clear writes the words 32, 1, 34, 3, and so on, against 0, 1, 2, 3. Both
  sequences write each of the 128 words exactly once and reach 127 on the
  128th cycle, so ``init_done`` rises at the same edge. A reset in the
  middle of the clear restarts both from the same state.
* While ``init_done`` is low the SRAMs are read by nobody. The issue flops
  are cleared by the reset, the lanes stay closed until ``init_done``, and
  ``swp_valid`` must be low until then (interface document, section
  Partition ports), which the top keeps because ``frm_busy`` is high.
  ``rm_valid`` is also reset, so the only writes are the clear's zeros.
* Once ``init_done`` is high, the arrays hold zero in both designs, every
  other flop is equal, and ``clear_addr`` is read only through ``clearing``,
  which is low.

The specification fixes that all 128 words are cleared in 128 cycles, not
their order. A scratch bench ran the frozen top and the mutated top side by
side on the same stimulus and compared every output at every clock edge after
the power-up reset. All 12 runs passed from a zero and from an all-ones start
with no difference (the two runs with a random start ran from all ones, so
that both copies start alike). The same harness with the mutated clear
stopping one word short failed in the first clear::

  [116000] %Error: flim_top_lockstep.sv:141: Assertion failed in flim_tb.dut: LOCKSTEP evt_ready 00000000 vs 0000f000

We did not try a formal equivalence proof. The project's equivalence run
matches registers and compares macros at their pins, and this mutant changes
both the register's sequence and the SRAM write address during the clear.

Write clock gate always enabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top mutant 19, ``flim_clock_gate``, line 9: ``ENA`` of
``u_part0.g_bank[4].u_bank.u_sram.u_write_gate`` stuck at 1. The write
clock then ticks in every cycle, and the macro ignores the extra edges
because ``wen_in`` is low, so only power changes. Both new checks catch it in
every run::

  BENCH FAIL 8000 workload: 1 SRAM clock edges at edge 7 of a core reset
  BENCH FAIL 152000 workload: 1 SRAM clock edges with the enable low

Results
-------

Each mutant was also applied by hand to a scratch copy of the RTL, switched
on in the named instance alone, and the whole bench was run on it. Mutants 8
and 19 also fail ``reset_sweep`` in the four-state simulator. A copy with
``issue_sweep`` unreset in partition 0's bank 0 and partition 7's bank 7 failed
twice, at the last two sweep offsets, as the run intends. The frozen RTL
passes all 12 runs in both simulators.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Before
     - After
     - By hand
   * - 8, issue detection reset
     - partition
     - survived
     - caught (``test=ahb``)
     - fails ``reset_traffic``, ``reset_sweep``
   * - 107, issue sweep reset
     - partition
     - survived
     - caught (``test=reset_sweep``)
     - fails ``reset_sweep``
   * - 7, clear address bit 5
     - top
     - survived
     - survived, equivalent
     - passes all 12 runs
   * - 19, write gate enable
     - top
     - survived
     - caught (``test=ahb``)
     - fails all 12 runs

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - Partition
     - all
     - 29 of 30
     - 30 of 30
   * - Partition
     - control
     - 19 of 20
     - 20 of 20
   * - Top
     - all
     - 28 of 30
     - 29 of 30
   * - Top
     - control
     - 20 of 20
     - 20 of 20

The draws did not move, and no new survivor came up. The sign-off lines of
``signoff run CONFIG --only lock,design,bench,coverage,mutants``, with the
mutant items from each report::

  Partition (140 s)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 19 s
  PASS  coverage     3 of 3 items passed, 113 s
  PASS  bench        15 of 15 items passed, 114 s
  PASS  mutants      2 of 2 items passed, 137 s
    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  SIGNOFF PARTIAL flim_partition (not signed off): 5 passed

  Top (494 s)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        16 of 16 items passed, 125 s
  PASS  coverage     3 of 3 items passed, 199 s
  PASS  mutants      2 of 2 items passed, 491 s
          note: survivor 7 (all): rtl/flim_partition.sv:65: u_part3.clear_addr[5] inverted (Yosys's $dff, pin Q, bit 5 of 7)
    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  SIGNOFF PARTIAL flim_top (not signed off): 5 passed

Coverage stays at 100% of lines and branches at both levels (181 and 57 in
the partition, 613 and 307 at the top). The bench's runs took 25.2 s at the
top and 33.0 s at the partition, where other jobs shared the machine.

The gate-level simulation check, rerun on its own at both levels, passes
with the new checks on the synthesized and final netlists, from three random
starts and from all ones::

  PASS  gatesim      24 of 24 items passed, 221 s   (partition)
  PASS  gatesim      24 of 24 items passed, 161 s   (top)

Left unchecked
--------------

No formal proof covers mutant 7. Its equivalence rests on the reasoning and
the side-by-side runs above. The reset check finds a stale operation in every
bank only through ``reset_sweep``, and in the other runs only where a reset
happens to meet one. The other function and layout checks of sign-off were
not rerun.

The 1.12 GHz grade
------------------

The grade's top has revision A's survivor, mutant 7. Its partition, whose
RTL is revision B's, had a survivor of its own in release 2.0, in the draw
of its configuration: mutant 15, the ``slot_popped`` term of
``flim_bank_queue`` line 68 held at 0 in bank 1, for lane 3 at rank 1 into
slot 12. The term is reachable, and the bench now drives it: sign-off's
mutant check of ``flim_partition_fast`` catches it in the ``queues`` run,
with the same draw, and the partition has no survivor (run record Pushes
during pops).
