Setup margin of the top at SS
=============================

The routed top of revision A passed sign-off with only 1.4 ps of setup at
SS, and the flow's own final timing read -2.0 ps. Revision B's change 2
attaches spare gates inside the lifetime lanes of this layout, so we
traced where the margin had gone and recovered it before any revision B
database was made. The layout before is commit a77fb4a's, the layout
after is commit ec44f84's. Both have the RTL of 35b0adc and the same
partition.

Where the margin went
---------------------

Sign-off's 20 worst setup endpoints at SS were all lane inputs into the
partitions' north pins (the whole sign-off run of a77fb4a, from the
session's per-endpoint slack list). The flow's final report listed the
same ports, with ``axis_tready`` into the output buffer 13th at +11.5 ps.
Every lane path has no logic at the top, only its port buffer::

    evt_data[378] -> lane_buffer_441 (BUFx4_ASAP7_75t_R) -> u_part7/evt_data[42]

    clock at the port's reference register      554.5 ps
    input budget                                385.0
    port and lane buffer                         42.4   (cell 41 ps)
    arrival                                     981.9
    period + clock at u_part7/core_clk          961.5 + 304.2
    uncertainty                                 -30.0
    partition's setup arc at evt_data[42]      -252.4
    required                                    983.3   slack +1.4 ps

.. list-table:: Sign-off, 20 worst setup endpoints at SS, before
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - 1.4 to 10.0
     - ``evt_data[42 + 48k]``, k = 0 to 7
     - ``u_part*/evt_data[42]``
   * - 13.5 to 18.0
     - ``evt_data[5 + 48k]``, ``evt_data[41 + 48k]``
     - ``u_part*/evt_data[5]``, ``u_part*/evt_data[41]``
   * - 13.6 to 18.1
     - ``evt_valid[2 + 4k]``
     - ``u_part*/evt_valid[2]``

The four steps that the closure work suspected did not take the margin.
The lane nets are kept from repair and rerouting, so no hold buffer and no
detour lies on them, and the hold repair after routing moved sign-off's
setup from +1.5 to +1.4 ps. The 25 ps of extra hold uncertainty of
commit a77fb4a applies to strip flops, not to partition pins, and left
setup at +1.4 ps. Extraction is not the cause either: the flow read 3.4 ps
worse than sign-off, not better.

The margin went with the relayout that followed the reset synchronizer's
change in 35b0adc. Its clock tree put the strip's registers later against
the partitions than the earlier layout of ff71e82 had (the record of the
top's layout), and lane inputs are launched from the strip's mean arrival:

.. list-table:: Core clock at SS, late arrivals with derates (ps)
   :header-rows: 1

   * - Layout
     - Partition registers
     - Strip registers, mean
     - Strip after partitions
   * - ff71e82
     - 467 to 479 (pins plus the partition's own insertion)
     - 501
     - 22 to 34
   * - a77fb4a
     - 480 to 490 (flat)
     - 540
     - 50 to 60
   * - ec44f84
     - 474 to 478 (flat)
     - 519
     - 41 to 45

Fix
---

The plain lane inputs, which reach only their partition, are now driven by
``BUFx4f_ASAP7_75t_R`` in place of ``BUFx4_ASAP7_75t_R``. Its first stage is
stronger, and from the kit's tables it is 10 ps quicker at SS and 5 ps at
FF for the lane's load. The lanes had 35 ps of hold at FF at sign-off and
12 ps in flat timing, so 5 ps could be spent there. The lanes that also
run down to the event counter keep their ``BUFx12f``. Nothing else in the
flow changed. The new clock tree also came out with the strip about
12 ps closer behind the partitions at SS (table above), so the lanes
gained more than the buffer's share. That part is the tree builder's and
may move with the next layout.

The worst paths after the fix are ``axis_tready`` into the output buffer
and the gather credits, with 8 to 12 levels. They are captured by strip
flops that read an input port, which carry 25 ps more hold uncertainty in
the post-route repair, and that repair placed 106 ps of hold buffers on
the worst of them (``hold9472``, ``hold9659``, ``hold6932``). It keeps the
flow's 10 ps of setup margin, so those paths end near +13 ps in the flow
and +17 ps at sign-off. More setup there would need a larger setup margin
in the hold repair, which we did not try, since the aim was met.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - a77fb4a
     - ec44f84
   * - Sign-off setup at SS, worst
     - +1.4 (lane input)
     - +17.1 (``axis_tready`` to ``u_out_buffer.fill[5]``)
   * - Sign-off setup at SS, lane inputs
     - +1.4
     - +35.8
   * - Sign-off hold at FF
     - +10.9
     - +11.4
   * - Sign-off hold at FF, lane inputs into partitions
     - +35.3
     - +16.6
   * - Flow, final setup at SS, before / after the hold repair
     - -2.0 / -2.0
     - +25.9 / +13.4
   * - Flow, final hold at FF, after the hold repair
     - +12.0
     - +8.7
   * - Flat setup at SS
     - +46.5
     - +39.3
   * - Flat hold, worst / lane inputs at FF
     - +2.4 / +12.3
     - +8.7 / +8.9
   * - Core insertion at SS, skew across partitions
     - 546 / 9
     - 526 / 4

The sign-off figures of ec44f84 come from ``--only slack,electrical,clocks``
(all three passed); the flat figures from ``make check-flat-timing
check-clock-insertion``. The whole sign-off run of this layout is recorded
with the clean build of the block.

Lane stages for revision B
--------------------------

``make report-lane-stages`` reads the final top with the partitions' SS
views, as sign-off does, and gives the setup slack at SS of each lane's
first two stages. The zero test of change 2 runs from
``intensity_1[15:4]`` to the D pin of ``invalid_2``. Its budget is the time
from the latest of those outputs to that pin's required time. On ec44f84:

.. list-table::
   :header-rows: 1

   * - Lane
     - invalid_1
     - intensity_1
     - invalid_2
     - intensity_2
     - Zero-test budget
   * - 0
     - +227.1
     - +97.8
     - +811.7
     - +796.7
     - 809.6
   * - 1
     - +258.5
     - +96.8
     - +762.0
     - +752.8
     - 797.6

The first stage's intensity adder is the lane's tight spot, at about
+97 ps. The zero test leaves it alone and has some 800 ps for three gate
levels and the wires to the spare clusters.
