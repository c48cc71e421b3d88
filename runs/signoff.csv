name,figure,value
xtc_tile,bench_coefficient_error_max,5
xtc_tile,bench_latency_cycles,9
xtc_tile,bench_mailbox_busy_hclk,10
xtc_tile,bench_race_aborted,10
xtc_tile,bench_race_done,2
xtc_tile,bench_residual_mean,0.231
xtc_tile,bench_residual_power,264.9
xtc_tile,bench_residual_power_start,112310
xtc_tile,bench_samples_per_cycle,8
xtc_tile,bench_workload_end_ns,3611
xtc_tile,bench_workload_start_ns,1611
xtc_tile,cell_area_um2,2142.4
xtc_tile,core_area_um2,3401.22
xtc_tile,die_area_um2,3657.83
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,2
xtc_tile,hold_slack_ns,0.009603
xtc_tile,period_ns,1
xtc_tile,power_mw,7.89804
xtc_tile,setup_slack_ns,0.057551
xtc_tile,synth_cells,13352
xtc_tile,timed_endpoints,6114
xtc_tile,wire_length_um,91033.7
