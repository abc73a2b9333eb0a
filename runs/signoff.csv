name,figure,value
umq,bench_insert_per_kcycle,1000
umq,bench_post_per_kcycle,1000
umq,bench_scan_hold,70
umq,bench_unflagged_latency,7
umq,cell_area_um2,5198.91
umq,core_area_um2,131011
umq,die_area_um2,131850
umq,excepted_endpoints,178
umq,exceptions,14
umq,hold_slack_ns,0.008687
umq,max_delays_ns,13
umq,period_ns,1
umq,power_mw,273.537
umq,setup_slack_ns,0.018032
umq,synth_cells,27671
umq,timed_endpoints,30394
umq,wire_length_um,547063
umq_bank,bench_insert_per_kcycle,1000
umq_bank,bench_post_per_kcycle,1000
umq_bank,bench_scan_hold,70
umq_bank,bench_unflagged_latency,7
umq_bank,cell_area_um2,4293.56
umq_bank,core_area_um2,12471.4
umq_bank,die_area_um2,13209.2
umq_bank,excepted_endpoints,0
umq_bank,exceptions,4
umq_bank,hold_slack_ns,0.006275
umq_bank,period_ns,1
umq_bank,power_mw,32.346
umq_bank,setup_slack_ns,0.00828
umq_bank,synth_cells,28950
umq_bank,timed_endpoints,18572
umq_bank,wire_length_um,203250
umq_bank_eco,bench_insert_per_kcycle,1000
umq_bank_eco,bench_post_per_kcycle,1000
umq_bank_eco,bench_scan_hold,70
umq_bank_eco,bench_unflagged_latency,7
umq_bank_eco,cell_area_um2,4303.59
umq_bank_eco,core_area_um2,12471.4
umq_bank_eco,die_area_um2,13209.2
umq_bank_eco,eco_changed_cells_pct,0.322854
umq_bank_eco,excepted_endpoints,0
umq_bank_eco,exceptions,4
umq_bank_eco,hold_slack_ns,0.006072
umq_bank_eco,period_ns,1
umq_bank_eco,power_mw,32.3438
umq_bank_eco,setup_slack_ns,0.01093
umq_bank_eco,synth_cells,28741
umq_bank_eco,timed_endpoints,18588
umq_bank_eco,wire_length_um,204346
umq_eco,bench_insert_per_kcycle,1000
umq_eco,bench_post_per_kcycle,1000
umq_eco,bench_scan_hold,70
umq_eco,bench_unflagged_latency,7
umq_eco,cell_area_um2,5198.91
umq_eco,core_area_um2,131011
umq_eco,die_area_um2,131850
umq_eco,excepted_endpoints,178
umq_eco,exceptions,14
umq_eco,hold_slack_ns,0.008687
umq_eco,max_delays_ns,13
umq_eco,period_ns,1
umq_eco,power_mw,273.543
umq_eco,setup_slack_ns,0.017476
umq_eco,synth_cells,27671
umq_eco,timed_endpoints,30458
umq_eco,wire_length_um,547063
