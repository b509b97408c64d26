name,figure,value
kloof_kvp,bench_checks_per_kcycle,4687.5
kloof_kvp,bench_cycles,8000
kloof_kvp,bench_latency_cycles,10
kloof_kvp,cell_area_um2,9969
kloof_kvp,core_area_um2,49854.8
kloof_kvp,die_area_um2,50340.2
kloof_kvp,excepted_endpoints,4476
kloof_kvp,exceptions,20
kloof_kvp,hold_slack_ns,0.009761
kloof_kvp,max_delays_ns,14.7407
kloof_kvp,period_ns,0.7407
kloof_kvp,power_mw,141.932
kloof_kvp,setup_slack_ns,0.090066
kloof_kvp,synth_cells,45524
kloof_kvp,timed_endpoints,66610
kloof_kvp,wire_length_um,696526
kloof_kvp4,bench_checks_per_kcycle,3750
kloof_kvp4,bench_cycles,8000
kloof_kvp4,bench_latency_cycles,10
kloof_kvp4,cell_area_um2,8525.31
kloof_kvp4,core_area_um2,40232.9
kloof_kvp4,die_area_um2,40669.2
kloof_kvp4,excepted_endpoints,4092
kloof_kvp4,exceptions,20
kloof_kvp4,hold_slack_ns,0.008828
kloof_kvp4,max_delays_ns,14.7407
kloof_kvp4,period_ns,0.7407
kloof_kvp4,power_mw,115.275
kloof_kvp4,setup_slack_ns,0.108081
kloof_kvp4,synth_cells,38843
kloof_kvp4,timed_endpoints,56644
kloof_kvp4,wire_length_um,640050
kloof_kvp4_1g5,bench_checks_per_kcycle,3750
kloof_kvp4_1g5,bench_cycles,8000
kloof_kvp4_1g5,bench_latency_cycles,10
kloof_kvp4_1g5,cell_area_um2,8525.31
kloof_kvp4_1g5,core_area_um2,40232.9
kloof_kvp4_1g5,die_area_um2,40669.2
kloof_kvp4_1g5,excepted_endpoints,4092
kloof_kvp4_1g5,exceptions,20
kloof_kvp4_1g5,hold_slack_ns,0.008828
kloof_kvp4_1g5,max_delays_ns,14.6667
kloof_kvp4_1g5,period_ns,0.6667
kloof_kvp4_1g5,power_mw,121.223
kloof_kvp4_1g5,setup_slack_ns,0.058933
kloof_kvp4_1g5,synth_cells,38843
kloof_kvp4_1g5,timed_endpoints,56644
kloof_kvp4_1g5,wire_length_um,640050
kloof_kvp_1g5,bench_checks_per_kcycle,4687.5
kloof_kvp_1g5,bench_cycles,8000
kloof_kvp_1g5,bench_latency_cycles,10
kloof_kvp_1g5,cell_area_um2,9969
kloof_kvp_1g5,core_area_um2,49854.8
kloof_kvp_1g5,die_area_um2,50340.2
kloof_kvp_1g5,excepted_endpoints,4476
kloof_kvp_1g5,exceptions,20
kloof_kvp_1g5,hold_slack_ns,0.009761
kloof_kvp_1g5,max_delays_ns,14.6667
kloof_kvp_1g5,period_ns,0.6667
kloof_kvp_1g5,power_mw,149.292
kloof_kvp_1g5,setup_slack_ns,0.051557
kloof_kvp_1g5,synth_cells,45524
kloof_kvp_1g5,timed_endpoints,66610
kloof_kvp_1g5,wire_length_um,696526
