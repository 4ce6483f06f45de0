name,figure,value
kcal,bench_accepted_sweeps_per_ms,50
kcal,bench_swap_cycles,1165
kcal,bench_workload_end_ns,257284
kcal,bench_workload_start_ns,27143
kcal,cell_area_um2,542425
kcal,core_area_um2,3.5418e+06
kcal,die_area_um2,3.68764e+06
kcal,excepted_endpoints,2032
kcal,exceptions,78
kcal,hold_slack_ns,0.092064
kcal,max_delays_ns,43.611
kcal,period_ns,11.111
kcal,power_mw,109.7
kcal,setup_slack_ns,0.85764
kcal,synth_cells,36896
kcal,timed_endpoints,60339
kcal,wire_length_um,2.9432e+06
