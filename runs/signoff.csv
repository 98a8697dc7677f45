name,figure,value
fls_part,bench_headers_per_cycle,8
fls_part,bench_level_loop_cycles,5
fls_part,bench_uncontended_latency_cycles,8
fls_part,bench_workload_from_ns,2088.7
fls_part,bench_workload_to_ns,4755.1
fls_part,cell_area_um2,3438.4
fls_part,core_area_um2,17360.7
fls_part,die_area_um2,17934.6
fls_part,excepted_endpoints,0
fls_part,exceptions,2
fls_part,hold_slack_ns,0.002841
fls_part,period_ns,1.111
fls_part,power_mw,41.6895
fls_part,setup_slack_ns,0.002171
fls_part,synth_cells,23876
fls_part,timed_endpoints,23873
fls_part,wire_length_um,189393
