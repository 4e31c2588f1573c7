Lamoille-FLIM interface
=======================

This document gives what can be seen at the ports and registers of
``flim_top`` and of its hardened partition ``flim_partition``, and the outcome
wherever two requests meet on one word, bank or register. The testbench is
written from it. The design itself is explained in the Lamoille-FLIM
specification, which also holds the bit-exact lifetime arithmetic.

Every core port is sampled and driven on the rising edge of ``core_clk``, and
every AHB-Lite port on the rising edge of ``ahb_hclk``. Edges are counted in
the clock of the port. "Edge n" is the rising edge at which a transfer
happens, and "cycle n" is the clock period that ends at edge n.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Signal
     - Function
     - Rule
   * - ``core_clk``
     - 1.04 GHz (0.961538 ns)
     - Counting, sweep, lifetime lanes and stream. It must run during a core
       reset.
   * - ``ahb_hclk``
     - 250 MHz (4.0 ns)
     - Register file only. Asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - core reset, active low
     - May be asserted and released at any time. Minimum low time 20
       ``core_clk`` cycles.
   * - ``ahb_hresetn``
     - fabric reset, active low
     - Asserted and released on ``ahb_hclk`` edges, as AHB-Lite requires.
       Minimum low time 2 ``ahb_hclk`` cycles in revision A and 4 in
       revision B, whose ``core_clk`` must also run while it is low.
   * - ``scan_mode``, ``scan_en``
     - test
     - Held at 0 in functional operation.

Top-level ports
---------------

Budgets are those of the ``func`` mode, counted from the mean clock arrival at
the block's registers. In ``shift`` mode both clocks run at 10 ns and every
port has 3 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 10 43

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``evt_valid``
     - in
     - 32
     - ``core_clk``
     - 385 ps
     - One detection offered on lane l
   * - ``evt_data``
     - in
     - 384
     - ``core_clk``
     - 385 ps
     - Lane l in bits 12l+11 to 12l, ``{gate, row[6:0], col[3:0]}``
   * - ``evt_ready``
     - out
     - 32
     - ``core_clk``
     - 385 ps
     - Lane l takes a detection at this edge if ``evt_valid`` is high
   * - ``axis_tdata``
     - out
     - 64
     - ``core_clk``
     - 480 ps
     - One beat, two pixels
   * - ``axis_tvalid``, ``axis_tlast``, ``axis_tuser``
     - out
     - 1 each
     - ``core_clk``
     - 480 ps
     - Stream control
   * - ``axis_tready``
     - in
     - 1
     - ``core_clk``
     - 480 ps
     - Stream sink ready
   * - ``frm_start``
     - in
     - 1
     - ``core_clk``
     - 430 ps
     - End of exposure, start of readout
   * - ``frm_busy``, ``frm_overrun``
     - out
     - 1 each
     - ``core_clk``
     - 430 ps
     - Frame status, both flop outputs
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``ahb_hclk``
     - 1.8 ns
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``ahb_hclk``
     - 1.8 ns
     - AHB-Lite slave outputs
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - 1.8 ns
     - Fabric reset
   * - ``core_rst_n``
     - in
     - 1
     - none
     -
     - Core reset, synchronized inside
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     -
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     -
     - Chains 0 to 7 run through the partitions, 8 to 15 are the strip's

Event lanes
-----------

Lane l belongs to partition p = l / 4 as its local lane l % 4. A detection is
a pixel and a gate: ``gate`` is 0 for the early window and 1 for the late one,
``row`` is the pixel row and ``col`` the column inside the partition, whose
global column is 16p + ``col``.

A detection is taken at every edge where ``evt_valid[l]`` and ``evt_ready[l]``
are both high. The design makes no demand on the source after a cycle with
``evt_valid`` high and ``evt_ready`` low: the source may hold the detection or
drop it. ``evt_ready`` is a flop output with no combinational path from any
input. It is low during a core reset and the clear that follows it (see
`Resets`_), and otherwise falls only when the lane's two entries (the slice and
its skid entry) are both full.

The pixel pair of a detection is stored in one 64-bit word of one bank:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bank
     - ``col[3:1] ^ row[2:0]``
   * - Word address in the bank
     - ``row``
   * - Counter select
     - ``{col[0], gate}``
   * - Word bits 15:0, 31:16
     - early and late counts of the even column (``col[0]`` = 0)
   * - Word bits 47:32, 63:48
     - early and late counts of the odd column

Counts are 16-bit and saturate at 65535: a detection on a counter at 65535
leaves it at 65535.

A partition takes four detections per cycle, one on each lane, when they are
spread over the banks. Spread means that the four lanes hit four different
banks in every cycle, and that during a sweep no bank receives more than 63
detections in any 64 cycles. The second part is needed because the sweep takes
one slot of each bank every 64 cycles. For example, four lanes pinned to banks
0, 2, 4 and 6 at one detection per cycle each are taken at 3.9375 detections
per cycle per partition once the queues have filled during a sweep. Uniform
random traffic with at most one detection every two cycles per bank is taken
at the full 32 detections per cycle.

Counting and frames
-------------------

Every detection taken at a lane is counted exactly once, with one exception in
revision A (the merge, below). It is counted in the frame read by the first
sweep of its word that issues after the detection in that word's bank. Every
operation of a bank issues in one slot of its own, one slot per cycle, and
forwarding makes the outcome the same as if each operation completed before
the next one read the word. A bank's slots are taken in the order the
detections entered its queue, with sweep commands taking priority.

A detection is without contention when it enters its bank's queue at edge n+1
as its only entry and no sweep command for another word of that bank is
sampled at edge n+1. Without contention a detection taken at edge n issues at
edge n+2 and is written to the SRAM at edge n+5. A sweep command taken by the
partition at edge s issues at edge s+1. Relative to the sweep command of its
word, a detection taken at edge n is therefore counted as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Edge n of the detection
     - Frame
   * - n <= s - 2 - W
     - the frame being read (old frame), always
   * - s - 1 - W <= n <= s - 2
     - old frame without contention, either frame with it
   * - n = s - 1
     - merged with the sweep without contention, either frame with it
   * - n >= s
     - the next frame, always

W is the worst wait of a detection behind other traffic in its bank,
max(QUEUE_DEPTH + 5, 10) cycles, which is 21 cycles at the RTL's default depth
of 16 (derived in the specification, section Bank queues and grants). A detection that is merged
with the sweep of its word is lost in revision A (erratum 1) and counted into
the next frame in revision B. Every merge is counted in ``MERGE_COUNT``, so
the counts in the two frames around a sweep slot plus the merges of that word
add up to the detections taken in revision A. In revision B the two frames
alone do.

The sweep command of beat k reaches its partition 28 edges before the beat is
transferred, when ``axis_tready`` has been high since the frame started. The
same window, counted back from the edge b at which the word's beat is
transferred, is therefore:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Edge n of the detection
     - Frame
   * - n <= b - 30 - W (b - 51 at depth 16)
     - the frame of beat b, always
   * - b - 29 - W <= n <= b - 30
     - the frame of beat b without contention, either frame with it
   * - n = b - 29
     - merged without contention, either frame with it
   * - n >= b - 28
     - the next frame, always

With ``axis_tready`` low at times, the sweep command is issued only as credits
allow, so the window moves with it. Counted from the command, it does not
change.
A testbench that knows the edge of every sweep command can therefore predict
every count exactly without contention, and the sum of two frames with it.

Frame control
-------------

``frm_start`` is sampled on ``core_clk``. A high sample is a request to end the
exposure and read the frame. It is accepted when ``frm_busy`` is 0 and
``CTRL.START_EN`` is 1 at that edge. Otherwise it is ignored, and if
``START_EN`` is 1 the ignored request raises ``frm_overrun`` for one cycle and
increments ``OVERRUN_COUNT``. ``frm_overrun`` is high in the cycle after the
edge that sampled the ignored request. A request with ``START_EN`` at 0 is
dropped without an overrun. A request held high for several cycles is one
accepted start followed by overruns.

``frm_busy`` rises in the cycle after an accepted ``frm_start`` and stays high
until the last beat of that frame has been transferred on the stream. It is
also high from edge e0+7 after ``core_rst_n`` falls until every partition has
finished its clear (e0 as in `Fixed latencies`_). A new frame therefore never
starts while the lifetime lanes still hold words of the previous one.

An accepted ``frm_start`` takes the core's copy of the configuration (the gate
spacing as K, see `Register file`_) for the whole frame, and starts 8,192 sweep
commands in raster order: for row 0 to 127, for partition 0 to 7, for pair 0
to 7. Command k = 64 row + 8 partition + pair reads the word ``{row, pair}``
of that partition, returns it, and leaves the word at zero.

Stream
------

The stream is AXI4-Stream with one beat per word, in command order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Contents of beat k
   * - ``axis_tdata[15:0]``
     - intensity of pixel 0 (global column 16 partition + 2 pair)
   * - ``axis_tdata[31:16]``
     - lifetime code of pixel 0
   * - ``axis_tdata[47:32]``
     - intensity of pixel 1 (global column 16 partition + 2 pair + 1)
   * - ``axis_tdata[63:48]``
     - lifetime code of pixel 1
   * - ``axis_tuser``
     - 1 on beat 0 of each frame
   * - ``axis_tlast``
     - 1 on the last beat of each row (k % 64 = 63)

Intensity and code are computed from the pixel's early count E and late count
L as given in the Lamoille-FLIM specification, section Lifetime arithmetic.
Code 0 means no estimate and 65535 a saturated lifetime.

``axis_tvalid`` and the beat are flop outputs and never depend on
``axis_tready``. While ``axis_tvalid`` is high and ``axis_tready`` low, the
beat, ``axis_tuser`` and ``axis_tlast`` hold. Sweep commands are issued only
against free places in the output buffer, so holding ``axis_tready`` low for
any time stalls the sweep and drops nothing. With ``axis_tready`` held high,
the 8,192 beats of a frame leave on 8,192 consecutive edges. Once
``axis_tready`` has been high for 64 edges after a stall, a beat leaves on
every edge until the frame's last beat.

Register file
-------------

The register file is an AHB-Lite slave with 32-bit data and a 12-bit address.
A transfer starts at an edge where ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. IDLE and BUSY transfers get an OKAY response with no
effect. An OKAY response has no wait state, and a read in the data phase that
follows a write to the same register returns the new value. The ERROR response
takes two cycles (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both
high) and is given to a transfer with an undefined address, with ``ahb_hsize``
other than word (3'b010), or that writes a read-only register. A transfer that
gets ERROR changes nothing. ``ahb_hrdata`` is defined only in the data phase
of an OKAY read. Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 14 53

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x464C4D41
     - Identification ("FLMA")
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - Bit 0 ``START_EN``: ``frm_start`` is accepted only when 1
   * - 0x008
     - ``GATE_DT``
     - RW
     - 0x000007D0
     - Bits 15:0 gate spacing dt in ps (2000 at reset)
   * - 0x00C
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames whose last beat was transferred, 32-bit, wraps
   * - 0x010
     - ``STATUS``
     - RO
     - see text
     - Bit 0 ``BUSY`` (``frm_busy``), bit 1 ``INIT_DONE`` (every partition
       has cleared), bit 2 ``CFG_PENDING`` (a configuration transfer is in
       flight or waiting)
   * - 0x014
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - Ignored ``frm_start`` requests, as above, 32-bit, wraps
   * - 0x018
     - ``MERGE_COUNT``
     - RO
     - 0
     - Sweep slots that carried a merged detection, 32-bit, wraps
   * - 0x01C
     - ``EVENT_COUNT``
     - RO
     - 0
     - Detections taken on all 32 lanes, 32-bit, wraps

``FRAME_COUNT``, ``OVERRUN_COUNT``, ``MERGE_COUNT``, ``EVENT_COUNT``,
``BUSY`` and ``INIT_DONE`` are counted in the core domain, cleared by the core
reset only, and read through the status crossing, so a read returns a value
that was current a bounded time earlier (see `Fixed latencies`_). In revision
B the bound holds during a core reset too, so reads then return the core's
reset state: the four counters 0, ``BUSY`` 1 and ``INIT_DONE`` 0. In revision
A the status crossing stops while the core is in reset, and reads return the
last values from before the reset until it ends.

After a fabric reset, revision B's register copy reads 0 until the first
status transfer arrives, so a read whose address phase is in the first 4
``ahb_hclk`` cycles after ``ahb_hresetn`` is sampled high can return 0 for
the counters and ``STATUS`` 0x4. Revision A takes the snapshot that the core
is holding, which can be from before the reset, so a read whose address phase
is in the first 9 ``ahb_hclk`` cycles after ``ahb_hresetn`` is sampled high
can return older values.

``CFG_PENDING`` is 1 in a read right after a write to ``CTRL`` or ``GATE_DT``
and just after a fabric reset, and 0 once 40 ``ahb_hclk`` cycles have passed
since the last such write and the release of both resets. While the core is in
reset it can stay 1.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The core never sees ``GATE_DT`` itself. When the register file loads a
configuration snapshot it computes K = (dt x 47274) >> 3, a 29-bit value, and
sends K and ``START_EN`` to the core by a four-phase request and acknowledge
handshake. A snapshot is loaded only when the previous transfer is fully
acknowledged, and held while it is requested. A write to ``CTRL`` or
``GATE_DT`` during a transfer is sent in the next one, so the core never takes
a mix of two writes. K at the reset value of dt is 11,818,500.

The core takes the new values as one word. ``START_EN`` applies from the edge
it arrives, and K is used from the next accepted ``frm_start``. A write whose
data phase ends more than the configuration bound (see `Fixed latencies`_)
before an accepted ``frm_start`` is used by that frame. A write closer to it may
be used by that frame or the next, and either is correct.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome
   * - Core reset alone
     - Every count is lost and every word is cleared again. A frame in
       progress is abandoned: no further beats, so the sink may see a short
       frame without its last ``axis_tlast``. The core's copy of the
       configuration returns to its defaults (``START_EN`` 1, K 11,818,500)
       and the register file then sends its current values again without
       software action. ``FRAME_COUNT``, ``OVERRUN_COUNT``, ``MERGE_COUNT``
       and ``EVENT_COUNT`` return to 0, and in revision B reads show them at
       0 within the status bound while the reset lasts. Registers written by
       software keep their values.
   * - Fabric reset alone
     - Every register returns to its reset value, and the register file then
       sends the reset values to the core, whose copy becomes the defaults.
       Counting, sweep and stream go on undisturbed. In revision B the
       counters and flags read 0 for up to 4 ``ahb_hclk`` cycles after the
       release, then their core values. In revision A they can show values
       from before the reset for 9 ``ahb_hclk`` cycles after the release,
       then their core values.
   * - Both together, in any order or overlap
     - As a core reset, with the registers at their reset values.

The core reset is synchronized inside the block on both edges, so assertion
and release each take effect a fixed number of edges after the pin changes.
From the edge at which the internal reset takes effect, every lane's
``evt_ready`` and ``axis_tvalid`` are low, so no transfer is taken or offered
while the logic behind the port is in reset. Transfers completed before that
edge are lost with the rest of the state. After release, each partition clears
its 1,024 words, 128 cycles with all eight banks in parallel, with
``evt_ready`` low, and only then raises ``evt_ready``. A ``frm_start`` in that
time is ignored as an overrun because ``frm_busy`` is high. A ``frm_start``
sampled from e0+6 after ``core_rst_n`` falls until e0+5 after it rises is
ignored without an overrun (e0 and the synchronizer's extra edge as in
`Fixed latencies`_).

The fabric reset is the synchronous reset of every ``ahb_hclk`` flop with no
synchronizer. A transfer whose address phase is in the first cycle after
``ahb_hresetn`` is sampled high is served normally, with no wait state.

The minimum lengths cover the crossings as well as the pipelines. A core reset
must last until the fabric side's synchronizers have seen the core's
handshake signals fall, which takes up to four ``ahb_hclk`` cycles, and a
fabric reset must last two ``ahb_hclk`` cycles for the same reason in the
other direction. In revision B the fabric reset also returns the core's
status transmitter to idle, through a synchronizer on ``core_clk``, and the
register file must see its request fall before it leaves reset, which takes
four ``ahb_hclk`` cycles. With shorter resets the register file can take a
status snapshot while it is still settling, or miss the one that asks it to
resend the configuration (see the specification, section Protocol models).
Resets at exactly the minimum length, alone, together and in any phase of a
crossing transfer, are legal and must leave the copies agreeing within the
configuration bound.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two detections for one word in one bank, issued 1, 2 or 3 slots apart,
       with or without another word or a sweep between them
     - Both counted. The later one takes the earlier one's result from the
       modify register (1 slot), the write register (2 slots, the SRAM is
       read on the edge it writes that word and returns the old word) or the
       SRAM (3 slots or more).
   * - Detections for one bank on several lanes in one cycle
     - Up to four enter the bank's queue in one cycle. Their order among
       themselves is free, because counting commutes.
   * - Queue has fewer free entries than lanes requesting it
     - Entries are granted round robin among the requesting lanes, starting
       just past the lane granted last. After a core reset every bank's
       round robin starts at local lane 0. A waiting lane keeps its head and
       lowers ``evt_ready`` only when its skid entry is also full. No lane
       waits more than three grants to others, and no detection waits more
       than W cycles beyond its uncontended issue edge.
   * - Sweep command meets the queue head for the same word
     - The two take one slot (a merge). The sweep returns the word as it was
       before the detection, with ``swp_merge`` high, and ``MERGE_COUNT``
       increments. Revision A writes the word as zero, so the detection is
       lost. Revision B writes it with that one count, so the detection is in
       the next frame.
   * - Sweep command while the queue head is another word
     - The sweep takes the slot and the queue waits one cycle. Detections for
       the swept word still in the queue count in the next frame.
   * - Detection issued before the sweep of its word but not yet written
     - Counted in the frame being read, through forwarding.
   * - Detection near the sweep slot of its word
     - See `Counting and frames`_.
   * - ``frm_start`` while ``frm_busy`` is high (sweep, drain or clear)
     - Ignored, ``frm_overrun`` high for one cycle, ``OVERRUN_COUNT`` + 1.
       The frame in progress is unchanged.
   * - ``frm_start`` with ``START_EN`` 0
     - Ignored, no overrun.
   * - ``axis_tready`` low for any time
     - The sweep stalls behind the output buffer. No beat is lost, repeated
       or reordered, and detections keep being counted. Frame membership
       follows the actual sweep slots, so the stall moves the windows.
   * - Back-to-back frames with a gate spacing change between them
     - Every beat of a frame uses the K taken at that frame's accepted
       ``frm_start``. The next start is accepted only after the previous
       frame's last beat has left.
   * - AHB ERROR followed at once by another transfer
     - The second transfer's address phase is taken in the second cycle of
       the ERROR response, when ``ahb_hreadyout`` is high again, and served
       normally. A master may also cancel it by driving IDLE there.
   * - Two writes to configuration registers back to back
     - The core takes either the first value and then the second, or only
       the second, and never a mix. After the configuration bound it holds
       the second.
   * - Core or fabric reset during a configuration or status transfer
     - The transfer is abandoned or completed, and the register file sends
       its current values again, so that after both resets end the core's
       copy equals the registers within the configuration bound.

Partition ports
---------------

``flim_partition`` is used only inside ``flim_top``. Its ports are listed for
the partition's own sign-off and for debugging. The budgets follow from the
top's, as derived in the specification, section Port budgets of the partition.
The 1.12 GHz grade's partition has budgets of its own, 516 ps on the lane
inputs and 446 ps on the south edge (specification, section Port budgets of
the grade's partition).

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 9 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``evt_valid``, ``evt_data``
     - in
     - 4, 48
     - north
     - 415 ps
     - Local lanes 0 to 3, lane 0 at the west
   * - ``evt_ready``
     - out
     - 4
     - north
     - 415 ps
     - As at the top
   * - ``swp_valid``
     - in
     - 1
     - south
     - 480 ps
     - Sweep command for this partition
   * - ``swp_addr``
     - in
     - 10
     - south
     - 480 ps
     - ``{row[6:0], pair[2:0]}``, the bank is ``pair ^ row[2:0]``
   * - ``swp_rdata``
     - out
     - 64
     - south
     - 480 ps
     - Swept word, zero when ``swp_rvalid`` is 0
   * - ``swp_rvalid``
     - out
     - 1
     - south
     - 480 ps
     - Swept word valid, a fixed time after ``swp_valid``
   * - ``swp_merge``
     - out
     - 1
     - south
     - 480 ps
     - The returned slot carried a merged detection
   * - ``init_done``
     - out
     - 1
     - south
     - 480 ps
     - The post-reset clear has finished
   * - ``core_rst_n``
     - in
     - 1
     - south
     - 480 ps
     - Synchronous reset from the top's reset pipeline
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - Core clock
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     -
     - Scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     -
     - Scan chains 0 to 7

The top sends at most one sweep command per cycle to the whole block, so a
partition may see ``swp_valid`` on consecutive edges, each for a different
bank. ``swp_valid`` must be low while ``init_done`` is low.

Fixed latencies
---------------

These figures are set by the RTL. Edges are ``core_clk`` edges unless an
``ahb_hclk`` unit is given. Where a figure starts at an asynchronous pin, e0 is
the first edge that samples the pin at its new level, and the synchronizer may
add one edge.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Figure
     - Value
   * - Detection taken at edge n, issue without contention
     - edge n+2
   * - Detection taken at edge n, SRAM write without contention
     - edge n+5 (six cycles)
   * - Worst wait W of a detection in its bank
     - max(QUEUE_DEPTH + 5, 10) cycles, 21 at depth 16
   * - ``swp_valid`` sampled at edge s, sweep issue slot
     - edge s+1
   * - ``swp_valid`` sampled at edge s, ``swp_rvalid`` sampled by the top
     - edge s+4
   * - ``frm_start`` accepted at edge f, partition samples the first sweep
       command
     - edge f+4
   * - ``frm_start`` accepted at edge f, first beat transferred
       (``axis_tready`` high)
     - edge f+32
   * - Sweep command at its partition at edge s, its beat transferred
       (``axis_tready`` high since the frame started)
     - edge s+28
   * - First to last beat of a frame, ``axis_tready`` high
     - 8,192 consecutive edges
   * - Last beat transferred at edge t, first ``frm_start`` accepted
     - edge t+1
   * - ``core_rst_n`` low at e0, last edge at which a detection or a beat can
       be transferred
     - e0+5
   * - ``core_rst_n`` high at e0, first edge at which a detection can be taken
     - e0+134
   * - ``core_rst_n`` high at e0, first ``frm_start`` accepted
     - e0+137
   * - Configuration bound: from the later of the last configuration write's
       data phase and the release of both resets, until the core's copy
       equals the registers
     - 17 ``ahb_hclk`` cycles (68 ns) in revision A, 20 (80 ns) in
       revision B
   * - Configuration write to the core's copy with no transfer in flight
     - about 7 ns
   * - Status bound: age of a counter or flag read on AHB-Lite, counted to
       the edge that samples the read's address phase, except in the first
       9 (revision A) or 4 (revision B) ``ahb_hclk`` cycles after a fabric
       reset and, in revision A, while the core is in reset
     - 60 ns
