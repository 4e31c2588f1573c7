# Lamoille-FLIM

Lamoille-FLIM is the time-gated photon counter and lifetime estimator of a
128x128 SPAD fluorescence-lifetime camera, built in ASAP7 at 1.04 GHz. Eight
hardened partitions (`flim_partition`) count early- and late-gate detections
per pixel in eight 128x64 register files each, with a one-cycle
increment-and-forward loop per bank and a rolling frame-end sweep. The top
(`flim_top`) gathers the swept words along its southern strip, computes one
lifetime code and one intensity per pixel in two pipelined lifetime lanes,
and streams two pixels per cycle on a 64-bit AXI4-Stream. An AHB-Lite
register file on its own 250 MHz clock holds the configuration and the
counters.

![Routed top level: eight partitions along the north edge, strip in the south](doc/images/flim_top_routed.png)

A derivative, `flim_top_dual`, carries revision B's function and partition
in a square slot of at most 320 x 320 um, for a camera whose column front
ends sit beyond the north and south edges: two rows of four partitions,
the south row mirrored, with the strip between them and the stream, clock
and scan pins on its east edge.

![Routed dual-edge top: two rows of four partitions with the strip between them](doc/images/flim_top_dual_routed.png)

A second derivative, `flim_partition_rf64` and `flim_top_rf64`, carries
revision B's function for a chip whose memory library offers register
files of at most 64 words: each bank's 128 words are two
`fakeregfile_64x64` macros, 16 in a partition, in two logic columns faced
by columns of five and three register files, and eight of these taller
partitions make a top of 738.720 x 179.550 um on revision A's floorplan.

![Routed top of the register-file derivative](doc/images/flim_top_rf64_routed.png)

The design is described in the Lamoille-FLIM specification, its ports and
registers in the Lamoille-FLIM interface, integration in the Lamoille-FLIM
integration notes and the review of the plan in the Lamoille-FLIM design
review, all under doc/. The runs that made the figures below are recorded
in runs/, each under its title, and the tools' notes in tools/ name the
tools behind each step.

## Status

Release 4.1 is commit 84f33cf. One `make -j4 signoff
SIGNOFF_FLAGS=--release THREADS=4` from a clean clone of that commit
rebuilt every configuration from committed files and gave SIGNOFF PASS with
`--release` on all nine, and the project's own checks passed on every
revision, in 12,491 s (run record Release 4.1). signoff/pending was empty.
Sign-off's lock check did not apply to the first five configurations,
since the clone lay where sign-off found no locked targets; the last four
passed it, and a lock-only run from the same clone afterwards passed for
the first five (run record Release 4.1, section The lock check). Release
4.1 holds the layouts of the status crossing repair and the derivative's
fifteenth layout, described below.

Release 4.0 was commit 9b5146b. One `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of that commit rebuilt revisions A and B, the dual-edge
top, the 1.12 GHz grade and the register-file derivative from committed
files and gave SIGNOFF PASS with `--release` on all nine configurations
(`flim_partition`, `flim_top`, `flim_partition_revb`, `flim_top_revb`,
`flim_top_dual`, `flim_partition_fast`, `flim_top_fast`,
`flim_partition_rf64`, `flim_top_rf64`), and the project's own checks
passed on every revision, in 15,054 s (run record Release 4.0).
signoff/pending was empty. Release 4.0 keeps the layouts of revisions A and
B, the grade and the dual, and adds the register-file derivative as laid
out in its seventh run: each bank on two 64-word register files, 16 in a
partition, eight such partitions in a top of 738.720 x 179.550 um on
revision A's floorplan (run record Layout of the register-file derivative,
and the last table below). Its first attempt, from 2171fcf, failed on the
derivative top's recorded figures, which that commit still held from the
sixth layout.

Since release 4.0, the status crossing under a core reset has been
repaired in revision B and in every top that carries its function (run
record Status crossing under a core reset). The core's status transmitter
now takes the fabric reset through a synchronizer, so reads during a core
reset show the core's reset state within the status bound and the register
file never takes a snapshot that is still settling. Revision A keeps the
fault (integration notes, section Revisions). Revision B's top takes the
repair as a third metal change on revision A's routed top (2 spare flops and
2 spare inverters). The dual-edge top, the grade's top and the derivative's
top were laid out afresh from the patched RTL; their partitions are
unchanged. In the working build, at `THREADS=4`, on the files of commits
5cbd9d8 to c00872c, every configuration that the repair touched gave
SIGNOFF PASS with `--record`: `flim_partition_revb`, `flim_top_revb`,
`flim_top_dual`, `flim_partition_fast`, `flim_top_fast`,
`flim_partition_rf64` and `flim_top_rf64` (the partitions for their
benches' new case), and `flim_partition` and `flim_partition_revb` again at
the `evt_ready` hold budget of -8 ps that the new dual-edge top derives, and
`flim_partition_fast` at the lane budget of 516 ps that the grade's new top
derives. The own checks passed on every new layout but one, the
derivative's port budget check. The figures are in the table "After the
status crossing repair" below. The status mutant that every repaired top leaves stands as a
listed miss with a case of its own (under Open, below). The derivative
was laid out eight more times to close its port budget check. Its
fifteenth layout, from the files of commit 2bb1b42, takes the port bands'
clock from the strip's detour before its end (top insertion 569.2 ps
against the 595 ps cap), holds the sweep inputs' setup at 563 ps, and
repairs hold on the routed partition as on the routed top. Both of its
levels gave SIGNOFF PASS with `--record` in the working build, and every
own check of the derivative passed on it, the port budget check included
(table "The derivative's fifteenth layout" below). signoff/pending is
empty. The committed files build this layout, and release 4.1 holds it.

Release 3.0 (commit 3c7848a) added the dual-edge top and the port budgets of
the shared partition derived from the three tops that place it.
Release 2.1 (commit 93fa013) covered every push during a pop in the bench,
derived the grade partition's lane budget from its top and ran the grade in
lockstep with revision B. Release 2.0 (commit 7276906) added the grade:
revision B's function, laid out afresh at 0.892857 ns on revision A's
floorplan, with A's outline, ports, pins and pin order, so that it drops
into A's or B's slot. Release 1.2 (commit e2ef731) added hand-off
constraints that load in any SDC timer. Release 1.1 (commit bea8400) signed
off revisions A and B, and release 1.0 (623be95) had the same layouts.

Closed:

* Revision A. RTL frozen at commit 35b0adc; partition outline 69.984 x
  140.130 um, top 631.800 x 164.160 um, both at the locked outline goals
  (sign-off `goals`).
* Revision B, metal-only: change 1 (a merged detection counts into the new
  frame) rewires 8 spare inverters in the partition, 16 gates changed;
  change 2 (a pixel with E + L under 16 gets code 0) uses 10 spare gates in
  the top. Both are scripted stages on A's routed databases, proved equal to
  the patched RTL on their routed netlists, with every cell, the clock tree
  and the layers through M1 frozen against A by the sign-off command
  (run records Revision B of the partition on the routed database, and
  Revision B at the top). The integration notes, section Revisions, list
  what differs between the revisions.
* The top's setup at SS, from +1.4 to +17.1 ps, with faster lane port
  buffers (run record Setup margin of the top at SS).
* The sign-off mutant checks: the partition catches 30 of 30 and 20 of 20,
  the top 29 of 30 and 20 of 20. The top's survivor, an inverted bit of the
  partition's clear address, clears the same words in another order and is
  equivalent at every port (run record Surviving mutants of the sign-off
  mutant check).
* Revision B's directed cases, the merge case in every bank and the
  low-count pixels, run inside the twelve runs of B's sign-off bench (after
  banks and after queues), so the release signs them off; each fails on B's
  RTL with its change undone (run record Revision B's directed cases in the
  signed-off bench).
* The protocol models: revision A's bank pipeline loses the merged
  detection at the array invariant and revision B's passes; revision B's
  crossings pass and revision A's tear a status snapshot in a core reset.
  They run on one thread, so that the search is breadth first
  and repeats exactly, under `make model`, outside the landing tests
  (specification, section Protocol models).

* The 1.12 GHz grade: setup at SS +23.9 ps (partition, on its lane inputs
  against the budget derived from its top) and +15.7 ps (top) against the
  +10 ps aim, with the stream's output stage of design review DR-15 (run
  records Budgets of the 1.12 GHz grade and Sign-off of the 1.12 GHz
  grade).
* The grade partition's mutant 15 (a term of the queue's slot select in
  bank 1, lane 3 at rank 1 into slot 12): the term is reachable (`make
  check-queue-reach` decides all 256 combinations of lane, rank and slot in
  every bank), the `queues` run now drives all 216 reachable ones in every
  bank, and the mutant check catches it (run record Pushes during pops).
* The grade's lane budget: derived term by term from its routed top and
  signed off, 516 ps with 3 fF on `evt_valid` since the top's layout with
  the status crossing repair (497 ps in the release); `make
  check-lane-budget-fast` fails where the partition's constraints are
  kinder than its top (run record Lane budgets derived from the tops).
* The grade against revision B: `make lockstep-fast` runs both RTLs under
  every run of the grade's bench and compares every output at every edge
  of both clocks (run record Lockstep of the grade with revision B).
* The dual-edge top: two rows of four partitions with the strip between
  them, the south row mirrored about x, lanes 0 to 15 on the north edge
  and 16 to 31 on the south edge in column order, AHB-Lite west and the
  stream, frame, clock, reset and scan pins east beside the strip, which
  is 84 rows so that each row starts on a row of its orientation's parity.
  Signed off, with every own check of revision A's top (floorplan and
  scan targets with a must-fail case, flat timing, insertion and skew,
  SLVT, spares and their reach in both port bands, scan shift, reset,
  equivalence with revision B's RTL, tables and hand-off views).
* Port budgets of the shared partition: every group derived from the three
  tops that place its layout and signed off (lanes 510/-11 ps, `evt_ready`
  479/11 ps from the dual, sweep 407/31, return 523/-35, reset 311/37;
  `evt_ready`'s hold is -8 ps since the dual's layout with the status
  crossing repair).
  Revisions A and B no longer keep the 415 ps lane budget, and
  `evt_ready` and the strip ports are no longer split by rule.
* The register-file derivative: each bank on two 64-word register files
  with a registered read select and gates of their own, every lane's grant
  formed beside the lane slices from copies of the queues' counts (design
  review DR-27), revision B cycle for cycle at every port of both levels
  under every bench run (`make lockstep-rf64`). Both levels laid out
  afresh by revision A's scripts, the partition in two logic columns faced
  by columns of five and three register files, the top at 4.11 to 1 on
  A's floorplan, and signed off with every own check of revision A's
  levels (table below).
* The lane-input hold gap between a partition's view and the arrivals at
  its pins, open since release 3.0: two causes, measured on revision A's
  release data. The arrival figure leaves out the wire from the
  partition's clock pin to its first clock buffer (6 to 8 ps, hidden in
  the partition alone by its clock driver model), and the view overstates
  the hold of some falling lane inputs by up to 8 ps. The derivation keeps
  the harder of the two figures (specification, section Port budgets of
  the register-file derivative).
* The derivative's partition budgets: each group takes the hardest
  figure that any of its tops derived, with 8 ps of margin on the lane
  inputs' setup, 10 to 20 ps on the other setups and 4 to 10 ps on the
  holds. The derivation from the fifteenth layout's top finds every group
  at least as hard as it needs, so `make check-port-budget-rf64` passes on
  both constraint files (run record Layout of the register-file
  derivative, section Run 15).
* The derivative's inverted write clock, a mutant that no port shows: the
  register-file model fails a run when an enabled clock edge lies off the
  core period's grid, and both `make bench-rf64-mutants` and sign-off's
  partition mutant check (30 of 30) catch it.
* The status crossing under a core reset, in revision B and every top that
  carries its function. The crossing model follows the RTL in a reset: it
  passes for revision B with each limit the least that passes (fabric reset
  4 `ahb_hclk` cycles, configuration bound 18, `CFG_PENDING` 32, cleared
  counters in the copy 12 cycles into a core reset, the first snapshot
  after a fabric reset by the fifth edge), and fails for revision A as it
  must (`make model`). The bench's `status_reset` case rides on the
  `reset_config` run of B's, the grade's and the derivative's sign-off
  benches; `make bench-revb-status`, with a checker that fails any snapshot
  taken less than a core period after it changed, passes, and the same
  without the repair fails on both (`make bench-revb-status-case`). B's
  routed top is proved equal to the patched RTL, and B's, the dual's, the
  grade's and the derivative's own checks pass on the new layouts, the
  derivative's on its fifteenth.

Open:

* Revision A keeps the status crossing fault: during a core reset its
  status registers keep the values from before it, and a core reset that
  starts while the register file is taking a snapshot can tear it
  (integration notes, section Revisions).
* Release 4.1's own sign-off runs of the first five configurations did
  not compare their limits with the locked targets (lock not applicable:
  the release clone lay where sign-off finds none). Lock-only runs from
  the same clone passed afterwards, but they are partial runs.
* The repaired tops' mutant check leaves a second survivor in every top
  (28 of 30, control 20 of 20; the derivative 19 of 20): the status
  transmitter's snapshot loaded at every edge but its load edge. It is a
  listed miss of the sign-off bench. In a simulation without path delays the
  register file then takes a snapshot up to one transfer newer, and
  `CFG_PENDING` clears one transfer (24 ns) sooner, both inside the
  interface's bounds, so no port-level check can fail on it. The
  configuration resend is not lost: a core reset of the minimum length
  always holds a capture of the fresh-reset flag (a probe of 801 reset
  offsets at each of 1.04 and 1.12 GHz, not kept in the project). The
  capture check catches it (`make bench-revb-status-mutant-case`: 882
  torn captures), but it reaches inside the design, which sign-off's bench
  may not (run record Status crossing under a core reset).
* The sign-off crossing entry for `ahb_hresetn` into the register file's
  own flops is of scheme `other`, taken on its reason and printed as not
  verified: naming the pin in the synchronizer's entry makes the sign-off
  command take it as asynchronous at every flop it reaches.
* The grade partition's setup at SS is +4.9 ps at its lane budget as
  derived from the grade's top laid out with the status crossing repair
  (516 ps), under the grade's +10 ps aim; in the release, at 497 ps, it was
  +23.9 ps. The top needs the harder budget because its strip reference
  register now sits 18 ps later against the partition's.
* The interface's 40-cycle bound on `CFG_PENDING` is confirmed by the
  crossing model for revision B only (32 cycles); revision A's model stops
  at its torn snapshot first. The stream's 64-edge rule after a stall rests
  on a model of the credit loop whose search was not exhaustive.

* The shared partition's flow constraints still close its ports at the
  released 415 and 480 ps. The layout meets the derived budgets at
  sign-off and was not redone; a new layout should take them. Likewise the
  grade partition's flow constraints close the lanes at 485 ps and -20 ps,
  up to 39 ps easier than its signed-off 516 ps.
* The grade keeps `evt_ready` at 415 ps and its strip ports at 446 ps by
  rule; only its lane inputs are derived from its top. Scan data is not
  derived at any level.
* Each input budget is the harder of two derivations, one from the
  arrivals and one from the top's slack through the partition's view. On
  the lane inputs' hold neither is exact: the arrival figure misses the
  partition's clock entry wire and the view overstates some falling
  inputs, so the budget is up to about 7 ps harder than a flat top needs.
  Neither cause is corrected in the derivation.
* The landing tests take 1,131 s from a clean clone of 08123fe on an idle
  machine (24 passed), 69 s under the 20-minute aim. The derivative's
  three steps took 110 s, and the top's coverage and mutant checks, about
  200 s, left the landing tests for the whole sign-off runs (design review
  DR-28), so the next step added must again come with a cut elsewhere.
  From a clean clone of 261c502, beside the release attempt's sign-off
  runs, they took 1,216 s (24 passed, the derivative's steps 127 s), over
  the aim, and from a clean clone of e124ca9, with one port budget check
  beside them for their first minutes, 986 s (24 passed). With the check
  of revision B's top constraints added (a few seconds), 25 passed in
  1,062 s from a clean clone of 1b148b4, beside two own-check runs, in
  846 s from a clean clone of 1cfd6fd, in 874 s from a clean clone of
  65c49b9, beside the derivative's own checks, in 838 s from a clean
  clone of b089f8a, beside a trial layout of the derivative, and in
  1,067 s from a clean clone of 84f33cf, beside a release run.
* The derivative's outline is not yet a sign-off goal: its locked limits
  hold no outline, and the project's configurations of the two levels do
  not add one. `make check-targets-rf64` holds the outline instead.
* The derivative's insertion delay is 569.2 ps at SS against the 595 ps
  cap (skew 14.5 ps) in its fifteenth layout, 25.8 ps of margin. Its top's
  trunk feeds the port bands' tree from the strip detour's second hop, so
  the band spare flops take the clock about 35 ps before the strip's
  registers: a metal change that launches a lane path from one of them
  must check its hold into the partition. The latest register is in the
  strip, at the end of its detour, and the partitions' own tree is about
  30 ps longer than revision A's. The plan's estimate was 573 ps. The
  release's layout had 593.7 ps (1.3 ps of margin), and two layouts that
  were not kept (runs 11 and 12) came out over the cap, at 600.2 and
  612.7 ps.
* The derivative's clock tree was judged before routing by the flow's own
  timing after the tree (partition clock pins about 325 ps at SS, as in
  revision A, and the partition's own tree 29 ps longer), not by
  `make check-clock-insertion`, which runs on the routed top. The flat
  check needs a top SPEF, and the placement-estimated SPEF that the place
  and route tool writes gives the double-width trunk the thin-metal wire
  resistance, 809 ps against 551 ps routed.
* The derivative's mutants: the top's mutant check leaves the read select
  loading in every cycle, which no port shows and the register-file model
  cannot see. A bench monitor caught it, but sign-off's design check
  refuses a bench that reaches inside the design, so it stands as a listed
  miss (run record Layout of the register-file derivative). The top's
  clear-address survivor stands as in every top.
* The lockstep compares the two runs from a random start state only once
  their unreset stream FIFO entries have been overwritten by the first
  frame (after about 600 ns).
* The top's survivor stands as a survivor in every top, the dual's too; it
  was shown equivalent by reasoning and a lockstep simulation, not by a
  formal proof.
* The `[frozen]` tables of revision B list the rerouted nets whose V1 cuts
  moved along their cell pins, since the sign-off command counts each V1 cut
  as an M1 change. A comparison of every GDS layer below V1 as a mask
  (`make check-base-layers-revb check-base-layers-flim_top_revb`) finds
  those layers unchanged.
* The SRAM's Liberty view is typical only, so every figure on an SRAM path
  is an estimate (integration notes, section Revisions).
* The locked `cells` limits (44,000 and 32,000) are twice the
  requirements' estimates (22,000 and 16,000). The table below compares
  against the estimates.

## Targets and results

Every figure comes from the release 4.0 run of commit 9b5146b (the sign-off
command's whole runs and the project's own checks), unless a row says
otherwise; each equals release 3.0's. Revision B's figures equal A's wherever the table gives one value.
SS is 0.63 V and 100 C, FF the fast corner, both with 5% OCV, 30 ps setup
and 8 ps hold uncertainty.

| Target | Limit | Partition A / B | Top A / B | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.04 GHz (0.961538 ns) | +19.4 / +19.2 ps, on the lane inputs at their derived 510 ps | +17.1 / +17.4 ps | sign-off `slack` |
| Hold at SS and FF | 0 ps | +28.1 ps (SS), +7.8 / +7.9 ps (FF) | +32.4 ps (SS), +11.4 ps (FF) | sign-off `slack` |
| Shift mode, setup / hold | 100 MHz | +6.23 ns / +8.8 ps | +6.10 ns / +11.4 ps | sign-off `slack` |
| Fabric clock | 250 MHz, asynchronous | n/a | met within the top's slack | sign-off `slack`, `crossings` |
| Port budgets | lanes 385 ps, stream 480 ps, frame 430 ps, AHB 1.8 ns | derived from the three tops that place the layout: lanes 510 / -11, `evt_ready` 479 / -8 (the hold since the status crossing repair, 11 in the release), sweep 407 / 31, return 523 / -35, reset 311 / 37 ps (setup / hold); scan data 480 / 0 ps | as specified | sign-off `sdc`, `make check-port-budget-revb` |
| Core insertion delay | 595 ps | 152 ps (own tree, mean) | 526 ps (flat, every register) | sign-off `clocks` (partition), `make check-clock-insertion` (top) |
| Skew across partitions | 100 ps | n/a | 4 ps | `make check-clock-insertion` |
| Flat timing across the hierarchy | 0 ps | n/a | setup +39.3 ps, hold +8.7 ps, lane-input hold +8.9 ps | `make check-flat-timing` |
| SLVT share, all levels | 25% | 0.09% | 0.74% over 200,315 cells | `make check-slvt` |
| Partition utilization | 52% | 53.3% placed, about 55% routed (cells and SRAMs over the core) | n/a | flow summaries after placement and routing |
| Channels between partitions | 12 um | n/a | 9.936 um | top floorplan and final DEF, limit held by `make check-targets` |
| Static IR drop | 0.6% + 2.4% | 0.17% | 1.02% (at the bumps) | sign-off `ir` |
| Spare cells | 3% of cell area, 20 um reach | 3.26%, farthest cell 10.4 um | 3.76%, farthest cell 17.2 um | flow summary (share), `make check-targets` (reach) |
| Spares used in revision B | 30 gates a change | 8 (16 gates changed) | 10 | ECO stage reports |
| Throughput, spread traffic | 32 events per cycle | 4 per cycle | 32.0 | testbench `workload` |
| Readout | 8,192 cycles per frame | n/a | 8,192 | testbench `workload` |
| Pinned banks during a sweep | 3.9375 per partition | 3.9377 | n/a | testbench `banks` |
| Detection to write | 6 cycles | 6 | n/a | specification, bank model |
| Cells (estimate) | 22,000 and 16,000 | 21,865 | 25,331 | sign-off `placement` |
| Outline | 9,807 and 103,717 um2 | 69.984 x 140.130 um | 631.800 x 164.160 um | sign-off `goals` |
| Frozen against A (revision B) | no cell added, removed, moved or resized | 0 / 0 / 0 / 0, 24 nets rerouted | 0 / 0 / 0 / 0, 42 nets rerouted | sign-off `frozen`, `goals` |
| Revision B's directed cases | pass, inside the twelve signed-off runs | 64 merges; 225 pixels under 16 counts, 253 valid | the same runs | sign-off `bench` of the B configurations |
| Pushes during pops | every reachable lane, rank and slot | 216 of 216 in each of the 64 banks, in A and B | the same runs | testbench `queues`, `make check-queue-reach` |
| Function checks | pass | bench, coverage 100%, mutants 30/30 and 20/20 | bench, coverage 100%, mutants 29/30 and 20/20 | sign-off `bench`, `coverage`, `mutants` |
| Scan chains | 8 and 16, every chain shifts | 8 chains of 380 or 381 | 16 chains, 201 to 3,048 flops | `make checks-scan` |

The worst paths, by name (the same in both revisions):

| Level | Setup at SS | Hold at FF |
|---|---|---|
| Partition | +19.4 ps (+19.2 ps in B), `evt_data[42]` to `g_lane[3].u_slice.head_bank[3]` | +7.8 ps (+7.9 ps in B), `evt_data[20]` to `g_lane[1].u_slice.skid_entry[6]` |
| Top | +17.1 ps (+17.4 ps in B), `axis_tready` to `u_out_buffer.fill[5]` | +11.4 ps, scan path from `g_lane[0].u_lane.u_divider.payload[11][7]` to `payload[1][0]` |

### The 1.12 GHz grade

Every figure comes from the release 4.0 run of commit 9b5146b, and equals
releases 3.0 and 2.1's.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.12 GHz (0.892857 ns), aim +10 ps | +23.9 ps, on the lane inputs at their derived budget | +15.7 ps | sign-off `slack` |
| Hold at SS and FF | 0 ps | +28.5 ps (SS), +8.6 ps (FF) | +32.4 ps (SS), +11.2 ps (FF) | sign-off `slack` |
| Shift mode, setup / hold | 100 MHz | +6.21 ns / +8.6 ps | +6.14 ns / +11.2 ps | sign-off `slack` |
| Port budgets | as revision A's, in ps | lane inputs 497 ps derived from the top, `evt_ready` 415 ps, south edge 446 ps | as specified | sign-off `sdc`, `make check-lane-budget-fast` |
| Lane slack, partition against top | the partition's no better than the top's | +23.9 ps | +29.9 ps on the same paths | `make lane-budget-fast` |
| Static IR drop | 0.6% + 2.4% | 0.19% | 1.04% (at the bumps) | sign-off `ir` |
| Power, bench workload at TT | n/a | 33.2 mW | 279.8 mW | sign-off `power` |
| Cells (estimate) | 22,000 and 16,000 | 21,980 | 25,782 | sign-off `placement` |
| Outline, pins, pin order against revision A | unchanged | 0 changes | 0 changes | sign-off `frozen`, `goals` |
| Throughput, readout | 32 events per cycle, 8,192 cycles | 32.0, 8,192 | the same runs | sign-off `bench` |
| Revision B at the ports | cycle for cycle | n/a | 12 of 12 bench runs, no difference | `make lockstep-fast` |
| Function checks | pass | bench, coverage 100%, mutants 30/30 and 20/20 | bench, coverage 100%, mutants 29/30 and 20/20 | sign-off `bench`, `coverage`, `mutants` |
| Core insertion delay, skew | 595 ps, 100 ps | n/a | 525 ps, 6 ps | `make checks-fast` |
| Flat timing across the hierarchy | 0 ps | n/a | setup +40.3 ps, hold +4.3 ps, lane-input hold +19.6 ps | `make checks-fast` |
| SLVT share, all levels | 25% | 4.30% | 4.56% over 201,686 cells | `make checks-fast` |
| Partition utilization | 52% | 53.25% placed | n/a | flow summary |
| Scan chains | 8 and 16 | 8 chains of 380 or 381 | 16 chains, every chain shifts | `make checks-fast` |

The top holds 25,331 cells of its own, among them 1,330 spare cells with
their ties, 448 lane port buffers and the hold buffers of the post-route
repair, which is why it is over its 16,000-cell estimate.

### The dual-edge top

Every figure comes from the release 4.0 run of commit 9b5146b and equals
release 3.0's. The partition
is revision B's, with the figures of the table above.

| Target | Limit | Dual-edge top | Source |
|---|---|---|---|
| Die width and height | 320 x 320 um slot | 312.120 x 311.040 um | sign-off `goals` |
| Core clock, setup at SS | 1.04 GHz (0.961538 ns) | +14.1 ps, `axis_tready` into the output buffer | sign-off `slack` |
| Hold at SS and FF | 0 ps | +30.8 ps (SS), +11.2 ps (FF) | sign-off `slack` |
| Shift mode, setup / hold | 100 MHz | +6.21 ns / +11.2 ps | sign-off `slack` |
| Port budgets at the top | as revision A's | as specified | sign-off `sdc` |
| Partition budgets derived from this top, setup / hold | no harder than the partition's signed-off ones | lanes 481 / -2, `evt_ready` 479 / 18, sweep 378 / 35, return 465 / -27, reset 216 / 41 ps | `make port-budget-dual`, `make check-port-budget-revb` |
| Core insertion delay | 595 ps | 375 ps at SS, 229 ps at FF | `make checks-dual` |
| Skew across the eight partitions, both rows | 100 ps | 0.4 ps at SS, 0.6 ps at FF | `make checks-dual` |
| Flat timing across the hierarchy | 0 ps | setup +27.7 ps, hold +4.6 ps (shift at FF, +8.7 ps in func), lane-input hold +16.6 ps | `make checks-dual` |
| SLVT share, all levels | 25% | 0.67% over 199,436 cells | `make checks-dual` |
| Static IR drop, top's share | 2.4% | 1.03% (at the bumps) | sign-off `ir` |
| Spare cells | 3% of cell area, 20 um reach | 3.81%, farthest cell 17.5 um, in both port bands too | flow summary (share), `make check-targets-dual` (reach) |
| Cells (estimate) | 16,000 | 24,452 | sign-off `placement` |
| Power, bench workload at TT | n/a | 272.4 mW | sign-off `power` |
| Throughput, readout | 32 events per cycle, 8,192 cycles | 32.0, 8,192 | sign-off `bench` |
| Revision B's directed cases | pass | 64 merges; 225 pixels under 16 counts, 253 valid | sign-off `bench` |
| Function checks | pass | bench, coverage 100%, mutants 29/30 and 20/20 | sign-off `bench`, `coverage`, `mutants` |
| Equivalence with revision B's RTL | proved | final netlist equal, partitions as black boxes | sign-off `equiv`, `rtl`, `make equivalence-final-dual` |
| Floorplan and scan targets | rows, parity, pin edges and order, capacity, channels, layers, keep-outs, chains | 11 of 11, east edge 107 of 108 pins | `make check-targets-dual` |
| Scan chains | 16 at the top, 8 in each partition | every chain shifts | `make checks-dual` |
| Ports against revision B's top | unchanged | 0 changes | sign-off `frozen` |

### The register-file derivative

Every figure comes from the release 4.0 run of commit 9b5146b, on the
seventh layout (run record Layout of the register-file derivative), unless
a row says otherwise. The partition's figures
count one partition; the top's count the top with its eight partitions
through their views, and flat where the source says so.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Outline and aspect | top about four to one | 83.160 x 155.520 um (0.535) | 738.720 x 179.550 um, 4.11 to 1 | `make check-targets-rf64` |
| Core clock, setup at SS | 1.04 GHz (0.961538 ns) | +31.3 ps, `evt_valid[1]` into `g_lane[1].u_slice.skid_entry[4]` | +8.3 ps, `axis_tready` into `u_out_buffer.axis_tdata[29]` | sign-off `slack` |
| Hold at SS and FF | 0 ps | +24.8 ps (SS), +8.4 ps (FF) | +26.4 ps (SS), +7.2 ps (FF) | sign-off `slack` |
| Shift mode, setup / hold | 100 MHz | +6.21 ns / +8.4 ps | +6.15 ns / +7.2 ps | sign-off `slack` |
| Port budgets | lanes 385 ps, stream 480 ps, frame 430 ps, AHB 1.8 ns | the hardest of six derivations from its own top with 2 ps of margin, the sweep inputs and `evt_ready` hold 11 and 10 ps beyond: lanes 504 / -53, `evt_ready` 531 / 0, sweep 480 / -11, return 626 / -26, reset 326 / -2 ps (setup / hold); scan data 480 / 0 ps. Derived from this top: lanes 488 / -35, `evt_ready` 494 / 12, sweep 427 / 18, return 610 / -25, reset 306 / 18 ps | as specified | sign-off `sdc`, `make check-port-budget-rf64` |
| Core insertion delay | 595 ps | 184 ps (own tree, mean) | 593.7 ps at SS (a strip register), 386.7 ps at FF | sign-off `clocks`, `make checks-rf64` |
| Skew across partitions | 100 ps | n/a | 13.5 ps at SS, 12.1 ps at FF | `make checks-rf64` |
| Flat timing across the hierarchy | 0 ps | n/a | setup +16.0 ps, hold +8.7 ps, lane-input hold +54.5 ps | `make checks-rf64` |
| SLVT share, all levels | 25% | 0.14% | 4.15% in the top's own cells, 0.61% over 212,603 cells | `make checks-rf64` |
| Static IR drop | 0.6% + 2.4% | 0.20% (VDD; VSS 0.19%) | 1.56% (at the bumps) | sign-off `ir` |
| Spare cells, share | 3% of cell area | placed 3.35% (flow summary) and 3.35% (floorplan check); final 3.09% | placed 4.15% and 4.15%; final 3.85% | flow summaries, `make check-targets-rf64` |
| Spare reach | 20 um | farthest cell 11.9 um | farthest cell 16.5 um | `make check-targets-rf64` |
| Partition utilization | 52% | 53.42% placed | n/a | `make check-targets-rf64` |
| Channels | 12 um | n/a | 10.152 um, lined up | `make check-targets-rf64` |
| Cells (estimate) | 22,000 and 16,000 | 23,423 (first synthesis 17,866, run 7's 17,912) | 25,091 | flow summary of the final database |
| Power, bench workload at TT | 3 mW a register file | 57.1 mW, 48.0 mW of it in the register files | 469.9 mW | sign-off `power` |
| Throughput, readout | 32 events per cycle, 8,192 cycles | 32.0, 8,192 | the same runs | sign-off `bench` |
| Revision B's directed cases and the register files' | pass | 64 merges; 225 pixels under 16 counts, 253 valid; rows 63 and 64 and one word read and written at one edge, in both register files of every bank | the same runs | sign-off `bench`, `make bench-rf64` |
| Revision B at the ports | cycle for cycle | n/a | 12 of 12 bench runs, no difference; the case fails with 5,071 differences | `make lockstep-rf64`, `make lockstep-rf64-case` |
| Function checks | pass | bench 12 runs, coverage 100%, mutants 30/30 and 20/20 with the clock-phase check; `make bench-rf64-mutants` 5 of 5 | bench 12 runs, coverage 100%, mutants 29/30 and 19/20 (survivors: the clear-address bit as in every top, and the read select loading in every cycle, a listed miss) | sign-off `bench`, `coverage`, `mutants`; `make bench-rf64-mutants` |
| Equivalence with the derivative's RTL | proved | final netlist equal | final netlist equal, partitions as black boxes | sign-off `equiv`, `rtl`, `make equivalence-final-rf64` |
| Floorplan and scan targets | aspect, columns, rows, pins, channels, layers, keep-outs, chains, spares | 10 of 10 | 11 of 11 | `make check-targets-rf64` with three cases |
| Scan chains | 8 and 16, every chain shifts | 8 chains of 386 or 387 | 16 chains, up to 3,096 flops | `make checks-rf64` |
| Ports against revision B's top | unchanged | n/a | 0 changes | sign-off `frozen` |
| Hand-off views | load in a fresh timing session | 6 sessions, no warning | 6 sessions, no warning | `make handoff-rf64` |

The spare share is the spare cells' area over the area of every other
standard cell but the tap cells. The flow summary counts it on each
stage's database, so it falls as the clock tree, repair and the top's hold
fix add cells after placement. The floorplan check counts the same ratio
on the placed DEF and gives the placed summary's figure. Revision A's top
has 4.09% placed (both ways) and 3.76% in its final database, the figure
in its table above (specification, section Scan and spares).

### After the status crossing repair

Revision B's top (a metal change on revision A's routed top), the dual-edge
top, the grade's top and the derivative's top, signed off with `--record` in
the working build at `THREADS=4` after the status crossing repair, with the
own checks on those layouts (run record Status crossing under a core
reset). Their partitions are unchanged; the tables above give them.

| Target | Limit | B's top | Dual-edge top | Grade's top | Derivative's top | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 0.961538 ns (grade 0.892857 ns) | +17.3 ps | +23.5 ps | +11.3 ps | +26.0 ps | sign-off `slack` |
| Hold at SS / FF | 0 ps | +32.4 / +11.4 ps | +32.7 / +11.3 ps | +31.9 / +10.9 ps | +30.8 / +11.4 ps | sign-off `slack` |
| Shift mode, setup at SS | 100 MHz | +6.10 ns | +6.17 ns | +6.08 ns | +6.09 ns | sign-off `slack` |
| Static IR drop | 2.4% | 1.02% | 1.03% | 1.04% | 1.56% | sign-off `ir` |
| Power, bench workload at TT | n/a | 272.9 mW | 272.4 mW | 279.8 mW | 470.0 mW | sign-off `power` |
| Cells (estimate 16,000) | n/a | 25,331 | 24,421 | 25,929 | 25,206 | sign-off `placement` |
| Frozen against revision A | no cell added, removed, moved or resized | 0 / 0 / 0 / 0, 50 nets rerouted | n/a | n/a | n/a | sign-off `frozen`, `goals` |
| Spares used in revision B | 30 cells a change | 10 (change 2) and 4 (change 3) | n/a | n/a | n/a | ECO stage report |
| Function checks | pass | bench 12 runs with the status case, coverage 100%, mutants 28/30 and 20/20 | the same | the same | the same, mutants 28/30 and 19/20 | sign-off `bench`, `coverage`, `mutants` |
| Flat timing across the hierarchy | 0 ps | setup +39.3, hold +8.7, lane-input hold +8.9 ps | setup +41.7, hold +8.7, lane-input hold +18.0 ps | setup +29.5, hold +4.8, lane-input hold +21.7 ps | setup +29.2, hold +8.7, lane-input hold +57.3 ps | own checks |
| Core insertion delay, skew | 595 ps, 100 ps | 526 ps, 4 ps | 382 ps, 1 ps | 539 ps, 6 ps | 592 ps, 6 ps | own checks |
| SLVT share, all levels | 25% | 0.74% | 0.66% | 4.47% | 0.68% | own checks |

The grade's partition was signed off again at the lane budget that its new
top derives, 516 ps: setup at SS +4.9 ps, from `evt_valid[0]` into
`g_lane[0].u_slice.head_entry[1]`. Revision A's and B's partitions were
signed off again at `evt_ready`'s hold budget of -8 ps, which the new
dual-edge top derives; their figures are those of the tables above.

### The derivative's fifteenth layout

Both levels of the register-file derivative laid out again from the files
of commit 2bb1b42, signed off with `--record` in the working build at
`THREADS=4`, with the own checks on that layout (run record Layout of the
register-file derivative, section Run 15). The outline and pins are those
of the seventh layout.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 0.961538 ns | +18.8 ps, `evt_data[5]` into `g_lane[0].u_slice.skid_bank[5]` | +18.1 ps, `axis_tready` into `u_out_buffer.axis_tdata[2]` | sign-off `slack` |
| Hold, worst corner | 0 ps | +11.2 ps at FF | +11.4 ps at FF | sign-off `slack` |
| Static IR drop | 0.6% and 2.4% | 0.18% | 1.56% | sign-off `ir` |
| Mutants, all / control | 85% / 70% | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Power, bench workload at TT | n/a | 57.0 mW | 469.3 mW | sign-off `power` |
| Port budgets (setup / hold, ps) | as specified | lanes 524 / -60, `evt_ready` 540 / -10, sweep 563 / -15, return 640 / -66, reset 370 / -10 | derived: lanes 497 / -25, `evt_ready` 435 / 2, sweep 488 / 24, return 542 / -35, reset 299 / 26; every group passes | `make check-port-budget-rf64` |
| Core insertion delay, skew | 595 ps, 100 ps | n/a | 569.2 ps and 14.5 ps at SS, 371.0 ps and 12.3 ps at FF | `make checks-rf64` |
| Flat timing across the hierarchy | 0 ps | n/a | setup +29.4 ps, hold +12.0 ps, lane-input hold +52.0 ps | `make checks-rf64` |
| SLVT share, all levels | 25% | 0.13% | 5.21% in the top's own cells, 0.72% over 214,372 cells | `make checks-rf64` |

## Building and testing

The tools that the build needs are the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, KLayout,
Verilator, Rumur and a C compiler for the protocol models, Python 3 with
pytest, the synthesis, place-and-route,
simulation and equivalence tools named in tools/README.rst, and the
machine's `signoff` command, which is the project's sign-off. Only its
verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the landing tests that `.ci/run` calls: design, bench, coverage and mutant checks of the partition and the top's bench, the partition's flow through global placement with its placed checks and equivalence with the RTL, early sign-off of both levels, the floorplan and scan target checks, the reference model's tests, and for the 1.12 GHz grade the partition through placement with its placed checks and equivalence, the early sign-off of both levels and the path-class report's case, and the queue reach proof with its case, for the dual-edge top its early sign-off on its placed database and its floorplan and scan target check with its case, and for the register-file derivative its partition's early sign-off and floorplan check with its cases, and the check that revision B's top constraints are as generated (25 steps; 1,067 s from a clean clone of 84f33cf with empty HOME, beside a release run's layouts and sign-off; each step prints its time) |
| `make all` | every result from committed files: every level of both revisions, the dual-edge top and the register-file derivative to GDS, the pictures and the hand-off views |
| `make signoff` | both levels of revisions A and B, the dual-edge top and both levels of the 1.12 GHz grade and of the register-file derivative through the sign-off command, one at a time, and the project's own checks on every revision (flat timing, clock insertion and skew, SLVT share, scan shift, reset of control outputs, equivalence of the final netlists, revision B's routing, base-layer, proof and bench checks, the dual's floorplan and scan targets, tables and hand-off views, and the grade's floorplan and scan targets, tables, stream-stage case, lockstep with revision B, push-during-pop cases and lane budget check, each with its case), then the shared partition's port budget check against the three tops that place it, with its case, and every own check of the register-file derivative; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make layout-fast`, `make signoff-fast`, `make checks-fast-all`, `make classes-fast` | the grade's layout to GDS; its sign-off followed by its own checks; its own checks alone; the worst slack of each path class at placement and on the routed levels |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and plain SDC of each mode and corner of each level and revision under `build/handoff`, each folder with a manifest of sizes and SHA-256; then reads every SDC in a fresh timing session (`check-handoff-constraints`) and its must-fail case |
| `make spare-map`, `make pin-order` | the spare map and pin order tables in doc/generated, from the final databases |
| `make bench`, `make bench-four-state` | the testbench runs in Verilator and in the four-state simulator |
| `make bench-revb-status`, `make bench-revb-status-case`, `make bench-revb-status-mutant-case` | revision B's status test through long and minimum-length core resets, with the checker that no snapshot is taken less than a core period after it changed; the same without the repair, which must fail on both; the status test with the snapshot loaded off its load edge, on which the capture check must fail |
| `make constraints-revb`, `make check-constraints-revb` | revision B's top constraints, written from revision A's and the fabric reset's bound; the check that the committed files are as written |
| `make model` | the protocol models: the bank pipeline of both revisions, and the crossings of revision B, of revision A, of revision A under fabric resets alone and of revision B with each limit one step tighter, each with the outcome it must have |
| `make check-queue-reach`, `make bench-push-pop-case` | the formal decision of every push during a pop in each bank queue; the bench's cases of mutant 15 and of a short cover |
| `make layout-dual`, `make signoff-dual`, `make checks-dual-all` | the dual-edge top's layout to GDS; its sign-off; its own checks |
| `make port-budget-a`, `-revb`, `-dual`, `make check-port-budget-revb` | the shared partition's port budgets derived from each top that places it, from the sign-off runs; the check that its constraints are no kinder than any of them, and its case (`check-port-budget-case`) |
| `make lane-budget-fast`, `make check-lane-budget-fast` | the grade partition's lane input budget derived from its top; the check that its constraints are not kinder |
| `make lockstep-fast`, `make lockstep-fast-case` | the grade's RTL against revision B's under every run of the grade's bench; its must-fail cases |
| `make layout-rf64`, `make signoff-rf64`, `make checks-rf64-all` | the register-file derivative's two levels to GDS; their sign-off, partition first; every own check of the derivative (flat timing, insertion and skew, SLVT, scan, reset, equivalence of both levels, floorplan targets with cases, tables, hand-off, bench, mutants, lockstep, port budgets) |
| `make bench-rf64`, `make bench-rf64-mutants`, `make lockstep-rf64` | the derivative's bench runs with its directed cases; its five mutants, each of which must be caught (one more stands as a listed miss); its RTL against revision B's under every bench run, with `lockstep-rf64-case` |
| `make port-budget-rf64`, `make check-port-budget-rf64` | the derivative's partition budgets derived from its own top; the check that both its constraint files are no kinder, with `check-port-budget-rf64-case` |
| `make classes-rf64-partition` | the worst slack of each path class of the derivative's partition, placed and routed |

`build/` may be a link to a folder on a larger disk. Every stage is redone
when the content of its inputs changes, never for a date.
