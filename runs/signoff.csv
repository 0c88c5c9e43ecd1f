name,figure,value
uop_cache,bench_cycles,1870
uop_cache,bench_hit_latency_cycles,6
uop_cache,bench_hit_uops_per_cycle,8
uop_cache,bench_hit_window_end_ns,1942
uop_cache,bench_hit_window_start_ns,1265
uop_cache,bench_miss_insts_per_cycle,2
uop_cache,bench_same_bank_uops_per_cycle,4
uop_cache,bench_stall_uops_per_cycle,1.8
uop_cache,cell_area_um2,11831.1
uop_cache,core_area_um2,57937.7
uop_cache,die_area_um2,59008.9
uop_cache,excepted_endpoints,1259
uop_cache,exceptions,10
uop_cache,hold_slack_ns,0.005029
uop_cache,max_delays_ns,11.176
uop_cache,period_ns,1.176
uop_cache,power_mw,75.1325
uop_cache,setup_slack_ns,0.015079
uop_cache,synth_cells,55970
uop_cache,timed_endpoints,72352
uop_cache,wire_length_um,889982
uop_cache_eco_a,bench_cycles,1870
uop_cache_eco_a,bench_hit_latency_cycles,6
uop_cache_eco_a,bench_hit_uops_per_cycle,8
uop_cache_eco_a,bench_hit_window_end_ns,1942
uop_cache_eco_a,bench_hit_window_start_ns,1265
uop_cache_eco_a,bench_miss_insts_per_cycle,2
uop_cache_eco_a,bench_same_bank_uops_per_cycle,4
uop_cache_eco_a,bench_stall_uops_per_cycle,1.8
uop_cache_eco_a,cell_area_um2,11831.2
uop_cache_eco_a,core_area_um2,57937.7
uop_cache_eco_a,die_area_um2,59008.9
uop_cache_eco_a,eco_cells_added_moved,2
uop_cache_eco_a,excepted_endpoints,1259
uop_cache_eco_a,exceptions,10
uop_cache_eco_a,hold_slack_ns,0.005109
uop_cache_eco_a,max_delays_ns,11.176
uop_cache_eco_a,period_ns,1.176
uop_cache_eco_a,power_mw,75.1324
uop_cache_eco_a,setup_slack_ns,0.015169
uop_cache_eco_a,synth_cells,55853
uop_cache_eco_a,timed_endpoints,72352
uop_cache_eco_a,wire_length_um,889993
uop_cache_eco_ab,bench_bypass_hit_latency_cycles,6
uop_cache_eco_ab,bench_bypass_hit_uops_per_cycle,8
uop_cache_eco_ab,bench_cycles,3647
uop_cache_eco_ab,bench_hit_latency_cycles,6
uop_cache_eco_ab,bench_hit_uops_per_cycle,8
uop_cache_eco_ab,bench_hit_window_end_ns,1942
uop_cache_eco_ab,bench_hit_window_start_ns,1265
uop_cache_eco_ab,bench_miss_insts_per_cycle,2
uop_cache_eco_ab,bench_same_bank_uops_per_cycle,4
uop_cache_eco_ab,bench_stall_uops_per_cycle,1.8
uop_cache_eco_ab,cell_area_um2,11837.6
uop_cache_eco_ab,core_area_um2,57937.7
uop_cache_eco_ab,die_area_um2,59008.9
uop_cache_eco_ab,eco_cells_added_moved,80
uop_cache_eco_ab,excepted_endpoints,1259
uop_cache_eco_ab,exceptions,10
uop_cache_eco_ab,hold_slack_ns,0.00157
uop_cache_eco_ab,max_delays_ns,11.176
uop_cache_eco_ab,period_ns,1.176
uop_cache_eco_ab,power_mw,74.6798
uop_cache_eco_ab,setup_slack_ns,0.018026
uop_cache_eco_ab,synth_cells,55959
uop_cache_eco_ab,timed_endpoints,72362
uop_cache_eco_ab,wire_length_um,892428
