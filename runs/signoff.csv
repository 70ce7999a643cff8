name,figure,value
margao_vp,bench_flush_latency_cycles,3
margao_vp,bench_lookups_per_kcycle,1000
margao_vp,bench_prediction_latency_cycles,4
margao_vp,bench_updates_per_kcycle,1000
margao_vp,bench_validations_per_kcycle,2000
margao_vp,cell_area_um2,8443.35
margao_vp,core_area_um2,19069.2
margao_vp,die_area_um2,19683.2
margao_vp,excepted_endpoints,1132
margao_vp,exceptions,14
margao_vp,hold_slack_ns,0.007603
margao_vp,max_delays_ns,1.25
margao_vp,period_ns,1.25
margao_vp,power_mw,36.6548
margao_vp,setup_slack_ns,0.00585
margao_vp,synth_cells,45941
margao_vp,timed_endpoints,34968
margao_vp,wire_length_um,452187
margao_vp_900,bench_flush_latency_cycles,3
margao_vp_900,bench_lookups_per_kcycle,1000
margao_vp_900,bench_prediction_latency_cycles,4
margao_vp_900,bench_updates_per_kcycle,1000
margao_vp_900,bench_validations_per_kcycle,2000
margao_vp_900,cell_area_um2,8695.41
margao_vp_900,core_area_um2,19069.2
margao_vp_900,die_area_um2,19683.2
margao_vp_900,excepted_endpoints,1152
margao_vp_900,exceptions,14
margao_vp_900,hold_slack_ns,0.010995
margao_vp_900,max_delays_ns,1.111
margao_vp_900,period_ns,1.111
margao_vp_900,power_mw,42.3501
margao_vp_900,setup_slack_ns,0.009892
margao_vp_900,synth_cells,46840
margao_vp_900,timed_endpoints,36568
margao_vp_900,wire_length_um,461589
margao_vp_eco,bench_flush_latency_cycles,3
margao_vp_eco,bench_lookups_per_kcycle,1000
margao_vp_eco,bench_prediction_latency_cycles,4
margao_vp_eco,bench_updates_per_kcycle,1000
margao_vp_eco,bench_validations_per_kcycle,2000
margao_vp_eco,cell_area_um2,8486.29
margao_vp_eco,core_area_um2,19069.2
margao_vp_eco,die_area_um2,19683.2
margao_vp_eco,excepted_endpoints,1148
margao_vp_eco,exceptions,14
margao_vp_eco,hold_slack_ns,0.007626
margao_vp_eco,max_delays_ns,1.25
margao_vp_eco,period_ns,1.25
margao_vp_eco,power_mw,36.7181
margao_vp_eco,setup_slack_ns,0.006018
margao_vp_eco,synth_cells,46089
margao_vp_eco,timed_endpoints,35000
margao_vp_eco,wire_length_um,454718
margao_vp_metal,bench_flush_latency_cycles,3
margao_vp_metal,bench_lookups_per_kcycle,1000
margao_vp_metal,bench_prediction_latency_cycles,4
margao_vp_metal,bench_updates_per_kcycle,1000
margao_vp_metal,bench_validations_per_kcycle,2000
margao_vp_metal,cell_area_um2,8486.29
margao_vp_metal,core_area_um2,19069.2
margao_vp_metal,die_area_um2,19683.2
margao_vp_metal,excepted_endpoints,1152
margao_vp_metal,exceptions,14
margao_vp_metal,hold_slack_ns,0.008306
margao_vp_metal,max_delays_ns,1.25
margao_vp_metal,period_ns,1.25
margao_vp_metal,power_mw,36.7191
margao_vp_metal,setup_slack_ns,0.006021
margao_vp_metal,synth_cells,45712
margao_vp_metal,timed_endpoints,35004
margao_vp_metal,wire_length_um,455347
margao_vp_q24,bench_flush_latency_cycles,3
margao_vp_q24,bench_lookups_per_kcycle,1000
margao_vp_q24,bench_prediction_latency_cycles,4
margao_vp_q24,bench_updates_per_kcycle,1000
margao_vp_q24,bench_validations_per_kcycle,2000
margao_vp_q24,cell_area_um2,7113.1
margao_vp_q24,core_area_um2,16917.5
margao_vp_q24,die_area_um2,17496
margao_vp_q24,excepted_endpoints,1152
margao_vp_q24,exceptions,14
margao_vp_q24,hold_slack_ns,0.011385
margao_vp_q24,max_delays_ns,1.25
margao_vp_q24,period_ns,1.25
margao_vp_q24,power_mw,35.3433
margao_vp_q24,setup_slack_ns,0.024352
margao_vp_q24,synth_cells,39651
margao_vp_q24,timed_endpoints,29340
margao_vp_q24,wire_length_um,366451
