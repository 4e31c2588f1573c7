Lamoille-FLIM design review
===========================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Every finding below was shown with a
failing case and changed the design. The R2 rows come from a second reading of
the plan after the first fixes. Testbench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Word 5 read at edge 10, another word at 11, word 5 at 12: no forward
       source held the first result, so a hot pixel lost counts under the
       sweep.
     - high
     - Pipeline numbered by edge. M uses read data in the cycle after the
       read, RM holds the previous slot's result and RW the word written on
       this read's edge.
     - ``banks`` run (distances 1, 2 and 3 with another word or a sweep
       between), the bank pipeline model, the reference model's bank tests
   * - DR-02
     - Four lanes pinned to four banks during a sweep: each queue grows by one
       per 64 cycles, 3.9375 detections per cycle at any depth.
     - medium
     - "Spread over the banks" defined with the 63-in-64 limit. Uniform
       traffic loses nothing at depth 8 or more.
     - ``workload`` run (``events_per_cycle``), pinned-bank case of the
       ``banks`` run, reference model issue timing
   * - DR-03
     - The kit's SRAM Verilog has single-port pins and ORs writes: 1 then 2
       reads back 3.
     - medium
     - The project's own 1R1W model with the LEF's pins, writing under the
       mask and returning the old word on a read during a write.
     - The macro model under sign-off's macro entry, bench runs on it
   * - DR-04
     - E = 2,719, L = 1,000, dt = 2,000 ps gave 960 ps for a true 1,999 ps.
     - medium
     - tau = (dt log2 e) / (log2 E - log2 L), K formed once per snapshot.
       This case now gives code 2,008.
     - Reference model tests and error sweep, ``frames`` run
   * - DR-05
     - A byte read of a defined register got ERROR in one cycle, so the
       master could not cancel its next transfer.
     - medium
     - OKAY with no wait state, ERROR in two cycles.
     - ``ahb`` run with the bus protocol checker
   * - DR-06
     - Zeroing M's result put change 1 at the result of every bank (at least
       32 spares), and the spare set named a mux that ASAP7 lacks.
     - high
     - Merge and counter select carried to M, operand cleared on a sweep,
       one increment enable net per bank. Spares use ``AO22x1`` and add
       four-input gates.
     - Gate count of each ECO script, equivalence of revision B with its
       changed RTL
   * - DR-07
     - ``evt_ready`` stayed high one edge into a core reset, and a transfer
       in the first cycle after the fabric reset was lost.
     - high
     - Ports gated by the reset flop of the stage they serve. Fabric reset
       used directly as a synchronous reset.
     - ``reset_traffic`` and ``reset_transfer`` runs
   * - DR-08
     - With a toggle crossing, a core reset alone left the copies agreeing
       or not by the parity of past writes.
     - high
     - Four-phase handshake returned to idle by each reset, and a resend
       after a reset of either domain.
     - ``reset_config`` run, crossing model
   * - DR-09
     - A second zero-wait write changed the held bits while the core was
       still taking the first.
     - medium
     - Snapshot loaded only after the previous transfer is acknowledged, and
       held while requested.
     - ``handshake`` run with random synchronizer delay, crossing model
   * - DR-10
     - E = 92,000 and L = 28,000 saturate to 65,535 and 28,000, giving 2,940
       ps as a valid code for a true 2,102 ps.
     - medium
     - A count at 65535 makes the pixel invalid (code 0).
     - ``saturation`` run, reference model tests
   * - DR-11
     - The SRAM view's placeholder power added 5.7 mW per macro to the 3 mW,
       and a 2% top share did not fit 3% with 50 um bumps.
     - high
     - Run-time view without the placeholder power, bumps at 35 um over the
       channels, drop shared 0.6% and 2.4%.
     - Power and IR checks of both levels
   * - DR-12
     - The clock trunk was planned on M7, which is vertical, and the partition
       listed its clock on two edges.
     - medium
     - Trunk on M6 with M7 risers at double width, clock and reset on the
       partition's south edge only.
     - Top clock tree report, insertion and skew script
   * - DR-13
     - Strip flops at 330 to 450 ps against partition flops at 550 ps left
       the lane inputs 100 to 200 ps short of hold.
     - medium
     - Every core register balanced to about 550 ps.
     - Flat timing across the hierarchy at both corners
   * - DR-14
     - The grade's plan named queue depth 8 as revision A's, so keeping 16
       looked like doubling the queues in A's outline (62 to 67%).
     - medium
     - None needed in the design: revision A was built at 16 (53.3%
       placed), and the grade keeps 16 in A's outline.
     - The grade's placed utilization in ``make checks-fast-layout``
       (53.3%), sign-off ``goals`` on the die area and the frozen outline
   * - DR-15
     - With ``axis_tready`` 1, 1, 1, 0, 1, 1 and the buffer advancing on a
       registered copy, beat 2 is replaced while the sink holds and beat 3
       is taken twice, in a frame that still has 8,192 beats.
     - high
     - A two-entry output stage that ``axis_tready`` enables in its own
       cycle. Pointers, fill count and credits follow a registered copy of
       the handshake.
     - ``backpressure`` run of the locked bench on the grade, the readout
       figure, and ``make bench-fast-ready-case``, where a registered ready
       must fail the ``backpressure`` run on its beats
   * - DR-16
     - A stage between ``frm_start`` and the sweep ports moves every word's
       sweep one cycle, and stages on the return lengthen the credit loop.
     - medium
     - The grade is revision B cycle for cycle at its ports. Its only RTL
       change, the output stage, works inside the existing cycles.
     - The locked bench on the grade (frame assignment, first beat,
       readout cycles), the grade's partition RTL equal to B's file for
       file, ``make equivalence-fast`` on the final netlists
   * - DR-17
     - Moving the strip's registers about 45 ps earlier gains the lane
       inputs and takes the same from ``evt_ready``, the partition-to-strip
       paths at SS and the strip-to-partition hold at FF.
     - medium
     - The lane inputs are recovered inside the partition, whose layout
       closes them 70 ps tighter for setup and 20 ps for hold. The strip's
       clock stays where revision A put it. The partition signs off its
       lane inputs at the budget derived from the routed top (DR-20).
     - Every boundary class at SS and FF in ``make classes-fast`` (run
       record Budgets of the 1.12 GHz grade), flat timing and the insertion
       and skew check in ``make checks-fast``
   * - DR-18
     - With the grade's levels in ``make signoff`` from its first layout,
       that run fails and no run shows revisions A and B signed off.
     - medium
     - ``make signoff`` signs off A and B alone, and ``make signoff-fast``
       the grade, until the grade's release run signs off all six.
     - The release 2.0 run: one ``make signoff`` from a clean checkout
       that passed A, B and the grade, A's and B's figures equal to
       release 1.1's (run record Release 2.0)
   * - DR-19
     - In bank 1 a push of lane 3 at rank 1 during a pop, with 12 entries
       before the pop, is written nowhere when that term of the queue's slot
       select is held at 0, and the bench never drives it: its queues reach
       high occupancy only with every lane at once, in a fixed order.
     - medium
     - None needed in the design: the term is reachable and correct. The
       bench's ``queues`` run now drives, in every bank of every partition,
       every reachable lane, rank and target slot of a push during a pop
       (216 a bank) and fails below that count.
     - ``make check-queue-reach`` (216 reachable combinations covered from
       reset, 40 proved unreachable, a bank), the cover lines of the
       ``queues`` run in all three revisions, ``make bench-push-pop-case``,
       sign-off ``mutants`` of ``flim_partition_fast``
   * - DR-20
     - The grade's partition signed off its lane inputs at 415 ps while its
       top met the same paths about 80 ps worse, so a partition that passed
       could fail in its top.
     - medium
     - The lane budget is derived from the routed top (516 ps, 3 fF on
       ``evt_valid`` for the top's slower edge) and the partition signs off
       against it. Revisions A and B keep their released budgets.
     - ``make check-lane-budget-fast`` and its case at 415 ps, the
       derivation of all three revisions (run record Lane budgets derived
       from the tops)
   * - DR-21
     - The grade's claim to be revision B cycle for cycle at its ports
       rested on a simulation outside the project's checks.
     - low
     - None needed in the design.
     - ``make lockstep-fast``: the grade's RTL against B's under every run
       of the grade's bench, every output at every edge of both clocks,
       with ``make lockstep-fast-case`` (a registered ready and a late
       ``frm_busy`` must both fail it)
   * - DR-22
     - The specification's floorplan (four to one, one row along the north
       edge, stream on the south edge, clock at the southeast corner)
       cannot fit a 320 x 320 um slot: the block at four to one is about
       620 x 155 um, so a plan that binds both has no legal outline.
     - high
     - The dual-edge derivative's section replaces the floorplan for
       ``flim_top_dual`` alone: two rows of four with the strip between
       them. Every other target stands, and revisions A, B and the grade
       keep the specification's floorplan.
     - Sign-off ``goals`` on the dual's die width and height (312.120 x
       311.040 um); ``make check-targets-dual`` on lane pin edges and
       column order, with its case (partition 5 in R0)
   * - DR-23
     - The dual's trunk is far shorter than revision A's, so its registers
       see the clock about 150 ps earlier. A front end left timed to A's
       arrival would launch the lanes late against capture, and sign-off,
       counting from the dual's own mean arrival, would report nothing.
     - high
     - Budgets count from the mean register arrival, which the chip's tree
       balances with the front ends and the stream sink. The integration
       notes give the dual's insertion at SS and FF. No delay is added at
       the root.
     - ``make checks-dual`` (insertion 375 ps at SS, 229 ps at FF, skew
       0.4 ps across both rows) and the integration notes, section
       Dual-edge top
   * - DR-24
     - The lane port buffers of both outer edges lie about 141 um from the
       strip. With the clock only in the strip and the partition risers,
       no spare flop on a clock leaf and scan chain is within 20 um of
       them, and the reach target fails at both bands.
     - medium
     - Each band gets its own spare grid, a ``core_clk`` root of its own
       down a channel and its flops on the top's scan chains, counted in
       insertion and skew.
     - ``make check-targets-dual`` spare reach for every type (17.5 um in
       both bands); ``make checks-dual`` scan shift through every top
       chain and insertion over every register
   * - DR-25
     - 107 east-edge pins (stream, frame, clock, reset and scan) need
       22.5 um at 0.192 um pitch on one layer, more than revision A's
       18.900 um strip. A strip of 83 rows (22.410 um) starts the north row
       on an odd row, whose rails and M2 tracks no longer continue the top
       rows beside it. The plan's AHB-Lite count is 88 pins with
       ``ahb_hclk`` and ``ahb_hresetn``.
     - medium
     - Heights are whole rows. The strip is sized from its edge pins to 84
       rows (22.680 um), and the floorplan adds a row wherever a partition
       row would start on a row of the wrong parity for its orientation.
     - ``make check-targets-dual`` (start-row parity per orientation, 107
       of 108 pins on the east edge); sign-off ``drc`` and ``routing`` on
       the dual's layout
   * - DR-26
     - The plan's first draft gave every sweep hop as at most 80 um and the
       strip-side ports as a quarter of revision A's length. Partitions 0,
       3, 4 and 7 are 120 um from their row's half register, as in A, and
       the center register lies about 135 um from a gather at the east
       end, so the strip gains no slack to pay for an earlier strip clock.
     - medium
     - Figures corrected. The center register is placed between the half
       registers and the gather. The strip-side budgets are derived at the
       dual's real lengths, and the partition's constraints take the
       hardest of the tops that place it.
     - ``make port-budget-dual`` and ``make check-port-budget-revb`` on the
       dual's routed database (the placer set the center register at
       x 126 um between the half registers at 127 um and the gather at
       101 um); sign-off ``slack`` of both levels
   * - DR-27
     - In the register-file derivative's partition, of about 82 x 155 um, a
       grant formed at a distant queue would load the lane's head, skid
       entry and ``evt_ready`` in the same cycle after crossing the
       partition twice, about 420 um of wire against revision A's
       lane-head-to-queue path with +57 ps. A new stage would break the
       six-cycle bound from detection to write.
     - high
     - Every lane's grant is formed beside the lane slices from copies of
       the queues' occupancy counts, and only the pushes, their slots and
       each queue's pop cross the partition. The round-robin order already
       sits with the grant. No stage is added.
     - ``make lockstep-rf64`` (12 of 12 runs, every output at every edge of
       both clocks against revision B) with its case (a count that misses a
       pop fails on ``evt_ready``); ``make bench-rf64-mutants``; path
       classes lane head to queue entry and into the count copies at
       placement and sign-off
   * - DR-28
     - The landing tests took 1,183 s before the derivative, 17 s under the
       20-minute aim, and its bench, early sign-off and lockstep would
       push them past it.
     - medium
     - The derivative's partition enters the landing tests with its early
       sign-off and its floorplan check and cases, about 100 s, and the
       top's coverage and mutant checks, about 200 s, leave them for the
       whole sign-off runs. The derivative's top checks, lockstep, bench
       and mutants run in ``make signoff``.
     - Landing tests' wall time from a clean clone (run record Layout of
       the register-file derivative)
   * - DR-29
     - The first draft of the derivative's partition limits set 46,000
       cells, twice 23,000 for sixteen banks, though a partition has eight
       banks and the selects add about 530 cells to revision B's 21,865.
     - low
     - The locked ceiling is 44,000 cells, as for revision A.
     - Sign-off ``placement`` and ``size`` of ``flim_partition_rf64``
   * - DR-30
     - Two columns of eight register files (a partition of about 55 x
       235 um) would make the top about 515 x 259 um, two to one against
       the specification's four to one, and four columns of four would
       make it about 970 um long, past the insertion cap.
     - high
     - Two logic columns of four banks, each faced by columns of five and
       three register files, a partition of about 82 x 155 um and a top of
       about 726 x 179 um. The clock run grows to about 710 um.
     - ``make check-targets-rf64`` (aspect 4.11, columns and orientation of
       every register file) with its cases; ``make checks-rf64`` insertion
       and skew on the routed top; sign-off ``clocks``
   * - R2-1
     - Asynchronous reset assertion into the gating of ``evt_ready`` and
       ``axis_tvalid`` is an untimed path.
     - medium
     - Core reset synchronized on both edges, ports gated by a flop.
     - ``reset_traffic`` run, flat timing, clock-domain crossing check
   * - R2-2
     - Synthesis can absorb revision A's increment enable into the sweep
       clear, so change 1 no longer fits.
     - high
     - Increment in the kept module ``flim_bank_incr`` with
       ``incr_enable`` as its own port.
     - Synthesis keeps the border. The revision B rewire (eight spare
       inverters) is proved equal to the patched RTL on the synthesized
       partition (``make eco-merge-proof``) and on revision B's routed
       partition (``make eco-revb-proof``).
   * - R2-3
     - A new gate spacing could apply to the tail of the previous frame.
     - low
     - None needed: ``frm_busy`` stays high to the last beat, so a start
       never overlaps the previous frame's words.
     - ``frames`` run (back-to-back frames with a spacing change)
   * - R2-4
     - The top's IR-drop run needs each partition's load, and by default takes
       the power of the partition's own run.
     - medium
     - None needed in the configuration: the top's IR check counts each
       partition with its own run's power (32.5 mW, 24 mW of it SRAM), and
       the supplies are fed at the bump points of the floorplan.
     - Top IR check of the sign-off command
   * - R2-5
     - Unfair grants let a detection wait without bound, so its frame could
       not be predicted.
     - medium
     - Round-robin grants, worst wait max(QUEUE_DEPTH + 5, 10) cycles.
     - ``banks`` run (two lanes sustained at one bank), ``queues`` run
       (acceptance held to the grant rule cycle by cycle), reference model
       issue timing, bank pipeline model's wait bound
   * - R2-6
     - M1-only connections on spare, tie-off and ECO nets would block a
       metal-only revision.
     - medium
     - Every signal net of revision A starts on M2, so each pin connects
       through its own V1.
     - ``check-eco-routing`` on both routed levels (no M1 wire on 935
       partition and 533 top nets), with a case that must fail
