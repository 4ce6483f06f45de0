name,figure,value
kcal,bench_accepted_sweeps_per_ms,50
kcal,bench_swap_cycles,1165
kcal,bench_workload_end_ns,257284
kcal,bench_workload_start_ns,27143
kcal,cell_area_um2,516527
kcal,core_area_um2,3.5418e+06
kcal,die_area_um2,3.68764e+06
kcal,excepted_endpoints,2036
kcal,exceptions,78
kcal,hold_slack_ns,0.03253
kcal,max_delays_ns,43.611
kcal,period_ns,11.111
kcal,power_mw,153.049
kcal,setup_slack_ns,0.338212
kcal,synth_cells,36868
kcal,timed_endpoints,57427
kcal,wire_length_um,2.81685e+06
kcal_eco2,bench_accepted_sweeps_per_ms,50
kcal_eco2,bench_swap_cycles,1165
kcal_eco2,bench_workload_end_ns,257284
kcal_eco2,bench_workload_start_ns,27143
kcal_eco2,cell_area_um2,516527
kcal_eco2,core_area_um2,3.5418e+06
kcal_eco2,die_area_um2,3.68764e+06
kcal_eco2,excepted_endpoints,2036
kcal_eco2,exceptions,78
kcal_eco2,hold_slack_ns,0.03253
kcal_eco2,max_delays_ns,43.611
kcal_eco2,period_ns,11.111
kcal_eco2,power_mw,152.969
kcal_eco2,setup_slack_ns,0.338177
kcal_eco2,synth_cells,37819
kcal_eco2,timed_endpoints,57433
kcal_eco2,wire_length_um,2.82237e+06
