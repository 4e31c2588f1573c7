Lamoille-FLIM specification
===========================

Lamoille-FLIM counts time-gated SPAD detections for a 128x128
fluorescence-lifetime camera and, at the end of every exposure, streams one
lifetime estimate and one intensity for each pixel. The column front end
sends each detection as a pixel index and a gate bit, where the gate says
whether the photon came in the early or the late window after the laser
pulse. We count both windows per pixel in SRAM, and at frame end we read and
clear every word while the next exposure is already counting. The ratio of the
early to the late count gives the lifetime as tau = dt / ln(E/L), where dt is
the spacing of the two gates.

The block is built in ASAP7 at 1.04 GHz, which is 13 times the 80 MHz laser
rate. The top level ``flim_top`` holds eight copies of one hardened partition
``flim_partition`` in a row along its north edge, and a strip along the south
edge with the readout gather, two lifetime lanes, the stream buffer and the
AHB-Lite register file. What can be seen at the ports and registers, with
every case where two requests meet, is fixed in the Lamoille-FLIM interface
document. This document explains how the design gets there and derives its
sizes and budgets.

Data flow
---------

Each partition owns 16 columns, that is 2,048 pixels, and receives four of
the 32 event lanes. An event is 12 bits, ``{gate, row[6:0], col[3:0]}``. Two
horizontally adjacent pixels share one 64-bit word, which holds the early and
late counters of both, 16 bits each and saturating. A partition therefore has
1,024 words, kept in eight banks of 128 words. Each bank is one
``fakeregfile_128x64`` macro, a 1R1W register file, with its own
read-modify-write pipeline.

The bank of a detection is ``col[3:1] ^ row[2:0]`` and its word address is
the row. The XOR spreads both a column's events and a row's events over all
eight banks, so a bright column or a bright row does not pile onto one bank.
For example, the pixel at row 13, local column 6 has pair 3 and row bits 101,
so it lives in bank 3 ^ 5 = 6 at address 13, in the low half of the word
because its column is even.

At frame end the gather controller in the strip sends one sweep command per
cycle, in raster order, to the partition that owns the word. The bank reads
the word, returns it, and writes it back as zero. The returned words travel
along the strip to the two lifetime lanes, one per pixel of the word, and
each resulting pair of estimates leaves as one 64-bit beat on the
AXI4-Stream.

Partition pipeline
------------------

Each lane has an input slice with one skid entry, so ``evt_ready`` is a flop
output. A crossbar steers each lane head to the queue of its bank, and each
bank runs the stages below. Edges are numbered for a detection taken at edge
n.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage
     - Work
   * - n
     - L
     - The lane slice takes the detection.
   * - n+1
     - X, Q
     - The crossbar grants the lane head and the bank queue stores it. A
       queue takes up to four entries in one cycle.
   * - n+2
     - I
     - Issue: the sweep command for this bank, or else the queue head, is
       registered as the read address.
   * - n+3
     - R
     - The SRAM samples the read address. Data is valid 218 ps later at the
       slow corner, 240 ps with the 10% derate of its typical-only view.
   * - n+4
     - M
     - The operand is selected and one counter is incremented, saturating,
       into the result register RM. RW takes RM's previous word.
   * - n+5
     - W
     - The SRAM writes RM as a whole word.

A detection taken at edge n is thus in the array after edge n+5, six cycles
with no contention, which bounds the drain at frame end.

Forwarding
~~~~~~~~~~

A bank issues one operation per slot, and an operation may read a word that
the two operations issued just before it have not written yet. For an
operation read at edge k, RM holds the result of the operation read at k-1,
which is written at k+1. RW holds the result of the operation read at k-2,
which is written at k, the very edge of this read. The SRAM returns the old
word in that case, because it reads before it writes. Every operation read at
k-3 or earlier is already in the array. The operand is therefore RM when RM's
address matches, else RW when RW's address matches, else the SRAM data.

As an example take three operations on bank 2: A for word 5 read at edge 10,
B for word 9 at edge 11 and C for word 5 again at edge 12. At C's M cycle,
RM holds B and RW holds A, so C takes A's result from RW, and A's count
survives even though A and C are two slots apart. This is the case that a
pipeline with registered read data and only one forward source would lose.

The address comparisons are made one stage early and registered, so the loop
from RM through the operand select and the incrementer back to RM is one
AND-OR level plus the 16-bit saturating increment. That loop is the
partition's critical path, and it has to close in one cycle.

The operand clear and the increment sit in their own module,
``flim_bank_incr``, with the increment enable as a separate port. Synthesis
keeps that border, so the enable stays one net per bank (see `Sweep and
merge`_).

Bank queues and grants
~~~~~~~~~~~~~~~~~~~~~~

Each bank has a conflict queue of ``QUEUE_DEPTH`` entries, legal from 4 to
16. The plan sized it at 8, and the RTL's default is 16. When a queue has fewer free entries than lanes requesting
it, the entries are granted round robin among the requesting lanes, starting
just past the last lane granted. After a core reset every bank's round robin
starts at local lane 0. A lane that is not granted keeps its head in the
slice, and its ``evt_ready`` falls only when the skid entry fills too.
Fixed-priority grants would let one busy lane starve another for as long as
it kept sending, so a detection's frame could not be bounded.

A lane granted at rank r (r lanes ahead of it in the round-robin order) is
written at the first free slot plus r, and in a cycle with a pop the first
free slot is one lower. The crossbar grants rank r only while r + 1 entries
are free before the pop, so a push during a pop lands in slots r to
QUEUE_DEPTH - 2 and never in the last slot. At depth 16 that leaves 216 of
the 256 combinations of lane, rank and slot in each bank. ``make
check-queue-reach`` decides every one of them on the RTL (a cover trace from
reset or a proof that it never happens), and the bench's ``queues`` run
drives all 216 in every bank of every partition.

The worst wait W, counted from the detection's uncontended issue edge n+2,
comes from all four lanes keeping one bank busy:

* The crossbar sees free entries from registered occupancy, so in that state
  each edge pops one entry and grants one, and the queue holds
  QUEUE_DEPTH - 1 entries after every edge.
* A detection taken into the skid entry at edge n finds its lane head
  already waiting. Round robin gives each of the other three lanes at most
  one grant before the head, so the head is granted by edge n+3, and our
  detection, now last in the round-robin order, by edge n+7.
* It enters behind QUEUE_DEPTH - 2 entries, because one leaves on the same
  edge, and issues at edge n+6+QUEUE_DEPTH, which is QUEUE_DEPTH + 4 cycles
  late.
* A bank gets one sweep slot every 57 to 71 cycles (see below), so at most
  one sweep slot of another word falls in that time. It holds back one pop
  and one grant, one more cycle.

W is therefore QUEUE_DEPTH + 5 cycles, 21 at the default depth. The issue
timing model of the reference model (``model/flim_model/frontend.py``) reaches
exactly this figure in random saturation runs at depths 5 to 16, and 10 at
depth 4, where the lane's own round-robin wait is the larger part. We take
W = max(QUEUE_DEPTH + 5, 10). A detection can land in either frame only if it
is taken within W + 1 cycles before the sweep command of its word reaches the
partition. The interface document gives the exact window.

Throughput
~~~~~~~~~~

A bank serves one operation per cycle. Four lanes that hit four different
banks in every cycle are never stalled, except by sweep slots. The sweep
takes one slot of each bank per row of the frame, and a row is 64 commands.
With command k = 64 row + 8 partition + pair and bank = pair ^ row[2:0], two
consecutive sweep slots of one bank are 64 + (b ^ r') - (b ^ r) cycles
apart, between 57 and 71 cycles, and 64 on average.

If four lanes are pinned to banks 0, 2, 4 and 6 at one detection per cycle
each, every bank receives 64 detections in 64 cycles but serves only 63 of
them, so each queue grows by one entry per row. Once the queues and slices
are full, the partition takes 4 x 63/64 = 3.9375 detections per cycle, at
any queue depth. This is why "spread over the banks" also means at most 63
detections per bank in any 64 cycles while a sweep runs. Uniform random
traffic with at most one detection every two cycles per bank loses nothing
at depth 8 or more. Depths below 8 lose throughput on that traffic.

Sweep and merge
---------------

``frm_start`` ends the exposure. The gather controller then issues 8,192
sweep commands, one per cycle, for row 0 to 127, partition 0 to 7 and pair 0
to 7. A command reaches its partition as ``swp_valid`` with ``swp_addr`` =
``{row, pair}``, takes its bank's issue slot ahead of the queue, reads the
word through the forward select and writes it back as zero. The word returns
on ``swp_rdata`` with ``swp_rvalid`` a fixed four cycles after ``swp_valid``,
and ``swp_rdata`` is zero otherwise, so the strip can OR the partitions'
returns together.

The exposure is rolling. Each word's frame boundary is its own sweep slot,
and every detection is counted in the frame read by the first sweep of its
word that issues after the detection. Forwarding makes this exact for
detections that issued before the sweep but are still in R or M.

When the queue head is a detection for the very word being swept, the two
take one slot, a merge. The slot carries the sweep flag and the detection's
counter select down to M. There the bank returns the operand as the swept
word, without the detection, and writes back the cleared operand plus the
increment enable. The enable of each bank is one net:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Revision
     - ``incr_enable``
     - Merged detection
   * - A
     - detection valid and not sweep
     - lost (erratum 1)
   * - B
     - detection valid
     - counted into the new frame

Change 1 is therefore one rewire per bank inside the one-cycle loop, eight
nets and a few spare gates in the partition. Merges are flagged on
``swp_merge`` and counted in ``MERGE_COUNT`` in both revisions. In revision A
a testbench can check that counts in, merges lost and counts out balance. In
revision B the merged detection is in the next frame's count, so counts in and
counts out balance without the merges.

Readout and stream
------------------

The sweep commands leave the gather controller through one register per half
of the strip and one beside each partition, and the returned words come back
the same way, each half ORing its four partitions into a register and the
center ORing the two halves. No hop is longer than about a quarter of the
strip, 170 um, which a repeated wire crosses well inside a cycle.

The word then enters the two lifetime lanes, the even pixel in lane 0 and the
odd pixel in lane 1. Each lane is 20 stages long and takes one pixel per
cycle. The lanes' results go into an output buffer, whose output register
drives the stream, so ``axis_tvalid`` and the beat are flop outputs. A beat is
``{code1, intensity1, code0, intensity0}``. ``axis_tuser`` marks beat 0 of a
frame and ``axis_tlast`` the last beat of each row of 64 beats.

A sweep command is issued only against a credit, one per place in the output
buffer, and a credit returns when its beat leaves. The credits cover the whole
loop from command issue to beat, so with ``axis_tready`` held high a command
goes out every cycle and a frame takes exactly 8,192 cycles from first to last
beat. With ``axis_tready`` low the credits run out and the sweep stops, so no
word is ever dropped. The readout rate is two pixels per cycle, 16,384 pixels
in 8,192 cycles, or 7.9 us per frame at 1.04 GHz.

``frm_busy`` stays high from the accepted ``frm_start`` to the last beat of
the frame, and a ``frm_start`` while it is high is an overrun. A new frame
therefore never starts while the lanes still hold the previous frame's words,
and the gate spacing taken at one frame's start can never be applied to the
tail of the previous frame.

Lifetime arithmetic
-------------------

Each lane computes tau = dt / ln(E/L) = (dt log2 e) / (log2 E - log2 L) from
the early count E and the late count L of one pixel. The product dt log2 e is
formed once in the register file when the configuration is loaded, so each
lane has two base-2 logarithm units (a leading-one detect and a 128-entry
table), a subtraction and a pipelined restoring divider, and no multiplier.
The arithmetic below is bit-exact. The RTL, the reference model and the
testbench each implement it from this section.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Quantity
     - Definition
   * - I
     - min(E + L, 65535), the intensity
   * - K
     - (dt x 47274) >> 3, 29 bits, where 47274 = round(log2(e) x 2^15) and
       dt is ``GATE_DT`` in ps
   * - p
     - floor(log2 x), 0 to 15, for x from 1 to 65535
   * - m
     - (x << (15 - p)) & 0x7FFF, the mantissa below the leading one
   * - T[i]
     - round(4096 x log2(1 + (2i + 1) / 256)) for i from 0 to 127, rounding
       half up. T[0] = 23, T[64] = 2,411, T[127] = 4,084
   * - lg(x)
     - 4096 p + T[m >> 8], a 16-bit Q4.12 logarithm
   * - invalid, revision A
     - E <= L, or L = 0, or E = 65535, or L = 65535
   * - invalid, revision B
     - as revision A, or E + L < 16 (the sum before saturation)
   * - D
     - lg(E) - lg(L), used only when the pixel is valid
   * - q
     - 65535 if K >= 65536 D (this includes D = 0), else floor(K / D)
   * - code
     - 0 if invalid, else q

The table entry is taken at the middle of each mantissa interval, so the
error of lg is at most half an interval, up to 0.0056 in log2 units at the
bottom of an octave (x = 129). A saturated count is invalid because it gives a
lifetime that looks valid but is wrong. Code 0 means no estimate. A valid
pixel can also give q = 0 when dt is very small, which reads the same.

The invalid flag and the intensity are formed in the lane's first stage, side
by side, so revision B's test of intensity bits 15 to 4 for zero (change 2)
fits in about six spare gates per lane.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 14 42

   * - E
     - L
     - dt (ps)
     - True tau (ps)
     - Code
     - Note
   * - 2,719
     - 1,000
     - 2,000
     - 1,999.5
     - 2,008
     - lg(E) = 46,715, lg(L) = 40,832, K = 11,818,500
   * - 3,000
     - 1,000
     - 2,500
     - 2,275.6
     - 2,279
     - K = 14,773,125
   * - 65,535
     - 28,000
     - 2,500
     - 2,939.9
     - 0
     - E saturated, for example from 92,000 detections
   * - 65,534
     - 28,000
     - 2,500
     - 2,939.9
     - 2,942
     - one count below saturation
   * - 100
     - 10
     - 2,000
     - 868.6
     - 868
     -
   * - 20
     - 1
     - 50
     - 16.7
     - 16
     - the same in revision B, where E + L = 21
   * - 10
     - 5
     - 2,000
     - 2,885.4
     - 2,885
     - code 0 in revision B, where E + L = 15

The first row is the case in which scaling the log difference by log2 e
instead of dt gave 960 ps. The third is the saturated case, where the lane
used to give 2,940 ps against a true 2,102 ps for the unsaturated counts.

Error against double precision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/lifetime_error.py`` (``make lifetime-error``) compares the code with
dt / ln(E/L) in double precision. It first takes a grid of every count from 1
to 1,024 and 600 logarithmically spaced counts up to 65,534, for every pair
with E > L, at ten gate spacings from 50 ps to 65,535 ps (12.4 million points,
codes 0 and 65535 left out). Its output on that grid:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Range
     - Points
     - Max
     - Median
     - 99th percentile
   * - Whole input range
     - 12,360,261
     - 95.4%
     - 0.149%
     - 6.43%
   * - tau from dt/10 to 2 dt, L >= 16, code >= 100
     - 8,486,827
     - 1.37%
     - 0.096%
     - 0.70%

The large errors of the whole range come from E/L close to 1, where D is a few
units and the table's rounding is a large part of it (the worst point is
E = 35,826, L = 35,332 at dt = 200 ps, code 28,139 against 14,404 ps), and
from codes of a few ps at the smallest gate spacings, where the integer code
itself is the limit. Both lie far outside a useful gate setting.

The second row, the usual range, gives the grid's figure of 1.37%, and the
grid leaves out most pairs of counts. The script therefore also covers every
pair of counts in the usual range (L >= 16, E up to 65,534, codes 100 to
65,534) at every gate spacing from 1 ps to 65,535 ps. The code depends on E and L only through
lg(E) and lg(L), and each table value is taken by a run of consecutive counts.
For one pair of table values the code is fixed, so the error is largest at the
smallest or the largest ratio E/L that the two runs give inside the usual
range, and those two points stand for the whole pair. On counts up to 4,096
the script checks this against every pair of counts, for each pair of table
values. The run takes about three minutes on one core.

Over every pair of counts in that range the largest error is 2.3%
(E = 33,024, L = 19,967 at dt = 52 ps, code 101 against 103.35 ps), and 1.44%
for dt of 1,000 ps and more (E = 32,768, L = 19,839 at dt = 1,005 ps). Both
points lie at tau close to 2 dt, where D is smallest and the table's rounding
weighs most. The first is below the shot noise of a pixel with fewer than
about 1,900 late counts, and the second below that of a pixel with fewer than
about 4,800.

Register file and crossings
---------------------------

The register file is an AHB-Lite slave on ``ahb_hclk`` with zero wait states
for every OKAY response and the two-cycle ERROR response, which lets the
master cancel the transfer it has already pipelined. Its registers are listed
in the interface document. The core's counters and flags reach it through a
status crossing, and ``CTRL`` and the gate spacing reach the core through a
configuration crossing.

Both crossings are four-phase request and acknowledge handshakes on two-flop
synchronizers. A snapshot is loaded only when the previous transfer is fully
acknowledged, that is with its own request low and the synchronized
acknowledge low, and it is held while requested. The receiver takes the data
with an enable from its synchronized request, which only ever samples settled
data. A write during a transfer marks the configuration dirty and it is sent
next, so back-to-back writes can never tear a snapshot. The status crossing
sends a new snapshot as soon as the previous one completes.

The fabric reset returns the register file's halves of both handshakes to
idle, and the core reset the core's configuration receiver. The core's status
transmitter differs between the revisions. In revision B it takes the fabric
reset, through a two-flop synchronizer of ``ahb_hresetn`` on ``core_clk``, and
the core reset leaves it running. A transfer that is in flight when the core
enters reset then completes with the snapshot it holds, and the snapshots
that follow carry the core's reset state, so the register file shows the
cleared counters during a long core reset. In revision A the core reset
returns the transmitter to idle. Its request falls in mid-transfer and, since
the snapshot loads whenever the request and the synchronized acknowledge are
both low, the held data reloads at every edge of the reset. The register file
can then take a snapshot that changed less than a core period earlier, and it
gets no snapshot until the reset ends, so reads show the last values from
before it. Revision A keeps this fault.

The synchronizer of the far side's handshake signal has no reset, so a side
that was reset sees the other side's real state and never starts a transfer
into a stale acknowledge. After either reset the configuration is sent again:

* A fabric reset sets the configuration dirty, so the reset values are sent.
* A core reset sets a flag in the core's status snapshots, up to the first
  one loaded after the reset ends. The register file keeps the flag in its
  copy of the status and marks the configuration dirty when it takes the
  next snapshot, so it sends its current values one status transfer after a
  flagged one arrives.

So after both resets end, the core's copy equals the registers without any
software action. Every crossing path has a ``set_max_delay`` of one core
period, which keeps the held data settled before the request is seen.

With two synchronizer flops, one of which may resolve an edge late, each step
of a handshake is seen by the other side within three or four of its own
cycles. A full transfer is four steps, two in each domain, about 40 ns. With
no transfer in flight a write reaches the core's copy in one ``ahb_hclk``
cycle plus three or four ``core_clk`` cycles, about 7 ns in simulation. The
worst case is a core reset, where the flagged status snapshot has to arrive,
the next status transfer has to complete, and a configuration transfer
already in flight has to finish before the resend. In revision B a status
transfer that is in flight when a short core reset starts completes first, so
the flagged snapshot can be loaded only after the release. The crossing model
below finds that the copies agree 18 ``ahb_hclk`` cycles after the later of
the last write and the release of both internal resets in revision B, and not
always after 17. Revision A's figure, 15 cycles, comes from the model as it
stood before it followed the reload in a core reset. The core's internal
reset is released five ``core_clk`` cycles after its pin, so the interface
document states 20 ``ahb_hclk`` cycles (80 ns) for revision B and 17 (68 ns)
for revision A from the pins. ``CFG_PENDING`` clears 32 ``ahb_hclk`` cycles
after that point in revision B and not always after 31, inside the 40 cycles
from the pins that the interface document gives. Revision A's model stops at
its torn status snapshot before it reaches that bound, so no model run
confirms the 40 cycles for revision A.

A status value read on AHB-Lite is at most one full transfer plus one
delivery old, 60 ns. In revision B this holds in a core reset too: the model
finds the cleared counters in the register file's copy 12 ``ahb_hclk`` cycles
after the core clears them, and not always after 11. After a fabric reset the
copy holds its reset value until the first snapshot arrives, which the model
bounds at the fifth ``ahb_hclk`` edge after the release (it fails at the
fourth). In revision A, whose transmitter ignores the fabric reset, the
register file takes the snapshot that the core held through the reset, which
can be older. The model's revision A, under fabric resets alone, shows a
current snapshot only from the tenth edge after the release (it fails at the
ninth).

Resets
------

``core_rst_n`` is asynchronous at the pin. It is synchronized on both edges by
a plain two-flop synchronizer and one more register, with no asynchronous
clear, and then pipelined to the partitions and the strip with the same
number of stages to each. Every core flop uses the result as a synchronous
reset or has no reset, which suits ASAP7 because none of its scan flops has
an asynchronous reset. In scan mode the pin also asserts the reset directly,
so that the tester controls it. That bypass is an AND of the pin with the
synchronizer's last flop rather than a select, because synthesis built the
select with a consensus term through which the pin reached the reset
pipeline in functional mode too.

We synchronize assertion too, rather than clearing asynchronously, because
the ports that offer or accept a transfer are gated by reset. An asynchronous
assertion into ``evt_ready`` or ``axis_tvalid`` would be an untimed path, and
a flop-driven port could still complete a transfer in the cycle after the
pin fell. With a synchronous reset, ``evt_ready`` and ``axis_tvalid`` are
ANDed with the reset flop of the stage that resets the logic behind them, so
they fall exactly at the edge at which that logic enters reset, and the path
is timed like any other.

Inside the core one reset edge would clear every control flop, because the
data registers without reset are always overwritten before they are used, and
four cycles would cover the synchronizer. The crossings need more. In
revision A the core reset drops the status request, and the fabric's
synchronizer needs up to three ``ahb_hclk`` edges, one of them for a late
resolution, to show that it has fallen. If the core leaves reset before that,
it loads a new snapshot while the fabric still sees the old request high, and
the fabric takes the new snapshot in the cycle its data is still settling.
The first crossing model found this with a core reset of 14 internal edges
and passed with 15. The minimum low time of ``core_rst_n`` is therefore 20
``core_clk`` cycles, which keeps 15 internal edges after the synchronizer
has taken one off, with about a fabric cycle to spare. Revision B keeps the
same minimum. Its status transmitter ignores the core reset, but with 14
internal edges the configuration resend can finish later than the 18-cycle
bound of revision B.

After release, each partition writes zero to all 128 words of its eight banks
in parallel, 128 cycles, then raises ``init_done``. Its lanes stay not ready
until then, and ``frm_busy`` stays high until every partition is done.

``ahb_hresetn`` follows the AHB convention. It is asserted and released on
``ahb_hclk`` edges, meets the 1.8 ns input budget, and is used directly as
the synchronous reset of every fabric flop. In revision A its minimum low
time is 2 ``ahb_hclk`` cycles, which the crossing model needs for the same
reason in the other direction: a one-cycle fabric reset lets the core reload
a status snapshot while the fabric's synchronizer still shows the old
request. In revision B it also reaches the core's status transmitter, through
a two-flop synchronizer on ``core_clk``, which drops the request two or three
core edges after the pin falls. The register file's synchronizer must show
that fall before the register file leaves reset, since the transmitter
reloads its snapshot while it is held in reset. The crossing model fails with
3 cycles and passes with 4, so revision B's minimum is 4 ``ahb_hclk``
cycles, and ``core_clk`` must run during a fabric reset. Because the fabric
reset has no synchronizer in the fabric, a transfer in the first cycle after
release is served normally.

A reset of one domain alone leaves the other domain running. The interface
document lists what each one clears.

Scan and spares
---------------

Every flop becomes an ASAP7 ``SDFH`` scan flop after the floorplan, and the
chains are stitched by location after a first global placement. ``SDFH`` has
only a QN output, so the chains invert at every stage and the pattern tools
must know it. A partition has 8 chains. At the top, chains 0 to 7 run through
the row of partitions, wired in the RTL from ``scan_in[i]`` through chain i
of each partition in turn to ``scan_out[i]``, and chains 8 to 15 are the
strip's own flops, one clock domain per chain. Clock gates take
``scan_en`` on their test enable. Scan shift runs at 100 MHz.

Spare cells are 3% of the cell area at each level. They are placed in
clusters on a grid fine enough that every cell is within 20 um of each spare
type. Each cluster has ``INVx1``, ``NAND2xp5``, ``NOR2xp33``, ``NAND4xp25``,
``NOR4xp25``, ``AOI21xp5``, ``OAI21xp5`` and ``AO22x1`` (ASAP7 has no mux
cell, so the AND-OR serves as one), and an ``SDFHx1`` flop on the local clock
leaf and scan chain, with all inputs tied off. Revision A is built so that
both late changes fit: change 1 is one rewire per bank, and change 2 is a
zero test of four intensity bits next to the invalid flag in each lane.

The spare share is the spare cells' area over the area of every other
standard cell, tap cells left out. The flow's summary counts it on each
stage's database. The spares are sized at first placement, and the clock
tree, repair and, at the top, the hold fix after routing add cells later, so
the share falls from stage to stage: revision A's top has 4.09% placed and
3.76% in its final database. The floorplan check counts the same ratio on
the placed DEF, and gives the placed summary's figure (4.09% on revision
A's top, 4.12% on the dual's, whose final database has 3.81%). Both must
be at least 3%.

Revision B is metal-only. Its database is a script on revision A's routed
database that rewires spares and tie-offs in V1 and above, moves and resizes
no instance, and is proved equivalent to the changed RTL. Connections to
spare, tie-off and ECO nets must therefore not be made in M1 in revision A,
or the revision B rewire would need a base-layer change.

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline is set by its eight macros. A ``fakeregfile_128x64``
is 8.36 x 33.6 um with its pins on one long edge. We place two columns of
four, along the west and east edges, with the pins facing the center, so the
west column is mirrored. Four macros stacked need 134.4 um, and the halos
and the spacing between them bring the height to 146 um. The logic fills the
47 um column between the two macro columns: the lane slices at the north, the
crossbar and queues in the middle, each bank's R, M and W stages beside its
macro's pins, and the sweep return at the south. The width is 47 um plus two
macro columns of 8.36 um and about 4 um of halo and edge each, 72 um.

The first estimate checks this outline against the area. At 52% utilization
the 72 x 146 um core (10,512 um2) holds 5,466 um2 of cells and macros. The
macros take 2,247 um2, which leaves 3,219 um2 for standard cells. At the
0.128 um2 average cell of the first synthesis, that is room for about 25,100
cells against the plan's 22,000. The first synthesis gave 17,752 cells and
2,275 um2 of logic at a queue depth of 16 (13,232 cells at 8), before scan
flops, spares, repair buffers and the clock tree. The outline is therefore
set again from the area that is to be placed, keeping 52% utilization.

The floorplan adds up the synthesized cells (2,320.0 um2), the growth of every
flop into its scan flop (215.1 um2), the spares at 3.3% of both (83.7 um2)
and the macros (2,247.2 um2), 4,866.0 um2 in all. At 52% this needs a core
of 9,357.7 um2. The core keeps the plan's 146 to 72 shape and is rounded up
to whole rows of 0.270 um and sites of 0.054 um, and a margin of four rows
on every side gives the die:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - Core
     - Die
   * - Width
     - 67.824 um
     - 69.984 um
   * - Height
     - 137.970 um, 511 rows
     - 140.130 um
   * - Area
     - 9,357.7 um2
     - 9,806.9 um2

Four macros stacked take 134.4 um of the core's height, which leaves about
1 um between neighbours in a column. Placed, the partition fills 53.3% of
its core with cells and macros (run record Placement of both levels, section
After the fix), and 55% once the clock tree and the repair buffers are in
(run record Clock tree and routing of the partition, section Results). The
release 1.1 run built the same outline.

Event lanes enter on M5 on the north edge in lane order, lane 0 at the west,
and everything else is on M5 on the south edge. The partition routes M1 to
M6.

Top
~~~

The eight partitions sit in one row along the north edge with channels of
about 10 um, under the 12 um limit. In the first estimate the row is 8 x 72 + 7 x 10 =
646 um, and 12 um at each end for the edge pins and the row ends gives
670 um. The height is the partition's 146 um, a 20 um strip for the top
logic and 6 um for the gap and the die edges, 172 um. The block was thus
estimated at 670 x 172 um, 3.9 to 1.

The final outline is built around the partition's 69.984 x 140.130 um. A
partition's pins lie on its own M5 tracks, and these meet the top's tracks
only where the partition starts on a whole M5 pitch of 48 nm (run record
Clock tree and routing of the top, section Partition pins on the tracks).
The row therefore starts four sites (0.216 um) in from the core's west edge,
and the channel is the one nearest 10 um that keeps every partition on the
pitch, 9.936 um or 184 sites. No room is kept at the row's ends, because
the west edge's pins sit beside the strip, below the partitions.

The strip is as tall as its logic needs at half density, or as the AHB-Lite
pins need along the west edge, whichever is more. Its logic, with scan
flops and spares, is 3,152.7 um2 and would fit in 10.0 um across the core's
629.640 um. The 88 AHB-Lite pins at 0.192 um pitch, plus 2 um, need
18.896 um, so the pins set the strip at 70 rows, 18.900 um. Above the strip
lie a gap of four rows, the partition row, and three rows behind a gap of
four for the lane port buffers (run record Clock tree and routing of the
top, section Lane ports). The die is built up as follows:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Part
     - Width (um)
     - Height (um)
   * - Margin, four rows on every side
     - 2 x 1.080
     - 2 x 1.080
   * - Row inset at the west end
     - 0.216
     -
   * - Partitions
     - 8 x 69.984
     - 140.130
   * - Channels
     - 7 x 9.936
     -
   * - Strip
     -
     - 18.900
   * - Gap above the strip
     -
     - 1.080
   * - Lane port band and its gap
     -
     - 1.890
   * - Die
     - 631.800
     - 164.160

The block is 103,716 um2, 3.85 to 1. These are the figures of the top's
floorplan and final DEF, the same in the release 1.1 run.

The strip holds the register file at the west end under the AHB-Lite pins,
the gather controller, the lifetime lanes and the output buffer at the center
under the stream pins, and the clock and reset entry at the east end. Event
lanes enter the north edge in column order straight above their partitions,
so the top adds only a port buffer and a few um of wire to them. The stream
and frame controls leave on the south edge and AHB-Lite is on the west. The
top routes to M7, and M8 and M9 carry power.

Clocking
--------

The core clock comes from the laser-locked PLL at the southeast corner, about
620 um from the far partition's clock pin. It runs west along the strip on M6,
the top's horizontal layer (M7 is vertical in ASAP7), with risers on M7 to
each partition's clock pin. Both are routed at double width and spacing, and
the tree builder is given their real RC rather than a generic clock-wire
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget
     - Release 1.1, SS
   * - Top trunk, corner to each partition's clock pin
     - 330 ps
     - not reported on its own
   * - Partition tree, clock pin to every register and SRAM clock pin
     - 220 ps
     - 146 to 166 ps to the registers, 180 ps to the latest SRAM clock pin
   * - Nominal insertion at every core register
     - 550 ps
     - 466 to 485 ps in the partitions, 505 to 526 ps in the strip
   * - Margin
     - 45 ps
     - 69 ps
   * - Limit
     - 595 ps
     - 526 ps at the latest register
   * - Skew across partitions
     - 70 ps, limit 100 ps
     - 4 ps

The margin covers the 5% late derate on the 550 ps path, 27.5 ps, which
leaves 17.5 ps. The trunk arrives at the eight partition pins within 30 ps of
each other, and each partition's tree has at most 40 ps of skew, so the worst
skew between two registers in different partitions is 70 ps, inside the
100 ps limit.

The insertion, the skew and the register ranges of the release are late
arrivals with the 5% derate, from the project's own check ``core clock`` in
the release 1.1 run (``make check-clock-insertion`` at commit bea8400). The
check reads every register of the flat netlist, and its skew is the spread
of the eight partitions' mean arrivals. The partition's tree comes from its
final clock report in the same run (``make gds-flim_partition``), which
times the partition alone from its clock port with the constraints' BUFx4
driver. That report gives the registers midway between early and late
arrival and the SRAM clock pin at its late arrival.

The top's own core flops in the strip are balanced to the same 550 ps. Port
budgets count from the mean clock arrival at the block's registers, so if the
strip's flops saw the clock at 330 to 450 ps while the partitions' capture
flops saw it at 550 ps, the lane inputs would come up 100 to 200 ps short of
hold. With one insertion delay for every register, the mean arrival is also
the arrival at the partitions' port registers. As built, the strip's flops
sit 41 to 45 ps after the partitions' at SS (519 ps mean against 474 to
478 ps), because the lane inputs need the strip's flops a little later than
the partitions' for hold at FF (run records Clock tree and routing of the
top, section Clock trunk and balance, and Setup margin of the top at SS,
section Where the margin went).

Flops and clock buffers are LVT. SLVT is used on critical paths only and
stays at or below 25% of all cells. Clock gates are ICG cells behind the
``flim_clock_gate`` wrapper, and every bank gates its SRAM's read and write
clocks by its read and write enables.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is signed off on its own, and one layout of it serves
revision A's top, revision B's top and the dual-edge top. Each port group
therefore takes a budget derived from the tops that place it, the hardest of
them with 2 ps of margin. Like every port budget, it counts from the clock
arrival at the partition's reference register. The period is 961.5 ps and
the setup uncertainty 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Setup (-max)
     - Hold (-min)
     - Set by
   * - ``evt_valid``, ``evt_data``
     - 510 ps
     - -11 ps
     - The top's 385 ps port budget, its lane buffer and the spread of its
       longer clock path
   * - ``evt_ready``
     - 479 ps
     - -8 ps
     - The top's 385 ps port budget, its lane buffer and the load on our pin,
       hardest in the dual-edge top
   * - ``swp_valid``, ``swp_addr``
     - 407 ps
     - 31 ps
     - A strip register and one inverter
   * - ``swp_rdata``, ``swp_rvalid``, ``swp_merge``, ``init_done``
     - 523 ps
     - -35 ps
     - The strip's load buffer, OR gate and hold buffers before its register
   * - ``core_rst_n``
     - 311 ps
     - 37 ps
     - The strip's reset register and one inverter
   * - ``scan_in``, ``scan_out``
     - 480 ps
     - 0 ps
     - Half the cycle. Scan data moves only in shift mode, which is timed
       at 3 ns.

An input is derived from its arrival at our pin in the top, measured
against our reference register as the top's clock reaches it. The top's
clock path is longer than ours, so the 5% derates open an early-late spread
that the partition alone does not see, and a path launched by a strip
register gets back the part of that spread which its clock shares with ours.
The partition's own driver model is taken off. An output is derived from the
top's required time at our pin, which holds the top's path to its capture
register, that register's clock, setup and hold, and the top's real load on
our pin. The top signs off against the partition's timing view, so each
budget is also held to the rule that the partition alone must have no more
slack than the top on any pin, which binds the lane hold at -11 ps.

Every group but one is hardest in revision A's top, and revision B's
figures are within 1 ps of A's. Terms at the worst pin, in ps, setup at SS
and hold at FF, from revision A's top in the release 2.1 build:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Term
     - Lanes
     - Sweep
     - Reset
     - Ready
     - Return
   * - Top's launch or capture, against our reference register
     - 433.7 / 21.1
     - 308.4 / 48.6
     - 212.2 / 50.0
     - -36.6 / -26.0
     - -43.4 / -23.9
   * - Top's cells and wire between its register or port and our pin
     - 34.5 / 10.7
     - 70.6 / 7.4
     - 72.4 / 9.2
     - 445.3 / 21.2
     - 506.3 / 20.1
   * - Spread of the top's clock path
     - 38.0 / -25.5
     - 38.6 / -25.5
     - 38.7 / -25.5
     - 0 / 0
     - 68.9 / -42.2
   * - Common clock path given back
     - 0 / 0
     - -19.5 / 12.2
     - -19.4 / 12.2
     - 0 / 0
     - -19.4 / 12.1
   * - Our driver model, taken off, or the top's load on our pin
     - -1.8 / -0.5
     - -2.0 / -0.6
     - -1.8 / -0.5
     - 59.4 / 17.9
     - 8.3 / 1.2
   * - Need
     - 504.4 / 5.8
     - 396.1 / 42.1
     - 302.1 / 45.4
     - 468.1 / 13.1
     - 520.7 / -32.7
   * - Need from the view's slack on every pin
     - 507.1 / -9.0
     - 403.9 / 33.1
     - 308.7 / 39.8
     - 468.1 / 13.1
     - 520.7 / -32.7
   * - Budget
     - 510 / -11
     - 407 / 31
     - 311 / 37
     - 471 / 11
     - 523 / -35

For the outputs the second row also holds the capture register's setup or
hold time, or for ``evt_ready`` the top's port budget of 385 ps and 0 ps.
The dual-edge top asks for less on every group but ``evt_ready``. Its first
layout needed 476.2 ps setup at the worst pin, so the budget is 479 ps. Its
layout with the status crossing repair needs 466.3 ps there, and its hold
is bound by the rule above: at ``u_part1/evt_ready[3]`` the partition alone
has +86.4 ps against the top's +70.2 ps, so the hold budget is -8 ps. Its
shorter clock path opens 23.6 ps of spread where A's opens 38 ps, and its
strip sits closer to the partitions' registers (section Dual-edge
derivative, and run record Port budgets derived from the tops, section The
dual-edge top, for its terms).

At these budgets the partition alone has, on revision A's layout,
+18.9 / +7.8 ps on the lanes, +84.1 / +86.5 on ``evt_ready`` at 471 ps,
+144.0 / +52.1 on the sweep inputs, +145.9 / +12.3 on the return outputs and
+459.8 / +60.0 on the reset, each at least 2 ps under the top's slack on the
same pins (``make check-port-budget-revb``; run record Port budgets derived
from the tops). The dual's 479 ps on ``evt_ready`` takes 8 ps of that
slack, and its -8 ps hold 19 ps. A top that places the partition must be derived again whenever it is
laid out again, and a partition that misses a derived budget is mended in
the top.

At the top the stream has 480 ps, the frame controls 430 ps and AHB-Lite
1.8 ns. All ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Power and IR drop
-----------------

Each SRAM is taken at 3 mW, 192 mW for the 64 macros. The kit's view of the
macro charges a placeholder 1.345 pJ on every edge of both its clocks, which
would be 5.7 mW per macro ungated on top of the 3 mW. The flow therefore gives
sign-off a run-time copy of the view with that power and the leakage removed
and the timing unchanged.

The partition grid has M1 and M2 rails and M5 and M6 straps tied to each
SRAM's M4 supply stripes, with the supply pins on M6. The top adds M7, M8 and
M9 straps over the whole die, fed from a bump array of at most 35 um pitch,
alternating supply and ground. Neighbouring partitions' macro columns face
each other across every channel, so the bumps cover the channels too.

The two levels' drops add, so the 3% limit is shared: 0.6% in the partition,
from its M6 pins down to the rails, and 2.4% in the top, from the bumps to
the partitions' M6 pins. At a 0.7 V rail these are 4.2 mV and 16.8 mV. The
partition's share is small because its straps are short and dense and its
current is local. The top's drop scales with the square of the bump pitch at a
given power density. At 50 um bumps the top's own drop was estimated at about
3%, and
at 35 um it scales to 3% x (35/50)^2, about 1.5%, inside its 2.4% share.

Speed grade at 1.12 GHz
-----------------------

The block has a second grade with ``core_clk`` at 1.12 GHz (0.892857 ns,
14 cycles of the 80 MHz laser). Its levels are ``flim_partition_fast`` and
``flim_top_fast``. They carry revision B's function and are laid out afresh
on revision A's floorplan scripts, with A's outline, ports, pin order, pin
layers, SRAM columns and partition row, so the grade drops into the slot of
revision A or B. Everything but the core period is as above: the fabric
clock, shift mode, uncertainty and derates, the top's port budgets in ps,
the clock limits, SLVT, utilization, channels, IR drop, spares, throughput,
readout and ``QUEUE_DEPTH`` 16.

At its ports the grade is revision B cycle for cycle. Every figure of the
interface document's Fixed latencies section holds, so every word falls in
the same frame and the output buffer's credit loop is unchanged. The RTL
differs from revision B only inside the output buffer and the gather.
``axis_tready`` arrives 480 ps into a 893 ps cycle, and in revision B it
also ran the FIFO's pointers and fill count and the gather's credits. In
the grade the buffer ends in a two-entry stage, a head that drives the
port and a spare behind it. ``axis_tready`` enables only the stage, and it
selects between two values of ``frm_busy`` that are formed ahead of it, so
that ``frm_busy`` still falls at the edge that takes the last beat. The
pointers, fill count and credits follow a registered copy of the handshake,
and the gather counts the credit still in that register as returned, so
commands issue on exactly revision B's cycles. A registered ``axis_tready``
alone would be wrong: with ready 1, 1, 1, 0 the stage would advance on the
stale 1 and lose a beat.

Port budgets of the grade's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip ports follow revision A's derivation at the new period. The lane
inputs take a budget derived from the grade's routed top, because the top
gives them less than revision A's 30 ps allowance suggests.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Ports
     - Budget
     - Derivation
   * - ``evt_valid``, ``evt_data``
     - 516 ps, hold 0 ps
     - Derived from the top below, with 2 ps of margin. ``evt_valid``
       carries 3 fF beside the BUFx4 driver, for the top's slower edge.
   * - ``evt_ready``
     - 415 ps
     - The top's 385 ps plus 30 ps for its port buffer and wire, as in
       revision A.
   * - ``swp_*``, ``init_done``, ``core_rst_n``
     - 446 ps
     - Half of the 892.9 ps cycle to the top's strip and half to the
       partition.

The lane budget counts, as every port budget does, from the clock arrival
at the partition's reference register. In the top the lane ports count from
a register of the strip instead, the top's lane buffer and its wire lie
between the port and our pin, and the clock reaches our registers over the
top's whole tree, on which the 5% derates open an early-late spread that
the partition alone, with a tree a third as long, does not have. Each term
is measured at the worst of the 416 lane pins of the eight instances, on
the grade's routed top with the partition's timing view and on the
partition alone, from the sign-off runs of the grade's top as laid out with
the status crossing repair (``make lane-budget-fast``; run records Lane
budgets derived from the tops, and Status crossing under a core reset).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Term (ps)
     - Setup at SS
     - Hold at FF
   * - Top's lane port budget
     - 385.0
     - 0.0
   * - Top's reference register and port driver, after ours
     - 63.8
     - 32.5
   * - Lane buffer and wire to our pin
     - 34.9
     - 10.7
   * - Extra early-late spread of the top's clock path
     - 37.9
     - -25.5
   * - Our driver model, taken off
     - -8.0
     - -0.6
   * - Need
     - 513.6
     - 17.1
   * - Budget
     - 516
     - 0

The hold need would allow +15 ps after the margin, and we keep 0 ps. With
this budget the partition's worst lane slack at sign-off is +4.9 ps, and
the top's on the same paths is +11.6 ps. The grade's first top needed
497 ps, with its strip reference 18 ps earlier against ours. The partition's layout was made
with its flow closing the lanes at 485 ps and -20 ps against the driver's
own edge, which is up to 20 ps easier than the derived budget. It meets the
derived budget, so it was not laid out again. A new layout must take the
derived figures into its flow constraints.

SLVT follows one rule at both levels, as in revision A. Flops, the clock
tree's buffers, spares and tie cells are never SLVT, since synthesis may not
use an SLVT flop and the tree and spare scripts name LVT cells. Any other
cell, clock gates included, may be SLVT where synthesis maps for delay or
where repair works a path under its setup margin. The share is measured on
the final netlists of every level against the 25% limit.

Dual-edge derivative
--------------------

A derivative of the block, ``flim_top_dual``, serves a camera whose column
readout is split between two edges: the front ends of columns 0 to 63 lie
beyond the north edge and those of columns 64 to 127 beyond the south edge,
and the slot is square, at most 320 x 320 um. Revision A's floorplan, one
row along the north edge at about four to one, cannot fit it, since the
block's area at four to one is about 620 x 155 um. For this level alone the
floorplan below replaces the section Floorplan's single row, the stream on
the south edge and the clock at the southeast corner. Every other target of
the block stands.

The derivative has revision B's function. Its top is revision B's RTL, with
the same ports, names and widths, the same bench and B's bench patches, and
it places revision B's signed-off partition as it stands, with its GDS,
Liberty, sign-off run and abstract. The abstract that the flow writes names
no symmetry, which in LEF allows R0 alone, so the dual reads a copy that
adds ``SYMMETRY X`` after the class line, and make stops if the copy differs
from revision B's abstract in anything else. The partition's own sign-off
reads its DEF and GDS, not the abstract, so it is unchanged by the copy.
The top is synthesized and laid out afresh by
revision A's top scripts, which take the rows, the stream edge and the
strip's clock detour as settings (``make layout-dual``).

Floorplan of the dual-edge top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rows of four partitions hold the strip between them. The north row has
partitions 0 to 3 (columns 0 to 63) in their own orientation, the south row
partitions 4 to 7 (columns 64 to 127) mirrored about the x axis, with
partition 4 under partition 0. Mirroring keeps each pin's x, so the lanes of
both edges run in column order from west to east, straight above or below
their partition, and both rows turn their strip-side pins to the strip. The
sweep bus's two halves are the two rows.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Part
     - Width (um)
     - Height (um)
   * - Margin, four rows on every side
     - 2 x 1.080
     - 2 x 1.080
   * - Row inset at the west end
     - 0.216
     -
   * - Partitions
     - 4 x 69.984
     - 2 x 140.130
   * - Channels, the same in both rows
     - 3 x 9.936
     -
   * - Lane port bands with their gaps, north and south
     -
     - 2 x 1.890
   * - Gaps beside the strip
     -
     - 2 x 1.080
   * - Strip, 84 rows
     -
     - 22.680
   * - Die
     - 312.120
     - 311.040

The die is 97,082 um2 against revision A's 103,716 um2, inside the slot by
7.9 um in width and 9.0 um in height. Heights are whole rows of 0.270 um.
The partition's first core row is an R0 row and the top's R0 rows are the
die's even rows, so a partition in R0 must start on an even row and a
mirrored one on an odd row, or its rails and M2 tracks would not continue
the top's rows beside it. The south row starts on row 11 (three band rows
and a gap of four above the margin) and the north row on row 622. The north
row's start is even only when the strip has an even number of rows, and the
floorplan script adds a row to the strip where it would not.

The strip is sized from its edge pins. Its logic with scan flops and spares,
3,155.5 um2, would fit in 76 rows at half density across the core's
309.960 um. The east edge's 107 pins at 0.192 um pitch plus 1 um at each
end need 22.544 um, 84 rows, which is even, so the strip is 22.680 um.

Pins of the dual-edge top
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Edge
     - Pins
     - Layer
     - Capacity
   * - North
     - lanes 0 to 15: 224 pins
     - M5
     - 224, one over each lane pin of partitions 0 to 3
   * - South
     - lanes 16 to 31: 224 pins
     - M5
     - 224, one under each lane pin of partitions 4 to 7
   * - East
     - stream, frame controls, ``core_clk``, ``core_rst_n`` and the 34 scan
       pins: 107 pins
     - M6
     - 108 over the strip's 22.680 um
   * - West
     - AHB-Lite: 88 pins
     - M6
     - 108 over the strip's 22.680 um

An edge beside the strip holds (22.680 - 2.0) / 0.192 + 1 = 108 pins on
one layer. The lane pins fill the north and south edges over the
partitions, and the top may cross a partition only on M7, so the scan pins
sit on the east edge with the stream rather than at the channels' ends.
Along the east edge, from south to north, come ``scan_out``, the stream
and frame controls at the strip's middle beside the output buffer, then
``core_rst_n``, ``core_clk``, ``scan_en``, ``scan_mode`` and ``scan_in``.
The AHB-Lite pins start 1 um above the strip's south edge, as in revision
A. The pin order is listed in doc/generated/flim_top_dual_pins.tsv.

The placer puts the register file at the west end under the AHB-Lite pins
and the output buffer at the east end beside the stream pins, because
``axis_tready`` into the output buffer is the top's worst path and cannot
take a long wire. The half registers of both rows sit near the middle of
the strip and the center register between them and the gather, which the
placer draws towards the middle as well, so the strip's port paths are
shorter than revision A's (run record Layout of the dual-edge top).

Clocking of the dual-edge top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters on the east edge at the strip, from the PLL beside
it. Three trunk buffers carry it west along the strip's middle on M6 to the
die's centre line, 156 um, where it drives the partition tree and the
strip's detour. The partition tree has three levels of our own buffers on
the strip's middle line, and its last level drives the two partitions of
one column, with risers on M7 north and south. The trunk and the tree are
routed at double width and spacing, and the tree builder has the M6 and M7
wire RC.

The strip's detour of double-width M6 takes two hops instead of revision
A's four, because the two rows' partition tree spans about a third of A's
row. With four hops the strip's registers would sit 59 ps later against the
partitions than in A and the lane inputs would miss setup. With two the
strip sits 18 ps after the partitions at SS and 10 ps at FF. Each port band
has a root of its own at the end of the detour, under which the tree
builder reaches the band's spare flops through a channel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Insertion, latest core register
     - 375 ps
     - 229 ps
   * - Mean arrival, partitions' registers
     - 353 ps
     - 214 ps
   * - Mean arrival, strip's registers
     - 371 ps
     - 224 ps
   * - Skew across the eight partitions
     - 0.4 ps
     - 0.6 ps

These are late arrivals with the 5% derate from ``make checks-dual`` on the
first layout (run record Layout of the dual-edge top). No delay is added to
reach revision A's 526 ps. The port budgets count from the mean arrival at
the top's registers, so the chip's clock tree must balance the front ends
and the stream sink to the dual's own insertion, which the integration
notes give.

Power, spares and scan of the dual-edge top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is revision A's top grid on the new outline. M7 straps land on
every partition's M6 supply pins in both orientations, and M8 and M9 carry
the bumps at 35 um pitch, alternating supply and ground. The grid keeps its
straps 0.54 um off the partitions' north and south edges, because in the
south band an M6 strap would otherwise lie 0.04 um under the mirrored row
and pull the M5 straps up against the lane pins' wires. The top's IR share
stays 2.4%.

Spares are 3% of the top's cell area in three grids, one over the strip
and one over each lane port band, so that every spare type lies within
20 um of every top cell. The bands' spare flops hang on their own clock
roots and on the top's scan chains. The top has 16 chains, 8 through the
partitions in order and 8 of its own, as in revision A.

Constraints of the dual-edge top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dual reuses revision A's top constraints for both modes unchanged. They
name ports and clocks, not edges, and every port, name and budget is
revision A's. The budgets count from the mean register arrival that the
constraints find on the routed tree, so they follow the dual's own
insertion. The edge names in their comments describe revision A's pins.
The partition's budgets are derived from this top as from revisions A's
and B's (section Port budgets of the partition).

Register-file derivative
------------------------

A derivative of the block serves a chip whose memory library offers 1R1W
register files of at most 64 words. Each bank's 128x64 array is built from
two ``fakeregfile_64x64`` macros, 16 in a partition and 128 in the block,
and both levels are laid out afresh: ``flim_partition_rf64`` and
``flim_top_rf64``. Their modules keep the names ``flim_partition`` and
``flim_top``, and ``make layout-rf64`` builds them under build/rf64 with
revision A's scripts and the derivative's settings (rf64/settings.mk).
Every target of the block stands, with the same clocks, modes,
uncertainty, derates and top port budgets, and 3 mW for each register file
in IR drop. The outline goals join the locked limits once this outline is
released.

The derivative has revision B's function, cycle for cycle at every port of
both levels: the latencies of the interface document, the bank pipeline's
six stages, the forwarding, the sweep's four-cycle return, the credit loop
and ``QUEUE_DEPTH`` 16 all stay. Its RTL is revision A's frozen RTL with
revision B's patches applied to a copy and then the derivative's own two
patches (rf64/patches): the body of the SRAM wrapper, whose ports stay, and
the grant below. ``make lockstep-rf64`` runs the derivative's RTL against
revision B's under every run of the bench and compares every output at
every edge of both clocks.

Register files of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64-word macro is 8.36 x 28.0 um with 210 pins on M4 along its west
edge. Like the 128-word macro it has a typical view only, whose read data
is valid 218 ps after the read clock, 240 ps with the same 10% derate either
way. It reads before it writes: a read on the edge of a write to the same
word returns the old word. The bench's model of it is written from its
Liberty pins and that behaviour. Every clock edge of a register file must
be a rising edge of the core clock, so the model also fails a run when one
of its enabled edges lies off the core period's grid, which it reads from
``+period_ns`` (a run without it fails).

Row bit 6 picks the macro. Rows 0 to 63 lie in the low macro and rows 64 to
127 in the high one, each at ``row[5:0]``. Each macro has a read and a
write clock gate of its own, enabled by the bank's read or write enable
together with the row bit, so one macro of a bank runs per access. A read
and a write of one word at one edge meet in one macro, which returns the
old word, as the forwarding assumes. The read data is the selected macro's
``rdata_out``, chosen by a flop that takes the read row's bit 6 at the
read edge and loads only when the bank reads, so the output holds between
reads as one macro's does. The select flop is on a scan chain, and in
shift both macros' gates open, as the 128-word macro's do.

The select adds one 2:1 level between the macros' data pins and the
operand select of stage M, and the RM loop itself is unchanged. In the
routed partition the select's class keeps +78 ps of setup slack at SS and
the RM loop +68 ps (run record Layout of the register-file derivative).

Grant of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

In revision A every lane's grant is the OR of the banks' pushes, and it
loads the lane's head, skid entry and ``evt_ready`` in the same cycle. In a
partition about 155 um tall, a grant formed from a distant queue's room
would cross the partition twice in that cycle. The derivative keeps, beside
the lane slices, a copy of every queue's occupancy count. A count rises by
the lanes pushed into its queue and falls by one on the queue's pop, and it
clears with the queue. The crossbar takes each queue's room from its copy,
so the grant is formed where the lanes are, and only the pushes with their
slots and each queue's pop cross the partition, each into a register. The
round-robin order already lives in the crossbar beside the grant, one copy
in revision A as here. No stage is added, and an assertion compares each
copy's room with its queue's every cycle.

Floorplan of the derivative's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script counts the area to fit as for revision A: 2,406.7 um2
of cells, 218.6 um2 more when every flop becomes a scan flop, 86.6 um2 of
spares and 3,745.3 um2 of register files, 6,457.2 um2 in all (run 7's
synthesis). At 52% this needs a core of 12,417.9 um2. The plan's 82 x
155 um shape, scaled to that area and rounded to rows and sites, gives a
core of 81.000 x 153.360 um and a die of 83.160 x 155.520 um with the
four-row margin. The width follows the synthesized area, so it moved by a
site between layouts (83.214 um in run 6).

Two logic columns hold four banks each. Each is faced by a column of five
register files and a column of three, every pin edge facing its logic
column, so the west pair is mirrored and the two middle columns stand back
to back. A bank's two macros share a column, except bank 2's and bank 6's,
which face each other across their logic column at the south. The columns
of three leave the middle of the north free, where the placer puts the lane
slices, the crossbar and the count copies beside the lane pins.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Column
     - x (um)
     - Orientation
     - Register files from the south (bank.half)
   * - West
     - 1.134
     - MY
     - 2.0, 1.1, 1.0, 0.1, 0.0
   * - Centre-west
     - 33.210
     - R0
     - 2.1, 3.0, 3.1
   * - Centre-east
     - 41.742
     - MY
     - 6.1, 7.0, 7.1
   * - East
     - 73.710
     - R0
     - 6.0, 5.1, 5.0, 4.1, 4.0

The five slots are spread evenly over the core's height, at y 1.104,
32.400, 63.744, 95.040 and 126.384 um, 3.34 um apart. The logic columns
are about 20.6 um wide between the keep-outs. The inner columns stand at
least a site (0.172 um here) apart, since their blockages on M1 to M3 fill their whole
outlines: in the first layout they stood 0.01 um apart and the router
reported nine spacing violations between them. Each column places its pins
where the router reaches them, as in revision A. Lane pins stay on the
north edge in lane order and every other pin on the south edge, on M5, and
the partition routes M1 to M6.

Only the plan's arrangement was laid out. Its placed trial at SS, with scan
flops, clock gates, derates and uncertainty, had +78.6 ps of setup slack on
the lane heads' paths to the farthest queue with ideal clocks, so no other
arrangement was tried. The plan's two alternatives were judged by their
outlines alone: two columns of eight make a top of about two to one, and
four columns of four a top about 970 um long, past the insertion cap.

Top of the derivative
~~~~~~~~~~~~~~~~~~~~~

The section Floorplan holds unchanged. Revision A's top scripts read the
partition's size from its abstract: one row of eight along the north edge,
channels of 10.152 um that keep every partition on a whole M5 pitch, the
strip of 18.900 um in the south, lanes on the north edge straight above
their partition pins, the stream and frame controls on the south edge,
AHB-Lite on the west and the clock at the southeast corner. The die is
738.720 x 179.550 um, 4.11 to 1.

The clock tree is revision A's: the trunk of BUFx12f buffers at most 110 um
apart along the strip's middle on double-width M6 to the centre line, the
binary partition tree under the partition row, and the strip's detour of
four 100 um hops. The partitions' clock pins sit where A's do, about
325 ps after the root at SS in the flow's own timing after the clock tree,
and the taller partition's tree adds about 30 ps to A's.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Sixteen register files at 3 mW put 48 mW of macro power in each partition
against 24 mW in A. Revision A's partition had 0.17% of IR drop at
32.5 mW, so at about 57 mW the same grid was estimated at 0.30%, half the
0.6% share, and the derivative keeps A's partition grid, with the M5
straps over each register file dropping onto its M4 supply stripes.
Sign-off measured 0.19% at 57.0 mW on run 5, 0.50% on run 6 and 0.20% on
run 7. Run 6's worst drop was on VSS at x 52 um beside the centre-east
column's pin edge, where clock buffers sat near rail pieces that the grid
builder reports as reaching no strap via over two strap pitches. In run 7
those buffers moved and the worst point is a leaf clock buffer at
(56.5, 124.5) um. Every run stays under the 0.6% share, but the figure
follows where the clock buffers land, so the grid beside the inner
columns' pin edges is the next thing to look at. For the top, A's 1.02% at 273 mW
scaled to the block's 465 mW gives about 1.7% against the 2.4% share, so
the top keeps A's grid as well. Sign-off measured 1.56% at 469 mW.

Port budgets of the register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's partition has constraints of its own
(``flim_partition_rf64``), and its placement and repair constraints carry
its sign-off budgets from the first layout on, with the shift mode's zero
hold budget where that is harder. The layout started from revision A's
derived budgets, and each layout of the top derived them again with
``make port-budget-rf64``, term by term at SS and FF as for revision A.
The top's arrivals at the partition's pins moved by up to 47 ps from one
layout of the top to the next, because a new partition view moves the
top's strip registers and with them the mean arrival that every budget
counts from. Each group therefore takes the hardest figure that any layout
derived, with a margin: 8 ps on the lane inputs' setup, the partition's
tightest class, 10 to 20 ps on the setup of the other groups, and 4 to
10 ps on the holds. With 2 ps, each new top found some group kinder than
it needed. The partition's routed database gets the same hold repair as
the top's, since routing took the last of the margin that the repair after
the clock tree had left the lane inputs at their -60 ps. The derivation
from the fifteenth layout's top finds every group at least as hard as it
needs.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Setup (-max)
     - Hold (-min)
     - Set by
   * - ``evt_valid``, ``evt_data``
     - 524 ps
     - -60 ps
     - The top's 385 ps port budget, its lane buffer and the spread of its
       clock path, which is longer than revision A's
   * - ``evt_ready``
     - 540 ps
     - -10 ps
     - The top's 385 ps port budget and the load on our pin
   * - ``swp_valid``, ``swp_addr``
     - 563 ps
     - -15 ps
     - The strip's sweep registers and the channel wire
   * - ``swp_rdata``, ``swp_rvalid``, ``swp_merge``, ``init_done``
     - 640 ps
     - -66 ps
     - The strip's half registers
   * - ``core_rst_n``
     - 370 ps
     - -10 ps
     - The strip's reset synchronizer
   * - ``scan_in``, ``scan_out``
     - 480 ps
     - 0 ps
     - Half the cycle, since scan data moves only in shift mode

The run record Layout of the register-file derivative gives each
layout's derivation. Each input's figure is the harder of one taken from
the arrivals at our pins and one taken from the top's slack through our
timing view. On the lane inputs' hold the view reads up to 15 ps harder,
for two reasons found on revision A's release data. The arrival figure
misses the few picoseconds of wire from our clock pin to the first clock
buffer inside, which the partition alone hides behind its clock driver
model, and the view overstates the hold of some falling lane inputs by up
to 8 ps. The first makes the arrival figure kind and the second makes the
view's figure hard, so the harder of the two stays on the safe side. ``make check-port-budget-rf64`` fails where the
partition's functional or placement constraints are kinder than the
derivation from the current top, and its case, with the lanes back at
415 ps and the sweep inputs at 300 ps, fails on both.

Protocol models
---------------

Two Murphi models check the rules whose ordering is the block's main risk.
``make model`` generates each verifier, compiles it at ``-O2 -mcx16`` and runs
it on one thread, outside CI, and fails if a verifier runs past five
minutes. One thread keeps the search breadth first, so that a run
repeats exactly and revision A's model reports its shortest error trace; on
four threads the search order varied and revision A's model sometimes
stopped first at the sweep assertion of a later sweep of the same word.
Both models finish well inside that limit, so neither had to be cut down.
What they leave out was chosen, and is listed below. The states and times of
the bank pipeline are from ``make model`` at the commit that set the single
thread, those of the crossing from ``make model`` at the commit that made
the crossing model follow the status transmitter's reset, both on one
thread on the build machine.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Model
     - Result
     - States
     - Run time
   * - Bank pipeline, revision A
     - merged detection lost (expected), at the array invariant after five
       edges
     - 1,753
     - under 1 s
   * - Bank pipeline, revision B
     - no error
     - 175,936
     - 6 s
   * - Crossings, revision A
     - status snapshot taken while it settles (expected), in a core reset
     - 15,123
     - under 1 s
   * - Crossings, revision A under fabric resets alone
     - no error, with reads current from the tenth edge after the release
     - 170,702
     - 4 s
   * - Crossings, revision B
     - no error
     - 3,291,532
     - 120 s

Bank pipeline
~~~~~~~~~~~~~

``model/murphi/bank_pipeline.m`` runs one bank edge by edge with two words, a
two-entry queue and one two-bit counter per word. At each edge a detection
may enter the queue and a sweep command may issue. The stages are those of
the RTL: the queue head, issue with sweep priority and merge, R with the SRAM
read taken before the write of the same edge, M with the forward selects
registered a stage early as in the RTL, RM, RW and W. A ghost count per word
records the detections issued since the word's last sweep. The model checks
that every swept word equals the counts issued before its sweep, that the
array equals the ghost counts whenever the pipeline is empty (no count lost
or doubled), that detections issue and sweeps return in order, that no queued
detection waits more than eight edges, and that the pipeline can always
drain.

We had to decide the following:

* One counter per word. The counter select never takes part in forwarding or
  in the merge, so a second counter would only double the states.
* Counts are kept below saturation by the environment, at most three per word
  per frame, so that a lost or doubled count cannot hide at 3.
* A bank's sweep commands come at least three edges apart. The real spacing
  is 57 to 71 cycles, and closer sweeps only add cases.
* The lane slices and the crossbar are left out and the queue takes one entry
  per edge. Grants and throughput are covered by the reference model's issue
  timing instead.
* The ghost puts a merged detection into the new frame, which is revision B's
  rule. Revision A therefore must fail, and does.

Revision A fails after six edges. A detection for word 0 enters the queue,
the sweep of word 0 issues on the next edge and takes it as a merge, the swept
word is correct, and the word is written back as zero, so the merged count is
gone. Revision B passes. As a check of the model itself, a copy with the RW
forward removed fails on the case of the forwarding section: a detection for
word 1, one for word 0, then the sweep of word 1 two slots later, which
returns word 1 without its count.

Configuration and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/murphi/config_crossing.m`` is a message-level model of both
handshakes with the dirty flag, the core's fresh-reset flag and the register
file's resend. Software writes a one-bit value, and either domain's reset may
be asserted at any time for at least its minimum number of its own edges.
Every fabric period holds four or five core edges, as 4.0 ns and 0.96 ns
give, and the first flop of every synchronizer may resolve a change one edge
late. Held data settles within one core period of being loaded, as the
``set_max_delay`` on the crossing paths ensures, so a capture on the first
receiving edge after a load is torn. As in the RTL, each transmitter loads
its snapshot whenever its request and its synchronized acknowledge are low,
in its own reset too. A constant selects the revision: in revision A the core
reset holds the status request low, in revision B the core's view of the
fabric reset through its synchronizer does.

The model checks that neither side ever takes torn data, that no request
rises again before the receiver has seen it fall (which would lose a
snapshot), that the core's copy equals the register 18 ``ahb_hclk`` cycles
after the last write and the release of both resets, that ``CFG_PENDING``
is clear 32 cycles after them, that the register file's copy shows the
cleared counters 12 cycles after a core reset clears them, that it holds a
snapshot loaded after the last fabric reset from the fifth edge after the
release and never one from before it, and that the copies can always come
to agree. ``make model`` runs revision B as it stands, revision A, which
must fail on the torn status snapshot, revision A under fabric resets alone,
and revision B with each bound one cycle tighter and with a three-cycle
fabric reset, each of which must fail.

The model makes these choices:

* The value has two states, which is enough to tell which write arrived.
* The status data is the fresh-reset flag and one bit that tells whether the
  counters were at their reset state when the snapshot was loaded, because
  the counters never steer the handshake.
* Ghost flags mark a snapshot loaded before the last fabric reset was
  asserted and the age of a core reset, in fabric edges, for the bounds
  above.
* The register file acts on the flag held in its status copy, as the RTL does,
  which delays the resend by one status transfer.
* Reset lengths are counted in each domain's own edges, so a core reset of
  N cycles at the pin is N - 1 internal edges at worst.

With the four-cycle core reset first planned, the first version of the
model failed: the core left reset while the fabric's synchronizer still
showed the status request from before the reset, the core loaded a new
snapshot, and the register file took it on the next ``ahb_hclk`` edge while
it settled. The same case failed at 14 internal edges and passed at 15, which
is where the minimum of 20 ``core_clk`` cycles comes from, and a one-cycle
fabric reset failed the same way in the other direction. That version left
the status snapshot alone during a core reset, unlike the RTL. Once the
model reloads it as the RTL does, revision A fails at any reset length: the
core reset drops the request while the register file has already sampled
it, the snapshot reloads with the reset state, and the register file takes it
less than a core period later. Revision B passes, and its limits are the
least that do: a three-cycle fabric reset fails on a torn snapshot, because
the register file leaves reset while its synchronizer still shows a request
that the transmitter has dropped, and the agreement, ``CFG_PENDING``, core
reset and fabric reset bounds each fail one cycle tighter.

Each counterexample is a testbench case:

* a detection taken 29 edges before its word's beat, which merges and is lost
  in revision A,
* the forwarding case above, just ahead of a sweep,
* a core reset of exactly 20 cycles starting just after a status snapshot is
  loaded, alone and overlapping a fabric reset,
* a fabric reset of exactly two cycles during a status transfer,
* a check of the configuration 17 ``ahb_hclk`` cycles after each of these,
* in revision B, reads of every counter and of ``STATUS`` through six core
  resets of 1,000 cycles, each from 60 ns after the reset takes effect, and
  400 core resets of 20 cycles at random points of the status crossing, with
  a check in the register file that every snapshot it takes has been
  unchanged for a core period (``make bench-revb-status``, and the same test
  without the repair, where both checks fail, ``make
  bench-revb-status-case``).

Reference model
---------------

``model/`` holds a Python reference model of counting in both revisions,
the bank pipeline's forwarding at the word level, the sweep and merge, the
readout order and beat format, and the lifetime arithmetic above. Its own
tests run with ``pytest model/tests``.
