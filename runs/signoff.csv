name,figure,value
cervera_me,bench_candidate_cycles,63.77
cervera_me,bench_latency_cycles,89
cervera_me,bench_swap_both_stall_cycles,1834
cervera_me,bench_swap_stall_cycles,969
cervera_me,cell_area_um2,9058.07
cervera_me,core_area_um2,22904.3
cervera_me,die_area_um2,24257.3
cervera_me,excepted_endpoints,40
cervera_me,exceptions,8
cervera_me,hold_slack_ns,0.005474
cervera_me,max_delays_ns,0.74
cervera_me,period_ns,0.74
cervera_me,power_mw,109.9
cervera_me,setup_slack_ns,0.028363
cervera_me,synth_cells,49339
cervera_me,timed_endpoints,35176
cervera_me,wire_length_um,383057
cervera_me-eco1,bench_candidate_cycles,63.77
cervera_me-eco1,bench_latency_cycles,89
cervera_me-eco1,bench_swap_both_stall_cycles,1834
cervera_me-eco1,bench_swap_stall_cycles,969
cervera_me-eco1,cell_area_um2,9155.39
cervera_me-eco1,core_area_um2,22904.3
cervera_me-eco1,die_area_um2,24257.3
cervera_me-eco1,excepted_endpoints,40
cervera_me-eco1,exceptions,8
cervera_me-eco1,hold_slack_ns,0.006715
cervera_me-eco1,max_delays_ns,0.74
cervera_me-eco1,period_ns,0.74
cervera_me-eco1,power_mw,111.975
cervera_me-eco1,setup_slack_ns,0.024957
cervera_me-eco1,synth_cells,49256
cervera_me-eco1,timed_endpoints,34338
cervera_me-eco1,wire_length_um,390528
