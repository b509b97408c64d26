name,figure,value
kloof_kvp,bench_checks_per_kcycle,3750
kloof_kvp,bench_cycles,8000
kloof_kvp,bench_latency_cycles,10
kloof_kvp,cell_area_um2,8585.32
kloof_kvp,core_area_um2,40699
kloof_kvp,die_area_um2,41137.7
kloof_kvp,excepted_endpoints,4092
kloof_kvp,exceptions,20
kloof_kvp,hold_slack_ns,0.007794
kloof_kvp,max_delays_ns,14.7407
kloof_kvp,period_ns,0.7407
kloof_kvp,power_mw,156.716
kloof_kvp,setup_slack_ns,0.011434
kloof_kvp,synth_cells,40198
kloof_kvp,timed_endpoints,58314
kloof_kvp,wire_length_um,594422
