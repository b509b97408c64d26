name,figure,value
kloof_kvp,bench_checks_per_kcycle,4687.5
kloof_kvp,bench_cycles,8000
kloof_kvp,bench_latency_cycles,10
kloof_kvp,cell_area_um2,10192.2
kloof_kvp,core_area_um2,49854.8
kloof_kvp,die_area_um2,50340.2
kloof_kvp,excepted_endpoints,4476
kloof_kvp,exceptions,20
kloof_kvp,hold_slack_ns,0.011338
kloof_kvp,max_delays_ns,14.7407
kloof_kvp,period_ns,0.7407
kloof_kvp,power_mw,192.946
kloof_kvp,setup_slack_ns,0.059707
kloof_kvp,synth_cells,47857
kloof_kvp,timed_endpoints,68958
kloof_kvp,wire_length_um,683317
kloof_kvp_eco,bench_checks_per_kcycle,4687.5
kloof_kvp_eco,bench_cycles,8000
kloof_kvp_eco,bench_latency_cycles,10
kloof_kvp_eco,cell_area_um2,10192.2
kloof_kvp_eco,core_area_um2,49854.8
kloof_kvp_eco,die_area_um2,50340.2
kloof_kvp_eco,excepted_endpoints,4476
kloof_kvp_eco,exceptions,20
kloof_kvp_eco,hold_slack_ns,0.011339
kloof_kvp_eco,max_delays_ns,14.7407
kloof_kvp_eco,period_ns,0.7407
kloof_kvp_eco,power_mw,192.865
kloof_kvp_eco,setup_slack_ns,0.059782
kloof_kvp_eco,synth_cells,47223
kloof_kvp_eco,timed_endpoints,68968
kloof_kvp_eco,wire_length_um,684924
