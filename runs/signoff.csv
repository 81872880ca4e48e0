name,figure,value
cervera_me,bench_candidate_cycles,63.77
cervera_me,bench_latency_cycles,89
cervera_me,bench_swap_both_stall_cycles,1834
cervera_me,bench_swap_stall_cycles,969
cervera_me,cell_area_um2,9061.03
cervera_me,core_area_um2,22904.3
cervera_me,die_area_um2,24257.3
cervera_me,excepted_endpoints,40
cervera_me,exceptions,8
cervera_me,hold_slack_ns,0.004241
cervera_me,max_delays_ns,0.74
cervera_me,period_ns,0.74
cervera_me,power_mw,110.053
cervera_me,setup_slack_ns,0.028813
cervera_me,synth_cells,49598
cervera_me,timed_endpoints,35190
cervera_me,wire_length_um,382444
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
cervera_me_l8,bench_candidate_cycles,119.77
cervera_me_l8,bench_latency_cycles,145
cervera_me_l8,bench_swap_both_stall_cycles,1890
cervera_me_l8,bench_swap_stall_cycles,1025
cervera_me_l8,cell_area_um2,6229.41
cervera_me_l8,core_area_um2,18351.8
cervera_me_l8,die_area_um2,19564.9
cervera_me_l8,excepted_endpoints,40
cervera_me_l8,exceptions,8
cervera_me_l8,hold_slack_ns,0.005843
cervera_me_l8,max_delays_ns,0.74
cervera_me_l8,period_ns,0.74
cervera_me_l8,power_mw,100.416
cervera_me_l8,setup_slack_ns,0.030973
cervera_me_l8,synth_cells,31779
cervera_me_l8,timed_endpoints,27492
cervera_me_l8,wire_length_um,306462
