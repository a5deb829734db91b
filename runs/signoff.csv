name,figure,value
ipf,bench_miss_to_prefetch_cycles,8
ipf,bench_misses_per_cycle,4
ipf,bench_prefetches_peak,4
ipf,bench_prefetches_per_cycle,0.479
ipf,bench_records_walked_per_cycle,0.64
ipf,bench_requests_per_cycle,0.608
ipf,bench_retires_per_cycle,4
ipf,cell_area_um2,15431.1
ipf,core_area_um2,44789.8
ipf,die_area_um2,45916.5
ipf,die_aspect,1.5
ipf,excepted_endpoints,8
ipf,exceptions,8
ipf,hold_slack_ns,0.005637
ipf,logic_power_mw,24.2903
ipf,max_delays_ns,1
ipf,period_ns,1
ipf,power_mw,82.2161
ipf,setup_slack_ns,0.056958
ipf,synth_cells,71520
ipf,timed_endpoints,101248
ipf,wire_length_um,1.11386e+06
ipf_1100,bench_miss_to_prefetch_cycles,8
ipf_1100,bench_misses_per_cycle,4
ipf_1100,bench_prefetches_peak,4
ipf_1100,bench_prefetches_per_cycle,0.479
ipf_1100,bench_records_walked_per_cycle,0.64
ipf_1100,bench_requests_per_cycle,0.608
ipf_1100,bench_retires_per_cycle,4
ipf_1100,cell_area_um2,15431.1
ipf_1100,core_area_um2,44789.8
ipf_1100,die_area_um2,45916.5
ipf_1100,die_aspect,1.5
ipf_1100,excepted_endpoints,12
ipf_1100,exceptions,12
ipf_1100,hold_slack_ns,0.005637
ipf_1100,logic_power_mw,26.6803
ipf_1100,max_delays_ns,1.909
ipf_1100,period_ns,1
ipf_1100,power_mw,87.8083
ipf_1100,setup_slack_ns,0.005562
ipf_1100,synth_cells,71520
ipf_1100,timed_endpoints,151872
ipf_1100,wire_length_um,1.11386e+06
ipf_compact,bench_miss_to_prefetch_cycles,8
ipf_compact,bench_misses_per_cycle,4
ipf_compact,bench_prefetches_peak,4
ipf_compact,bench_prefetches_per_cycle,0.479
ipf_compact,bench_records_walked_per_cycle,0.64
ipf_compact,bench_requests_per_cycle,0.608
ipf_compact,bench_retires_per_cycle,4
ipf_compact,cell_area_um2,15350.3
ipf_compact,core_area_um2,38582.6
ipf_compact,die_area_um2,39628.9
ipf_compact,die_aspect,1.5
ipf_compact,excepted_endpoints,8
ipf_compact,exceptions,8
ipf_compact,hold_slack_ns,0.008889
ipf_compact,logic_power_mw,23.888
ipf_compact,max_delays_ns,1
ipf_compact,period_ns,1
ipf_compact,power_mw,81.8119
ipf_compact,setup_slack_ns,0.064636
ipf_compact,synth_cells,71520
ipf_compact,timed_endpoints,101124
ipf_compact,wire_length_um,1.08816e+06
