name,figure,value
umq,bench_insert_per_kcycle,1000
umq,bench_post_per_kcycle,1000
umq,bench_scan_hold,70
umq,bench_unflagged_latency,7
umq,cell_area_um2,5221.49
umq,core_area_um2,131011
umq,die_area_um2,131850
umq,excepted_endpoints,178
umq,exceptions,14
umq,hold_slack_ns,0.007237
umq,max_delays_ns,13
umq,period_ns,1
umq,power_mw,273.431
umq,setup_slack_ns,0.021888
umq,synth_cells,27774
umq,timed_endpoints,30394
umq,wire_length_um,554181
umq_bank,bench_insert_per_kcycle,1000
umq_bank,bench_post_per_kcycle,1000
umq_bank,bench_scan_hold,70
umq_bank,bench_unflagged_latency,7
umq_bank,cell_area_um2,4223.33
umq_bank,core_area_um2,12471.4
umq_bank,die_area_um2,13209.2
umq_bank,excepted_endpoints,0
umq_bank,exceptions,4
umq_bank,hold_slack_ns,0.005922
umq_bank,period_ns,1
umq_bank,power_mw,32.3337
umq_bank,setup_slack_ns,0.009787
umq_bank,synth_cells,28695
umq_bank,timed_endpoints,18564
umq_bank,wire_length_um,202286
umq_bank_eco,bench_insert_per_kcycle,1000
umq_bank_eco,bench_post_per_kcycle,1000
umq_bank_eco,bench_scan_hold,70
umq_bank_eco,bench_unflagged_latency,7
umq_bank_eco,cell_area_um2,4233.59
umq_bank_eco,core_area_um2,12471.4
umq_bank_eco,die_area_um2,13209.2
umq_bank_eco,eco_changed_cells_pct,0.28626
umq_bank_eco,excepted_endpoints,0
umq_bank_eco,exceptions,4
umq_bank_eco,hold_slack_ns,0.006185
umq_bank_eco,period_ns,1
umq_bank_eco,power_mw,32.3541
umq_bank_eco,setup_slack_ns,0.010573
umq_bank_eco,synth_cells,28965
umq_bank_eco,timed_endpoints,18580
umq_bank_eco,wire_length_um,203336
umq_eco,bench_insert_per_kcycle,1000
umq_eco,bench_post_per_kcycle,1000
umq_eco,bench_scan_hold,70
umq_eco,bench_unflagged_latency,7
umq_eco,cell_area_um2,5221.49
umq_eco,core_area_um2,131011
umq_eco,die_area_um2,131850
umq_eco,excepted_endpoints,178
umq_eco,exceptions,14
umq_eco,hold_slack_ns,0.007237
umq_eco,max_delays_ns,13
umq_eco,period_ns,1
umq_eco,power_mw,273.615
umq_eco,setup_slack_ns,0.006457
umq_eco,synth_cells,27774
umq_eco,timed_endpoints,30458
umq_eco,wire_length_um,554181
