Status crossing under a core reset
==================================

The core's status transmitter (``u_core_status.u_status_tx``) was reset by
the core reset, like every other core flop. A core reset then held its
request low, so two things went wrong while the fabric kept running:

* Reads during a core reset returned the last snapshot from before it. In
  revision B's top, with detections on the lanes and a frame in progress,
  eight pairs of reads of ``EVENT_COUNT`` and ``STATUS`` from 89 ns to
  829 ns into a 1,000-cycle reset all returned 18,855 and 0x3 (``BUSY`` 1,
  ``INIT_DONE`` 1), where 0 and 0x1 are due 60 ns after the reset takes
  effect.
* The snapshot reloaded while the register file could take it. The
  snapshot loads whenever the request and the synchronized acknowledge are
  low, and a reset that dropped the request after the register file had
  sampled it reloaded the snapshot less than a core period before the
  capture. In a simulation of the two modules alone at 1.04 GHz and
  250 MHz with 2,000 core resets of 20 cycles, 74 of 9,268 captures came
  167 to 491 ps after a reload.

The crossing model had not seen either, because it left the status snapshot
alone during a core reset, and the sign-off entry for the held status data
said that it was held until the acknowledge returned, which a core reset
did not honour.

Repair
------

Revision B's status transmitter takes the fabric reset, synchronized to
``core_clk`` by a two-flop synchronizer (``u_status_reset_sync``), and the
core reset leaves it running (patch ``eco/revision_b_status.patch``). A
transfer in flight completes with the snapshot that it holds, and the
snapshots during the reset carry the core's reset state. Revision A's RTL
and layout are frozen and keep the fault; the integration notes list it
among the differences between the revisions.

The fabric reset now has to cover the core's view of it. The transmitter
drops its request two or three core edges after ``ahb_hresetn`` falls and
reloads its snapshot while it is held in reset, so the register file must
leave reset only after its own synchronizer has seen the request fall.

Crossing model
--------------

The model now reloads each snapshot in its transmitter's reset as the RTL
does, and a constant selects the revision (``make model``, one thread):

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
     - States, time
   * - Revision A
     - status taken while its data settles (as it must)
     - 15,123, under 1 s
   * - Revision A, fabric resets alone, reads current from the 10th edge
     - no error (9th edge fails)
     - 170,702, 4 s
   * - Revision B, fabric reset 4 cycles, bounds 18, 32, 12, 5
     - no error
     - 3,291,532, 120 s
   * - Revision B, fabric reset 3 cycles
     - status taken while its data settles
     - 51,180, 1 s
   * - Revision B, each bound one cycle tighter
     - the bound's invariant fails
     - 0.4 to 3.3 million, 5 to 62 s

Against the first model, revision B's configuration bound rose from 15 to 18
``ahb_hclk`` cycles after the internal releases: a status transfer that is
in flight when a short core reset starts now completes, so the flagged
snapshot can only be loaded after the release. The interface document gives
20 cycles from the pins for revision B and keeps 17 for revision A.

Bench
-----

Revision B's bench (``eco/revision_b_status_tb.patch``) has the directed case
``status_reset``: reads of every counter and of ``STATUS`` through six core
resets of 1,000 cycles, then 400 core resets of 20 cycles at random points
of the crossing, with the configuration resend and the counts checked
afterwards. A capture checker, compiled only into the RTL runs of
``eco/status.mk``, fails any snapshot that the register file takes less than
a core period after it changed. In the working build:

::

    test=status_reset: 117 core resets between the request's first sample and the capture
    test=reset_config,then=status_reset: 136 core resets between the request's first sample and the capture
    status crossing held through the core resets, alone and after another run
    test=reset_config,then=status_reset: 9 failure lines from the reads in the reset, 17 torn captures   (without the repair)
    status test and capture check both fail without the repair, alone and after another run

The case rides on the ``reset_config`` run of revision B's, the grade's and
the register-file derivative's sign-off benches (``make bench-revb``: 15 of
15; ``make bench-rf64``: 12 of 12).

Layouts
-------

Revision B's top is a metal change on revision A's routed top, as before. The
request flop's next state is the AND of its inverted synchronized
acknowledge and the core reset; the script moves that gate's reset input to
``ahb_hresetn`` taken through two spare flops and two spare inverters (the
spare flops have only an inverted output, so an inverter follows each and
both registers hold what the RTL's synchronizer holds):

::

    status reset spares 4 (limit 30), gate _30941_/B
    spare status spare_r0c11_flop SDFHx1_ASAP7_75t_L cluster r0c11 2.1 um
    spare status spare_r1c11_flop SDFHx1_ASAP7_75t_L cluster r1c11 9.2 um
    spare status spare_r1c11_inv INVx1_ASAP7_75t_L cluster r1c11 7.5 um
    spare status spare_r0c11_inv INVx1_ASAP7_75t_L cluster r0c11 3.9 um
    router violations 0
    instance changes 0
    path spare_r1c11_inv/A setup_ss_ps 780.6 hold_ff_ps 30.9 from spare_r1c11_flop/QN to spare_r0c11_flop/D
    path spare_r0c11_inv/A setup_ss_ps 755.1 hold_ff_ps 41.3 from spare_r0c11_flop/QN to u_core_status.u_status_tx.req$_DFFE_PP_/D
    crossing spare_r1c11_flop/D setup_ss_ps 676.3 from ahb_hresetn

``ahb_hresetn`` carries the 1.8 ns bus budget into a core flop, so the
crossing bound of one core period missed by about 0.9 ns, and synthesis of
the patched RTL saw the clock missed by 709 ps. Revision B's constraints add
a bound of the budget plus one core period (2,761.538 ps) on that path.

The equivalence checker pairs registers by name. With the two spares under
their own names the proof of the routed netlist against the patched RTL gave
no answer after 22 minutes; with a copy in which they carry the names of the
synchronizer's registers it passes in 6 s. Against revision A's routed
netlist, register by register, revision B's differs at exactly the two
lanes' invalid flags, the request flop and the two spare flops.

The grade, the dual-edge top and the register-file derivative carry revision
B's function and were laid out afresh from the patched RTL, at
``THREADS=4``; their partitions are unchanged. The flow's own timing after
its hold repair:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS
     - Hold at FF
   * - ``flim_top_dual``
     - +20.1 ps
     - +12.0 ps
   * - ``flim_top_fast``
     - +8.8 ps
     - +12.1 ps
   * - ``flim_top_rf64``
     - +26.9 ps
     - +9.0 ps

Sign-off
--------

Each configuration that the repair touched was signed off with ``--record``
in the working build, beside the release 4.0 run at a lower priority. The
partitions' layouts are unchanged; they were signed off again because their
benches' run lists gained the status case.

::

    SIGNOFF PASS flim_partition_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flim_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS flim_top_dual: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS flim_partition_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flim_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS flim_partition_rf64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS flim_top_rf64: 30 passed; not applicable: antenna, rebuilt, faults, record

The first run of revision B's top failed two checks. Its crossing check
took ``ahb_hresetn`` as asynchronous at every flop once a ``[[crossing]]``
entry named it, so the register file's plain synchronous resets showed up as
crossings that no synchronizer entry fits:

::

    fail synchroniser/ahb_hresetn: ahb_hresetn to u_ahb_regs.ahb_hreadyout: stage 1 of 2 (u_ahb_regs.ahb_hreadyout) must feed one flip-flop of its own clock and nothing else, ...
    fail unlisted/shift: 1 crossings with no [[crossing]] entry: ahb_hresetn (ahb_hclk) to spare_r1c11_flop (core_clk)

The synchronizer's entry now names its first stage in every mode, and an
entry of scheme ``other``, printed as not verified, gives the reason for the
register file's flops, which are timed at their 1.8 ns input budget. Its
frozen check counted 8 more nets whose V1 cuts moved along their pins and 2
listed nets that no longer change; the list now holds the 40 such nets of
the 50 rerouted. Both checks pass with ``--only frozen,crossings`` and in the
second whole run.

Every top now leaves a second surviving mutant (28 of 30): the status
transmitter's snapshot loaded at every edge but its load edge. It is
answered in the section The surviving status mutant below.

Port budgets
------------

``make check-port-budget-revb`` failed on the new dual-edge top:

::

    FAIL ready hold: -min 11 is kinder than -8 derived from dual (u_part1/evt_ready[3])

At that pin the partition alone has +86.4 ps of hold slack against the
top's +70.2 ps, and the rule that the partition alone may have no more slack
than the top binds the budget at -8 ps. The shared partition's ``evt_ready``
hold budget is now -8 ps (its functional constraints and both partition
configurations). Revision A's and B's partitions were signed off again at
it, with ``evt_ready`` at +67.4 ps on revision A's layout alone:

::

    SIGNOFF PASS flim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flim_partition_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make check-lane-budget-fast`` failed on the grade's new top in the same
way:

::

    worst lane slack, setup SS / hold FF: top +11.6 / +40.9, partition alone +23.9 / +32.5
    FAIL lane budget kinder than the top: -max 497 below the derived 516

The grade's strip reference register now sits 18 ps later against the
partition's (63.8 ps against 45.3 ps in its first top), so the lane budget
is 516 ps. The grade partition was signed off again at it, with +4.9 ps of
setup at SS on ``evt_valid[0]``, under the grade's +10 ps aim.

``make check-port-budget-rf64`` fails on the derivative's new top, and stands
in signoff/pending:

::

    FAIL return hold: -min -26 is kinder than -32 derived from rf64 (u_part2/init_done)
    FAIL reset setup: -max 326 is kinder than 350 derived from rf64 (u_part0/core_rst_n)

By the derivation's estimate the partition alone has +24.8 ps and
+407.5 ps at those budgets. The check holds the partition's flow
constraints as well as its sign-off ones, so the repair is a new partition
run at the harder budgets, followed by the top's. Five such layouts of both
levels followed, and none of them replaced this one (run record Layout of
the register-file derivative, section Runs 8 to 12).

The surviving status mutant
---------------------------

Sign-off's mutant check draws, in every top with the repair, the status
transmitter's load condition inverted: the held snapshot then takes the
core's data at every edge but the load edge. The first look at it applied
the inversion to the handshake module as a whole, which also hits the
configuration transmitter. That copy lost ``GATE_DT`` writes and gave wrong
lifetime codes in ``reset_config``, which read as a lost resend after a
core reset. The sign-off mutant sits in the status transmitter alone, and a
copy with only that change behaves differently.

A probe on that copy, with references inside the design and so outside the
project's bench (not kept in the project), waited for a capture and then applied a minimum-length core
reset at 801 offsets from 0 to 40 ns, at the core periods of both 1.04 and
1.12 GHz. In every one the register file captured a snapshot with the
fresh-reset flag during the reset, and the configuration was sent again. A
lost flag needs 19 core periods from a capture to the transmitter's next
load, and the handshake gives 13.8 to 14.9 ns. What the ports show is a
snapshot up to one transfer newer than the real design's, and
``CFG_PENDING`` clearing for the last time 24 ns (one transfer) sooner after
the reset, both within the interface's bounds, which are upper bounds only.
The existing status runs pass on it, as sign-off found.

The mutant's fault is physical: the held data changes while the register
file may take it. The capture check catches it at once:

::

    status mutant: test=status_reset ends on 'BENCH PASS', 882 torn captures
    the capture check catches the snapshot loaded off its load edge

``make bench-revb-status-mutant-case`` applies the change to a copy of
revision B and fails unless the capture check fails. With a patch that adds
the parameter but leaves the load condition alone it failed as it must
(``FAIL the capture check passed the snapshot loaded off its load edge``).
The capture check reaches inside the design, which the sign-off bench may
not, so the mutant stays a survivor of sign-off's check and a listed miss.
A port-level check of ``CFG_PENDING``'s timing would hold the RTL's own
latency, not the interface's bound, with less than one fabric cycle of
margin, and was not added.
