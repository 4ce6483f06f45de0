name,figure,value
kcal,bench_accepted_sweeps_per_ms,50
kcal,bench_swap_cycles,1165
kcal,bench_workload_end_ns,257284
kcal,bench_workload_start_ns,27143
kcal,cell_area_um2,519483
kcal,core_area_um2,3.5418e+06
kcal,die_area_um2,3.68764e+06
kcal,excepted_endpoints,2036
kcal,exceptions,78
kcal,hold_slack_ns,0.087906
kcal,max_delays_ns,43.611
kcal,period_ns,11.111
kcal,power_mw,154.88
kcal,setup_slack_ns,0.860242
kcal,synth_cells,37290
kcal,timed_endpoints,57409
kcal,wire_length_um,2.86782e+06
kcal_eco1,bench_accepted_sweeps_per_ms,50
kcal_eco1,bench_swap_cycles,1165
kcal_eco1,bench_workload_end_ns,257284
kcal_eco1,bench_workload_start_ns,27143
kcal_eco1,cell_area_um2,521095
kcal_eco1,core_area_um2,3.5418e+06
kcal_eco1,die_area_um2,3.68764e+06
kcal_eco1,excepted_endpoints,2036
kcal_eco1,exceptions,78
kcal_eco1,hold_slack_ns,0.087907
kcal_eco1,max_delays_ns,43.611
kcal_eco1,period_ns,11.111
kcal_eco1,power_mw,154.935
kcal_eco1,setup_slack_ns,0.859865
kcal_eco1,synth_cells,36868
kcal_eco1,timed_endpoints,57427
kcal_eco1,wire_length_um,2.89262e+06
