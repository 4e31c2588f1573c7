Revision B of the partition on the routed database
==================================================

Change 1 of revision B counts a detection merged into a sweep slot into the
new frame, so each bank's increment enable becomes the detection alone
(specification, section "Sweep and merge"). The rewire was proved on the
synthesized netlist before. This run makes it on revision A's routed
partition as a metal-only change, from the final database that commit
8fa8aaf builds (``build/flim_partition/final``). The partition's inputs are
the same at 4e1c0f6.

The stage
---------

``make eco-partition-revb`` runs ``eco/partition_revb.tcl`` on that database
at four threads. For each bank it takes the nearest spare ``INVx1`` whose
input is still on its cluster's tie net, measured from the middle of the
detection flop and the enable's loads. It moves the spare's input from the
tie net to the detection flop's QN, drives the enable net from the spare, and
leaves the enable's revision A driver, an AND2 with the sweep flop, with its
output open. The wires of the 24 touched nets (eight enables, eight QN nets
and eight tie nets) are destroyed between ``global_route -start_incremental``
and ``-end_incremental``, and the detailed router routes them again from M2
up, as the route stage does. No cell is added, moved or resized. The stage
writes ``build/flim_partition_revb/final/flim_partition.{odb,def,v,spef}``
with the module still named ``flim_partition``, and its report
``build/flim_partition_revb/eco/partition_revb.txt``. The GDS and the three
timing views with the LEF follow from the same rules as revision A's.

.. list-table::
   :header-rows: 1

   * - Bank
     - Spare
     - Placed at (um)
     - From the pins (um)
     - Detection QN
     - Driver left open
   * - 0
     - ``spare_r12c0_inv``
     - 13.176, 115.830
     - 7.3
     - ``_02937_``
     - ``_19524_``
   * - 1
     - ``spare_r8c1_inv``
     - 21.276, 79.380
     - 4.0
     - ``_02935_``
     - ``_19358_``
   * - 2
     - ``spare_r4c0_inv``
     - 13.392, 42.390
     - 4.3
     - ``_02933_``
     - ``_19195_``
   * - 3
     - ``spare_r2c1_inv``
     - 21.276, 24.030
     - 7.2
     - ``_02931_``
     - ``_19024_``
   * - 4
     - ``spare_r11c5_inv``
     - 53.190, 106.920
     - 4.2
     - ``_02929_``
     - ``_18858_``
   * - 5
     - ``spare_r8c5_inv``
     - 53.190, 79.380
     - 1.2
     - ``_02927_``
     - ``_18702_``
   * - 6
     - ``spare_r4c5_inv``
     - 53.190, 42.390
     - 1.9
     - ``_02925_``
     - ``_18553_``
   * - 7
     - ``spare_r2c5_inv``
     - 53.190, 24.030
     - 4.8
     - ``_02923_``
     - ``_18379_``

The stage's own summary::

    gates changed 16 (limit 30)
    nets rerouted 24
    router violations 0

The whole stage takes about 6 s. Its DEF is the same byte for byte on every
run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup SS, flow (ps)
     - +50.5
     - +50.4
   * - Hold FF, flow (ps)
     - +8.7
     - +8.7
   * - Setup, sign-off (ps)
     - +56.954
     - +56.952
   * - Hold, sign-off (ps)
     - +8.779
     - +8.779
   * - Wire length, sign-off (um)
     - 120,690
     - 120,734
   * - Power, sign-off (mW)
     - 32.492
     - 32.494
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off)
     -
     - 24

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-eco-routing-revb``
     - no M1 wire on 943 spare, tie and enable nets
   * - ``check-base-layers-revb``
     - 20 GDS layers below V1 compared as masks, none differs
   * - ``check-base-layers-revb-case``
     - V1 differs when taken in, as required
   * - ``eco-revb-proof``
     - routed netlist equal to the patched RTL
   * - ``eco-revb-case-revision-a``
     - routed netlist differs from the frozen RTL, as required
   * - ``bench-revb``
     - 13 runs pass on the patched RTL in the revision B mode
   * - ``bench-revb-case``
     - the merge case fails on the frozen RTL, as required
   * - ``model-bank-b``
     - no error, 175,936 states in 5 s

The bench's merge case streams one word a cycle into one bank of every
partition from before the word's sweep until its row is read, so that the
sweep finds that word at the queue head. It reads 64 merges, one in each
bank, and the frame without traffic that follows must hold every count
that the first frame did not. On the frozen RTL each of those words reads
one count short, for example::

    BENCH FAIL 8509000 merge: frame 2 beat 260: row 4 column 8: intensity 90 code 0, expected early 91..91 late 0..0

Sign-off
--------

``signoff run signoff/flim_partition_revb.toml`` reads the patched copies
under ``build/eco/revision_b``, the rewired synthesized netlist
(``build/eco/merge/synth.v``) as ``files.synth``, and revision B's DEF and
GDS. Its ``[frozen]`` table starts from revision A's final DEF and keeps
ports, pins, pin order, outline, placement, base layers and the clock tree,
with V0 and M1. Sign-off compares only routing and cut layers, and names any
other layer an error, so the implants, wells, Gate and Active are held by
``base_layers`` (the same cells and fill in the same places) and by the GDS
comparison above.

A first run of the frozen check alone failed on the M1 item, with 22
changes. A VIA12 is listed under its lower layer, and on 22 of the 24
rerouted nets the router set the VIA12s at other points along the same cell
pins. The GDS comparison finds the M1 mask unchanged, since every VIA12 pad
lies inside its pin, so those 22 nets are listed under ``except`` with that
reason. The first whole run then failed only on ``record``, which had no row
for the new configuration. A run with ``--record`` wrote the 15 figures to
``runs/signoff.csv``, and the last run compared against them::

    PASS  frozen       10 of 10 items passed
            note: layer/M1: frozen.except allows 22 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS flim_partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack in the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +56.952
     - +28.069
   * - TT
     - +194.66
     - +16.297
   * - FF
     - +261.12
     - +8.779

The worst setup path, from a lane slice into a queue entry of bank 5, and
the worst hold path, a scan shift path at FF, are revision A's. Through the eight
enables the flow's timing of the final databases gives at least +382.7 ps of
setup at SS (revision A +295.3 ps) and +59.8 ps of hold at FF (revision A
+71.0 ps). The path from the detection flop now passes one inverter where it
passed an inverter and the AND2.

Not checked
-----------

The proof of the routed netlist runs without the synthesis stages as hints.
With revision A's stages the search left 32 increment bits undecided and gave
no answer. The bench can only check the sum over both frames of a merged
word, not which frame holds the merged count, because it cannot see the
sweep slot. Both revisions return the same swept word, so the sum is what
tells them apart. The top with revision B's partition views is not part of
this run, nor is flat timing. The frozen exception names the nets of the
spares chosen on this database, so another start database needs the list
again. The bench patch applies after change 2's bench patch with no fuzz, so
a later edit that moves either one's context lines stops the patched copy.
The patched copy held change 2's patches as they stood at the time, so the
bench runs and sign-off saw both changes of revision B. Sign-off's DRC ran
on 36 of the die's 105 windows, and ASAP7 has no antenna rules or LVS deck.
``make model`` also runs ``model-bank-a``, which expects revision A's model to
fail on its array invariant. Here it fails first on the assertion that a
swept word equals the counts issued before its sweep, so that target stops.
Revision B's model run is not affected.
