name,figure,value
kcal,bench_accepted_sweeps_per_ms,50
kcal,bench_swap_cycles,1165
kcal,bench_workload_end_ns,257284
kcal,bench_workload_start_ns,27143
kcal,cell_area_um2,547610
kcal,core_area_um2,3.5418e+06
kcal,die_area_um2,3.68764e+06
kcal,excepted_endpoints,2036
kcal,exceptions,78
kcal,hold_slack_ns,0.15697
kcal,max_delays_ns,43.611
kcal,period_ns,11.111
kcal,power_mw,109.283
kcal,setup_slack_ns,1.06703
kcal,synth_cells,37230
kcal,timed_endpoints,60087
kcal,wire_length_um,2.91533e+06
