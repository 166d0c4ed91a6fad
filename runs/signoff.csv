name,figure,value
levanzo_mvm,bench_half_end_ns,60357
levanzo_mvm,bench_half_latency_cycles,18971
levanzo_mvm,bench_half_start_ns,46299.5
levanzo_mvm,bench_idle_end_ns,35799.6
levanzo_mvm,bench_idle_start_ns,32827.4
levanzo_mvm,bench_lanes,14
levanzo_mvm,bench_latency_cycles,18971
levanzo_mvm,bench_power_end_ns,65253.6
levanzo_mvm,bench_power_start_ns,51196.1
levanzo_mvm,bench_row_groups,37
levanzo_mvm,cell_area_um2,8789.36
levanzo_mvm,core_area_um2,88702.6
levanzo_mvm,die_area_um2,151345
levanzo_mvm,excepted_endpoints,1898
levanzo_mvm,exceptions,20
levanzo_mvm,hold_slack_ns,0.006169
levanzo_mvm,latency_margin_cycles,37
levanzo_mvm,max_delays_ns,32.2221
levanzo_mvm,outline_aspect,2.09277
levanzo_mvm,period_ns,0.7407
levanzo_mvm,power_mw,513.839
levanzo_mvm,row_groups_cover,518
levanzo_mvm,row_groups_excess,504
levanzo_mvm,setup_slack_ns,0.009464
levanzo_mvm,synth_cells,25230
levanzo_mvm,timed_endpoints,75579
levanzo_mvm,wire_length_um,894126
levanzo_mvm_eco,bench_half_end_ns,60357
levanzo_mvm_eco,bench_half_latency_cycles,18971
levanzo_mvm_eco,bench_half_start_ns,46299.5
levanzo_mvm_eco,bench_idle_end_ns,35799.6
levanzo_mvm_eco,bench_idle_start_ns,32827.4
levanzo_mvm_eco,bench_lanes,14
levanzo_mvm_eco,bench_latency_cycles,18971
levanzo_mvm_eco,bench_power_end_ns,65253.6
levanzo_mvm_eco,bench_power_start_ns,51196.1
levanzo_mvm_eco,bench_row_groups,37
levanzo_mvm_eco,cell_area_um2,8886.28
levanzo_mvm_eco,core_area_um2,88702.6
levanzo_mvm_eco,die_area_um2,151345
levanzo_mvm_eco,excepted_endpoints,1898
levanzo_mvm_eco,exceptions,20
levanzo_mvm_eco,hold_slack_ns,0.007137
levanzo_mvm_eco,latency_margin_cycles,37
levanzo_mvm_eco,max_delays_ns,32.2221
levanzo_mvm_eco,outline_aspect,2.09277
levanzo_mvm_eco,period_ns,0.7407
levanzo_mvm_eco,power_mw,44.4113
levanzo_mvm_eco,row_groups_cover,518
levanzo_mvm_eco,row_groups_excess,504
levanzo_mvm_eco,setup_slack_ns,0.012445
levanzo_mvm_eco,synth_cells,25058
levanzo_mvm_eco,timed_endpoints,75072
levanzo_mvm_eco,wire_length_um,912997
mvm_partition,bench_half_end_ns,60357
mvm_partition,bench_half_latency_cycles,18971
mvm_partition,bench_half_start_ns,46299.5
mvm_partition,bench_idle_end_ns,35799.6
mvm_partition,bench_idle_start_ns,32827.4
mvm_partition,bench_lanes,14
mvm_partition,bench_latency_cycles,18971
mvm_partition,bench_power_end_ns,65253.6
mvm_partition,bench_power_start_ns,51196.1
mvm_partition,bench_row_groups,37
mvm_partition,cell_area_um2,4392.01
mvm_partition,core_area_um2,13865.5
mvm_partition,die_area_um2,14381.7
mvm_partition,excepted_endpoints,0
mvm_partition,exceptions,7
mvm_partition,hold_slack_ns,0.013335
mvm_partition,period_ns,0.7407
mvm_partition,power_mw,58.8591
mvm_partition,setup_slack_ns,0.014547
mvm_partition,synth_cells,26776
mvm_partition,timed_endpoints,26796
mvm_partition,wire_length_um,178130
