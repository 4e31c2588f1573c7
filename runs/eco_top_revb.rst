Revision B at the top: low-count pixels invalid
================================================

Change 2 makes the lifetime code 0 for a pixel whose total count E + L is
under 16. In the RTL the second stage's invalid register now reads
``invalid_1 || (intensity_1[15:4] == '0)`` (patch ``eco/revision_b_invalid.patch``),
so the netlist change and the RTL change sit at the same register. The layout
is revision A's final routed top with spare gates rewired in V1 and above.
This run started from revision A's final top as built at 22:14 from the work
tree that was committed as ec44f84 (``build/flim_top/final/flim_top.def``,
sha256 096a838f...; the head was 505e670 when the run ended). A copy of that
database was the start (``REVB_START``), because the top was being rebuilt
during the work. Partition B's views and GDS were those of
``build/flim_partition_revb``.

Rewire
------

Each lane takes five spares from the nearest clusters. Three NAND4s read the
QN outputs of ``intensity_1[15:4]``, so each is one where its four bits are
not all zero. A NOR4 of the three (its fourth input left on the tie net) is
the low-count term, and an AO22, with each input pair on one net, ORs it into
the old invalid flag ahead of the D pin of ``invalid_2``. The old flag is the
output of the inverter that already drove that pin.

.. list-table::
   :header-rows: 1

   * - Lane
     - Spares (cluster, distance from the lane's flops)
   * - 0
     - NAND4 r1c41 7.6 um, NAND4 r1c40 9.2 um, NAND4 r0c41 11.0 um,
       NOR4 r1c41 8.0 um, AO22 r1c40 7.5 um
   * - 1
     - NAND4 r1c39 7.4 um, NAND4 r0c39 8.7 um, NAND4 r0c40 13.3 um,
       NOR4 r1c39 7.4 um, AO22 r1c39 6.4 um

Ten gates against a limit of 30. The stage (``make eco-top-revb``) reroutes
42 nets: 24 intensity outputs, 2 old flag nets, 10 new nets and 6 tie nets.
The router left no violation, no instance moved or changed, and M1 carries no
wire. The new paths at SS and FF, from the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Path into ``invalid_2``
     - Setup SS (ps)
     - Hold FF (ps)
   * - lane 0, from ``intensity_1[8]``
     - +590.8
     - +55.5
   * - lane 0, from ``invalid_1``
     - +744.1
     - +38.3
   * - lane 1, from ``intensity_1[14]``
     - +622.4
     - +40.4
   * - lane 1, from ``invalid_1``
     - +713.3
     - +40.7

Checks
------

* ``check-eco-routing-flim_top_revb``: 559 spare or tie nets, no M1 wire.
* ``check-base-layers-flim_top_revb``: every GDS layer below V1 against the
  start's, 21 layers compared, 0 differ.
* ``equivalence-final-flim_top_revb``: the final netlist against the patched
  RTL, partitions as boxes, guided by the patched RTL's own synthesis:
  proved equal (exit 0), with registers free.

* ``eco-invalid-case-revision-a`` must find a difference. Against revision
  A's RTL directly the checker gave no answer (exit 2, no relation between
  the registers), in every mode tried. The case therefore proves the start
  netlist equal to revision A's RTL (exit 0) and then compares revision B's
  netlist with it register by register. A difference was proved (exit 1)::

    eco invalid case: differences at g_lane[0].u_lane.invalid_2$_DFF_P_:data,
    g_lane[1].u_lane.invalid_2$_DFF_P_:data

* ``bench-revb-invalid``: the new test ``+test=low_counts +rev=B`` passes on
  the patched RTL (233 random pixels under 16 counts, 243 valid ones, and the
  directed pixels of the lifetime table). ``bench-revb-invalid-case``: on
  revision A's RTL the same run fails, first at E = 10, L = 5, where it reads
  code 2885. The other twelve runs of the bench pass with ``+rev=B`` on the
  patched RTL.

Sign-off, logic and timing groups (``make signoff-flim_top_revb-partial``),
first and last run::

    FAIL  frozen       8 of 19 items passed, 67 s
    PASS  frozen       10 of 10 items passed, 66 s
    PASS  rtl          7 of 7 items passed, 190 s
    PASS  slack        36 of 36 items passed, 90 s
    figures: synth_cells=17788 period_ns=0.96154 setup_slack_ns=0.017374 hold_slack_ns=0.011422 ...
    SIGNOFF PARTIAL flim_top_revb (not signed off): 14 passed; not run: lock, design, bench, ...

The first run failed ``frozen`` twice over. The implants, wells, Gate and
Active are not layers of the database, so ``layers`` lists V0 and M1 only and
base_layers holds the rest in place. The M1 item counts every VIA12 by its
lower layer, and 34 of the rerouted nets have V1 cuts at new points of their
pins. Those 34 nets are listed under ``except``, with the mask comparison
above as the reason. All 14 checks of the two groups then passed. The worst
setup at SS is +17.4 ps (``axis_tready`` into the output buffer) and the
worst hold +11.4 ps, neither on the new paths. The ``rtl`` check proves 5,293
of 5,380 registers and rests the rest, the lanes among them, on 64 random
runs of 20,000 cycles, since the lanes are listed as retimed as in revision
A.

Not checked
-----------

The whole sign-off of the top was not run. Placement, routing, antenna,
power, DRC, LVS, the bench, coverage, mutants and gate simulation of revision
B's top are open, as is the levels check against partition B's whole run. The
views (``make views-flim_top_revb``) were written but not compared with
revision A's. The case against revision A's RTL rests on the two-step proof
above, not on one run of the checker.
