Budgets of the 1.12 GHz grade
=============================

The grade runs revision B's RTL, with its own output stage patch from run 3
on, through revision A's whole flow at 0.892857 ns (``make layout-fast``),
with scan flops, clock gates, spares, the 5% derates and the 30 ps and 8 ps
uncertainties in. ``make classes-fast`` then reads each level at placement
(ideal clocks, estimated wires) and on its final database (propagated
clocks, the flow's SPEF) against the grade's functional sign-off
constraints, one corner a session, and gives the worst setup at SS and hold
at FF of every class of paths. A class holds every path that ends at or
starts from its registers or ports; a path counts once, in the first class
of the report's order that takes it. The figures below are setup / hold in
ps, each run rebuilt from the committed settings of its step (runs 1 and 2
again in folders of their own with the report's final version).

Runs
----

Run 1 took revision A's flow settings as they are. The only miss was at the
top: the lane inputs into the partitions' pins at -10.2 ps setup and +0.1 ps
hold, the window of the same path seen at both corners. The worst path::

    clock core_clk, mean-arrival register spare_r0c27_flop/CLK    520.2
    input external delay                                          385.0   905.2
    lane_buffer_14/Y (BUFx12f_ASAP7_75t_R)                          33.0   942.8
    u_part0/evt_valid[1] (flim_partition)                                 945.2
    u_part0/core_clk                                                     1187.9
    library setup time                                           -222.9   935.0
    slack                                                                 -10.2

The partition's own lane inputs had +63.4 / +12.7 ps in the same run, so
the top saw them 73.6 ps worse for setup and 12.6 ps worse for hold. The
lane ports count from the mean arrival of the strip's registers (520 ps at
SS here), and the flat check of run 3 shows the strip's registers about
35 ps after the partitions' at SS (518.6 ps against 483.9 to 489.9 ps) and
about 20 ps after them at FF (327.3 against 304.4 to 309.4 ps). The lane
buffer and its wire took 40 ps against the 30 ps that the partition's
budget allows. The rest, about 28 ps, lies in the partition's path from the
pin as the top times it, through the partition's timing view and driven by
the lane buffer rather than the constraints' BUFx4; we did not divide it
further. A move of the strip's clock would trade the lane inputs against
``evt_ready`` and the strip's hold, so the lanes are recovered inside the
partition (design review DR-17).

Run 2 closed the partition's lane inputs against 485 ps for setup and
-20 ps for hold in its flow constraints, while sign-off keeps 415 and 0 ps.
Repair then gave the lane paths SLVT and size, and hold buffers on the
short ones. The top's lane inputs went to +12.0 / +35.3 ps, and its hold
repair, which had stopped at -1.3 ps on these paths, to +12.0 ps. Nothing
else moved by more than the layout's own noise. The strip's clock was not
moved.

Run 3 adds what the grade keeps for good. The partition's core is revision
A's (67.824 x 137.970 um): sized from its own area it had come out
70.038 x 139.860 um, and sign-off's frozen check found the outline and 153
pins changed. The output stage of DR-15 is in. The partition's setup repair
at placement no longer takes buffers out, since it had taken the port
buffer of ``swp_addr[9]`` and failed sign-off's port-buffer item. At the
top the worst class is ``axis_tready`` at +13.5 ps, from the port through
the enable tree of the output stage's 68 flops.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 1 placed
     - Run 1 routed
     - Run 2 routed
     - Run 3 placed
     - Run 3 routed
   * - lane inputs into the pins
     - +55.9 / +14.0
     - +63.4 / +12.7
     - +101.6 / +30.0
     - +120.3 / +27.8
     - +112.3 / +33.6
   * - evt_ready
     - +125.6 / +50.2
     - +127.1 / +43.5
     - +141.5 / +44.0
     - +72.1 / +69.8
     - +109.8 / +55.5
   * - partition to strip (swp_rdata, swp_rvalid, swp_merge, init_done)
     - +219.1 / +48.3
     - +197.2 / +32.4
     - +175.9 / +34.8
     - +140.7 / +61.1
     - +190.2 / +41.5
   * - strip to partition (swp_valid, swp_addr)
     - +91.2 / +43.7
     - +107.8 / +17.9
     - +125.5 / +15.9
     - +90.6 / +37.2
     - +99.6 / +15.5
   * - other ports (reset, scan)
     - +215.1 / -0.7
     - +213.0 / +11.4
     - +187.0 / +11.1
     - +201.2 / +3.5
     - +171.8 / +12.7
   * - lane head to queue entry
     - +53.8 / +16.3
     - +36.7 / +11.0
     - +47.5 / +14.1
     - +42.4 / +16.1
     - +77.0 / +10.8
   * - bank 0 loop to RM
     - +59.8 / +13.6
     - +53.0 / +9.8
     - +54.4 / +10.6
     - +111.8 / +13.7
     - +91.4 / +9.7
   * - bank 1 loop to RM
     - +127.8 / +13.4
     - +109.3 / +10.5
     - +79.3 / +10.3
     - +171.2 / +13.8
     - +69.4 / +10.6
   * - bank 2 loop to RM
     - +73.6 / +13.6
     - +54.9 / +10.3
     - +35.7 / +10.9
     - +175.2 / +13.5
     - +151.0 / +10.5
   * - bank 3 loop to RM
     - +76.4 / +14.4
     - +76.5 / +10.5
     - +69.9 / +12.5
     - +87.1 / +14.3
     - +49.2 / +9.4
   * - bank 4 loop to RM
     - +81.1 / +14.6
     - +76.9 / +10.2
     - +64.0 / +11.0
     - +75.9 / +14.8
     - +56.9 / +12.1
   * - bank 5 loop to RM
     - +71.9 / +13.9
     - +57.9 / +11.1
     - +45.6 / +10.0
     - +184.6 / +14.2
     - +107.3 / +10.7
   * - bank 6 loop to RM
     - +58.3 / +13.8
     - +35.3 / +11.3
     - +75.3 / +10.7
     - +177.1 / +14.1
     - +160.1 / +10.5
   * - bank 7 loop to RM
     - +46.5 / +14.7
     - +46.7 / +10.7
     - +46.6 / +9.9
     - +109.2 / +14.0
     - +64.5 / +10.4
   * - other internal
     - +61.4 / -6.5
     - +38.5 / +9.3
     - +27.0 / +8.9
     - +45.8 / -4.0
     - +70.4 / +8.7

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Run 1 placed
     - Run 1 routed
     - Run 2 routed
     - Run 3 placed
     - Run 3 routed
   * - crossings
     - +695.1 / untimed
     - +690.2 / untimed
     - +667.0 / untimed
     - +631.9 / untimed
     - +677.3 / untimed
   * - AHB-Lite
     - +1316.1 / +14.9
     - +1231.7 / +12.0
     - +1218.6 / +12.8
     - +1363.9 / +14.8
     - +1318.2 / +12.6
   * - axis_tready into the output buffer
     - +42.8 / +45.7
     - +11.4 / +39.3
     - +18.9 / +35.3
     - +101.8 / +35.7
     - +13.5 / +16.8
   * - stream outputs
     - +78.0 / +46.8
     - +79.2 / +38.6
     - +80.6 / +37.3
     - +139.6 / +46.1
     - +96.7 / +39.9
   * - lane inputs into the partition pins
     - +70.2 / +42.8
     - -10.2 / +0.1
     - +12.0 / +35.3
     - +120.8 / +60.0
     - +31.0 / +31.6
   * - evt_ready
     - +89.6 / +79.5
     - +75.8 / +33.4
     - +90.6 / +35.1
     - +28.6 / +110.0
     - +35.8 / +53.1
   * - partition to strip (swp_rdata, swp_rvalid, swp_merge, init_done)
     - +213.3 / +57.3
     - +174.4 / +53.9
     - +105.2 / +58.8
     - +151.8 / +64.2
     - +120.9 / +47.5
   * - strip to partition (swp_valid, swp_addr)
     - +339.1 / +71.6
     - +212.8 / +49.6
     - +147.5 / +62.0
     - +171.7 / +67.1
     - +170.0 / +57.7
   * - other ports (frame controls, reset, scan)
     - +63.0 / +14.2
     - +56.0 / +21.2
     - +30.4 / +31.3
     - +28.5 / +22.5
     - +24.1 / +33.1
   * - strip internal: output buffer
     - +74.3 / +13.3
     - +104.3 / +12.1
     - +28.0 / +12.0
     - +69.0 / +13.7
     - +105.9 / +12.1
   * - strip internal: divider
     - +19.5 / +13.5
     - +33.6 / +12.0
     - +24.6 / +12.0
     - -3.7 / +13.4
     - +47.4 / +12.1
   * - strip internal: log units
     - +137.6 / +15.3
     - +116.6 / +12.0
     - +129.1 / +12.2
     - +144.6 / +15.6
     - +122.1 / +12.4
   * - strip internal: lifetime lanes, other
     - +25.7 / +13.4
     - +54.8 / +12.1
     - +93.8 / +12.1
     - -78.1 / +15.3
     - +58.4 / +12.1
   * - strip internal: gather
     - +352.8 / +15.4
     - +205.6 / +12.7
     - +308.4 / +12.1
     - +211.8 / +15.3
     - +231.9 / +12.1
   * - strip internal: sweep bus
     - +373.9 / +15.3
     - +183.6 / +12.1
     - +100.5 / +12.1
     - +386.2 / +15.3
     - +199.2 / +12.0
   * - other internal
     - +88.0 / +15.3
     - +45.2 / +12.1
     - +48.6 / +12.1
     - +35.6 / +15.3
     - +58.5 / +11.9

Other figures of run 3, from the flow's summaries:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Flow's final setup at SS / hold at FF
     - +42.3 / +8.7 ps
     - +13.5 / -8.2 ps (hold with 25 ps more uncertainty at the strip's
       port flops, +16.8 ps without)
   * - Cells
     - 21,980
     - 25,782
   * - SLVT
     - 946, 4.30%
     - 1,633, 6.33%
   * - Utilization
     - 53.25% placed, 55.11% routed
     - n/a
   * - Spares
     - 3.26% of cell area
     - 3.70%

The project's own checks on run 3 (``make checks-fast``)::

    SLVT share PASS: 9201 of 201686 cells over all levels, 4.56% (limit 25%), partitions counted 8 times
    flat timing PASS over 4 corner and mode sessions: worst setup 40.3 ps, worst hold 4.3 ps, worst lane-input hold 19.6 ps
    core clock PASS at SS: insertion 525 ps (limit 595), skew across partitions 6 ps between mean arrivals (limit 100)
    SCAN PASS 8 chains, longest 381 flops
    SCAN PASS 16 chains, longest 3048 flops, chains 0 to 7 through u_part0 to u_part7 in order
    RESET X PASS 414 core_clk and 101 ahb_hclk cycles checked

RTL and equivalence
-------------------

The grade's only RTL change is the output stage (``fast/patches``), which
adds and moves registers in the output buffer and the gather. It rests on
the locked bench: all 14 runs of revision B pass on it at 0.892857 ns, and
a variant that loads the stage on a registered ``axis_tready`` fails the
backpressure run on its beats (``make bench-fast-ready-case``). A lockstep
simulation against revision B's RTL, with every output and the gather's
commands compared on every cycle, found no difference in four runs of one
million cycles; it was a scratch run and is not among the project's checks.
The partition's RTL is revision B's, file for file. The final netlists of
both levels are proved equal to the grade's RTL (``make equivalence-fast``).

SLVT
----

Flops, the clock tree's buffers, spares and tie cells are never SLVT. Any
other cell may be, where synthesis maps for delay or repair works a path
under its setup margin (specification, section Speed grade at 1.12 GHz).
The share stays far under the 25% limit at every level.

Not checked here
----------------

These are the flow's figures on its own SPEF. Sign-off's whole runs, the
flat timing and the clock checks of the final layouts are in the grade's
sign-off record.
