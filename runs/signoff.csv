name,figure,value
kloof_kvp,bench_checks_per_kcycle,4687.5
kloof_kvp,bench_cycles,8000
kloof_kvp,bench_latency_cycles,10
kloof_kvp,cell_area_um2,9988.8
kloof_kvp,core_area_um2,49854.8
kloof_kvp,die_area_um2,50340.2
kloof_kvp,excepted_endpoints,4476
kloof_kvp,exceptions,20
kloof_kvp,hold_slack_ns,0.009239
kloof_kvp,max_delays_ns,14.7407
kloof_kvp,period_ns,0.7407
kloof_kvp,power_mw,193.197
kloof_kvp,setup_slack_ns,0.054088
kloof_kvp,synth_cells,47207
kloof_kvp,timed_endpoints,68898
kloof_kvp,wire_length_um,686457
kloof_kvp_eco,bench_checks_per_kcycle,4687.5
kloof_kvp_eco,bench_cycles,8000
kloof_kvp_eco,bench_latency_cycles,10
kloof_kvp_eco,cell_area_um2,9999.23
kloof_kvp_eco,core_area_um2,49854.8
kloof_kvp_eco,die_area_um2,50340.2
kloof_kvp_eco,excepted_endpoints,4476
kloof_kvp_eco,exceptions,20
kloof_kvp_eco,hold_slack_ns,0.008808
kloof_kvp_eco,max_delays_ns,14.7407
kloof_kvp_eco,period_ns,0.7407
kloof_kvp_eco,power_mw,193.189
kloof_kvp_eco,setup_slack_ns,0.034613
kloof_kvp_eco,synth_cells,47263
kloof_kvp_eco,timed_endpoints,68938
kloof_kvp_eco,wire_length_um,688024
