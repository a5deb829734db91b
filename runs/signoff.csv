name,figure,value
ipf,bench_miss_to_prefetch_cycles,8
ipf,bench_misses_per_cycle,4
ipf,bench_prefetches_peak,4
ipf,bench_prefetches_per_cycle,0.479
ipf,bench_records_walked_per_cycle,0.64
ipf,bench_requests_per_cycle,0.608
ipf,bench_retires_per_cycle,4
ipf,cell_area_um2,15396.2
ipf,core_area_um2,44789.8
ipf,die_area_um2,45916.5
ipf,die_aspect,1.5
ipf,excepted_endpoints,8
ipf,exceptions,8
ipf,hold_slack_ns,0.005576
ipf,logic_power_mw,23.5871
ipf,max_delays_ns,1
ipf,period_ns,1
ipf,power_mw,81.5156
ipf,setup_slack_ns,0.070735
ipf,synth_cells,71329
ipf,timed_endpoints,101320
ipf,wire_length_um,1.09154e+06
ipf_1100,bench_miss_to_prefetch_cycles,8
ipf_1100,bench_misses_per_cycle,4
ipf_1100,bench_prefetches_peak,4
ipf_1100,bench_prefetches_per_cycle,0.479
ipf_1100,bench_records_walked_per_cycle,0.64
ipf_1100,bench_requests_per_cycle,0.608
ipf_1100,bench_retires_per_cycle,4
ipf_1100,cell_area_um2,15396.2
ipf_1100,core_area_um2,44789.8
ipf_1100,die_area_um2,45916.5
ipf_1100,die_aspect,1.5
ipf_1100,excepted_endpoints,12
ipf_1100,exceptions,12
ipf_1100,hold_slack_ns,0.005576
ipf_1100,logic_power_mw,25.9059
ipf_1100,max_delays_ns,1.909
ipf_1100,period_ns,1
ipf_1100,power_mw,87.0369
ipf_1100,setup_slack_ns,0.003992
ipf_1100,synth_cells,71329
ipf_1100,timed_endpoints,151980
ipf_1100,wire_length_um,1.09154e+06
ipf_compact,bench_miss_to_prefetch_cycles,8
ipf_compact,bench_misses_per_cycle,4
ipf_compact,bench_prefetches_peak,4
ipf_compact,bench_prefetches_per_cycle,0.479
ipf_compact,bench_records_walked_per_cycle,0.64
ipf_compact,bench_requests_per_cycle,0.608
ipf_compact,bench_retires_per_cycle,4
ipf_compact,cell_area_um2,15476
ipf_compact,core_area_um2,38582.6
ipf_compact,die_area_um2,39628.9
ipf_compact,die_aspect,1.5
ipf_compact,excepted_endpoints,8
ipf_compact,exceptions,8
ipf_compact,hold_slack_ns,0.009207
ipf_compact,logic_power_mw,24.1894
ipf_compact,max_delays_ns,1
ipf_compact,period_ns,1
ipf_compact,power_mw,82.1196
ipf_compact,setup_slack_ns,0.078345
ipf_compact,synth_cells,71329
ipf_compact,timed_endpoints,101366
ipf_compact,wire_length_um,1.1023e+06
