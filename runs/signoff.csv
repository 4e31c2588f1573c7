name,figure,value
flim_partition,bench_events_per_cycle,32
flim_partition,bench_pinned_events_per_cycle,3.9377
flim_partition,bench_readout_cycles,8192
flim_partition,cell_area_um2,2910.96
flim_partition,core_area_um2,6608.49
flim_partition,die_area_um2,9806.86
flim_partition,excepted_endpoints,0
flim_partition,exceptions,2
flim_partition,hold_slack_ns,0.007819
flim_partition,period_ns,0.961538
flim_partition,power_mw,32.4917
flim_partition,setup_slack_ns,0.019375
flim_partition,synth_cells,17674
flim_partition,timed_endpoints,16511
flim_partition,wire_length_um,120690
flim_partition_fast,bench_events_per_cycle,32
flim_partition_fast,bench_low_count_pixels,220
flim_partition_fast,bench_merges,64
flim_partition_fast,bench_pinned_events_per_cycle,3.9377
flim_partition_fast,bench_random_valid_pixels,247
flim_partition_fast,bench_readout_cycles,8192
flim_partition_fast,cell_area_um2,2909.92
flim_partition_fast,core_area_um2,6608.49
flim_partition_fast,die_area_um2,9806.86
flim_partition_fast,excepted_endpoints,0
flim_partition_fast,exceptions,2
flim_partition_fast,hold_slack_ns,0.008628
flim_partition_fast,period_ns,0.892857
flim_partition_fast,power_mw,33.2138
flim_partition_fast,setup_slack_ns,0.004881
flim_partition_fast,synth_cells,17567
flim_partition_fast,timed_endpoints,16511
flim_partition_fast,wire_length_um,119762
flim_partition_revb,bench_events_per_cycle,32
flim_partition_revb,bench_low_count_pixels,225
flim_partition_revb,bench_merges,64
flim_partition_revb,bench_pinned_events_per_cycle,3.9377
flim_partition_revb,bench_random_valid_pixels,253
flim_partition_revb,bench_readout_cycles,8192
flim_partition_revb,cell_area_um2,2910.96
flim_partition_revb,core_area_um2,6608.49
flim_partition_revb,die_area_um2,9806.86
flim_partition_revb,excepted_endpoints,0
flim_partition_revb,exceptions,2
flim_partition_revb,hold_slack_ns,0.007855
flim_partition_revb,period_ns,0.961538
flim_partition_revb,power_mw,32.4939
flim_partition_revb,setup_slack_ns,0.019165
flim_partition_revb,synth_cells,17682
flim_partition_revb,timed_endpoints,16511
flim_partition_revb,wire_length_um,120734
flim_partition_rf64,bench_events_per_cycle,32
flim_partition_rf64,bench_low_count_pixels,225
flim_partition_rf64,bench_merges,64
flim_partition_rf64,bench_pinned_events_per_cycle,3.9377
flim_partition_rf64,bench_random_valid_pixels,253
flim_partition_rf64,bench_readout_cycles,8192
flim_partition_rf64,cell_area_um2,3127.8
flim_partition_rf64,core_area_um2,12422.2
flim_partition_rf64,die_area_um2,12933
flim_partition_rf64,excepted_endpoints,0
flim_partition_rf64,exceptions,2
flim_partition_rf64,hold_slack_ns,0.011221
flim_partition_rf64,period_ns,0.961538
flim_partition_rf64,power_mw,57.0346
flim_partition_rf64,setup_slack_ns,0.018841
flim_partition_rf64,synth_cells,17953
flim_partition_rf64,timed_endpoints,18018
flim_partition_rf64,wire_length_um,160080
flim_top,bench_events_per_cycle,32
flim_top,bench_pinned_events_per_cycle,3.9377
flim_top,bench_readout_cycles,8192
flim_top,cell_area_um2,3773.67
flim_top,core_area_um2,102002
flim_top,die_area_um2,103716
flim_top,excepted_endpoints,1066
flim_top,exceptions,12
flim_top,hold_slack_ns,0.010856
flim_top,max_delays_ns,10.9615
flim_top,period_ns,0.961538
flim_top,power_mw,273.067
flim_top,setup_slack_ns,0.001399
flim_top,synth_cells,17703
flim_top,timed_endpoints,28484
flim_top,wire_length_um,230981
flim_top_dual,bench_events_per_cycle,32
flim_top_dual,bench_low_count_pixels,225
flim_top_dual,bench_merges,64
flim_top_dual,bench_pinned_events_per_cycle,3.9377
flim_top_dual,bench_random_valid_pixels,253
flim_top_dual,bench_readout_cycles,8192
flim_top_dual,cell_area_um2,3670.5
flim_top_dual,core_area_um2,95740.4
flim_top_dual,die_area_um2,97081.8
flim_top_dual,excepted_endpoints,1071
flim_top_dual,exceptions,13
flim_top_dual,hold_slack_ns,0.01127
flim_top_dual,max_delays_ns,13.7231
flim_top_dual,period_ns,0.961538
flim_top_dual,power_mw,272.437
flim_top_dual,setup_slack_ns,0.023528
flim_top_dual,synth_cells,17783
flim_top_dual,timed_endpoints,28491
flim_top_dual,wire_length_um,196235
flim_top_fast,bench_events_per_cycle,32
flim_top_fast,bench_low_count_pixels,220
flim_top_fast,bench_merges,64
flim_top_fast,bench_pinned_events_per_cycle,3.9377
flim_top_fast,bench_random_valid_pixels,247
flim_top_fast,bench_readout_cycles,8192
flim_top_fast,cell_area_um2,3814.68
flim_top_fast,core_area_um2,102002
flim_top_fast,die_area_um2,103716
flim_top_fast,excepted_endpoints,1071
flim_top_fast,exceptions,13
flim_top_fast,hold_slack_ns,0.010895
flim_top_fast,max_delays_ns,13.5857
flim_top_fast,period_ns,0.892857
flim_top_fast,power_mw,279.832
flim_top_fast,setup_slack_ns,0.011331
flim_top_fast,synth_cells,18132
flim_top_fast,timed_endpoints,28839
flim_top_fast,wire_length_um,233756
flim_top_revb,bench_events_per_cycle,32
flim_top_revb,bench_low_count_pixels,225
flim_top_revb,bench_merges,64
flim_top_revb,bench_pinned_events_per_cycle,3.9377
flim_top_revb,bench_random_valid_pixels,253
flim_top_revb,bench_readout_cycles,8192
flim_top_revb,cell_area_um2,3748.08
flim_top_revb,core_area_um2,102002
flim_top_revb,die_area_um2,103716
flim_top_revb,excepted_endpoints,1071
flim_top_revb,exceptions,13
flim_top_revb,hold_slack_ns,0.0114
flim_top_revb,max_delays_ns,13.7231
flim_top_revb,period_ns,0.961538
flim_top_revb,power_mw,272.878
flim_top_revb,setup_slack_ns,0.017317
flim_top_revb,synth_cells,17783
flim_top_revb,timed_endpoints,28488
flim_top_revb,wire_length_um,230184
flim_top_rf64,bench_events_per_cycle,32
flim_top_rf64,bench_low_count_pixels,225
flim_top_rf64,bench_merges,64
flim_top_rf64,bench_pinned_events_per_cycle,3.9377
flim_top_rf64,bench_random_valid_pixels,253
flim_top_rf64,bench_readout_cycles,8192
flim_top_rf64,cell_area_um2,3699.84
flim_top_rf64,core_area_um2,130658
flim_top_rf64,die_area_um2,132637
flim_top_rf64,excepted_endpoints,1071
flim_top_rf64,exceptions,13
flim_top_rf64,hold_slack_ns,0.011387
flim_top_rf64,max_delays_ns,13.7231
flim_top_rf64,period_ns,0.961538
flim_top_rf64,power_mw,469.347
flim_top_rf64,setup_slack_ns,0.018067
flim_top_rf64,synth_cells,17741
flim_top_rf64,timed_endpoints,28506
flim_top_rf64,wire_length_um,248366
