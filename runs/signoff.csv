name,figure,value
ipf,bench_miss_to_prefetch_cycles,8
ipf,bench_misses_per_cycle,4
ipf,bench_prefetches_peak,4
ipf,bench_prefetches_per_cycle,0.479
ipf,bench_records_walked_per_cycle,0.64
ipf,bench_requests_per_cycle,0.608
ipf,bench_retires_per_cycle,4
ipf,cell_area_um2,17349.7
ipf,core_area_um2,47922
ipf,die_area_um2,49087.2
ipf,excepted_endpoints,8
ipf,exceptions,8
ipf,hold_slack_ns,0.001975
ipf,max_delays_ns,1
ipf,period_ns,1
ipf,power_mw,92.946
ipf,setup_slack_ns,0.064459
ipf,synth_cells,85532
ipf,timed_endpoints,99070
ipf,wire_length_um,1.13093e+06
