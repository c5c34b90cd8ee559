name,figure,value
lfib,bench_activity_end_ns,29950
lfib,bench_activity_start_ns,26184
lfib,bench_latency_cycles,8
lfib,bench_lookups_per_cycle,2
lfib,bench_walk_cycles_per_group,3.311
lfib,bench_walk_idle_cycles_per_group,3.047
lfib,bench_walk_read_gap_cycles,3
lfib,bench_walk_skew_cycles_per_group,384.5
lfib,cell_area_um2,4991.74
lfib,core_area_um2,46162.7
lfib,die_area_um2,48067.2
lfib,excepted_endpoints,0
lfib,exceptions,2
lfib,hold_slack_ns,0.005565
lfib,period_ns,0.943
lfib,power_mw,128.857
lfib,setup_slack_ns,0.059389
lfib,synth_cells,23656
lfib,timed_endpoints,32562
lfib,wire_length_um,662214
lfib_1120,bench_activity_end_ns,28364
lfib_1120,bench_activity_start_ns,24797
lfib_1120,bench_latency_cycles,8
lfib_1120,bench_lookups_per_cycle,2
lfib_1120,bench_walk_cycles_per_group,3.311
lfib_1120,bench_walk_idle_cycles_per_group,3.047
lfib_1120,bench_walk_read_gap_cycles,3
lfib_1120,bench_walk_skew_cycles_per_group,384.5
lfib_1120,cell_area_um2,4991.74
lfib_1120,core_area_um2,46162.7
lfib_1120,die_area_um2,48067.2
lfib_1120,excepted_endpoints,0
lfib_1120,exceptions,2
lfib_1120,hold_slack_ns,0.005565
lfib_1120,period_ns,0.893
lfib_1120,power_mw,136.196
lfib_1120,setup_slack_ns,0.034189
lfib_1120,synth_cells,23656
lfib_1120,timed_endpoints,32562
lfib_1120,wire_length_um,662214
lfib_revert,bench_activity_end_ns,33836
lfib_revert,bench_activity_start_ns,30050
lfib_revert,bench_latency_cycles,8
lfib_revert,bench_lookups_per_cycle,2
lfib_revert,bench_revert_walk_cycles_per_group,3.309
lfib_revert,bench_walk_cycles_per_group,3.33
lfib_revert,bench_walk_idle_cycles_per_group,3.047
lfib_revert,bench_walk_skew_cycles_per_group,384.5
lfib_revert,cell_area_um2,5473.01
lfib_revert,core_area_um2,46162.7
lfib_revert,die_area_um2,48067.2
lfib_revert,excepted_endpoints,0
lfib_revert,exceptions,2
lfib_revert,hold_slack_ns,0.003852
lfib_revert,period_ns,0.943
lfib_revert,power_mw,131.025
lfib_revert,setup_slack_ns,0.053371
lfib_revert,synth_cells,25961
lfib_revert,timed_endpoints,38530
lfib_revert,wire_length_um,669545
lfib_revert_1120,bench_activity_end_ns,32044
lfib_revert_1120,bench_activity_start_ns,28459
lfib_revert_1120,bench_latency_cycles,8
lfib_revert_1120,bench_lookups_per_cycle,2
lfib_revert_1120,bench_revert_walk_cycles_per_group,3.309
lfib_revert_1120,bench_walk_cycles_per_group,3.33
lfib_revert_1120,bench_walk_idle_cycles_per_group,3.047
lfib_revert_1120,bench_walk_skew_cycles_per_group,384.5
lfib_revert_1120,cell_area_um2,5473.01
lfib_revert_1120,core_area_um2,46162.7
lfib_revert_1120,die_area_um2,48067.2
lfib_revert_1120,excepted_endpoints,0
lfib_revert_1120,exceptions,2
lfib_revert_1120,hold_slack_ns,0.003852
lfib_revert_1120,period_ns,0.893
lfib_revert_1120,power_mw,138.489
lfib_revert_1120,setup_slack_ns,0.021103
lfib_revert_1120,synth_cells,25961
lfib_revert_1120,timed_endpoints,38530
lfib_revert_1120,wire_length_um,669545
