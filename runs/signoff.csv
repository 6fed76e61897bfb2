name,figure,value
rru_bank,bench_cycles,4050
rru_bank,bench_hot_lookups_per_cycle,0.845
rru_bank,bench_hot_update_stall_cycles,15
rru_bank,bench_hot_updates_per_cycle,0.9412
rru_bank,bench_lookup_latency_cycles,12
rru_bank,bench_lookups_per_cycle,1
rru_bank,bench_peak_count,249
rru_bank,bench_updates_per_cycle,1
rru_bank,bench_window_end_ns,4739
rru_bank,bench_window_start_ns,1211
rru_bank,cell_area_um2,2786.98
rru_bank,core_area_um2,11082.4
rru_bank,die_area_um2,11541.8
rru_bank,excepted_endpoints,104
rru_bank,exceptions,7
rru_bank,hold_slack_ns,0.013907
rru_bank,max_delays_ns,1.176
rru_bank,period_ns,1.176
rru_bank,power_mw,37.8392
rru_bank,setup_slack_ns,0.037421
rru_bank,synth_cells,13277
rru_bank,timed_endpoints,18494
rru_bank,wire_length_um,117185
rru_bank_1ghz,bench_cycles,4060
rru_bank_1ghz,bench_hot_lookups_per_cycle,0.7875
rru_bank_1ghz,bench_hot_update_stall_cycles,13
rru_bank_1ghz,bench_hot_updates_per_cycle,0.935
rru_bank_1ghz,bench_lookup_latency_cycles,12
rru_bank_1ghz,bench_lookups_per_cycle,1
rru_bank_1ghz,bench_peak_count,249
rru_bank_1ghz,bench_updates_per_cycle,1
rru_bank_1ghz,bench_window_end_ns,4040
rru_bank_1ghz,bench_window_start_ns,1040
rru_bank_1ghz,cell_area_um2,2741.62
rru_bank_1ghz,core_area_um2,11082.4
rru_bank_1ghz,die_area_um2,11541.8
rru_bank_1ghz,excepted_endpoints,104
rru_bank_1ghz,exceptions,7
rru_bank_1ghz,hold_slack_ns,0.006875
rru_bank_1ghz,max_delays_ns,1
rru_bank_1ghz,period_ns,1
rru_bank_1ghz,power_mw,44.4732
rru_bank_1ghz,setup_slack_ns,0.017971
rru_bank_1ghz,synth_cells,13135
rru_bank_1ghz,timed_endpoints,18494
rru_bank_1ghz,wire_length_um,121759
rru_bank_compact,bench_cycles,4050
rru_bank_compact,bench_hot_lookups_per_cycle,0.7875
rru_bank_compact,bench_hot_update_stall_cycles,15
rru_bank_compact,bench_hot_updates_per_cycle,0.935
rru_bank_compact,bench_lookup_latency_cycles,12
rru_bank_compact,bench_lookups_per_cycle,1
rru_bank_compact,bench_peak_count,249
rru_bank_compact,bench_updates_per_cycle,1
rru_bank_compact,bench_window_end_ns,4739
rru_bank_compact,bench_window_start_ns,1211
rru_bank_compact,cell_area_um2,2769.86
rru_bank_compact,core_area_um2,8828.48
rru_bank_compact,die_area_um2,9239.05
rru_bank_compact,excepted_endpoints,104
rru_bank_compact,exceptions,7
rru_bank_compact,hold_slack_ns,0.010118
rru_bank_compact,max_delays_ns,1.176
rru_bank_compact,period_ns,1.176
rru_bank_compact,power_mw,37.8912
rru_bank_compact,setup_slack_ns,0.018764
rru_bank_compact,synth_cells,13387
rru_bank_compact,timed_endpoints,18494
rru_bank_compact,wire_length_um,120029
rru_bank_eco1,bench_cycles,4050
rru_bank_eco1,bench_hot_lookups_per_cycle,0.7875
rru_bank_eco1,bench_hot_update_stall_cycles,15
rru_bank_eco1,bench_hot_updates_per_cycle,0.935
rru_bank_eco1,bench_lookup_latency_cycles,12
rru_bank_eco1,bench_lookups_per_cycle,1
rru_bank_eco1,bench_peak_count,249
rru_bank_eco1,bench_updates_per_cycle,1
rru_bank_eco1,bench_window_end_ns,4739
rru_bank_eco1,bench_window_start_ns,1211
rru_bank_eco1,cell_area_um2,2787.75
rru_bank_eco1,core_area_um2,11082.4
rru_bank_eco1,die_area_um2,11541.8
rru_bank_eco1,excepted_endpoints,104
rru_bank_eco1,exceptions,7
rru_bank_eco1,hold_slack_ns,0.013907
rru_bank_eco1,max_delays_ns,1.176
rru_bank_eco1,period_ns,1.176
rru_bank_eco1,power_mw,37.84
rru_bank_eco1,setup_slack_ns,0.036326
rru_bank_eco1,synth_cells,13387
rru_bank_eco1,timed_endpoints,18494
rru_bank_eco1,wire_length_um,117496
rru_bank_eco2,bench_cycles,4050
rru_bank_eco2,bench_hot_lookups_per_cycle,0.7875
rru_bank_eco2,bench_hot_update_stall_cycles,15
rru_bank_eco2,bench_hot_updates_per_cycle,0.935
rru_bank_eco2,bench_lookup_latency_cycles,12
rru_bank_eco2,bench_lookups_per_cycle,1
rru_bank_eco2,bench_peak_count,249
rru_bank_eco2,bench_updates_per_cycle,1
rru_bank_eco2,bench_window_end_ns,4739
rru_bank_eco2,bench_window_start_ns,1211
rru_bank_eco2,cell_area_um2,2828.01
rru_bank_eco2,core_area_um2,8828.48
rru_bank_eco2,die_area_um2,9239.05
rru_bank_eco2,excepted_endpoints,104
rru_bank_eco2,exceptions,7
rru_bank_eco2,hold_slack_ns,0.009788
rru_bank_eco2,max_delays_ns,1.176
rru_bank_eco2,period_ns,1.176
rru_bank_eco2,power_mw,35.7594
rru_bank_eco2,setup_slack_ns,0.042106
rru_bank_eco2,synth_cells,13552
rru_bank_eco2,timed_endpoints,18982
rru_bank_eco2,wire_length_um,117815
rru_bank_eco3,bench_cycles,4050
rru_bank_eco3,bench_hot_lookups_per_cycle,0.7875
rru_bank_eco3,bench_hot_update_stall_cycles,15
rru_bank_eco3,bench_hot_updates_per_cycle,0.935
rru_bank_eco3,bench_lookup_latency_cycles,12
rru_bank_eco3,bench_lookups_per_cycle,1
rru_bank_eco3,bench_peak_count,249
rru_bank_eco3,bench_updates_per_cycle,1
rru_bank_eco3,bench_window_end_ns,4739
rru_bank_eco3,bench_window_start_ns,1211
rru_bank_eco3,cell_area_um2,2828.01
rru_bank_eco3,core_area_um2,8828.48
rru_bank_eco3,die_area_um2,9239.05
rru_bank_eco3,excepted_endpoints,104
rru_bank_eco3,exceptions,7
rru_bank_eco3,hold_slack_ns,0.009788
rru_bank_eco3,max_delays_ns,1.176
rru_bank_eco3,period_ns,1.176
rru_bank_eco3,power_mw,35.7592
rru_bank_eco3,setup_slack_ns,0.042106
rru_bank_eco3,synth_cells,13552
rru_bank_eco3,timed_endpoints,18982
rru_bank_eco3,wire_length_um,117815
rru_bank_eco4,bench_cycles,4050
rru_bank_eco4,bench_hot_lookups_per_cycle,0.7575
rru_bank_eco4,bench_hot_update_stall_cycles,7
rru_bank_eco4,bench_hot_updates_per_cycle,0.9887
rru_bank_eco4,bench_lookup_latency_cycles,12
rru_bank_eco4,bench_lookups_per_cycle,1
rru_bank_eco4,bench_peak_count,249
rru_bank_eco4,bench_updates_per_cycle,1
rru_bank_eco4,bench_window_end_ns,4739
rru_bank_eco4,bench_window_start_ns,1211
rru_bank_eco4,cell_area_um2,2855.19
rru_bank_eco4,core_area_um2,8828.48
rru_bank_eco4,die_area_um2,9239.05
rru_bank_eco4,excepted_endpoints,104
rru_bank_eco4,exceptions,7
rru_bank_eco4,hold_slack_ns,0.010674
rru_bank_eco4,max_delays_ns,1.176
rru_bank_eco4,period_ns,1.176
rru_bank_eco4,power_mw,35.7931
rru_bank_eco4,setup_slack_ns,0.016449
rru_bank_eco4,synth_cells,13594
rru_bank_eco4,timed_endpoints,19046
rru_bank_eco4,wire_length_um,118757
rru_bank_plan,bench_cycles,4050
rru_bank_plan,bench_hot_lookups_per_cycle,0.7875
rru_bank_plan,bench_hot_update_stall_cycles,15
rru_bank_plan,bench_hot_updates_per_cycle,0.935
rru_bank_plan,bench_lookup_latency_cycles,12
rru_bank_plan,bench_lookups_per_cycle,1
rru_bank_plan,bench_peak_count,249
rru_bank_plan,bench_updates_per_cycle,1
rru_bank_plan,bench_window_end_ns,4739
rru_bank_plan,bench_window_start_ns,1211
rru_bank_plan,cell_area_um2,2837.24
rru_bank_plan,core_area_um2,8828.48
rru_bank_plan,die_area_um2,9239.05
rru_bank_plan,excepted_endpoints,104
rru_bank_plan,exceptions,7
rru_bank_plan,hold_slack_ns,0.010454
rru_bank_plan,max_delays_ns,1.176
rru_bank_plan,period_ns,1.176
rru_bank_plan,power_mw,37.9608
rru_bank_plan,setup_slack_ns,0.052982
rru_bank_plan,synth_cells,13387
rru_bank_plan,timed_endpoints,18494
rru_bank_plan,wire_length_um,120870
rru_bank_plan4,bench_cycles,4050
rru_bank_plan4,bench_hot_lookups_per_cycle,0.7575
rru_bank_plan4,bench_hot_update_stall_cycles,7
rru_bank_plan4,bench_hot_updates_per_cycle,0.9887
rru_bank_plan4,bench_lookup_latency_cycles,12
rru_bank_plan4,bench_lookups_per_cycle,1
rru_bank_plan4,bench_peak_count,249
rru_bank_plan4,bench_updates_per_cycle,1
rru_bank_plan4,bench_window_end_ns,4739
rru_bank_plan4,bench_window_start_ns,1211
rru_bank_plan4,cell_area_um2,2835.84
rru_bank_plan4,core_area_um2,8828.48
rru_bank_plan4,die_area_um2,9239.05
rru_bank_plan4,excepted_endpoints,104
rru_bank_plan4,exceptions,7
rru_bank_plan4,hold_slack_ns,0.010251
rru_bank_plan4,max_delays_ns,1.176
rru_bank_plan4,period_ns,1.176
rru_bank_plan4,power_mw,38.1247
rru_bank_plan4,setup_slack_ns,0.019153
rru_bank_plan4,synth_cells,13485
rru_bank_plan4,timed_endpoints,18558
rru_bank_plan4,wire_length_um,124815
rru_bank_spare,bench_cycles,4050
rru_bank_spare,bench_hot_lookups_per_cycle,0.7875
rru_bank_spare,bench_hot_update_stall_cycles,15
rru_bank_spare,bench_hot_updates_per_cycle,0.935
rru_bank_spare,bench_lookup_latency_cycles,12
rru_bank_spare,bench_lookups_per_cycle,1
rru_bank_spare,bench_peak_count,249
rru_bank_spare,bench_updates_per_cycle,1
rru_bank_spare,bench_window_end_ns,4739
rru_bank_spare,bench_window_start_ns,1211
rru_bank_spare,cell_area_um2,2837.24
rru_bank_spare,core_area_um2,8828.48
rru_bank_spare,die_area_um2,9239.05
rru_bank_spare,excepted_endpoints,104
rru_bank_spare,exceptions,7
rru_bank_spare,hold_slack_ns,0.010454
rru_bank_spare,max_delays_ns,1.176
rru_bank_spare,period_ns,1.176
rru_bank_spare,power_mw,37.961
rru_bank_spare,setup_slack_ns,0.052982
rru_bank_spare,synth_cells,13387
rru_bank_spare,timed_endpoints,18494
rru_bank_spare,wire_length_um,120870
rru_bank_wide,bench_cycles,4050
rru_bank_wide,bench_hot_lookups_per_cycle,0.7875
rru_bank_wide,bench_hot_update_stall_cycles,15
rru_bank_wide,bench_hot_updates_per_cycle,0.935
rru_bank_wide,bench_lookup_latency_cycles,12
rru_bank_wide,bench_lookups_per_cycle,1
rru_bank_wide,bench_peak_count,249
rru_bank_wide,bench_updates_per_cycle,1
rru_bank_wide,bench_window_end_ns,4739
rru_bank_wide,bench_window_start_ns,1211
rru_bank_wide,cell_area_um2,2828.01
rru_bank_wide,core_area_um2,8828.48
rru_bank_wide,die_area_um2,9239.05
rru_bank_wide,excepted_endpoints,104
rru_bank_wide,exceptions,7
rru_bank_wide,hold_slack_ns,0.009788
rru_bank_wide,max_delays_ns,1.176
rru_bank_wide,period_ns,1.176
rru_bank_wide,power_mw,35.7594
rru_bank_wide,setup_slack_ns,0.042106
rru_bank_wide,synth_cells,13552
rru_bank_wide,timed_endpoints,18982
rru_bank_wide,wire_length_um,117815
rru_top,bench_cycles,4050
rru_top,bench_hot_lookups_per_cycle,0.845
rru_top,bench_hot_update_stall_cycles,15
rru_top,bench_hot_updates_per_cycle,0.9412
rru_top,bench_lookup_latency_cycles,12
rru_top,bench_lookups_per_cycle,1
rru_top,bench_peak_count,249
rru_top,bench_updates_per_cycle,1
rru_top,bench_window_end_ns,4739
rru_top,bench_window_start_ns,1211
rru_top,cell_area_um2,995.202
rru_top,core_area_um2,109189
rru_top,die_area_um2,109438
rru_top,excepted_endpoints,148
rru_top,exceptions,16
rru_top,hold_slack_ns,0.015743
rru_top,max_delays_ns,11.176
rru_top,period_ns,1.176
rru_top,power_mw,307.689
rru_top,setup_slack_ns,0.143412
rru_top,synth_cells,3783
rru_top,timed_endpoints,8394
rru_top,wire_length_um,184547
rru_top_1ghz,bench_cycles,4060
rru_top_1ghz,bench_hot_lookups_per_cycle,0.7875
rru_top_1ghz,bench_hot_update_stall_cycles,13
rru_top_1ghz,bench_hot_updates_per_cycle,0.935
rru_top_1ghz,bench_lookup_latency_cycles,12
rru_top_1ghz,bench_lookups_per_cycle,1
rru_top_1ghz,bench_peak_count,249
rru_top_1ghz,bench_updates_per_cycle,1
rru_top_1ghz,bench_window_end_ns,4040
rru_top_1ghz,bench_window_start_ns,1040
rru_top_1ghz,cell_area_um2,1070
rru_top_1ghz,core_area_um2,109189
rru_top_1ghz,die_area_um2,109438
rru_top_1ghz,excepted_endpoints,148
rru_top_1ghz,exceptions,16
rru_top_1ghz,hold_slack_ns,0.014267
rru_top_1ghz,max_delays_ns,11
rru_top_1ghz,period_ns,1
rru_top_1ghz,power_mw,362.034
rru_top_1ghz,setup_slack_ns,0.013451
rru_top_1ghz,synth_cells,3772
rru_top_1ghz,timed_endpoints,8394
rru_top_1ghz,wire_length_um,181857
rru_top_compact,bench_cycles,4050
rru_top_compact,bench_hot_lookups_per_cycle,0.7875
rru_top_compact,bench_hot_update_stall_cycles,15
rru_top_compact,bench_hot_updates_per_cycle,0.935
rru_top_compact,bench_lookup_latency_cycles,12
rru_top_compact,bench_lookups_per_cycle,1
rru_top_compact,bench_peak_count,249
rru_top_compact,bench_updates_per_cycle,1
rru_top_compact,bench_window_end_ns,4739
rru_top_compact,bench_window_start_ns,1211
rru_top_compact,cell_area_um2,1009.32
rru_top_compact,core_area_um2,89064.8
rru_top_compact,die_area_um2,89289.7
rru_top_compact,excepted_endpoints,148
rru_top_compact,exceptions,16
rru_top_compact,hold_slack_ns,0.015178
rru_top_compact,max_delays_ns,11.176
rru_top_compact,period_ns,1.176
rru_top_compact,power_mw,308.055
rru_top_compact,setup_slack_ns,0.142261
rru_top_compact,synth_cells,3782
rru_top_compact,timed_endpoints,8394
rru_top_compact,wire_length_um,167670
rru_top_eco1,bench_cycles,4050
rru_top_eco1,bench_hot_lookups_per_cycle,0.7875
rru_top_eco1,bench_hot_update_stall_cycles,15
rru_top_eco1,bench_hot_updates_per_cycle,0.935
rru_top_eco1,bench_lookup_latency_cycles,12
rru_top_eco1,bench_lookups_per_cycle,1
rru_top_eco1,bench_peak_count,249
rru_top_eco1,bench_updates_per_cycle,1
rru_top_eco1,bench_window_end_ns,4739
rru_top_eco1,bench_window_start_ns,1211
rru_top_eco1,cell_area_um2,995.202
rru_top_eco1,core_area_um2,109189
rru_top_eco1,die_area_um2,109438
rru_top_eco1,excepted_endpoints,148
rru_top_eco1,exceptions,16
rru_top_eco1,hold_slack_ns,0.015743
rru_top_eco1,max_delays_ns,11.176
rru_top_eco1,period_ns,1.176
rru_top_eco1,power_mw,307.696
rru_top_eco1,setup_slack_ns,0.143512
rru_top_eco1,synth_cells,3783
rru_top_eco1,timed_endpoints,8394
rru_top_eco1,wire_length_um,184547
rru_top_eco2,bench_cycles,4050
rru_top_eco2,bench_hot_lookups_per_cycle,0.7875
rru_top_eco2,bench_hot_update_stall_cycles,15
rru_top_eco2,bench_hot_updates_per_cycle,0.935
rru_top_eco2,bench_lookup_latency_cycles,12
rru_top_eco2,bench_lookups_per_cycle,1
rru_top_eco2,bench_peak_count,249
rru_top_eco2,bench_updates_per_cycle,1
rru_top_eco2,bench_window_end_ns,4739
rru_top_eco2,bench_window_start_ns,1211
rru_top_eco2,cell_area_um2,1061.88
rru_top_eco2,core_area_um2,89064.8
rru_top_eco2,die_area_um2,89289.7
rru_top_eco2,excepted_endpoints,148
rru_top_eco2,exceptions,16
rru_top_eco2,hold_slack_ns,0.012581
rru_top_eco2,max_delays_ns,11.176
rru_top_eco2,period_ns,1.176
rru_top_eco2,power_mw,291.2
rru_top_eco2,setup_slack_ns,0.142621
rru_top_eco2,synth_cells,3784
rru_top_eco2,timed_endpoints,8394
rru_top_eco2,wire_length_um,167440
rru_top_eco3,bench_cycles,4050
rru_top_eco3,bench_hot_lookups_per_cycle,0.7875
rru_top_eco3,bench_hot_update_stall_cycles,15
rru_top_eco3,bench_hot_updates_per_cycle,0.935
rru_top_eco3,bench_lookup_latency_cycles,12
rru_top_eco3,bench_lookups_per_cycle,1
rru_top_eco3,bench_peak_count,249
rru_top_eco3,bench_updates_per_cycle,1
rru_top_eco3,bench_window_end_ns,4739
rru_top_eco3,bench_window_start_ns,1211
rru_top_eco3,cell_area_um2,1061.88
rru_top_eco3,core_area_um2,89064.8
rru_top_eco3,die_area_um2,89289.7
rru_top_eco3,excepted_endpoints,148
rru_top_eco3,exceptions,16
rru_top_eco3,hold_slack_ns,0.012581
rru_top_eco3,max_delays_ns,11.176
rru_top_eco3,period_ns,1.176
rru_top_eco3,power_mw,291.198
rru_top_eco3,setup_slack_ns,0.104583
rru_top_eco3,synth_cells,3789
rru_top_eco3,timed_endpoints,8394
rru_top_eco3,wire_length_um,167677
rru_top_eco4,bench_cycles,4050
rru_top_eco4,bench_hot_lookups_per_cycle,0.7575
rru_top_eco4,bench_hot_update_stall_cycles,7
rru_top_eco4,bench_hot_updates_per_cycle,0.9887
rru_top_eco4,bench_lookup_latency_cycles,12
rru_top_eco4,bench_lookups_per_cycle,1
rru_top_eco4,bench_peak_count,249
rru_top_eco4,bench_updates_per_cycle,1
rru_top_eco4,bench_window_end_ns,4739
rru_top_eco4,bench_window_start_ns,1211
rru_top_eco4,cell_area_um2,1061.88
rru_top_eco4,core_area_um2,89064.8
rru_top_eco4,die_area_um2,89289.7
rru_top_eco4,excepted_endpoints,148
rru_top_eco4,exceptions,16
rru_top_eco4,hold_slack_ns,0.012581
rru_top_eco4,max_delays_ns,11.176
rru_top_eco4,period_ns,1.176
rru_top_eco4,power_mw,291.456
rru_top_eco4,setup_slack_ns,0.104669
rru_top_eco4,synth_cells,3789
rru_top_eco4,timed_endpoints,8394
rru_top_eco4,wire_length_um,167677
rru_top_plan,bench_cycles,4050
rru_top_plan,bench_hot_lookups_per_cycle,0.7875
rru_top_plan,bench_hot_update_stall_cycles,15
rru_top_plan,bench_hot_updates_per_cycle,0.935
rru_top_plan,bench_lookup_latency_cycles,12
rru_top_plan,bench_lookups_per_cycle,1
rru_top_plan,bench_peak_count,249
rru_top_plan,bench_updates_per_cycle,1
rru_top_plan,bench_window_end_ns,4739
rru_top_plan,bench_window_start_ns,1211
rru_top_plan,cell_area_um2,1061.88
rru_top_plan,core_area_um2,89064.8
rru_top_plan,die_area_um2,89289.7
rru_top_plan,excepted_endpoints,148
rru_top_plan,exceptions,16
rru_top_plan,hold_slack_ns,0.012581
rru_top_plan,max_delays_ns,11.176
rru_top_plan,period_ns,1.176
rru_top_plan,power_mw,308.802
rru_top_plan,setup_slack_ns,0.10459
rru_top_plan,synth_cells,3789
rru_top_plan,timed_endpoints,8394
rru_top_plan,wire_length_um,167677
rru_top_plan4,bench_cycles,4050
rru_top_plan4,bench_hot_lookups_per_cycle,0.7575
rru_top_plan4,bench_hot_update_stall_cycles,7
rru_top_plan4,bench_hot_updates_per_cycle,0.9887
rru_top_plan4,bench_lookup_latency_cycles,12
rru_top_plan4,bench_lookups_per_cycle,1
rru_top_plan4,bench_peak_count,249
rru_top_plan4,bench_updates_per_cycle,1
rru_top_plan4,bench_window_end_ns,4739
rru_top_plan4,bench_window_start_ns,1211
rru_top_plan4,cell_area_um2,1061.88
rru_top_plan4,core_area_um2,89064.8
rru_top_plan4,die_area_um2,89289.7
rru_top_plan4,excepted_endpoints,148
rru_top_plan4,exceptions,16
rru_top_plan4,hold_slack_ns,0.012581
rru_top_plan4,max_delays_ns,11.176
rru_top_plan4,period_ns,1.176
rru_top_plan4,power_mw,310.118
rru_top_plan4,setup_slack_ns,0.104746
rru_top_plan4,synth_cells,3789
rru_top_plan4,timed_endpoints,8394
rru_top_plan4,wire_length_um,167677
rru_top_spare,bench_cycles,4050
rru_top_spare,bench_hot_lookups_per_cycle,0.7875
rru_top_spare,bench_hot_update_stall_cycles,15
rru_top_spare,bench_hot_updates_per_cycle,0.935
rru_top_spare,bench_lookup_latency_cycles,12
rru_top_spare,bench_lookups_per_cycle,1
rru_top_spare,bench_peak_count,249
rru_top_spare,bench_updates_per_cycle,1
rru_top_spare,bench_window_end_ns,4739
rru_top_spare,bench_window_start_ns,1211
rru_top_spare,cell_area_um2,1061.88
rru_top_spare,core_area_um2,89064.8
rru_top_spare,die_area_um2,89289.7
rru_top_spare,excepted_endpoints,148
rru_top_spare,exceptions,16
rru_top_spare,hold_slack_ns,0.012581
rru_top_spare,max_delays_ns,11.176
rru_top_spare,period_ns,1.176
rru_top_spare,power_mw,308.803
rru_top_spare,setup_slack_ns,0.143776
rru_top_spare,synth_cells,3782
rru_top_spare,timed_endpoints,8394
rru_top_spare,wire_length_um,167310
rru_top_wide,bench_cycles,4050
rru_top_wide,bench_hot_lookups_per_cycle,0.7875
rru_top_wide,bench_hot_update_stall_cycles,15
rru_top_wide,bench_hot_updates_per_cycle,0.935
rru_top_wide,bench_lookup_latency_cycles,12
rru_top_wide,bench_lookups_per_cycle,1
rru_top_wide,bench_peak_count,249
rru_top_wide,bench_updates_per_cycle,1
rru_top_wide,bench_window_end_ns,4739
rru_top_wide,bench_window_start_ns,1211
rru_top_wide,cell_area_um2,1061.88
rru_top_wide,core_area_um2,89064.8
rru_top_wide,die_area_um2,89289.7
rru_top_wide,excepted_endpoints,148
rru_top_wide,exceptions,16
rru_top_wide,hold_slack_ns,0.012581
rru_top_wide,max_delays_ns,11.176
rru_top_wide,period_ns,1.176
rru_top_wide,power_mw,291.199
rru_top_wide,setup_slack_ns,0.143772
rru_top_wide,synth_cells,3782
rru_top_wide,timed_endpoints,8394
rru_top_wide,wire_length_um,167310
