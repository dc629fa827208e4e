name,figure,value
atc_slice,bench_cycles,7623
atc_slice,bench_hits_per_kcycle_misses_0,1000
atc_slice,bench_hits_per_kcycle_misses_11,1000
atc_slice,bench_hits_per_kcycle_misses_12,800
atc_slice,bench_hits_per_kcycle_misses_13,600
atc_slice,bench_hits_per_kcycle_misses_14,400
atc_slice,bench_hits_per_kcycle_misses_15,200
atc_slice,bench_hits_per_kcycle_misses_4,1000
atc_slice,bench_hits_per_kcycle_misses_8,1000
atc_slice,bench_invalidation_all_contexts_cycles,21
atc_slice,bench_invalidation_all_contexts_walk_cycles,276
atc_slice,bench_invalidation_behind_flush_cycles,432
atc_slice,bench_invalidation_behind_walk_cycles,277
atc_slice,bench_invalidation_bound_cycles,21
atc_slice,bench_invalidation_global_page_cycles,21
atc_slice,bench_invalidation_page_cycles,21
atc_slice,bench_invalidation_range_cycles,276
atc_slice,bench_long_retire_expected_per_kcycle,55
atc_slice,bench_long_retire_hit_pct,59
atc_slice,bench_long_retire_latency_max,1999
atc_slice,bench_long_retire_lookups_per_kcycle,56
atc_slice,bench_lookups_per_kcycle,3614
atc_slice,bench_lookups_per_kcycle_random,2981
atc_slice,bench_random_hit_pct,97
atc_slice,bench_random_latency_max,76
atc_slice,bench_tl_rx_ready_low_max,1
atc_slice,bench_window_end_ns,7455
atc_slice,bench_window_start_ns,3455
atc_slice,bench_workload_hit_pct,97
atc_slice,bench_workload_latency_max,55
atc_slice,cell_area_um2,4342.62
atc_slice,core_area_um2,14484.8
atc_slice,die_area_um2,15027
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.008149
atc_slice,period_ns,1
atc_slice,power_mw,48.5949
atc_slice,setup_slack_ns,0.02213
atc_slice,synth_cells,22651
atc_slice,timed_endpoints,25898
atc_slice,wire_length_um,233010
atc_slice_b,bench_cycles,7623
atc_slice_b,bench_hits_per_kcycle_misses_0,1000
atc_slice_b,bench_hits_per_kcycle_misses_11,1000
atc_slice_b,bench_hits_per_kcycle_misses_12,800
atc_slice_b,bench_hits_per_kcycle_misses_13,600
atc_slice_b,bench_hits_per_kcycle_misses_14,400
atc_slice_b,bench_hits_per_kcycle_misses_15,200
atc_slice_b,bench_hits_per_kcycle_misses_4,1000
atc_slice_b,bench_hits_per_kcycle_misses_8,1000
atc_slice_b,bench_invalidation_all_contexts_cycles,21
atc_slice_b,bench_invalidation_all_contexts_walk_cycles,276
atc_slice_b,bench_invalidation_behind_flush_cycles,432
atc_slice_b,bench_invalidation_behind_walk_cycles,277
atc_slice_b,bench_invalidation_bound_cycles,21
atc_slice_b,bench_invalidation_global_page_cycles,21
atc_slice_b,bench_invalidation_page_cycles,21
atc_slice_b,bench_invalidation_range_cycles,276
atc_slice_b,bench_long_retire_expected_per_kcycle,55
atc_slice_b,bench_long_retire_hit_pct,59
atc_slice_b,bench_long_retire_latency_max,1999
atc_slice_b,bench_long_retire_lookups_per_kcycle,56
atc_slice_b,bench_lookups_per_kcycle,3614
atc_slice_b,bench_lookups_per_kcycle_random,2981
atc_slice_b,bench_random_hit_pct,97
atc_slice_b,bench_random_latency_max,76
atc_slice_b,bench_tl_rx_ready_low_max,1
atc_slice_b,bench_window_end_ns,7455
atc_slice_b,bench_window_start_ns,3455
atc_slice_b,bench_workload_hit_pct,97
atc_slice_b,bench_workload_latency_max,55
atc_slice_b,cell_area_um2,4342.62
atc_slice_b,core_area_um2,14484.8
atc_slice_b,die_area_um2,15027
atc_slice_b,excepted_endpoints,0
atc_slice_b,exceptions,2
atc_slice_b,hold_slack_ns,0.008149
atc_slice_b,period_ns,1
atc_slice_b,power_mw,48.5999
atc_slice_b,setup_slack_ns,0.022104
atc_slice_b,synth_cells,22695
atc_slice_b,timed_endpoints,25898
atc_slice_b,wire_length_um,233377
atc_top,bench_cycles,7623
atc_top,bench_hits_per_kcycle_misses_0,1000
atc_top,bench_hits_per_kcycle_misses_11,1000
atc_top,bench_hits_per_kcycle_misses_12,800
atc_top,bench_hits_per_kcycle_misses_13,600
atc_top,bench_hits_per_kcycle_misses_14,400
atc_top,bench_hits_per_kcycle_misses_15,200
atc_top,bench_hits_per_kcycle_misses_4,1000
atc_top,bench_hits_per_kcycle_misses_8,1000
atc_top,bench_invalidation_all_contexts_cycles,21
atc_top,bench_invalidation_all_contexts_walk_cycles,276
atc_top,bench_invalidation_behind_flush_cycles,432
atc_top,bench_invalidation_behind_walk_cycles,277
atc_top,bench_invalidation_bound_cycles,21
atc_top,bench_invalidation_global_page_cycles,21
atc_top,bench_invalidation_page_cycles,21
atc_top,bench_invalidation_range_cycles,276
atc_top,bench_long_retire_expected_per_kcycle,55
atc_top,bench_long_retire_hit_pct,59
atc_top,bench_long_retire_latency_max,1999
atc_top,bench_long_retire_lookups_per_kcycle,56
atc_top,bench_lookups_per_kcycle,3614
atc_top,bench_lookups_per_kcycle_random,2981
atc_top,bench_random_hit_pct,97
atc_top,bench_random_latency_max,76
atc_top,bench_tl_rx_ready_low_max,1
atc_top,bench_window_end_ns,7455
atc_top,bench_window_start_ns,3455
atc_top,bench_workload_hit_pct,97
atc_top,bench_workload_latency_max,55
atc_top,cell_area_um2,5605.72
atc_top,core_area_um2,84473.5
atc_top,die_area_um2,87187
atc_top,excepted_endpoints,5641
atc_top,exceptions,15
atc_top,hold_slack_ns,0.005005
atc_top,max_delays_ns,1
atc_top,period_ns,1
atc_top,power_mw,222.117
atc_top,setup_slack_ns,0.055972
atc_top,synth_cells,27525
atc_top,timed_endpoints,33071
atc_top,wire_length_um,439386
atc_top_b,bench_cycles,7623
atc_top_b,bench_hits_per_kcycle_misses_0,1000
atc_top_b,bench_hits_per_kcycle_misses_11,1000
atc_top_b,bench_hits_per_kcycle_misses_12,800
atc_top_b,bench_hits_per_kcycle_misses_13,600
atc_top_b,bench_hits_per_kcycle_misses_14,400
atc_top_b,bench_hits_per_kcycle_misses_15,200
atc_top_b,bench_hits_per_kcycle_misses_4,1000
atc_top_b,bench_hits_per_kcycle_misses_8,1000
atc_top_b,bench_invalidation_all_contexts_cycles,21
atc_top_b,bench_invalidation_all_contexts_walk_cycles,276
atc_top_b,bench_invalidation_behind_flush_cycles,432
atc_top_b,bench_invalidation_behind_walk_cycles,277
atc_top_b,bench_invalidation_bound_cycles,21
atc_top_b,bench_invalidation_global_page_cycles,21
atc_top_b,bench_invalidation_page_cycles,21
atc_top_b,bench_invalidation_range_cycles,276
atc_top_b,bench_long_retire_expected_per_kcycle,55
atc_top_b,bench_long_retire_hit_pct,59
atc_top_b,bench_long_retire_latency_max,1999
atc_top_b,bench_long_retire_lookups_per_kcycle,56
atc_top_b,bench_lookups_per_kcycle,3614
atc_top_b,bench_lookups_per_kcycle_random,2981
atc_top_b,bench_random_hit_pct,97
atc_top_b,bench_random_latency_max,76
atc_top_b,bench_tl_rx_ready_low_max,1
atc_top_b,bench_window_end_ns,7455
atc_top_b,bench_window_start_ns,3455
atc_top_b,bench_workload_hit_pct,97
atc_top_b,bench_workload_latency_max,55
atc_top_b,cell_area_um2,5605.72
atc_top_b,core_area_um2,84473.5
atc_top_b,die_area_um2,87187
atc_top_b,excepted_endpoints,5649
atc_top_b,exceptions,15
atc_top_b,hold_slack_ns,0.005335
atc_top_b,max_delays_ns,1
atc_top_b,period_ns,1
atc_top_b,power_mw,222.138
atc_top_b,setup_slack_ns,0.055964
atc_top_b,synth_cells,27540
atc_top_b,timed_endpoints,33075
atc_top_b,wire_length_um,440094
atc_tracker,bench_cycles,7623
atc_tracker,bench_hits_per_kcycle_misses_0,1000
atc_tracker,bench_hits_per_kcycle_misses_11,1000
atc_tracker,bench_hits_per_kcycle_misses_12,800
atc_tracker,bench_hits_per_kcycle_misses_13,600
atc_tracker,bench_hits_per_kcycle_misses_14,400
atc_tracker,bench_hits_per_kcycle_misses_15,200
atc_tracker,bench_hits_per_kcycle_misses_4,1000
atc_tracker,bench_hits_per_kcycle_misses_8,1000
atc_tracker,bench_invalidation_all_contexts_cycles,21
atc_tracker,bench_invalidation_all_contexts_walk_cycles,276
atc_tracker,bench_invalidation_behind_flush_cycles,432
atc_tracker,bench_invalidation_behind_walk_cycles,277
atc_tracker,bench_invalidation_bound_cycles,21
atc_tracker,bench_invalidation_global_page_cycles,21
atc_tracker,bench_invalidation_page_cycles,21
atc_tracker,bench_invalidation_range_cycles,276
atc_tracker,bench_long_retire_expected_per_kcycle,55
atc_tracker,bench_long_retire_hit_pct,59
atc_tracker,bench_long_retire_latency_max,1999
atc_tracker,bench_long_retire_lookups_per_kcycle,56
atc_tracker,bench_lookups_per_kcycle,3614
atc_tracker,bench_lookups_per_kcycle_random,2981
atc_tracker,bench_random_hit_pct,97
atc_tracker,bench_random_latency_max,76
atc_tracker,bench_tl_rx_ready_low_max,1
atc_tracker,bench_window_end_ns,7455
atc_tracker,bench_window_start_ns,3455
atc_tracker,bench_workload_hit_pct,97
atc_tracker,bench_workload_latency_max,55
atc_tracker,cell_area_um2,3214.18
atc_tracker,core_area_um2,7095.21
atc_tracker,die_area_um2,7473.94
atc_tracker,excepted_endpoints,0
atc_tracker,exceptions,2
atc_tracker,hold_slack_ns,0.01122
atc_tracker,period_ns,1
atc_tracker,power_mw,13.886
atc_tracker,setup_slack_ns,0.045389
atc_tracker,synth_cells,16771
atc_tracker,timed_endpoints,18008
atc_tracker,wire_length_um,109803
