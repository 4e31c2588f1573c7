Layout of the register-file derivative
======================================

The register-file derivative builds each bank from two 64-word register
files and lays out both of its levels afresh (specification, section
Register-file derivative). Revision A's scripts took the SRAM columns, the
partition's shape and the derivative's constraints as settings
(``make layout-rf64``, settings in rf64/settings.mk and rf64/rf64.mk). Seven
layouts led to the one that release 4.0 holds. Runs 8 to 14 tried harder
port budgets after the status crossing repair; run 13 was kept with one
group of its port budget check failing, and run 15, with a hold repair on
the routed partition, closed the check. Each layout of the partition
was followed by a layout of the top around it, since the top's floorplan
reads the partition's views.

First synthesis
---------------

The derivative's partition synthesized to 17,866 cells (2,999 registers)
against revision A's 17,682, 184 more for the selects, their flops, the
second clock gates and the count copies, with an estimated layout that
met the clock by 22 ps. After placement with scan flops, spares and taps it
held 20,821 cells, and the last signed-off layout (run 6) holds 23,402,
against the specification's estimate of 22,000 for revision A's partition
and the plan's 22,400 for this one (run 1 held 22,628). Revision B's
partition holds 21,865.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition, final flow timing
     - Top
   * - 0
     - The plan's columns, inner columns 0.01 um apart
     - 9 routing violations between the inner columns
     - not laid out
   * - 1
     - Inner columns a site apart; revision A's derived budgets
     - setup +55.0 ps, hold +9.5 ps; sign-off misses shift hold by
       0.02 ps on ``core_rst_n``
     - setup +84.8 ps, hold +6.8 ps after the hold repair
   * - 2
     - The sweep and reset inputs take the shift mode's zero hold budget
       in the placement constraints
     - setup +64.1 ps, hold +9.4 ps; sign-off timing passes
     - sign-off: lane inputs into the partitions miss hold by 18.5 ps at FF
   * - 3
     - Budgets of the first derivation (lanes 471 / -53 ps)
     - setup +28.5 ps, hold +9.0 ps
     - sign-off: lane setup -1.8 ps, slew 0.362 ns at three ``evt_ready``
       loads in the strip
   * - 4
     - Hardest of the first two derivations, lanes 504 / -40 ps; 25 fF on
       ``evt_ready`` for the driver
     - setup +28.0 ps, hold +8.6 ps
     - sign-off timing passes (setup +65.9 ps, hold +4.0 ps); its
       derivation finds lanes hold and ``evt_ready`` setup kinder than
       it needs
   * - 5
     - Hardest of the three derivations (lanes 504 / -53 ps, ``evt_ready``
       531 / 26 ps)
     - setup +24.7 ps, hold +8.6 ps; SIGNOFF PASS
     - SIGNOFF PASS (setup +25.1 ps, hold +7.1 ps); its derivation finds
       ``evt_ready`` hold, sweep setup and return hold kinder than it needs
       by 2 to 14 ps
   * - 6
     - Hardest of the four derivations (``evt_ready`` 531 / 12 ps, sweep
       455 / -11 ps, return 626 / -26 ps)
     - setup +17.0 ps, hold +8.2 ps; sign-off below
     - setup +14.8 ps, hold +11.8 ps after the hold repair; sign-off below
   * - 7
     - Sweep inputs at 480 ps and ``evt_ready`` hold at 0 ps, 11 and
       10 ps beyond the sixth derivation
     - setup +26.8 ps, hold +8.7 ps; SIGNOFF PASS
     - setup +13.1 ps, hold +12.0 ps after the hold repair; SIGNOFF PASS,
       and its derivation finds every constraint at least as hard as it
       needs (below)
   * - 8
     - The return outputs' hold at -32 ps and the reset's setup at 350 ps,
       from the top laid out with the status crossing repair
     - setup +24.7 ps, hold +9.1 ps; SIGNOFF PASS
     - SIGNOFF PASS; its derivation finds three groups kinder than it needs
   * - 9
     - Lanes' setup 520 ps, ``evt_ready`` hold -6 ps, return hold -66 ps
     - setup +16.5 ps, hold +7.5 ps; sign-off misses a port buffer
     - not signed off
   * - 10
     - As run 9, with no buffer taken out by setup repair at placement
     - setup +12.6 ps, hold +3.4 ps; SIGNOFF PASS
     - SIGNOFF PASS; its derivation finds the sweep inputs' setup kinder
       than it needs by 46 ps
   * - 11
     - Every group at the hardest figure so far plus 4 to 20 ps
     - setup +18.2 ps, hold -1.2 ps; SIGNOFF PASS
     - SIGNOFF PASS, and its derivation finds every group at least as hard
       as it needs; insertion 600.2 ps against the 595 ps cap, so not kept
   * - 12
     - As run 11, with run 7's partition core; a separate build
     - setup +16.4 ps, hold +8.4 ps; not signed off
     - setup +16.8 ps, hold +7.1 ps after the hold repair; insertion
       612.7 ps, so not signed off or kept
   * - 13
     - As run 12, with the port bands' clock taken from the strip's
       detour after its second hop
     - setup +16.4 ps, hold +8.4 ps; SIGNOFF PASS
     - setup +16.2 ps, hold +11.3 ps after the hold repair; SIGNOFF PASS;
       insertion 570.2 ps; its derivation finds the sweep inputs' setup
       kinder than it needs by 17 ps
   * - 14
     - As run 13, with the sweep inputs' setup at 563 ps; a separate build
     - setup +18.4 ps, hold -9.1 ps at FF; sign-off ``slack`` alone fails
       hold (-9.9 ps)
     - setup +13.6 ps, hold +12.0 ps after the hold repair; sign-off
       ``slack`` alone passes, and its derivation finds every group at
       least as hard as it needs; not kept
   * - 15
     - Run 14 with a hold repair on the routed partition
     - setup +14.6 ps, hold +12.0 ps after the hold repair; SIGNOFF PASS
     - setup +9.6 ps, hold +11.6 ps after the hold repair; SIGNOFF PASS;
       insertion 569.2 ps; its derivation finds every group at least as
       hard as it needs

Run 0: the inner columns
------------------------

The two middle columns stood back to back, the centre-west one starting
from the centre line less its width rounded up to whole sites. Its width of
8.36 um is not a whole number of sites (155 sites are 8.370 um), so the two
columns stood 0.01 um apart, and since the register file's blockages on
M1, M2 and M3 fill its whole outline, the router left one spacing violation
on each of those layers at each of the three slots::

    violation type: Metal Spacing
        srcs: inst:g_bank\[3\].u_bank.u_sram.g_half\[0\].u_macro inst:g_bank\[7\].u_bank.u_sram.g_half\[0\].u_macro
        bbox = (41.5700, 32.4000) - (41.5800, 60.4000) on Layer M1

The centre-west column now starts one site farther west, and the inner
columns stand at least a site apart (0.118 um in run 1). Revision A has
no inner column.

Run 1: a hold budget of the shift mode
--------------------------------------

The placement constraints first carried the functional budgets alone. The
partition's sign-off found one hold miss in shift mode at FF, 0.02 ps on
``core_rst_n`` into ``reset_q``, because shift mode gives every input 0 ps
of hold while the functional budget of the reset is 37 ps. The placement
constraints of the sweep and reset inputs now take the harder of the two.

Runs 2 to 5: budgets derived from the top
-----------------------------------------

``make port-budget-rf64`` derived the partition's budgets from each
layout of the top, term by term, with its timing-only sign-off run
(run 2 onward). Each derivation moved, because a new partition view moves
the top's placement and with it the strip's registers, whose mean arrival
is the reference of every budget:

.. list-table::
   :header-rows: 1

   * - Group (setup / hold, ps)
     - From top 2
     - From top 3
     - From top 4
     - From top 5
     - Run 6
     - From top 6
     - Run 7
     - From top 7
   * - Lanes
     - 471 / -53
     - 504 / -27
     - 456 / -52
     - 477 / -44
     - 504 / -53
     - 484 / -38
     - 504 / -53
     - 488 / -35
   * - ``evt_ready``
     - 472 / 32
     - 517 / 26
     - 531 / 36
     - 477 / 12
     - 531 / 12
     - 462 / 10
     - 531 / 0
     - 494 / 12
   * - Sweep inputs
     - 362 / -11
     - 446 / 18
     - 364 / -1
     - 455 / 4
     - 455 / -11
     - 469 / 13
     - 480 / -11
     - 427 / 18
   * - Return outputs
     - 577 / -10
     - 626 / -24
     - 619 / -15
     - 595 / -26
     - 626 / -26
     - 613 / -23
     - 626 / -26
     - 610 / -25
   * - Reset
     - 270 / -2
     - 326 / 20
     - 243 / 2
     - 317 / 11
     - 326 / -2
     - 309 / 19
     - 326 / -2
     - 306 / 18

The top's need at the lane pins moved by up to 47 ps at setup (449.7 to
496.5 ps) and 25 ps at hold. Taking one derivation at a time never held
for the next layout, so from run 4 the partition takes the hardest figure
of all of them, with 2 ps of margin, in both its placement and its
sign-off constraints. The envelope still grew at runs 5 and 6, by 2 to
14 ps on two or three groups, though both levels of each signed off. The lane inputs are the tightest: the window from -53 to
504 ps costs the partition hold buffers that eat into the lane setup, and
the partition closes both with about 25 ps of setup and 14 ps of hold to
spare at the flow's final timing.

Run 3 also showed three ``evt_ready`` loads in the strip at 0.362 ns of
slew against 0.32 ns. Each ``evt_ready`` runs from the partition's north
edge down the channel to the strip's event counter, about 155 um, on a net
that the top keeps from repair, and the partition drives it with a BUFx2
sized for its 5 fF load. The placement constraints now give these outputs
25 fF, and sign-off ``electrical`` passes at the top.

Placed trial and path classes
-----------------------------

The placed trial of run 2 (ideal clocks, estimated wires, scan flops, clock
gates, derates and uncertainty) and the partition of run 6 at placement and
after routing (``make classes-rf64-partition``, setup at SS and hold at FF
against the functional constraints of each run):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 2 placed
     - Run 6 placed
     - Run 6 routed, setup / hold
   * - Lane head to the farthest queue
     - +78.6 ps
     - +122.7 ps
     - +46.2 / +10.8 ps
   * - Into the count copies (pushes and pops)
     - +78.7 ps
     - +77.6 ps
     - +64.7 / +9.7 ps
   * - Sweep command from the south edge to a bank's issue
     - +157.7 ps
     - +107.1 ps
     - +130.0 / +21.2 ps
   * - Returned word to the south edge
     - +205.0 ps
     - +128.8 ps
     - +75.8 / +21.2 ps
   * - Register-file data through the select to RM
     - +126.2 ps
     - +160.4 ps
     - +78.0 / +18.4 ps
   * - RM loop
     - +124.2 ps
     - +152.2 ps
     - +68.5 / +10.2 ps
   * - Lane inputs into the pins
     - +125.2 ps
     - +110.8 ps
     - +8.8 / +19.7 ps

No class came within 5% of the period at placement. After routing the lane
inputs are the tightest class: the hold repair for their window of -53 to
504 ps left 19.7 ps of hold and 8.8 ps of setup.

The lane-input hold through the partition's view
-------------------------------------------------

Every derivation found the lane inputs' hold harder through the
partition's timing view than from the arrivals at its pins, by up to
16 ps, as for revision A. A flat top at FF with every partition's netlist
and parasitics, on revision A's release data, split the gap over all 416
lane pins:

.. list-table::
   :header-rows: 1

   * - FF hold, ps
     - Least
     - Median
     - Most
   * - Arrival figure less the view's
     - +4.8
     - +7.7
     - +14.8
   * - Arrival figure less the flat top's
     - +4.7
     - +7.2
     - +7.9
   * - Flat top's figure less the view's
     - 0.0
     - +0.4
     - +7.7

The arrival figure takes the partition's clock at the input of its first
clock buffer. In the partition alone the clock port's driver model hides
the wire from the pin to that buffer (0.00 ps), while in the top it is a
real net of 5.1 ps with a slower edge, 7.3 ps in all at ``evt_data[28]``.
The view, as a flat top does, counts it. Separately, the view's hold on
eleven of 52 falling lane inputs is larger than a timing of the same
netlist gives, by up to 7.6 ps at FF, growing with the path's delay; its
rising inputs agree within 0.74 ps. Double-counted hold uncertainty, CRPR
on the partition's clock, input slew, the corner of the view and the
reference register were each ruled out by their numbers. The derivation
keeps the harder of the two figures.

Mutants of the wrapper
----------------------

``make bench-rf64-mutants`` catches the four mutants of the register-file
wrapper and the grant: the select taken from the unregistered address and
an inverted select (the ``ahb`` run's case at rows 63 and 64), a write
enable to the wrong register file (the ``frames`` run's case of one word
read and written at one edge) and a count copy that misses a pop (the
``queues`` run, ``evt_ready 0, expected 1``). ``make lockstep-rf64``
passes 12 of 12 runs, and its case, the drifting count, fails on
``evt_ready`` with 5,071 differences.

Sign-off's own mutant check left two wrapper mutants that no port shows,
one in the partition's run (a write clock gate on an inverted clock: the
register file writes half a cycle early, and the one read that could see
it is forwarded) and one in the top's (the read select loads in every
cycle: the read data changes between reads, which the pipeline never
uses). A bench monitor bound into every register file and every wrapper
caught both, but sign-off's design check refused it, because the bind
statements reach inside the design, which the portable bench forms
exclude. The monitor was withdrawn.

The register-file model now checks the phase of its own clocks instead.
It reads the core period from ``+period_ns`` and fails the run when an
enabled edge of either clock lies off the whole-period grid of its first
enabled edge (time zero aside, where a random start can raise an edge), so
it needs no reference into the design. ``make bench-rf64-mutants`` catches
the inverted write clock in the ``backpressure`` run, in all 64 upper
register files::

    BENCH FAIL flim_tb.dut.u_part3.g_bank[1].u_bank.u_sram.g_half[1].u_macro: read clock edge at 156.325 ns is 0.481 ns off the 0.962 ns grid of the first enabled edge at 86.580 ns

and sign-off's mutant check of the partition catches 30 of 30 with it.
Both levels of run 7 signed off again with the model (SIGNOFF PASS, with
``--record``, every figure as above); the top's mutant check is unchanged
at 29 of 30 and 19 of 20. The model fails
every run that gives no period, so the scan-shift and reset checks pass
theirs. It judges only a register file that both reads and writes in a
run, or that has an edge off the grid of its first, and cannot see a
shift of whole periods. The select that loads in every cycle stays a
listed miss in rf64/bench.mk: the model cannot see the wrapper's select,
and no port shows it.

Sign-off of run 6
-----------------

Both levels signed off at commit 0a8dec3 with the derivative's bench
(``signoff run ... --record``, not ``--release``), the partition first:

::

    SIGNOFF PASS flim_partition_rf64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 6 (all): ... g_bank[0].u_bank.u_sram.g_half[0].u_read_gate.clk inverted at pin CLK of g_bank[5].u_bank.u_sram.g_half[1].u_write_gate.u_icg
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS flim_top_rf64: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS
     - +18.5 ps, ``evt_valid[1]`` into ``g_lane[1].u_slice.head_entry[2]``
     - +17.3 ps
   * - Hold at FF
     - +8.4 ps, ``g_lane[1].u_slice.skid_bank[5]`` into
       ``g_lane[0].u_slice.head_bank[5]``
     - +9.1 ps
   * - Shift setup / hold
     - +6.24 ns / +8.4 ps
     - +6.02 ns / +9.1 ps
   * - IR drop
     - 0.50% on VSS, 0.18% on VDD
     - 1.56% on VDD, 1.46% on VSS (at the bumps)
   * - Power, bench workload at TT
     - 57.0 mW (48.0 mW in the register files)
     - 469.1 mW, each partition at its own run's 57.0 mW
   * - Cells
     - 23,402 placed (18,026 synthesized)
     - 25,704 placed
   * - Mutants
     - 29 of 30 and 20 of 20
     - 29 of 30 and 19 of 20 (the clear-address bit; the read select loading in every cycle)

``make checks-rf64`` on the same layout: flat timing across the hierarchy
setup +15.6 ps, hold +8.2 ps, lane-input hold +48.8 ps; insertion 590 ps at
SS and 391 ps at FF, skew across the partitions 12.8 and 10.5 ps; SLVT
1.56% of 213,048 cells; every scan chain shifts (8 in the partition, 16 at
the top); control outputs known after reset in the RTL and the netlist.
``make check-targets-rf64`` passes 10 of 10 partition checks and 11 of 11
top checks, and its three cases fail on exactly what they move. Both final
netlists are proved equal to the derivative's RTL (``make
equivalence-final-rf64``), the hand-off views load in 12 fresh timing
sessions with no warning, and the pin and spare tables are committed
under doc/generated.

The insertion's latest registers are the north port band's spare flops,
590.4 ps at SS, 4.6 ps under the cap; the partitions' latest is 586.9 ps.
The partition's IR drop rose from 0.19% in run 5 to 0.50% in run 6 with
the same grid. Its worst point is on VSS at x 52 um, beside the
centre-east column's pin edge, where clock buffers sit near rail pieces
that the grid builder reports as reaching no strap via over two strap
pitches.

The derivation from run 6's top (``make check-port-budget-rf64``) gave
lanes 484 / -38, ``evt_ready`` 462 / 10, sweep 469 / 13, return 613 / -23
and reset 309 / 19 ps. Two groups are again kinder than this top needs::

    FAIL ready hold: -min 12 is kinder than 10 derived from rf64 (u_part7/evt_ready[3])
    FAIL sweep setup: -max 455 is kinder than 469 derived from rf64 (u_part7/swp_valid)
    FAIL port budgets kinder than a top needs

So the check, and make signoff with it, fails until a seventh layout takes
the new envelope (``evt_ready`` hold 10 ps, sweep setup 469 ps). The
envelope's growth has slowed (2 and 14 ps here against 13 to 84 ps from
run 3 to run 4), but it has not converged.

Run 7: the envelope holds
-------------------------

Run 7 moved the two groups that the sixth top found kinder than it needed
beyond that derivation, the sweep inputs' setup to 480 ps (11 ps past its
469 ps) and ``evt_ready``'s hold to 0 ps (10 ps past its 10 ps), and kept
every other group. Both levels signed off at commit 2171fcf (``signoff
run ... --record``):

::

    SIGNOFF PASS flim_partition_rf64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS flim_top_rf64: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS
     - +31.3 ps, ``evt_valid[1]`` into ``g_lane[1].u_slice.skid_entry[4]``
     - +8.3 ps, ``axis_tready`` into ``u_out_buffer.axis_tdata[29]``
   * - Hold at FF
     - +8.4 ps, ``g_bank[4].u_bank.u_queue.entry[11][2]`` into
       ``entry[11][7]`` (scan path)
     - +7.2 ps, ``scan_in[7]`` into ``u_part0/scan_in[7]``
   * - Shift setup
     - +6.21 ns
     - +6.15 ns
   * - IR drop
     - 0.20% on VDD, 0.19% on VSS
     - 1.56% on VDD, 1.46% on VSS (at the bumps)
   * - Power, bench workload at TT
     - 57.1 mW
     - 469.9 mW
   * - Cells in the final database
     - 23,423, spares 3.09% of the cell area
     - 25,091, spares 3.85%

The derivation from this top passes against both constraint files
(``make check-port-budget-rf64``)::

    pass ready hold: -min 0 holds 12 derived from rf64 (u_part5/evt_ready[3])
    pass sweep setup: -max 480 holds 427 derived from rf64 (u_part0/swp_valid)
    pass return hold: -min -26 holds -25 derived from rf64 (u_part5/init_done)
    PASS port budgets

The return outputs' hold is the closest, 1 ps inside the envelope. The
new constraints also steered synthesis to 2.4 um2 less cell area, so the
partition came out one site narrower, 83.160 x 155.520 um, and the top
738.720 x 179.550 um with channels of 10.152 um (``make
check-targets-rf64``: 10 of 10 and 11 of 11). The
partition's IR drop is back at 0.20% from run 6's 0.50%: the clock buffers
that sat beside the centre-east column's pin edge moved, and the grid is
unchanged.

``make checks-rf64`` on run 7: flat timing setup +16.0 ps, hold +8.7 ps,
lane-input hold +54.5 ps; insertion 593.7 ps at SS (the strip's latest
register, 1.3 ps under the cap) and 386.7 ps at FF, skew across the
partitions 13.5 and 12.1 ps; SLVT 0.61% of 212,603 cells; every chain
shifts (8 of up to 387 flops, 16 of up to 3,096); control outputs known
after reset in the RTL and the netlist.

Runs 8 to 12: budgets after the status crossing repair
------------------------------------------------------

The top laid out again around run 7's partition with revision B's status
crossing repair (run record Status crossing under a core reset) derived
the return outputs' hold at -32 ps and the reset's setup at 350 ps, harder
than run 7's -26 and 326 ps. Run 8 took those two figures with the rule
of the earlier runs, the hardest figure so far with 2 ps of margin. Its
top then found three other groups kinder than it needed, by up to 24 ps:

.. list-table::
   :header-rows: 1

   * - Group (setup / hold, ps)
     - Top around run 7, repaired
     - Run 8
     - From top 8
     - Runs 9 and 10
     - From top 10
     - Run 11
     - From top 11
   * - Lanes
     - 480 / -27
     - 504 / -53
     - 516 / -18
     - 520 / -53
     - 494 / -31
     - 524 / -60
     - 466 / -54
   * - ``evt_ready``
     - 490 / 17
     - 531 / 0
     - 461 / -1
     - 531 / -6
     - 474 / 14
     - 540 / -10
     - 513 / 22
   * - Sweep inputs
     - 407 / 19
     - 480 / -11
     - 443 / 24
     - 480 / -11
     - 526 / 11
     - 536 / -15
     - 477 / -4
   * - Return outputs
     - 600 / -32
     - 626 / -32
     - 586 / -56
     - 626 / -66
     - 510 / -34
     - 640 / -66
     - 552 / -24
   * - Reset
     - 350 / 23
     - 350 / -2
     - 289 / 33
     - 350 / -2
     - 315 / 15
     - 370 / -10
     - 270 / -1

Runs 9 and 10 took top 8's lane setup and ``evt_ready`` hold with a few
picoseconds more, and the return outputs' hold 10 ps beyond its -56 ps.
Run 9's partition failed sign-off's ``electrical`` check:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: swp_addr[7]

Setup repair at placement had taken the port buffer of ``swp_addr[7]`` out
and driven the pin's loads through two new buffers and one gate. The grade
met the same on ``swp_addr[9]``. As there, runs 10 to 12 ran the
partition's setup repair at placement with ``-skip_buffer_removal``, and
run 10 kept every port buffer. Both levels of run 10 signed off, but its
top found the sweep inputs' setup at 526 ps, 46 ps beyond the constraint
and 83 ps beyond top 8's figure. Each new partition layout moves the top's
strip registers and their clock, and the envelope with 2 ps of margin
failed again on whichever group moved most.

Run 11 gave every group the hardest figure so far plus 4 to 20 ps: 8 ps
on the lane inputs' setup, the partition's tightest class, 10 to 20 ps on
the setup of the other groups, whose slack allows it, and 4 to 10 ps on the
holds. The flow's final timing of its partition showed the return outputs'
hold 1.2 ps short at FF (``swp_rdata[16]``, clocked 22 ps before the
reference register), which sign-off's own extraction did not find.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, flow / sign-off (setup SS, hold FF)
     - Top, flow after its hold repair / sign-off
   * - 8
     - +24.7 / +9.1 ps; SIGNOFF PASS +29.0 / +8.8 ps
     - +14.7 / +11.6 ps; SIGNOFF PASS +3.6 / +10.6 ps (setup on
       ``axis_tready`` into ``u_gather.credits[5]``, through two hold
       buffers)
   * - 9
     - +16.5 / +7.5 ps; sign-off ``electrical`` fails (above)
     - +15.1 / +12.1 ps; not signed off
   * - 10
     - +12.6 / +3.4 ps; SIGNOFF PASS +16.8 / +7.8 ps
     - +10.9 / +11.9 ps; SIGNOFF PASS +14.6 / +11.1 ps
   * - 11
     - +18.2 / -1.2 ps; SIGNOFF PASS +20.6 / +7.7 ps
     - +13.1 / +11.6 ps; SIGNOFF PASS +8.9 / +11.3 ps; with the hold
       repair's margin at 10 ps, +14.8 / +10.1 ps and SIGNOFF PASS +9.7 /
       +9.5 ps
   * - 12
     - +16.4 / +8.4 ps; not signed off
     - +16.8 / +7.1 ps; not signed off

The derivation from top 11 passes against both constraint files
(``make check-port-budget-rf64``), the closest group being the lane
inputs' hold, 6 ps inside its -60 ps. Its case still fails as it must.

::

    pass lanes hold: -min -60 holds -54 derived from rf64 (u_part5/evt_data[47])
    pass sweep setup: -max 536 holds 477 derived from rf64 (u_part0/swp_valid)
    pass return hold: -min -66 holds -24 derived from rf64 (u_part2/init_done)
    PASS port budgets

The own checks on it did not pass. Flat timing missed setup by 0.7 ps at SS
from ``axis_tready`` into ``u_out_buffer.axis_tdata[20]``, a path that
carries five hold buffers from the flow's repairs and the top's hold
repair. Flat, the stream inputs' budget counts from the mean arrival of
every register, 81 ps after the strip's output flops. The top's hold
repair with a margin of 10 ps in place of 12 (given on the command line
for this trial) changed 574 cells in place of 901, and flat timing passed by 0.6 ps on the same path (still through five
hold buffers), but the clock insertion check then failed:

::

    insertion 600.2, skew across partitions 27.8 (spread of latest 27.8, of all partition registers 41.3)
    core clock FAIL at SS: insertion 600 ps (limit 595), skew across partitions 28 ps between mean arrivals (limit 100)

Partitions 4 and 5 take the clock 21 ps after partitions 0 to 3 at their
pins (345.2 against 323.5 ps at SS). The tree branch that feeds them,
``clock_partitions_2_5``, is routed for 28.9 um of its 109.3 um on M4 and
11.3 um on M7, where its three sister branches run on M6 alone (96 to
97 um). Run 11's partition came out 0.108 um wider than run 7's, and the
top's channels narrowed from 10.152 to 10.044 um. Why the router left M6 on that one
branch was not found. The top's own trunk script places the branch
buffers, but it gives the router no layer for the branch nets.

Run 12 kept run 11's budgets and setup repair and held the partition's
core at run 7's 81.000 x 153.360 um, so that the top's floorplan came out
as run 7's (738.720 x 179.550 um, channels 10.152 um). It was laid out in
a separate build and not signed off. The partition's flow timing closed
(setup +16.4 ps, hold +8.4 ps), and the partition tree now reached every
partition pin within 9 ps (332.9 to 342.2 ps at SS). Flat timing passed
(setup +37.2 ps, hold +8.4 ps), but the insertion check failed on the
other side of the tree:

::

    insertion 612.7, skew across partitions 10.4 (spread of latest 10.4, of all partition registers 22.8)
    core clock FAIL at SS: insertion 613 ps (limit 595), skew across partitions 10 ps between mean arrivals (limit 100)

The latest registers were one port band's spare flops
(``spare_band1_r0c5_flop`` at 612.7 ps, 23 flops past 590 ps), whose tree
starts at the end of the strip's delay. Run 7's top had its latest
register 1.3 ps under the cap. Of the tops checked since, the repaired
top around it came out 3.2 ps under, and runs 11 and 12 came out 5.2 and
17.7 ps over, each time at a different end of the tree. The top's clock
tree, not the budgets, is what a new layout of the derivative must fix
first. Runs 8 and 10 were not checked for insertion.

The derivative therefore stays at run 7's partition and the top laid out
around it with the status crossing repair, which signed off and passed
every own check but the port budget check. Runs 8 to 12 changed only the
derivative's constraints and settings, which went back to run 7's, and
make rebuilt that layout. Both levels signed off again, with the record
check passing against the figures recorded for it:

::

    SIGNOFF PASS flim_partition_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS flim_top_rf64: 31 passed; not applicable: antenna, rebuilt, faults

Its own checks gave the figures they gave before: flat timing setup
+29.2 ps and hold +8.7 ps, insertion 591.8 ps with 6.4 ps of skew, the
committed tables unchanged, and the port budget check failing on the same
two groups (return hold -32 ps, reset setup 350 ps).

Run 11's wider budgets, setup repair that keeps the port buffers and run
7's outline are where the next layout of the derivative can start, once
its top's clock tree has margin against the cap.

Run 13: the port bands' clock from the detour
---------------------------------------------

Run 13 is run 12 with one change at the top. Revision A's trunk script
feeds the roots of the port bands' trees from the end of the strip's
detour, so the band spare flops took the clock about 30 ps after every
functional register, and in run 12 they alone set the insertion. The
derivative's top now runs its own trunk script, which sources revision
A's and then moves the input of the band root ``clock_band`` from the
detour's last net to the net after its second hop
(``RF64_CLOCK_BAND_HOP`` in the derivative's settings). Hops 1 and 3 both
sit on the centre line, so the root's wire is as long as before. A spare
flop times no path until a metal change connects it; a change that
launches a lane path from a band spare must check its hold into the
partition, since the spare now sees the clock about 35 ps before the
strip's registers.

The partition's settings went into the derivative's settings file in
place of the command line of runs 8 to 12: its core at run 7's 81.000 x
153.360 um and setup repair at placement with ``-skip_buffer_removal``.
The constraints take run 11's budgets (lanes 524 / -60, ``evt_ready``
540 / -10, sweep 536 / -15, return 640 / -66, reset 370 / -10 ps). The
partition's layout came out as run 12's, with the same flow timing, and
the top's outline as run 7's (738.720 x 179.550 um, channels 10.152 um;
``make check-targets-rf64``: 10 of 10 and 11 of 11).

All of the following ran in the working build at ``THREADS=4`` on the
files of commit 62d007f. Both levels signed off with ``--record``:

::

    SIGNOFF PASS flim_partition_rf64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS flim_top_rf64: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's setup at SS is +21.8 ps (``evt_valid[2]`` into
``g_lane[2].u_slice.skid_entry[2]``), its hold +8.0 ps, its mutants 30 of
30 and 20 of 20, its IR drop 0.18%. The top's setup at SS is +15.2 ps
(``axis_tready`` into ``u_gather.credits[5]``), its hold +11.3 ps, its IR
drop 1.56%, its mutants 28 of 30 and 19 of 20 with the three listed
survivors, its power 470.2 mW. ``make checks-rf64``:

::

    flat timing PASS over 4 corner and mode sessions: worst setup 34.0 ps, worst hold 8.4 ps, worst lane-input hold 53.8 ps
    core clock PASS at SS: insertion 570 ps (limit 595), skew across partitions 11 ps between mean arrivals (limit 100)

The latest register is now the strip's (570.2 ps; strip mean 565.6 ps,
partitions' means 541.8 to 552.7 ps), and the band spares take the clock
at about 530 ps. At FF the insertion is 367.2 ps with 9.0 ps of skew.
SLVT is 2.82% of 210,297 cells, every chain shifts, and the control
outputs are known after reset. ``make check-targets-rf64-case``,
``equivalence-final-rf64``, ``handoff-rf64``, ``bench-rf64``,
``bench-rf64-mutants`` (every mutant caught), ``lockstep-rf64`` and its
case passed; ``make check-rf64-generated`` failed on the spare maps
until they were written again from these layouts, and the pin orders did
not change.

The port budget check failed on one group:

::

    FAIL sweep setup: -max 536 is kinder than 553 derived from rf64 (u_part7/swp_addr[6])
    pass return hold: -min -66 holds -38 derived from rf64 (u_part5/swp_rdata[9])
    pass reset setup: -max 370 holds 344 derived from rf64 (u_part7/core_rst_n)
    FAIL port budgets kinder than a top needs

The two groups that had stopped the derivative since the status crossing
repair, the return outputs' hold and the reset's setup, now pass with 28
and 26 ps to spare. The sweep inputs' setup, derived at 477 ps from top 11,
came out at 553 ps. The sweep bus launches from strip registers, whose
mean arrival at SS is 565.6 ps here against 554.9 ps in the repaired top
around run 7 (``make checks-rf64`` on each); the rest of the 76 ps by
which the figure moved from top 11 was not traced. At the derived 553 ps the partition alone
still has +23.9 ps of setup slack on those inputs, so the group needs a
harder constraint and a new partition layout, not a change of design.

Run 14: the sweep inputs at 563 ps
----------------------------------

Run 14 took run 13's derived 553 ps for the sweep inputs' setup plus 10
ps, in both constraint files, and changed nothing else. It was laid out
in a separate build at ``THREADS=4``; only sign-off's ``slack`` group ran
on each level, as the port budget check needs. Its top derived every
group at least as hard as the constraints, the sweep inputs' setup now at
490 ps, 63 ps from run 13's figure:

::

    pass sweep setup: -max 563 holds 490 derived from rf64 (u_part7/swp_valid)
    pass return hold: -min -66 holds -35 derived from rf64 (u_part2/init_done)
    pass reset setup: -max 370 holds 340 derived from rf64 (u_part0/core_rst_n)
    PASS port budgets

Its partition missed hold at FF, in the flow's final timing (-9.1 ps) and
at sign-off:

::

    hold/func/FF: -0.009939 ns (at least 0), evt_data[1] to g_lane[0].u_slice.skid_bank[4]$_DFFE_PP_/D; 2 of 7369 endpoints miss, by 0.01969 ns in all

Both misses run from lane 0's data inputs, whose -60 ps hold budget is
the partition's hardest, into skid registers that take the clock 16.8 ps
after the partition's mean (108.3 against 91.5 ps at FF in the flow's
report). The hold repair after the clock tree had left them 10 ps of
margin, which routing took. The top has a hold repair on its routed
database (the ECO stage); the partition has none, so run 14 was not kept.
A partition hold repair on the routed database, run on both the
derivative's partition and its views, is the next change to try with
these budgets.

Run 15: a hold repair on the routed partition
---------------------------------------------

Run 15 keeps run 14's constraints (the sweep inputs' setup at 563 ps) and
runs the hold repair stage of the top on the routed partition as well
(``RF64_ECO_LEVELS`` in rf64/rf64.mk), with the partition's views written
after it. The stage's extra hold uncertainty on flops that capture an
input port, 25 ps at the top, where the strip's flops take the clock
before the mean arrival that the top's budgets count from, is now a
setting of each level, and the partition takes none: its flops sit at
that mean. The partition's stages up to the final one were taken from run
14's build, whose stamps match the files of commit 2bb1b42, so make did
not redo them; the repair, the views and the whole top ran in the working
build at ``THREADS=4``.

The repair on the partition, from the stage's summary (the flow
constraints, margin 12 ps at FF):

::

    before setup_slow_wns_ps 18.4
    before hold_fast_wns_ps -9.1
    before hold_fast_under_margin 175
    after setup_slow_wns_ps 14.6
    after hold_fast_wns_ps 12.0
    after hold_fast_under_margin 0
    router violations 0

It added 184 buffers (182 BUFx2, 2 BUFx4) and resized 3, and rerouted
371 nets. The top's repair took its FF hold from -27.0 to +11.6 ps and
its slow setup from 45.0 to 9.6 ps in the flow's timing.

Both levels signed off with ``--record`` on the files of commit 2bb1b42:

::

    SIGNOFF PASS flim_partition_rf64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS flim_top_rf64: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's first sign-off run started while the partition's was running,
and its ``power``, ``ir`` and ``levels`` checks stopped with an error,
since the partition's run had emptied the folder that they read; run again
after the partition's had finished, it passed. The partition's setup at
SS is +18.8 ps (``evt_data[5]`` into ``g_lane[0].u_slice.skid_bank[5]``),
its hold +11.2 ps at FF, its mutants 30 of 30 and 20 of 20, its IR drop
0.18%, its power 57.0 mW. The top's setup at SS is +18.1 ps
(``axis_tready`` into ``u_out_buffer.axis_tdata[2]``), its hold +11.4 ps
at FF, its IR drop 1.56%, its mutants 28 of 30 and 19 of 20 with the
three listed survivors, its power 469.3 mW. The port budget check passes
on both constraint files:

::

    pass lanes setup: -max 524 holds 497 derived from rf64 (u_part7/evt_valid[0])
    pass lanes hold: -min -60 holds -25 derived from rf64 (u_part4/evt_data[46])
    pass ready setup: -max 540 holds 435 derived from rf64 (u_part2/evt_ready[2])
    pass ready hold: -min -10 holds 2 derived from rf64 (u_part6/evt_ready[0])
    pass sweep setup: -max 563 holds 488 derived from rf64 (u_part7/swp_valid)
    pass sweep hold: -min -15 holds 24 derived from rf64 (u_part4/swp_addr[8])
    pass return setup: -max 640 holds 542 derived from rf64 (u_part0/swp_rdata[19])
    pass return hold: -min -66 holds -35 derived from rf64 (u_part2/init_done)
    pass reset setup: -max 370 holds 299 derived from rf64 (u_part0/core_rst_n)
    pass reset hold: -min -10 holds 26 derived from rf64 (u_part5/core_rst_n)
    PASS port budgets

``make check-port-budget-rf64-case`` still fails its case as it must.
``make checks-rf64``:

::

    flat timing PASS over 4 corner and mode sessions: worst setup 29.4 ps, worst hold 12.0 ps, worst lane-input hold 52.0 ps
    core clock PASS at SS: insertion 569 ps (limit 595), skew across partitions 14 ps between mean arrivals (limit 100)

The latest register is the strip's (569.2 ps; strip mean 561.8 ps,
partitions' means 538.2 to 552.7 ps); at FF the insertion is 371.0 ps
with 12.3 ps of skew. SLVT is 0.72% of 214,372 cells (0.13% in the
partition, 5.21% in the top's own cells), every chain shifts, and the
control outputs are known after reset. ``make check-targets-rf64`` (10 of
10 and 11 of 11) and its case, ``equivalence-final-rf64`` (both levels equivalent),
``handoff-rf64``, ``bench-rf64`` (12 of 12), ``bench-rf64-mutants``
(every mutant caught), ``lockstep-rf64`` (12 of 12) and its case passed.
The spare maps were written again from these layouts (``make
rf64-generated``), after which ``make check-rf64-generated`` passed; the
pin orders did not change.

Landing tests
-------------

From a clean clone of 08123fe with an empty HOME on an otherwise idle
machine, ``.ci/run`` passed 24 of 24 steps in 1,131 s, against 1,183 s
before the derivative. The derivative's steps took 93 s (its partition's
early sign-off), 6 s and 11 s (its floorplan check and cases); the top's
bench alone took 108 s, where its coverage and mutant checks had added
about 200 s. Earlier runs on a machine shared with sign-off runs took
1,281 s (a346768, with the derivative's top early sign-off in them, 193 s
for that step, which is why the landing tests now stop at the partition)
and 1,357 s (6522619).
