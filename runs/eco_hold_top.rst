Hold repair after routing at the top
====================================

The routed top of Lamoille-FLIM missed hold at FF by 4.1 ps at sign-off, on
one lane input into the strip's event counter, in both modes::

    fail hold/func/FF: -0.004103 ns, evt_valid[26] to
    u_event_counter.accepted[26]$_DFF_P_/D; 1 of 11352 endpoints miss

The flow's own final report read +1.6 ps on the same path, so the last
detailed route and sign-off's extraction took about 6 ps from it. The lane
buffer's output net is kept from repair, which leaves the AND3 into the
flop's D pin as the only place for padding. That path has 310 ps of setup at
SS.

Repair
------

The stage ``eco_hold`` (``make eco-flim_top``) runs after the final stage.
It reads the router's database with both corners loaded, extracts it and
reads the SPEF once for each corner, then removes the fill, repairs hold to
12 ps at FF with the flow's 10 ps setup margin, places only the new and
resized cells, puts the fill back, destroys the wires of the touched nets
and routes them again. The final DEF, database, netlist and SPEF are then
written over the final stage's, so the GDS, the views and sign-off read the
repaired layout. The layout before the repair stays in
``build/flim_top/route/7_route.odb``. Revision A's partition is not
repaired. The register-file derivative's partition runs the same stage
(``ECO_LEVELS`` of its make), without the extra uncertainty on port flops
below, which serves only a level whose port budgets count from a mean
arrival that its port flops do not share (run record Layout of the
register-file derivative, section Run 15).

A first trial padded every end that met the margin narrowly as well, which
put 1,997 buffers into the top, nearly all on scan inputs. With
``-hold_missed_only`` only the 324 ends under 12 ps were padded.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup SS, flow (ps)
     - -2.0
     - -2.0
   * - Setup FF, flow (ps)
     - +219.5
     - +219.5
   * - Hold SS, flow (ps)
     - +18.7
     - +31.4
   * - Hold FF, flow (ps)
     - +1.6
     - +12.0
   * - Ends under 12 ps of hold at FF
     - 324
     - 0
   * - Setup SS, sign-off (ps)
     - +1.5
     - +1.4
   * - Hold FF, sign-off (ps)
     - -4.1
     - +7.8
   * - Cells besides taps and fill
     - 24,672
     - 25,004
   * - Router violations
     - 0
     - 0

The repair added 331 BUFx2 and one BUFx4 and resized three earlier hold
buffers from BUFx2 to BUFx4. It rerouted 670 nets, and the whole stage took
about 10 s at four threads. The failing path now reads 22.9 ps at FF in the
flow, behind a BUFx4 after the AND3. The worst hold at sign-off is now
evt_valid[5] into u_event_counter.accepted[5] (+7.8 ps at FF), another lane
input with the same gap between the flow and sign-off.

Sign-off's slack, electrical and clock checks pass on the repaired layout::

    PASS  electrical   13 of 13 items passed, 67 s
    PASS  slack        36 of 36 items passed, 67 s
    PASS  clocks       16 of 16 items passed, 280 s
    figures: period_ns=0.96154 setup_slack_ns=0.001412 hold_slack_ns=0.007789

The nets of the spare and tie cells still take no M1 wire
(``make check-eco-routing-flim_top``).

Flat timing of the port paths
-----------------------------

That layout passed the whole sign-off of the top, but the project's flat
timing check still missed hold at FF by 16.1 ps on the strip's input ports
(see the record of flat timing). A first pass that gave only the event
counter's 32 flops more hold uncertainty moved the miss to frm_start and
scan_in (-11.9 ps). A second that took every flop fed by an input port,
scan_en included, reached 5,774 flops, left 4,364 ends under the margin
and was dropped. The stage now gives 25 ps more hold uncertainty to the 315
strip flops that capture an input port other than the scan enables, and to
nothing else:

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold repair only
     - With the port flops' uncertainty
   * - Hold FF, flat (ps)
     - -16.1
     - +8.7 (func), +3.1 (shift)
   * - Hold SS, flat (ps)
     - +0.7
     - +28.8 (func), +2.4 (shift)
   * - Setup SS, flat (ps)
     - +46.5
     - +46.5
   * - Setup SS, flow (ps)
     - -2.0
     - -2.0
   * - Cells changed by the stage
     - 332 added, 3 resized
     - 968

Sign-off's slack and electrical checks pass on this layout as well, and the
whole run of the top on it is recorded with the sign-off of both levels.
The nets of the spare and tie cells still take no M1 wire.
