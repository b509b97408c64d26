name,figure,value
kloof_kvp,bench_checks_per_kcycle,4687.5
kloof_kvp,bench_cycles,8000
kloof_kvp,bench_latency_cycles,10
kloof_kvp,cell_area_um2,9979.79
kloof_kvp,core_area_um2,49854.8
kloof_kvp,die_area_um2,50340.2
kloof_kvp,excepted_endpoints,4476
kloof_kvp,exceptions,20
kloof_kvp,hold_slack_ns,0.012103
kloof_kvp,max_delays_ns,14.7407
kloof_kvp,period_ns,0.7407
kloof_kvp,power_mw,141.776
kloof_kvp,setup_slack_ns,0.104479
kloof_kvp,synth_cells,45379
kloof_kvp,timed_endpoints,66606
kloof_kvp,wire_length_um,708824
kloof_kvp4,bench_checks_per_kcycle,3750
kloof_kvp4,bench_cycles,8000
kloof_kvp4,bench_latency_cycles,10
kloof_kvp4,cell_area_um2,8521.62
kloof_kvp4,core_area_um2,40232.9
kloof_kvp4,die_area_um2,40669.2
kloof_kvp4,excepted_endpoints,4092
kloof_kvp4,exceptions,20
kloof_kvp4,hold_slack_ns,0.013067
kloof_kvp4,max_delays_ns,14.7407
kloof_kvp4,period_ns,0.7407
kloof_kvp4,power_mw,115.148
kloof_kvp4,setup_slack_ns,0.094981
kloof_kvp4,synth_cells,38798
kloof_kvp4,timed_endpoints,56640
kloof_kvp4,wire_length_um,639302
kloof_kvp4_1g5,bench_checks_per_kcycle,3750
kloof_kvp4_1g5,bench_cycles,8000
kloof_kvp4_1g5,bench_latency_cycles,10
kloof_kvp4_1g5,cell_area_um2,8521.62
kloof_kvp4_1g5,core_area_um2,40232.9
kloof_kvp4_1g5,die_area_um2,40669.2
kloof_kvp4_1g5,excepted_endpoints,4092
kloof_kvp4_1g5,exceptions,20
kloof_kvp4_1g5,hold_slack_ns,0.013067
kloof_kvp4_1g5,max_delays_ns,14.6667
kloof_kvp4_1g5,period_ns,0.6667
kloof_kvp4_1g5,power_mw,121.082
kloof_kvp4_1g5,setup_slack_ns,0.052155
kloof_kvp4_1g5,synth_cells,38798
kloof_kvp4_1g5,timed_endpoints,56640
kloof_kvp4_1g5,wire_length_um,639302
kloof_kvp_1g5,bench_checks_per_kcycle,4687.5
kloof_kvp_1g5,bench_cycles,8000
kloof_kvp_1g5,bench_latency_cycles,10
kloof_kvp_1g5,cell_area_um2,9979.79
kloof_kvp_1g5,core_area_um2,49854.8
kloof_kvp_1g5,die_area_um2,50340.2
kloof_kvp_1g5,excepted_endpoints,4476
kloof_kvp_1g5,exceptions,20
kloof_kvp_1g5,hold_slack_ns,0.012103
kloof_kvp_1g5,max_delays_ns,14.6667
kloof_kvp_1g5,period_ns,0.6667
kloof_kvp_1g5,power_mw,149.112
kloof_kvp_1g5,setup_slack_ns,0.063779
kloof_kvp_1g5,synth_cells,45379
kloof_kvp_1g5,timed_endpoints,66606
kloof_kvp_1g5,wire_length_um,708824
