Lamoille-FLIM integration notes
===============================

Lamoille-FLIM is delivered as one hard macro, ``flim_top``, of
631.800 x 164.160 um in ASAP7, with eight ``flim_partition`` macros of
69.984 x 140.130 um inside it. It is placed next to the column front end,
which launches the 32 event lanes into its north edge, and it sends each
frame out on an AXI4-Stream from its south edge. This note gives what the
chip needs to place, clock, power and test it. The behaviour at the ports is
in the Lamoille-FLIM interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.04 GHz, 13 x the laser rate
     - From the laser-locked PLL. Enters at the east end of the south edge.
       At SS the block's own tree reaches the partitions' registers at 466
       to 485 ps and the strip's at 505 to 526 ps, within the 595 ps limit
       (specification, section Clocking). The front end that launches the
       lanes must be balanced to the block's mean register arrival, because
       the lane budgets count from it.
   * - ``ahb_hclk``
     - 250 MHz
     - Fabric clock on the west edge, asynchronous to ``core_clk``. It only
       clocks the register file.

In ``shift`` mode both clocks run at 100 MHz with ``scan_mode`` and
``scan_en`` at 1. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF,
with 5% on-chip variation, 30 ps setup and 8 ps hold uncertainty. The SRAM
views are typical only and carry a 10% derate, so figures that depend on them
are estimates.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum low time
     - Notes
   * - ``core_rst_n``
     - 20 ``core_clk`` cycles
     - Asynchronous at the pin, synchronized inside on both edges, so it is
       not a timing path into the block. ``core_clk`` must run while it is
       low. After release the block clears its SRAM words, and the lanes
       become ready 134 cycles after the pin is sampled high (interface
       document, section Fixed latencies).
   * - ``ahb_hresetn``
     - 2 ``ahb_hclk`` cycles in revision A, 4 in revision B
     - Synchronous to ``ahb_hclk``, asserted and released on its edges like
       any AHB-Lite reset, and timed at the 1.8 ns input budget. In revision
       B it also reaches a two-flop synchronizer on ``core_clk``, bounded
       there to one core period after that budget, and ``core_clk`` must run
       while it is low.

Either reset may be used alone. The interface document lists what each one
clears.

Port budgets
------------

Budgets are input and output delays counted from the mean clock arrival at
the block's registers, with a ``BUFx4_ASAP7_75t_R`` driver and 5 fF load on
every port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - ``func``
     - ``shift``
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - 385 ps
     - 3 ns
   * - ``axis_*``
     - 480 ps
     - 3 ns
   * - ``frm_start``, ``frm_busy``, ``frm_overrun``
     - 430 ps
     - 3 ns
   * - ``ahb_*``
     - 1.8 ns
     - 3 ns

``evt_ready``, ``axis_tvalid``, the beat, ``frm_busy`` and ``frm_overrun`` are
flop outputs with only the port buffer after them.

Floorplan and pins
------------------

The eight partitions sit in one row along the north edge, 9.936 um apart,
and the top logic in an 18.9 um strip along the south edge (specification,
section Floorplan). Pins are on M5 on the north and south edges and on M6 on
the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins, in order
   * - North
     - Event lanes in column order, lane 0 at the west, each pin straight
       above the partition pin that it feeds. Lane l carries global columns
       16 (l / 4) to 16 (l / 4) + 15 together with its three neighbours.
   * - South
     - From west to east: ``scan_in`` under the west partitions, then
       ``scan_en``, ``scan_mode``, the stream and the frame controls at the
       middle, ``scan_out`` under the east partitions, and ``core_rst_n`` and
       ``core_clk`` at the east end.
   * - West
     - AHB-Lite, inside the strip.
   * - East
     - None.

The block routes to M7, and M8 and M9 carry its power grid, so no chip
routing over the block is planned.

Power
-----

Supplies are ``VDD`` and ``VSS``, taken from a bump array of at most 35 um
pitch on the block's M9 straps, alternating supply and ground and covering
the channels between partitions. The 64 SRAMs are taken at 3 mW each, 192 mW
in all, a figure that the specification sets rather than one from their view. The static drop
inside the block is at most 3% of the supply, shared 0.6% in the partitions
and 2.4% in the top level, so the chip's own grid and bumps must deliver the
supply at the bump locations with no further drop budgeted to the block.
The release 1.1 run's sign-off gives these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Block
   * - Power, testbench workload at TT
     - 32.5 mW
     - 273 mW, of which 192 mW are the SRAM estimate
   * - Static IR drop
     - 0.17%
     - 1.02% in the top level, from the bumps

Test
----

The block is full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 7 run through the eight partitions in turn,
and chains 8 to 15 hold the strip's flops, one clock domain per chain. The
scan flops have only an inverted output, so the chains invert at every stage.
With ``scan_mode`` at 1 the reset pin asserts the core reset directly,
beside the synchronizer, and ``scan_en`` drives the clock gates' test
enable. Shift runs at 100 MHz.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The block's layout with the partitions merged in
   * - LEF
     - Abstract with pins, obstructions through M7 and the power pins
   * - Liberty
     - Timing at SS, TT and FF, written from the routed block
   * - Netlist
     - Verilog of the routed block with the partitions as instances
   * - SPEF
     - Parasitics of the top level and of each partition
   * - SDC
     - The ``func`` and ``shift`` constraints at SS, TT and FF
       (``LEVEL_CORNER.MODE.sdc``), plain SDC arranged by clock and
       interface

Both revisions are delivered. ``make handoff`` gathers the views of each
level and revision under ``build/handoff/LEVEL`` and
``build/handoff/LEVEL_revb``, each folder with ``manifest.tsv``, which
gives every file's size and SHA-256. The partitions' and the top's SPEF
serve every corner, since the kit has one set of extraction rules. Each
Liberty view was written in a session of its own, with only that corner's
libraries loaded, and from the constraints without the clock port's driving
cell, so that the fast view carries the fast clock-to-output and no arc
carries the driver's delay.

The constraints are written from each final database, one corner a
session, with every port budget as a number. A budget counts from the clock
arrival at a reference register, given by ``-reference_pin``, which is the
register nearest the mean arrival of the block's registers at that corner.
These are the registers that sign-off timed against, so the files load in
any SDC timer with the folder's netlist and SPEF and give sign-off's
budgets. ``make check-handoff-constraints`` reads each of them in a fresh
timing session with only the folder and the kit's libraries (run record
Plain hand-off constraints).

Revisions
---------

Revision B is a metal-only stepping of revision A. Its database is a
scripted stage on A's final routed database that rewires spare gates and
their tie-offs in V1 and above. No instance is added, moved or resized, and
every layer up to and including M1 (the implants, wells, Gate, Active, V0
and M1) is A's. The ports, their pin order, the outline and the abstract are
the same in both, so a chip can take either without a change of its own.
doc/generated holds the pin order of each level and the spare map of both
revisions, written from the final databases by scripts/pin_order.py and
scripts/spare_map.py.

The two revisions differ in behaviour only, in three places:

.. list-table::
   :header-rows: 1
   :widths: 8 20 44 28

   * - Change
     - Level
     - Revision B
     - Gates
   * - 1
     - ``flim_partition``
     - A detection that meets the sweep of its word in the same slot is
       counted into the new frame (specification, Sweep and merge).
       ``MERGE_COUNT`` counts the merges in both revisions.
     - 8 spare ``INVx1``, one a bank, and 8 AND2 outputs left open: 16
       gates
   * - 2
     - ``flim_top``
     - A pixel with E + L under 16, before saturation, gets lifetime code 0
       (specification, Lifetime arithmetic). The intensity is unchanged.
     - 3 ``NAND4xp25``, 1 ``NOR4xp25`` and 1 ``AO22x1`` a lane: 10 gates
   * - 3
     - ``flim_top``
     - The core's status transmitter takes the fabric reset, synchronized to
       ``core_clk``, instead of the core reset (specification, Register file
       and crossings). During a core reset the status registers read the
       core's reset state within the status bound, and the register file
       never takes a snapshot that is still settling. Revision A keeps the
       fault: during a core reset its status registers keep the values from
       before it, and a core reset that starts while the register file is
       taking a snapshot can tear it. After a fabric reset revision B's
       status registers read 0 for up to 4 ``ahb_hclk`` cycles, revision
       A's can read values from before the reset for 9. The minimum
       ``ahb_hresetn`` low time is 4 cycles in revision B and 2 in A, and
       the configuration bound 20 cycles in B and 17 in A (interface
       document, sections Resets and Fixed latencies).
     - 2 spare ``SDFHx1`` flops and 2 spare ``INVx1``: 4 cells, and one
       input of the request flop's gate moved

No register or field differs, and no reset value. Each change's script
reports the spares it used and stops at more than 30 gates. The gate counts
are from those reports (run records Revision B of the partition on the
routed database, section The stage, Revision B at the top: low-count pixels
invalid, section Rewire, and Status crossing under a core reset).

To rebuild a revision from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make gds-flim_top``
     - Revision A, both levels to GDS
   * - ``make gds-flim_top_revb``
     - Revision B, after A's final databases, which it starts from
   * - ``make handoff``
     - The views of both revisions
   * - ``make signoff``
     - Both levels of both revisions through the sign-off command and the
       project's own checks

The SRAMs have a typical Liberty view only, with a 10% derate either way at
every corner. Every figure on a path into or out of an SRAM is therefore an
estimate: in the partition of revision A, setup at SS from the read data
(+98.5 ps, the worst such path) and into the write data (+174.5 ps), and
hold at FF into the write data (+16.8 ps), all from the sign-off timing of
the release 1.1 run. The worst paths of both levels do not touch an SRAM.
The power and IR figures take each SRAM at 3 mW, the partition's limit, and
not from its view, so their SRAM share is an estimate too.

Speed grade at 1.12 GHz
-----------------------

The grade ``flim_top_fast`` runs ``core_clk`` at 1.12 GHz (0.892857 ns, 14
times the laser rate) and carries revision B's behaviour. It takes revision
A's or B's place in the chip without a change there: the outline, ports, pin
order, pin layers and abstract are A's, checked against A's final databases
by sign-off's frozen items and by ``make check-fast-generated``, which holds
the grade's pin tables to A's. The port budgets are the same in ps, the
fabric clock, reset and test are unchanged, and every latency of the
interface document's Fixed latencies section holds.

What differs for the chip is the clock and its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A and B
     - Grade
   * - ``core_clk`` period
     - 0.961538 ns
     - 0.892857 ns
   * - Insertion at SS, latest register
     - 526 ps
     - 525 ps
   * - Strip's registers, mean at SS
     - 519 ps
     - 519 ps
   * - Partitions' registers, mean at SS
     - 474 to 478 ps
     - 484 to 490 ps
   * - Skew across partitions at SS
     - 4 ps
     - 6 ps

The grade's figures are from ``make checks-fast`` on its final layouts
(run record Budgets of the 1.12 GHz grade), A's from release 1.1. The front
end that launches the lanes must be balanced to the block's mean register
arrival, as for revision A. ``make handoff`` gathers the grade's views under
``build/handoff/flim_partition_fast`` and ``build/handoff/flim_top_fast``,
with the grade's own constraints, and doc/generated holds its pin tables
and spare maps.

Dual-edge top
-------------

``flim_top_dual`` is revision B's block for a slot of at most 320 x 320 um,
312.120 x 311.040 um in ASAP7, for a camera whose column front ends sit on
two sides of the block. It has revision B's ports, names, behaviour and
budgets, and holds revision B's partition unchanged, in two rows of four
with the strip between them. The north row is in its own orientation and
the south row mirrored about x (specification, section Dual-edge
derivative).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins, in order
   * - North
     - Lanes 0 to 15 (columns 0 to 63) in column order, lane 0 at the west,
       each pin straight above the partition pin that it feeds, on M5
   * - South
     - Lanes 16 to 31 (columns 64 to 127) in column order, lane 16 at the
       west, each pin straight below its partition pin, on M5
   * - East
     - Beside the strip on M6, from south to north: ``scan_out``, the
       stream and frame controls, ``core_rst_n``, ``core_clk``,
       ``scan_en``, ``scan_mode``, ``scan_in``
   * - West
     - AHB-Lite beside the strip on M6, as in revision A

doc/generated/flim_top_dual_pins.tsv lists every pin with its edge,
position and layer, and doc/generated/flim_top_dual_spares.tsv the spare
cells, written from the final database by the same scripts as revision
A's. The core clock and reset come from the PLL beside the east edge.

The dual's clock tree is shorter than revision A's, and no delay was added
to reach A's insertion. The port budgets count from the mean arrival at the
block's registers, so the chip must balance the front ends that launch the
lanes and the stream sink to these figures, not to revision A's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Insertion, latest core register
     - 375 ps
     - 229 ps
   * - Strip's registers, mean
     - 371 ps
     - 224 ps
   * - Partitions' registers, mean
     - 353 ps
     - 214 ps
   * - Skew across the eight partitions
     - 0.4 ps
     - 0.6 ps

These are late arrivals with the 5% derate from ``make checks-dual`` on the
dual's first layout (run record Layout of the dual-edge top). Power, test
and the hand-off views are as for revision B: 16 scan chains, supplies on
the M9 straps at 35 um bump pitch, and the views under
``build/handoff/flim_top_dual`` from ``make handoff``, which reads the
partition's views from ``build/handoff/flim_partition_revb``.

Register-file derivative
------------------------

``flim_top_rf64`` is revision B's block built on register files of at most
64 words, for a chip whose memory library offers no larger 1R1W macro. It
has revision B's ports, names, behaviour and budgets. Its partition,
``flim_partition_rf64``, holds 16 ``fakeregfile_64x64`` macros and is
taller and wider than revision A's, so the outline is new while the
floorplan and the pin order are revision A's (specification, section
Register-file derivative).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 738.720 x 179.550 um, 4.11 to 1
   * - Partition
     - 83.160 x 155.520 um, eight in a row, channels of 10.152 um
   * - Pins
     - Revision A's edges and order: lanes on the north edge in column
       order straight above their partition pins, stream and frame
       controls on the south edge, AHB-Lite on the west, the clock and
       reset at the east end of the south edge, on the same layers
   * - Supplies
     - Revision A's grid and bump pitch, with 16 register files at 3 mW in
       each partition (about 465 mW in the block)

doc/generated/flim_top_rf64_pins.tsv and flim_partition_rf64_pins.tsv list
every pin with its edge, position and layer, and the matching spares tables
list the spare cells, written from the final databases by the same scripts
as revision A's.

The derivative's clock run is longer than revision A's, so the chip must
balance the front ends and the stream sink to these figures, not to A's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Insertion, latest core register
     - 569 ps
     - 371 ps
   * - Strip's registers, mean
     - 562 ps
     - 357 ps
   * - Partitions' registers, mean
     - 538 to 553 ps
     - 339 to 351 ps
   * - Skew across the eight partitions
     - 14.5 ps
     - 12.3 ps

These are late arrivals with the 5% derate from ``make checks-rf64`` on the
fifteenth layout, signed off with ``--record`` (run record Layout of the
register-file derivative, section Run 15). The port band spares take the
clock after the strip detour's second hop, about 35 ps before the strip's
registers, so a metal change that launches a lane path from one of them
must check its hold into the partition. The
hand-off views are gathered under ``build/handoff/flim_partition_rf64`` and
``build/handoff/flim_top_rf64`` by ``make handoff-rf64``, which also loads
each plain constraint file in a fresh timing session.
