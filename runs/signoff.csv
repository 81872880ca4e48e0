name,figure,value
cervera_me,bench_candidate_cycles,63.77
cervera_me,bench_latency_cycles,89
cervera_me,bench_swap_both_stall_cycles,1834
cervera_me,bench_swap_stall_cycles,969
cervera_me,cell_area_um2,9154.87
cervera_me,core_area_um2,22904.3
cervera_me,die_area_um2,24257.3
cervera_me,excepted_endpoints,40
cervera_me,exceptions,8
cervera_me,hold_slack_ns,0.006716
cervera_me,max_delays_ns,0.74
cervera_me,period_ns,0.74
cervera_me,power_mw,112.96
cervera_me,setup_slack_ns,0.024957
cervera_me,synth_cells,49461
cervera_me,timed_endpoints,34338
cervera_me,wire_length_um,390403
