name,figure,value
l1i_slice,bench_admission_alternate_cycles_per_line,8.446
l1i_slice,bench_admission_falling_cycles_per_line,8.071
l1i_slice,bench_fetch_latency_cycles,5
l1i_slice,bench_fill_cycles_per_line,2
l1i_slice,cell_area_um2,1725.09
l1i_slice,core_area_um2,7410.65
l1i_slice,die_area_um2,7516.24
l1i_slice,excepted_endpoints,0
l1i_slice,exceptions,4
l1i_slice,hold_slack_ns,0.010132
l1i_slice,period_ns,1.25
l1i_slice,power_mw,20.0521
l1i_slice,setup_slack_ns,0.009281
l1i_slice,synth_cells,9254
l1i_slice,timed_endpoints,10486
l1i_slice,wire_length_um,95782.5
l1i_slice_eco,bench_admission_alternate_cycles_per_line,8.446
l1i_slice_eco,bench_admission_falling_cycles_per_line,8.071
l1i_slice_eco,bench_fetch_latency_cycles,5
l1i_slice_eco,bench_fill_cycles_per_line,2
l1i_slice_eco,cell_area_um2,1893.81
l1i_slice_eco,cells_moved_unresized,-321
l1i_slice_eco,core_area_um2,7410.65
l1i_slice_eco,die_area_um2,7516.24
l1i_slice_eco,excepted_endpoints,0
l1i_slice_eco,exceptions,4
l1i_slice_eco,hold_slack_ns,0.008598
l1i_slice_eco,period_ns,1.25
l1i_slice_eco,power_mw,20.0886
l1i_slice_eco,setup_slack_ns,0.006793
l1i_slice_eco,synth_cells,10091
l1i_slice_eco,timed_endpoints,10538
l1i_slice_eco,wire_length_um,112035
l1i_top,bench_admission_alternate_cycles_per_line,8.446
l1i_top,bench_admission_falling_cycles_per_line,8.071
l1i_top,bench_fetch_latency_cycles,5
l1i_top,bench_fill_cycles_per_line,2
l1i_top,cell_area_um2,12236.9
l1i_top,core_area_um2,120259
l1i_top,die_area_um2,120696
l1i_top,excepted_endpoints,902
l1i_top,exceptions,18
l1i_top,hold_slack_ns,0.005077
l1i_top,max_delays_ns,13.75
l1i_top,period_ns,1.25
l1i_top,power_mw,172.665
l1i_top,setup_slack_ns,0.005355
l1i_top,synth_cells,74535
l1i_top,timed_endpoints,59163
l1i_top,wire_length_um,1.26444e+06
