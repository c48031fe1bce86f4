name,figure,value
imp_mapper,bench_cycles,12869
imp_mapper,bench_idle_end_ns,10138.4
imp_mapper,bench_idle_start_ns,726.4
imp_mapper,bench_in_blocks_lost,0
imp_mapper,bench_out_blocks_per_kcycle,3000
imp_mapper,bench_request_latency_cycles,8
imp_mapper,bench_window_end_ns,11659.4
imp_mapper,bench_window_start_ns,4129.8
imp_mapper,cell_area_um2,13346.4
imp_mapper,core_area_um2,25399.7
imp_mapper,die_area_um2,26834.1
imp_mapper,excepted_endpoints,4848
imp_mapper,exceptions,27
imp_mapper,hold_slack_ns,0.010162
imp_mapper,max_delays_ns,0.94
imp_mapper,period_ns,0.9412
imp_mapper,power_mw,103.664
imp_mapper,setup_slack_ns,0.03576
imp_mapper,synth_cells,83958
imp_mapper,timed_endpoints,95022
imp_mapper,wire_length_um,808118
imp_mapper_eco1,bench_cycles,12869
imp_mapper_eco1,bench_idle_end_ns,10138.4
imp_mapper_eco1,bench_idle_start_ns,726.4
imp_mapper_eco1,bench_in_blocks_lost,0
imp_mapper_eco1,bench_out_blocks_per_kcycle,3000
imp_mapper_eco1,bench_request_latency_cycles,8
imp_mapper_eco1,bench_window_end_ns,11659.4
imp_mapper_eco1,bench_window_start_ns,4129.8
imp_mapper_eco1,cell_area_um2,13400.4
imp_mapper_eco1,core_area_um2,25399.7
imp_mapper_eco1,die_area_um2,26834.1
imp_mapper_eco1,excepted_endpoints,4848
imp_mapper_eco1,exceptions,27
imp_mapper_eco1,hold_slack_ns,0.010162
imp_mapper_eco1,max_delays_ns,0.94
imp_mapper_eco1,period_ns,0.9412
imp_mapper_eco1,power_mw,103.677
imp_mapper_eco1,setup_slack_ns,0.03576
imp_mapper_eco1,synth_cells,83772
imp_mapper_eco1,timed_endpoints,95022
imp_mapper_eco1,wire_length_um,810021
imp_mapper_v2,bench_cycles,12885
imp_mapper_v2,bench_idle_end_ns,10138.4
imp_mapper_v2,bench_idle_start_ns,726.4
imp_mapper_v2,bench_in_blocks_lost,0
imp_mapper_v2,bench_out_blocks_per_kcycle,3000
imp_mapper_v2,bench_request_latency_cycles,8
imp_mapper_v2,bench_window_end_ns,11674.4
imp_mapper_v2,bench_window_start_ns,4144.8
imp_mapper_v2,cell_area_um2,13840.6
imp_mapper_v2,core_area_um2,25399.7
imp_mapper_v2,die_area_um2,26834.1
imp_mapper_v2,excepted_endpoints,5072
imp_mapper_v2,exceptions,27
imp_mapper_v2,hold_slack_ns,0.011743
imp_mapper_v2,max_delays_ns,0.94
imp_mapper_v2,period_ns,0.9412
imp_mapper_v2,power_mw,74.7032
imp_mapper_v2,setup_slack_ns,0.036594
imp_mapper_v2,synth_cells,81273
imp_mapper_v2,timed_endpoints,97819
imp_mapper_v2,wire_length_um,827033
