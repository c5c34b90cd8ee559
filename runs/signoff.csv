name,figure,value
lfib,bench_activity_end_ns,29950
lfib,bench_activity_start_ns,26184
lfib,bench_latency_cycles,8
lfib,bench_lookups_per_cycle,2
lfib,bench_walk_cycles_per_group,3.311
lfib,bench_walk_idle_cycles_per_group,3.047
lfib,bench_walk_skew_cycles_per_group,384.5
lfib,cell_area_um2,5205.79
lfib,core_area_um2,45269.3
lfib,die_area_um2,47152.4
lfib,excepted_endpoints,0
lfib,exceptions,2
lfib,hold_slack_ns,0.00194
lfib,period_ns,0.943
lfib,power_mw,147.479
lfib,setup_slack_ns,0.030226
lfib,synth_cells,23924
lfib,timed_endpoints,33018
lfib,wire_length_um,611977
