name,figure,value
atc_slice,bench_cycles,7623
atc_slice,bench_lookups_per_kcycle,3614
atc_slice,bench_window_end_ns,7455
atc_slice,bench_window_start_ns,3455
atc_slice,bench_workload_hit_pct,97
atc_slice,bench_workload_latency_max,55
atc_slice,cell_area_um2,4504.68
atc_slice,core_area_um2,13963.2
atc_slice,die_area_um2,14493.2
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.011895
atc_slice,period_ns,1
atc_slice,power_mw,48.2808
atc_slice,setup_slack_ns,0.019736
atc_slice,synth_cells,22651
atc_slice,timed_endpoints,25886
atc_slice,wire_length_um,229921
atc_tracker,bench_cycles,7623
atc_tracker,bench_lookups_per_kcycle,3614
atc_tracker,bench_window_end_ns,7455
atc_tracker,bench_window_start_ns,3455
atc_tracker,bench_workload_hit_pct,97
atc_tracker,bench_workload_latency_max,55
atc_tracker,cell_area_um2,3306.96
atc_tracker,core_area_um2,6665.98
atc_tracker,die_area_um2,7032.81
atc_tracker,excepted_endpoints,0
atc_tracker,exceptions,2
atc_tracker,hold_slack_ns,0.009893
atc_tracker,period_ns,1
atc_tracker,power_mw,14.0927
atc_tracker,setup_slack_ns,0.040805
atc_tracker,synth_cells,16771
atc_tracker,timed_endpoints,18000
atc_tracker,wire_length_um,120946
