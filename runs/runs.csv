run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,notes
synth-partition-depth4,synthesis,-0.041,-1.852,,,,3576.2,10843,6926d3a,QUEUE_DEPTH 4; estimate with layout wires and repair meets the clock by 0.080 ns
synth-partition-depth8,synthesis,-0.040,-2.099,,,,3895.2,13232,6926d3a,QUEUE_DEPTH 8; estimate meets by 0.065 ns
synth-partition-depth16,synthesis,-0.041,-2.983,,,,4521.6,17752,6926d3a,QUEUE_DEPTH 16 (RTL default); estimate meets by 0.057 ns; SLVT 3.6%
synth-top,synthesis,-0.079,-0.275,,,,2595.8,15507,6926d3a,partitions as black boxes; estimate meets by 0.003 ns; worst path from axis_tready; SLVT 1.5%
synth-top-views,synthesis,-0.086,-6.821,,,,42166.1,17709,01c597e,partitions by their placed timing views (area includes them); estimate meets by 0.001 ns; worst path u_out_buffer.beat_index to entry write enables
eco-merge-synth,equivalence on synthesis,,,,,,4521.9,17690,cbecd07,revision B change 1: 8 spare INVx1 assumed; equal to the patched RTL in 4.7 s; not yet on the routed database
route-partition-first,detailed route,,,,0,,,,b499a24,router found no access to 840 pins of the mirrored SRAM column (DRT-0073); fixed by moving the west column one site and lifting both by 12 nm
route-partition-eastcolumn,detailed route,,,,0,1376,,,b472f34,new netlist moved the east SRAM column; its pins route only 90 to 126 nm past a multiple of 144 nm; columns now step to that window
route-partition,routed and extracted,0.051,0.000,0.009,0,0,2911.0,21865,22672f2,setup at SS; hold at FF (SS +0.029); flops 146 to 166 ps at SS; sign-off slack and electrical pass
route-top-first,routed and extracted,0.163,0.000,-0.0004,0,0,3605.9,24003,66e945c,sign-off failed port_buffers on 448 lane ports and hold in shift from core_rst_n (-22 ps)
route-top-band,routed and extracted,0.018,0.000,0.003,0,0,3721.3,24920,22672f2,lane port band; strip flops 548 ps mean at SS; band spare flops 180 ps early (clock skew 193 ps); slack electrical clocks pass
route-top,routed and extracted,0.011,0.000,0.004,0,0,3672.6,24431,ff71e82,band spares behind the strip delay; strip flops 501 ps mean at SS; partition pins within 12 ps; sign-off slack electrical clocks pass (setup 0.011 hold 0.0057 skew 0.014)
place-partition-first,global placement,0.055,0.000,,,,2736.5,19915,f3b3625,ideal clocks; worst path lane head to bank queue entry (15 levels)
place-top-first,global placement,-0.066,-0.281,,,,3355.7,20902,e9178bc,every failing path from scan_en into a partition; fixed in the flow constraints (cf30d03)
place-partition,global placement,0.108,0.000,,,,2738.5,19978,22672f2,ideal clocks; utilization 53.3%
place-top,global placement,-0.004,-0.004,,,,3433.1,21407,22672f2,ideal clocks; worst path a partition's evt_ready to its port
eco-hold-top,hold repair after routing,-0.002,-0.004,0.012,0,0,3724.1,25004,e8398d5,hold to 12 ps at FF on 324 ends (332 buffers); sign-off hold FF -4.1 to +7.8 ps and setup SS +1.4 ps; slack electrical clocks pass
signoff-partition,sign-off PASS,0.057,0.000,0.009,0,0,2911.0,21865,35b0adc,28 checks pass; IR 0.17%; power 32.5 mW
signoff-top,sign-off PASS,0.001,0.000,0.008,0,0,3724.1,25004,e8398d5,29 checks pass after the post-route hold repair; IR 1.02% at the bumps; power 273 mW
flat-top,flat timing,0.047,0.000,-0.016,,,,,e8398d5,hold -16.1 ps at FF on the strip's input ports (listed); lane inputs +12.2 ps
signoff-top-ports,sign-off PASS,0.001,0.000,0.011,0,0,3773.7,25634,a77fb4a,29 checks pass after the port-flop hold repair; flat timing passes (hold +2.4 ps, setup +46.5 ps)
route-top-lanes,routed and extracted,0.017,0.000,0.011,0,0,3748.1,25331,ec44f84,lane inputs on BUFx4f; sign-off --only slack electrical clocks; lane inputs +35.8 ps; worst axis_tready into the output buffer; flow final setup +13.4 ps; flat setup +39.3 hold +8.7 lane hold +8.9 ps
signoff-clean-a,sign-off PASS,0.017,0.000,0.011,0,0,3748.1,25331,d67111d,clean clone with make -j4 signoff in 1429 s; partition 28 and top 29 checks pass; own checks pass (flat setup +39.3 hold +8.7 ps; insertion 526 skew 4 ps; SLVT 0.74%)
release-1.0,sign-off PASS --release,0.017,0.000,0.011,0,0,3748.1,25331,623be95,clean clone with make -j4 signoff SIGNOFF_FLAGS=--release in 2722 s; all four configurations pass (partition A 29 / top A 30 / partition B 30 / top B 31 checks); B top setup +17.4 ps; own checks pass on both revisions
release-1.1,sign-off PASS --release,0.017,0.000,0.011,0,0,3748.1,25331,bea8400,clean clone with make -j4 signoff SIGNOFF_FLAGS=--release in 2990 s; all four configurations pass (partition A 29 / top A 30 / partition B 30 / top B 31 checks) with B's directed cases in the signed-off bench; figures and final DEFs equal to release 1.0; own checks pass on both revisions
release-1.2,handoff,,,,,,,,e2ef731,clean clone with make -j4 handoff in 415 s; four hand-off folders with manifests; 24 plain constraint files load with no warning and no gap; the load check's case fails as it must; final DEFs identical to release 1.1
signoff-fast,sign-off PASS --record,0.016,0.000,0.011,0,0,,25782,5718589,make signoff-fast on run 3 layouts in 1770 s; flim_partition_fast 29 and flim_top_fast 30 checks pass; setup SS +59.5 / +15.7 ps; hold FF +8.6 / +11.2 ps; IR 0.19% / 1.04%; partition mutant 15 survives
ci-5718589,landing tests,,,,,,,,5718589,clean clone .ci/run with empty HOME: 16 passed 0 failed in 1029 s while a sign-off run shared the machine
release-2.0,sign-off PASS --release,0.016,0.000,0.011,0,0,3807.7,25782,7276906,clean clone with make -j4 signoff SIGNOFF_FLAGS=--release in 4867 s; all six configurations pass (A 29/30, B 30/31, grade 30/31 checks); grade setup SS +59.5 / +15.7 ps hold FF +8.6 / +11.2 ps; own checks pass on every revision; A and B figures and final DEFs equal to release 1.1
ci-d2318ef,landing tests,,,,,,,,d2318ef,clean clone .ci/run with empty HOME: 16 passed 0 failed in 735 s
ci-d630911,landing tests,,,,,,,,d630911,clean clone .ci/run with empty HOME: 18 passed 0 failed in 1425 s beside a release run on the same machine; adds the queue reach proof and its case
lane-budget-fast,sign-off timing group,0.024,0.000,0.009,0,0,2909.9,21980,c291818,grade partition with its lane inputs at the 497 ps derived from its top and 3 fF on evt_valid; signoff --only timing passes; lane setup +23.9 ps against the top's +29.9 ps
mutants-fast-pushpop,sign-off bench and mutants,,,,,,,,e5588bd,flim_partition_fast with the push-during-pop cover: 30 of 30 and 20 of 20 caught; mutant 15 caught in test=queues then=low_counts
ci-dcd10d9,landing tests,,,,,,,,dcd10d9,clean clone .ci/run with empty HOME: 18 passed 0 failed in 1001 s; a release run started 8 minutes into it
release-2.1-attempt-d630911,sign-off FAIL --release,,,,,,,,d630911,flim_partition_revb record: bench_random_valid_pixels 253 against 240 recorded after the new cover; recorded again
release-2.1-attempt-1a69340,sign-off FAIL --release,,,,,,,,1a69340,flim_top drc lvs record: A's top laid out twice by parallel makes; make signoff made sequential
release-2.1-attempt-3b45f2c,sign-off FAIL --release,,,,,,,,3b45f2c,flim_top_revb size equiv gatesim: B's top netlist not yet synthesized; made a prerequisite
release-2.1,sign-off PASS --release,0.016,0.000,0.011,0,0,3807.7,25782,93fa013,clean clone with make -j4 signoff SIGNOFF_FLAGS=--release in 7402 s; all six configurations pass (A 29/30, B 30/31, grade 30/31 checks); grade partition setup +23.9 ps on its lane inputs at the derived 497 ps; mutants 30/30 in every partition; own checks pass on every revision incl. lockstep 12/12 and lane budgets (A and B derived 507 ps, +21.9 / +22.1 ps); final DEFs equal to release 2.0
dual-layout-1,detailed route FAIL,-0.022,-0.399,0.010,0,42,3407.3,21136,93daa83,four detour hops as A: lane inputs -21.6 ps at global route (strip 236 ps after the partition pins against A's 177); 42 M5 spacing and end-of-line violations where the mirrored row's lane wires met strap ends pulled up to an M6 strap 0.04 um under the row
dual-layout-2,final,0.000,0.000,0.012,0,0,,,93daa83,three detour hops of 80 um and grid halo 0.54 um off the partitions' north and south edges: route clean; lane inputs +0.3 ps in the flow's timing
dual-layout-3,final,0.014,0.000,0.011,0,0,3672.6,24452,0b91db7,two detour hops of 100 um: strip 18 ps after the partitions at SS and 10 ps at FF; die 312.120 x 311.040 um
dual-signoff-1,sign-off FAIL,0.014,0.000,0.011,0,0,3672.6,24452,0b91db7,30 items pass; record has no row for flim_top_dual yet; own checks pass (flat setup +27.7 ps hold +8.7 ps, insertion 375 ps, skew 0.4 ps)
partition-signoff-budgets,sign-off PASS --record,0.019,0.000,0.008,0,0,2911.0,17682,69ec4fb,flim_partition and flim_partition_revb at the port budgets derived from A's B's and the dual's tops: setup +19.4 / +19.2 ps on the lane inputs at 510 ps; hold +7.8 / +7.9 ps; figures recorded
dual-signoff-2,sign-off PASS --record,0.014,0.000,0.011,0,0,3672.6,24452,69ec4fb,flim_top_dual 30 passed after its figures were recorded; layout of dual-layout-3
release-3.0,sign-off PASS --release,0.014,0.000,0.011,0,0,3672.6,24452,3c7848a,clean clone with make -j4 signoff SIGNOFF_FLAGS=--release in 10496 s; all seven configurations pass (dual 31 items); partitions A/B setup +19.4/+19.2 ps at the derived port budgets; own checks pass on every revision incl. the dual's floorplan check and case and the port budget check with its case; A B and grade final DEFs equal to release 2.1
rf64-synth-partition,synthesis,-0.066,-8.556,,,,6070.9,17866,f9b68cd,register-file derivative's partition: 184 cells over revision A's 17682 for the selects and count copies; estimate with layout wires meets the clock by 22 ps
rf64-place-trial,placement,0.079,0.000,,,,2851.9,20821,f9b68cd,placed trial of the derivative's partition at A's derived budgets: lane head to the farthest queue +78.6 ps and every class positive with ideal clocks
rf64-layout-6-partition,final,0.017,0.000,0.008,,0,3087.4,23402,a346768,budgets the hardest of four derivations (lanes 504/-53 ps); die 83.214 x 155.520 um
rf64-layout-6-top,final,0.015,0.000,0.012,,0,3768.3,25704,a346768,after the hold repair; die 738.774 x 179.550 um (4.11 to 1); insertion 590 ps at SS
rf64-signoff-partition,sign-off PASS --record,0.019,0.000,0.008,0,0,3087.4,23402,0a8dec3,flim_partition_rf64 27 passed; IR 0.50% on VSS; mutants 29/30 and 20/20
rf64-signoff-top,sign-off PASS --record,0.017,0.000,0.009,0,0,3768.3,25704,0a8dec3,flim_top_rf64 30 passed; IR 1.56%; power 469.1 mW; mutants 29/30 and 19/20
ci-6522619,landing tests,,,,,,,,6522619,24 passed in 1357 s from a clean clone on a machine shared with two sign-off runs; the derivative's three steps 117 s
ci-08123fe,landing tests,,,,,,,,08123fe,24 passed in 1131 s from a clean clone with empty HOME on an idle machine; the derivative's three steps 110 s
rf64-layout-7-partition,final,0.027,0.000,0.009,,0,3102.1,23423,2171fcf,sweep inputs at 480 ps and evt_ready hold at 0 ps; die 83.160 x 155.520 um
rf64-layout-7-top,final,0.013,0.000,0.012,,0,3721.0,25091,2171fcf,after the hold repair; die 738.720 x 179.550 um (4.11 to 1); insertion 593.7 ps at SS
rf64-signoff-partition-7,sign-off PASS --record,0.031,0.000,0.008,0,0,3102.1,23423,2171fcf,flim_partition_rf64 27 passed; IR 0.20%; mutants 29/30 and 20/20; 30/30 again with the clock-phase check of 7a57841
rf64-signoff-top-7,sign-off PASS --record,0.008,0.000,0.007,0,0,3721.0,25091,2171fcf,flim_top_rf64 30 passed; IR 1.56%; power 469.9 mW; mutants 29/30 and 19/20; port budgets derived from it all pass
ci-261c502,landing tests,,,,,,,,261c502,24 passed in 1216 s from a clean clone with empty HOME beside a release attempt; the derivative's three steps 127 s
release-4.0-attempt-1,release,,,,,,,,2171fcf,make signoff --release from a clean clone: eight SIGNOFF PASS; flim_top_rf64 failed record (run 6's figures recorded); exit 2 after 13891 s
ci-e124ca9,landing tests,,,,,,,,e124ca9,24 passed in 986 s from a clean clone with empty HOME; a port budget check ran beside it for its first minutes
release-4.0,release,,,,,,,,9b5146b,make signoff --release from a clean clone: nine SIGNOFF PASS and every own check; exit 0 after 15054 s (beside the status crossing's sign-off runs from about 23:30)
status-revb-top,signoff,0.0173,,0.0114,,0,,25331,5cbd9d8,revision B's top after the status ECO (4 spares): SIGNOFF PASS --record; frozen 0/0/0/0; 50 nets rerouted
status-dual-top,signoff,0.0235,,0.0113,,0,,24421,5cbd9d8,dual-edge top laid out afresh with the status repair: SIGNOFF PASS --record
status-fast-top,signoff,0.0113,,0.0109,,0,,25929,5cbd9d8,grade's top laid out afresh with the status repair: SIGNOFF PASS --record; partition signed off again for its bench
status-rf64-top,signoff,0.0260,,0.0114,,0,,25206,5cbd9d8,derivative's top laid out afresh with the status repair: SIGNOFF PASS --record; partition signed off again for its bench
status-port-budget,own check,,,,,,,,5cbd9d8,check-port-budget-revb failed on the new dual top: evt_ready hold -8 ps derived against 11; budget moved to -8 and partitions A and B signed off again
ci-1b148b4,landing tests,,,,,,,,1b148b4,25 passed in 1062 s from a clean clone with empty HOME beside the derivative's and the port budget own checks
ci-1cfd6fd,landing tests,,,,,,,,1cfd6fd,25 passed in 846 s from a clean clone with empty HOME
rf64-run8,sign-off PASS --record,0.0036,0.000,0.0106,,0,,,f673c26,derivative partition and top with return hold -32 ps and reset setup 350 ps (working-tree constraints on f673c26); partition +29.0/+8.8 ps; its top derives three groups kinder; not kept
rf64-run10,sign-off PASS --record,0.0146,0.000,0.0111,,0,,,f673c26,lanes 520 ps / ready hold -6 ps / return hold -66 ps with setup repair keeping port buffers (run 9 failed electrical on swp_addr[7]); its top derives sweep setup 526 ps against 480; not kept
rf64-run11,sign-off PASS --record,0.0089,0.000,0.0113,,0,,,f673c26,every group 4 to 20 ps beyond the envelope; port budget check passes; flat setup -0.7 ps (+0.6 ps with hold repair margin 10); clock insertion 600.2 ps against 595; not kept
rf64-run12,layout,0.0168,0.000,0.0071,0,0,,,f673c26,run 11 with run 7's partition core in a separate build; flat timing passes; clock insertion 612.7 ps at a port band's spare flops; not signed off or kept
ci-65c49b9,landing tests,,,,,,,,65c49b9,clean clone .ci/run with empty HOME: 25 passed 0 failed in 874 s beside the derivative's own checks
rf64-run13,sign-off PASS --record,0.0152,0.000,0.0113,0,0,,,62d007f,run 12 with the port bands' clock from the detour's second hop; flat timing +34.0/+8.4 ps; insertion 570.2 ps; port budget check fails on sweep setup 553 ps against 536
rf64-run14,sign-off slack only,0.0131,0.000,-0.0099,0,,,,b089f8a,run 13 with sweep setup 563 ps (working-tree constraints on b089f8a) in a separate build; wns is the top's and hold the partition's, from sign-off slack alone; port budget check passes (sweep derived 490); partition hold at FF -9.9 ps on evt_data[1] into lane 0's skid register; not kept
ci-b089f8a,landing tests,,,,,,,,b089f8a,clean clone .ci/run with empty HOME: 25 passed 0 failed in 838 s beside a trial layout of the derivative and a second landing run
rf64-run15,sign-off PASS --record,0.0181,0.000,0.0112,0,0,,,2bb1b42,run 14 with a hold repair on the routed partition (184 buffers); partition +18.8/+11.2 ps and top +18.1/+11.4 ps; flat timing +29.4/+12.0 ps; insertion 569.2 ps; port budget check passes (sweep derived 488)
ci-84f33cf,landing tests,,,,,,,,84f33cf,clean clone .ci/run with empty HOME: 25 passed 0 failed in 1067 s beside a release run's layouts and sign-off
release-4.1,release,,,,,,,,84f33cf,make -j4 signoff --release from a clean clone: nine SIGNOFF PASS and every own check; exit 0 after 12491 s; lock not applicable on the first five configurations (clone outside the locked targets' place) and passed by lock-only runs afterwards
