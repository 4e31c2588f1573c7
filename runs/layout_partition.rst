Clock tree and routing of the partition
=======================================

These runs carry the placed partition through the clock tree, global and
detailed routing, fill, extraction and the merged GDS (``make
gds-flim_partition``), and then write its views for the top. Timing from the
clock tree on is repaired with both corners loaded: setup at SS, hold at SS
and FF, each with 10 ps in hand. The whole chain from the placed database
takes about a minute at four threads, of which detailed routing is under
ten seconds.

Clock tree
----------

The tree starts at the ``core_clk`` pin in the middle of the south edge and
uses LVT buffers only, with the M5 and M6 wire values in place of the
platform's clock-wire estimate and a skew bound of 30 ps. Each SRAM clock
pin hangs behind its bank's clock gate, so it is reached later than the
flops. From the final extracted run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flop arrival, mean (ps)
     - Flop arrival, range (ps)
     - Latest pin (ps)
   * - SS
     - 154
     - 146 to 166
     - 180 (an SRAM ``rclk``)
   * - FF
     - 89
     - 82 to 100
     - 106

The insertion stays well inside the 220 ps that the plan gives the
partition.

SRAM pin access
---------------

The first detailed route stopped before it began: the router found no
access point on 840 SRAM pins, the first of them ``rdata_out[0]`` of
``g_bank[3].u_bank.u_sram.u_macro`` (the router's own lines are among the
log excerpts in the tools' notes).

All 840 pins belonged to the four mirrored SRAMs of the west column. Their
pins are 24 nm squares on M4, and once mirrored none of them held a crossing
of the M4 tracks. Moving that column one site east and lifting both columns
by 12 nm, so that the pin centres sit on M4 tracks, gave a clean route.

A later netlist made the core one site narrower, which moved the east column
with it, and the route then ended with 1,376 violations, all on M4 and M5 at
that column's pins. We routed the east column at each of its eight site
offsets, three router iterations each, to find what the router needs:

.. list-table::
   :header-rows: 1

   * - Pin west edge, modulo 144 nm
     - Violations after three iterations
   * - 0
     - 1,664
   * - 18
     - 41
   * - 36
     - 345
   * - 54
     - 2,215
   * - 72
     - 189
   * - 90
     - 0
   * - 108
     - 0
   * - 126
     - 0

144 nm is the common period of the M4 via grid and the M5 tracks. The west
column's pins, which always routed, sit at 110. The floorplan now steps each
column in from its core edge until its pins fall between 90 and 126, which
takes at most three sites, and both columns route with no violation.

Port buffers
------------

The first sign-off of the routed partition failed one electrical item::

    fail port_buffers: 66 ports meet logic with no buffer or pad between:
    core_rst_n, evt_data[0], evt_data[10], ...

Placement now gives every port a buffer of its own, and slack and
electrical pass.

Results
-------

Setup is at SS and hold at the corner named. The global route of the
latest run had 80 tracks of overflow on its first routes and none at the
end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Router violations
   * - Clock tree, placement wires
     - +81
     - +27
     - +10
     - n/a
   * - Global route
     - +68
     - +27
     - +10
     - n/a
   * - Extracted, final
     - +51
     - +29
     - +9
     - 0

The final database has 21,865 cells besides taps and fill (2,911 um2), 3,041
scan flops, 900 spare cells (3.3% of the cell area) and 55% utilization. No
net of a spare or tie cell, and none of the eight increment enables, has M1
wire. SLVT is 0.1% of the cells.

Sign-off
--------

With the port buffers in place, slack and electrical alone passed on the
layout of the previous netlist with 84 ps of setup and 6 ps of hold slack.
The first whole sign-off of the final layout passed 26 checks, every layout,
timing, equivalence, LVS, DRC, power and IR check among them, and failed
one:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - gatesim
     - ``test=frames`` on the synthesized and the final netlist
     - 8 overrun pulses where the testbench expects 7 (seeds 1 and 3, and
       all ones)

The same run failed on the synthesized netlist, so it did not come from the
layout. Once the testbench counted overrun pulses only after the power-up
reset, the whole sign-off of the same layout gave SIGNOFF PASS with 28
checks passed, 57 ps of setup and 8.8 ps of hold slack and 32.5 mW. Flat
timing across the hierarchy was not run.
