name,figure,value
fls,bench_headers_per_cycle,8
fls,bench_level_loop_cycles,5
fls,bench_mc_split_16_4_headers_per_cycle,8
fls,bench_mc_split_16_6_headers_per_cycle,8
fls,bench_uncontended_latency_cycles,8
fls,bench_workload_from_ns,2088.7
fls,bench_workload_to_ns,4755.1
fls,cell_area_um2,7314.29
fls,core_area_um2,113818
fls,die_area_um2,115356
fls,excepted_endpoints,16027
fls,exceptions,28
fls,hold_slack_ns,0.006614
fls,max_delays_ns,7.611
fls,period_ns,1.111
fls,power_mw,215.72
fls,setup_slack_ns,0.005462
fls,synth_cells,44272
fls,timed_endpoints,67071
fls,wire_length_um,873263
fls_part,bench_headers_per_cycle,8
fls_part,bench_level_loop_cycles,5
fls_part,bench_uncontended_latency_cycles,8
fls_part,bench_workload_from_ns,2088.7
fls_part,bench_workload_to_ns,4755.1
fls_part,cell_area_um2,3646.74
fls_part,core_area_um2,17360.7
fls_part,die_area_um2,17934.6
fls_part,excepted_endpoints,0
fls_part,exceptions,2
fls_part,hold_slack_ns,0.001806
fls_part,period_ns,1.111
fls_part,power_mw,41.8619
fls_part,setup_slack_ns,0.004593
fls_part,synth_cells,24951
fls_part,timed_endpoints,23880
fls_part,wire_length_um,195385
