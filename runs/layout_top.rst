Clock tree and routing of the top
=================================

These runs carry the placed top through its clock trunk and trees, routing
to M7, fill, extraction and a GDS that holds the routed partition's layout
(``make gds-flim_top``). The partitions are read through their routed views,
one Liberty file per corner. Repair and reports use SS for setup and SS and
FF for hold, as in the partition. From the placed database the chain takes
about two minutes at four threads, half of it in detailed routing.

Partition pins on the tracks
----------------------------

The first detailed route found no access point on 924 partition pins, the
first of them ``u_part0/swp_rdata[0]`` (the router's own lines are among
the log excerpts in the tools' notes).

Only u_part2 and u_part6 routed. A partition's pins lie on its own M5
tracks, and those meet the top's only where the partition starts on a
multiple of 48 nm. The partition row now starts four sites in from the core
edge with a channel of 9.882 um, which puts all eight on the tracks.

Clock trunk and balance
-----------------------

The core clock enters at the east end of the south edge. Four buffers carry
it on double-width M6 along the middle of the strip to the centre line,
where a binary tree of seven buffers of our own reaches the eight partition
pins. The strip's tree, grown by the tree builder, starts behind a detour of
four more trunk buffers.

Letting the tree builder balance the partition pins against the strip's
flops on its own (it counts each partition's insertion from its view) left
the lane inputs 38 ps short of hold at FF::

    evt_data[212] (input port clocked by core_clk) -> u_part4 ... -38.0 slack (VIOLATED)

A lane input is launched from the mean arrival at the strip's registers, as
the port budgets say, and captured in a partition. Past the trunk the two
clock paths share nothing, so 5% of derate on each side of some 300 ps of
clock costs about 30 ps, beyond the partition's own 10 ps of input hold
margin. The strip's flops must therefore sit a little after the partitions'
flops at FF, without moving much at SS, where the lane inputs' setup binds.
A partition's own tree is all cells and speeds up far more at FF than long
wire does, so the detour is mostly wire, and its length sets the offset at
both corners nearly alike. Three hops of 90 um left the lane inputs 20 ps
short of hold at global route, and four hops of 110 um met it. When a later
netlist moved the partitions' clock 50 ps earlier, four hops of 100 um put
the lanes back between 11 ps of setup and 8 ps of hold. Repair must not cut
the trunk's long nets with small buffers of its own, as it did once (the
partition pins then arrived about 150 ps late), so those nets are kept from
repair.

From the final extracted run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition pins (ps)
     - Partition flops, estimate (ps)
     - Strip flops, mean (ps)
     - Strip flops, range (ps)
   * - SS
     - 313 to 325
     - 467 to 479
     - 501
     - 494 to 506
   * - FF
     - 203 to 213
     - 292 to 302
     - 319
     - 315 to 330

Partition pin arrivals are the mean of the early and late figures, and the
partition flops add each partition's own mean insertion (154 ps at SS,
89 ps at FF). The strip's flops thus sit 17 to 34 ps after the partitions'
at both corners. The spread across the eight partition pins is 12 ps,
against 100 ps allowed, and the latest flop of the block sees the clock at
506 ps, against 595 ps allowed.

Lane ports
----------

The 448 lane ports were wired straight to partition pins, and sign-off's
electrical check failed them all::

    fail port_buffers: 448 ports meet logic with no buffer or pad between:
    evt_data[0], evt_data[100], ...

Three rows along the north edge above the partitions now hold a buffer for
every lane port, under its pin. The lanes that also run down to the event
counter in the strip get a stronger buffer, since with the weaker one the
lane's valid input missed setup by 11 ps. The band has its own spare
clusters within reach of every buffer. It is blocked to the placer, which
had put 475 cells of the event counter there. Its spare flops take a tree of
their own, so that the strip's tree does not wait for them. Fed from the
trunk's end, that tree reached them 180 ps before the strip's flops, which
sign-off counted as 193 ps of clock skew. It now starts behind the strip's
delay, and every register of the strip, band spares included, lies within
12 ps at SS.

Core reset in shift mode
------------------------

Sign-off found one hold miss in shift mode at every corner::

    fail hold/shift/FF: -0.01256 ns (at least 0), core_rst_n to
    u_reset_sync.u_sync.stage1$_DFF_P_/D

Shift mode times the reset pin against a zero input delay, but the flow's
constraints dropped that hold check, so repair never padded the path. They
now keep it, and the path meets hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Router violations
     - Sign-off slack and electrical
   * - First route, no port buffers
     - +163
     - -0.4
     - 0
     - failed: 448 port buffers, hold -5 ps (func FF), -22 ps (shift)
   * - Lane port band
     - +18
     - +3
     - 0
     - passed, clocks too
   * - Band spares behind the strip delay, final
     - +11
     - +4
     - 0
     - passed, clocks too

The global route overflowed by about 28,000 tracks on its first routes,
most of them where the sweep bus climbs into the partitions' south pins,
and by none at the end. The final top holds 24,431 cells besides taps and
fill (3,673 um2 of strip logic, with the partitions 78,455 um2 more), 5,457
scan flops and 1,310 spare cells, 3.8% of the cell area.

Sign-off
--------

On the final layout, slack, electrical and clocks pass with 11 ps of setup
and 5.7 ps of hold slack, 518 ps of clock latency, 14 ps of clock skew,
9.7 ps of port skew and 26 ps of clock slew.

The whole sign-off of the layout before it (band spares on a tree from the
trunk's end) passed 25 checks, placement, grid, macros, routing, LVS, DRC,
power, IR, clocks, gatesim and every timing check among them, with 17 ps of
setup and 3.6 ps of hold slack and 273 mW. It failed five, none of them on
the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - structure
     - unread inputs not listed as allowed
     - 17 (``ahb_htrans[0]``, ``ahb_hwdata[16]`` and 15 more)
   * - crossings
     - ``synchroniser/core_rst_n``
     - the reset synchronizer's first stage also feeds ``rst_half_n[0]``,
       ``rst_half_n[1]`` and ``rst_strip_n``
   * - rtl
     - outputs and registers
     - ``axis_tlast`` and ``axis_tuser`` differ, and 89 of 5,365 registers'
       next states (the lanes' dividers), against RTL that had changed
       since the netlist was made
   * - coverage
     - branches
     - 80.9%, against 90%
   * - levels
     - ``flim_partition``
     - the partition's passing run predates changes to
       ``flim_reset_sync.sv`` and ``flim_out_buffer.sv``

IR drop (0.8%) was read with ideal supplies on the 54 M9 pin shapes of each
net, since the configuration names no bump sources yet. Flat timing of the
top with the partitions' own netlists and parasitics was not run.
