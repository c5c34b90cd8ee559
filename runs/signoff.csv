name,figure,value
lfib,bench_activity_end_ns,29950
lfib,bench_activity_start_ns,26184
lfib,bench_latency_cycles,8
lfib,bench_lookups_per_cycle,2
lfib,bench_walk_cycles_per_group,3.311
lfib,bench_walk_idle_cycles_per_group,3.047
lfib,bench_walk_skew_cycles_per_group,384.5
lfib,cell_area_um2,5202.01
lfib,core_area_um2,46162.7
lfib,die_area_um2,48067.2
lfib,excepted_endpoints,0
lfib,exceptions,2
lfib,hold_slack_ns,0.005971
lfib,period_ns,0.943
lfib,power_mw,147.591
lfib,setup_slack_ns,0.065851
lfib,synth_cells,23924
lfib,timed_endpoints,33020
lfib,wire_length_um,608116
