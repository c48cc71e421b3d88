name,figure,value
xtc_tile,bench_busy_clear_read,17
xtc_tile,bench_coefficient_error_max,7
xtc_tile,bench_fabric_race_dropped,0
xtc_tile,bench_fabric_race_landed,18
xtc_tile,bench_fabric_race_slow_dropped,2
xtc_tile,bench_fabric_race_slow_landed,4
xtc_tile,bench_frozen_outputs,970
xtc_tile,bench_latency_cycles,9
xtc_tile,bench_mailbox_busy_hclk,9
xtc_tile,bench_minimum_aborted,8
xtc_tile,bench_race_aborted,10
xtc_tile,bench_race_done,2
xtc_tile,bench_read_load_hclk,4
xtc_tile,bench_read_race_aborted,3
xtc_tile,bench_read_race_done,10
xtc_tile,bench_reset_edge_dropped,2
xtc_tile,bench_reset_edge_landed,2
xtc_tile,bench_reset_fall_edge,7
xtc_tile,bench_residual_mean,0.086
xtc_tile,bench_residual_power,259.1
xtc_tile,bench_residual_power_start,114063
xtc_tile,bench_samples_per_cycle,8
xtc_tile,bench_test_mode_outputs,199
xtc_tile,bench_wait_race_aborted,2
xtc_tile,bench_wait_race_busy,2
xtc_tile,bench_wait_race_refused,2
xtc_tile,bench_workload_end_ns,3303
xtc_tile,bench_workload_start_ns,1303
xtc_tile,cell_area_um2,2153.93
xtc_tile,core_area_um2,3401.22
xtc_tile,die_area_um2,3657.83
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,2
xtc_tile,hold_slack_ns,0.006572
xtc_tile,period_ns,1
xtc_tile,power_mw,7.10492
xtc_tile,setup_slack_ns,0.107991
xtc_tile,synth_cells,13360
xtc_tile,timed_endpoints,6170
xtc_tile,wire_length_um,84481.9
xtc_tile_1100,bench_busy_clear_read,17
xtc_tile_1100,bench_coefficient_error_max,7
xtc_tile_1100,bench_fabric_race_dropped,0
xtc_tile_1100,bench_fabric_race_landed,18
xtc_tile_1100,bench_fabric_race_slow_dropped,2
xtc_tile_1100,bench_fabric_race_slow_landed,4
xtc_tile_1100,bench_frozen_outputs,970
xtc_tile_1100,bench_latency_cycles,9
xtc_tile_1100,bench_mailbox_busy_hclk,9
xtc_tile_1100,bench_minimum_aborted,8
xtc_tile_1100,bench_race_aborted,10
xtc_tile_1100,bench_race_done,2
xtc_tile_1100,bench_read_load_hclk,4
xtc_tile_1100,bench_read_race_aborted,3
xtc_tile_1100,bench_read_race_done,10
xtc_tile_1100,bench_reset_edge_dropped,2
xtc_tile_1100,bench_reset_edge_landed,2
xtc_tile_1100,bench_reset_fall_edge,7
xtc_tile_1100,bench_residual_mean,0.086
xtc_tile_1100,bench_residual_power,259.1
xtc_tile_1100,bench_residual_power_start,114063
xtc_tile_1100,bench_samples_per_cycle,8
xtc_tile_1100,bench_test_mode_outputs,199
xtc_tile_1100,bench_wait_race_aborted,2
xtc_tile_1100,bench_wait_race_busy,2
xtc_tile_1100,bench_wait_race_refused,2
xtc_tile_1100,bench_workload_end_ns,3303
xtc_tile_1100,bench_workload_start_ns,1303
xtc_tile_1100,cell_area_um2,2153.93
xtc_tile_1100,core_area_um2,3401.22
xtc_tile_1100,die_area_um2,3657.83
xtc_tile_1100,excepted_endpoints,0
xtc_tile_1100,exceptions,2
xtc_tile_1100,hold_slack_ns,0.006572
xtc_tile_1100,period_ns,0.909
xtc_tile_1100,power_mw,7.71162
xtc_tile_1100,setup_slack_ns,0.016991
xtc_tile_1100,synth_cells,13360
xtc_tile_1100,timed_endpoints,6170
xtc_tile_1100,wire_length_um,84481.9
xtc_tile_wide,bench_busy_clear_read,17
xtc_tile_wide,bench_coefficient_error_max,7
xtc_tile_wide,bench_fabric_race_dropped,0
xtc_tile_wide,bench_fabric_race_landed,18
xtc_tile_wide,bench_fabric_race_slow_dropped,2
xtc_tile_wide,bench_fabric_race_slow_landed,4
xtc_tile_wide,bench_frozen_outputs,970
xtc_tile_wide,bench_latency_cycles,9
xtc_tile_wide,bench_mailbox_busy_hclk,9
xtc_tile_wide,bench_minimum_aborted,8
xtc_tile_wide,bench_race_aborted,10
xtc_tile_wide,bench_race_done,2
xtc_tile_wide,bench_read_load_hclk,4
xtc_tile_wide,bench_read_race_aborted,3
xtc_tile_wide,bench_read_race_done,10
xtc_tile_wide,bench_reset_edge_dropped,2
xtc_tile_wide,bench_reset_edge_landed,2
xtc_tile_wide,bench_reset_fall_edge,7
xtc_tile_wide,bench_residual_mean,0.086
xtc_tile_wide,bench_residual_power,259.1
xtc_tile_wide,bench_residual_power_start,114063
xtc_tile_wide,bench_samples_per_cycle,8
xtc_tile_wide,bench_test_mode_outputs,199
xtc_tile_wide,bench_wait_race_aborted,2
xtc_tile_wide,bench_wait_race_busy,2
xtc_tile_wide,bench_wait_race_refused,2
xtc_tile_wide,bench_workload_end_ns,3303
xtc_tile_wide,bench_workload_start_ns,1303
xtc_tile_wide,cell_area_um2,2175.6
xtc_tile_wide,core_area_um2,3390.96
xtc_tile_wide,die_area_um2,3650.37
xtc_tile_wide,excepted_endpoints,0
xtc_tile_wide,exceptions,2
xtc_tile_wide,hold_slack_ns,0.007677
xtc_tile_wide,period_ns,1
xtc_tile_wide,power_mw,7.20065
xtc_tile_wide,setup_slack_ns,0.015182
xtc_tile_wide,synth_cells,13360
xtc_tile_wide,timed_endpoints,6170
xtc_tile_wide,wire_length_um,94735.3
xtc_top,bench_busy_clear_read,17
xtc_top,bench_coefficient_error_max,7
xtc_top,bench_fabric_race_dropped,0
xtc_top,bench_fabric_race_landed,18
xtc_top,bench_fabric_race_slow_dropped,2
xtc_top,bench_fabric_race_slow_landed,4
xtc_top,bench_frozen_outputs,970
xtc_top,bench_latency_cycles,9
xtc_top,bench_mailbox_busy_hclk,9
xtc_top,bench_minimum_aborted,8
xtc_top,bench_race_aborted,10
xtc_top,bench_race_done,2
xtc_top,bench_read_load_hclk,4
xtc_top,bench_read_race_aborted,3
xtc_top,bench_read_race_done,10
xtc_top,bench_reset_edge_dropped,2
xtc_top,bench_reset_edge_landed,2
xtc_top,bench_reset_fall_edge,7
xtc_top,bench_residual_mean,0.086
xtc_top,bench_residual_power,259.1
xtc_top,bench_residual_power_start,114063
xtc_top,bench_samples_per_cycle,8
xtc_top,bench_test_mode_outputs,199
xtc_top,bench_wait_race_aborted,2
xtc_top,bench_wait_race_busy,2
xtc_top,bench_wait_race_refused,2
xtc_top,bench_workload_end_ns,3303
xtc_top,bench_workload_start_ns,1303
xtc_top,cell_area_um2,2522.98
xtc_top,core_area_um2,72433.4
xtc_top,die_area_um2,74303.4
xtc_top,excepted_endpoints,256
xtc_top,exceptions,8
xtc_top,hold_slack_ns,0.011142
xtc_top,latency_spread_cycles,0
xtc_top,max_delays_ns,1
xtc_top,period_ns,1
xtc_top,power_mw,126.449
xtc_top,setup_slack_ns,0.100149
xtc_top,synth_cells,6852
xtc_top,timed_endpoints,12074
xtc_top,wire_length_um,321308
xtc_top_1100,bench_busy_clear_read,17
xtc_top_1100,bench_coefficient_error_max,7
xtc_top_1100,bench_fabric_race_dropped,0
xtc_top_1100,bench_fabric_race_landed,18
xtc_top_1100,bench_fabric_race_slow_dropped,2
xtc_top_1100,bench_fabric_race_slow_landed,4
xtc_top_1100,bench_frozen_outputs,970
xtc_top_1100,bench_latency_cycles,9
xtc_top_1100,bench_mailbox_busy_hclk,9
xtc_top_1100,bench_minimum_aborted,8
xtc_top_1100,bench_race_aborted,10
xtc_top_1100,bench_race_done,2
xtc_top_1100,bench_read_load_hclk,4
xtc_top_1100,bench_read_race_aborted,3
xtc_top_1100,bench_read_race_done,10
xtc_top_1100,bench_reset_edge_dropped,2
xtc_top_1100,bench_reset_edge_landed,2
xtc_top_1100,bench_reset_fall_edge,7
xtc_top_1100,bench_residual_mean,0.086
xtc_top_1100,bench_residual_power,259.1
xtc_top_1100,bench_residual_power_start,114063
xtc_top_1100,bench_samples_per_cycle,8
xtc_top_1100,bench_test_mode_outputs,199
xtc_top_1100,bench_wait_race_aborted,2
xtc_top_1100,bench_wait_race_busy,2
xtc_top_1100,bench_wait_race_refused,2
xtc_top_1100,bench_workload_end_ns,3303
xtc_top_1100,bench_workload_start_ns,1303
xtc_top_1100,cell_area_um2,2522.98
xtc_top_1100,core_area_um2,72433.4
xtc_top_1100,die_area_um2,74303.4
xtc_top_1100,excepted_endpoints,256
xtc_top_1100,exceptions,8
xtc_top_1100,hold_slack_ns,0.011142
xtc_top_1100,latency_spread_cycles,0
xtc_top_1100,max_delays_ns,0.909
xtc_top_1100,period_ns,0.909
xtc_top_1100,power_mw,137.364
xtc_top_1100,setup_slack_ns,0.009149
xtc_top_1100,synth_cells,6852
xtc_top_1100,timed_endpoints,12074
xtc_top_1100,wire_length_um,321308
xtc_top_eco,bench_busy_clear_read,17
xtc_top_eco,bench_coefficient_error_max,7
xtc_top_eco,bench_fabric_race_dropped,0
xtc_top_eco,bench_fabric_race_landed,18
xtc_top_eco,bench_fabric_race_slow_dropped,2
xtc_top_eco,bench_fabric_race_slow_landed,4
xtc_top_eco,bench_frozen_outputs,970
xtc_top_eco,bench_latency_cycles,9
xtc_top_eco,bench_mailbox_busy_hclk,9
xtc_top_eco,bench_minimum_aborted,8
xtc_top_eco,bench_race_aborted,10
xtc_top_eco,bench_race_done,2
xtc_top_eco,bench_read_load_hclk,4
xtc_top_eco,bench_read_race_aborted,3
xtc_top_eco,bench_read_race_done,10
xtc_top_eco,bench_reset_edge_dropped,2
xtc_top_eco,bench_reset_edge_landed,2
xtc_top_eco,bench_reset_fall_edge,7
xtc_top_eco,bench_residual_mean,0.086
xtc_top_eco,bench_residual_power,259.1
xtc_top_eco,bench_residual_power_start,114063
xtc_top_eco,bench_samples_per_cycle,8
xtc_top_eco,bench_test_mode_outputs,199
xtc_top_eco,bench_wait_race_aborted,2
xtc_top_eco,bench_wait_race_busy,2
xtc_top_eco,bench_wait_race_refused,2
xtc_top_eco,bench_workload_end_ns,3303
xtc_top_eco,bench_workload_start_ns,1303
xtc_top_eco,cell_area_um2,2389.28
xtc_top_eco,core_area_um2,72433.4
xtc_top_eco,die_area_um2,74303.4
xtc_top_eco,excepted_endpoints,256
xtc_top_eco,exceptions,8
xtc_top_eco,hold_slack_ns,0.010381
xtc_top_eco,latency_spread_cycles,0
xtc_top_eco,max_delays_ns,1
xtc_top_eco,period_ns,1
xtc_top_eco,power_mw,142.645
xtc_top_eco,setup_slack_ns,0.034898
xtc_top_eco,synth_cells,6543
xtc_top_eco,timed_endpoints,11946
xtc_top_eco,wire_length_um,306275
xtc_top_wide,bench_busy_clear_read,17
xtc_top_wide,bench_coefficient_error_max,7
xtc_top_wide,bench_fabric_race_dropped,0
xtc_top_wide,bench_fabric_race_landed,18
xtc_top_wide,bench_fabric_race_slow_dropped,2
xtc_top_wide,bench_fabric_race_slow_landed,4
xtc_top_wide,bench_frozen_outputs,970
xtc_top_wide,bench_latency_cycles,9
xtc_top_wide,bench_mailbox_busy_hclk,9
xtc_top_wide,bench_minimum_aborted,8
xtc_top_wide,bench_race_aborted,10
xtc_top_wide,bench_race_done,2
xtc_top_wide,bench_read_load_hclk,4
xtc_top_wide,bench_read_race_aborted,3
xtc_top_wide,bench_read_race_done,10
xtc_top_wide,bench_reset_edge_dropped,2
xtc_top_wide,bench_reset_edge_landed,2
xtc_top_wide,bench_reset_fall_edge,7
xtc_top_wide,bench_residual_mean,0.086
xtc_top_wide,bench_residual_power,259.1
xtc_top_wide,bench_residual_power_start,114063
xtc_top_wide,bench_samples_per_cycle,8
xtc_top_wide,bench_test_mode_outputs,199
xtc_top_wide,bench_wait_race_aborted,2
xtc_top_wide,bench_wait_race_busy,2
xtc_top_wide,bench_wait_race_refused,2
xtc_top_wide,bench_workload_end_ns,3303
xtc_top_wide,bench_workload_start_ns,1303
xtc_top_wide,cell_area_um2,2513.53
xtc_top_wide,core_area_um2,72417.6
xtc_top_wide,die_area_um2,74367.8
xtc_top_wide,excepted_endpoints,256
xtc_top_wide,exceptions,8
xtc_top_wide,hold_slack_ns,0.010522
xtc_top_wide,latency_spread_cycles,0
xtc_top_wide,max_delays_ns,1
xtc_top_wide,period_ns,1
xtc_top_wide,power_mw,127.935
xtc_top_wide,setup_slack_ns,0.017796
xtc_top_wide,synth_cells,6819
xtc_top_wide,timed_endpoints,12074
xtc_top_wide,wire_length_um,293403
