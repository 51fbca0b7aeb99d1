name,figure,value
dfe,bench_decision_rate_mbd,5626.1
dfe,bench_full_end_ns,2586.8
dfe,bench_full_start_ns,827.1
dfe,bench_idle_end_ns,5531.2
dfe,bench_idle_start_ns,2708.2
dfe,cell_area_um2,7585.61
dfe,core_area_um2,14647.7
dfe,die_area_um2,15734.7
dfe,die_aspect,1.49474
dfe,excepted_endpoints,9820
dfe,exceptions,18
dfe,hold_slack_ns,0.007318
dfe,max_delays_ns,10.941
dfe,period_ns,0.941
dfe,power_mw,26.8268
dfe,setup_slack_ns,0.032341
dfe,synth_cells,43223
dfe,timed_endpoints,32666
dfe,wire_length_um,289629
dfe6,bench_decision_rate_mbd,5626.1
dfe6,bench_full_end_ns,2586.8
dfe6,bench_full_start_ns,827.1
dfe6,bench_idle_end_ns,5531.2
dfe6,bench_idle_start_ns,2708.2
dfe6,cell_area_um2,11051.3
dfe6,core_area_um2,21601.5
dfe6,die_area_um2,22917.7
dfe6,die_aspect,1.49869
dfe6,excepted_endpoints,14180
dfe6,exceptions,18
dfe6,hold_slack_ns,0.006938
dfe6,max_delays_ns,10.941
dfe6,period_ns,0.941
dfe6,power_mw,39.6051
dfe6,setup_slack_ns,0.030416
dfe6,synth_cells,63664
dfe6,timed_endpoints,46470
dfe6,wire_length_um,447880
dfe6_eco1,bench_decision_rate_mbd,5626.1
dfe6_eco1,bench_full_end_ns,2586.8
dfe6_eco1,bench_full_start_ns,827.1
dfe6_eco1,bench_idle_end_ns,5531.2
dfe6_eco1,bench_idle_start_ns,2708.2
dfe6_eco1,cell_area_um2,11051.3
dfe6_eco1,core_area_um2,21601.5
dfe6_eco1,die_area_um2,22917.7
dfe6_eco1,die_aspect,1.49869
dfe6_eco1,excepted_endpoints,14184
dfe6_eco1,exceptions,18
dfe6_eco1,hold_slack_ns,0.0072
dfe6_eco1,max_delays_ns,10.941
dfe6_eco1,period_ns,0.941
dfe6_eco1,power_mw,39.6185
dfe6_eco1,setup_slack_ns,0.030563
dfe6_eco1,synth_cells,63414
dfe6_eco1,timed_endpoints,46498
dfe6_eco1,wire_length_um,448839
dfe_1200,bench_decision_rate_mbd,6355.5
dfe_1200,bench_full_end_ns,2381.5
dfe_1200,bench_full_start_ns,823.8
dfe_1200,bench_idle_end_ns,4988
dfe_1200,bench_idle_start_ns,2489
dfe_1200,cell_area_um2,8031.25
dfe_1200,core_area_um2,14647.7
dfe_1200,die_area_um2,15734.7
dfe_1200,die_aspect,1.49474
dfe_1200,excepted_endpoints,9820
dfe_1200,exceptions,18
dfe_1200,hold_slack_ns,0.00746
dfe_1200,max_delays_ns,10.833
dfe_1200,period_ns,0.833
dfe_1200,power_mw,28.9254
dfe_1200,setup_slack_ns,0.027837
dfe_1200,synth_cells,45225
dfe_1200,timed_endpoints,32666
dfe_1200,wire_length_um,304216
dfe_1200_eco1,bench_decision_rate_mbd,6355.5
dfe_1200_eco1,bench_full_end_ns,2381.5
dfe_1200_eco1,bench_full_start_ns,823.8
dfe_1200_eco1,bench_idle_end_ns,4988
dfe_1200_eco1,bench_idle_start_ns,2489
dfe_1200_eco1,cell_area_um2,8031.25
dfe_1200_eco1,core_area_um2,14647.7
dfe_1200_eco1,die_area_um2,15734.7
dfe_1200_eco1,die_aspect,1.49474
dfe_1200_eco1,excepted_endpoints,9824
dfe_1200_eco1,exceptions,18
dfe_1200_eco1,hold_slack_ns,0.007423
dfe_1200_eco1,max_delays_ns,10.833
dfe_1200_eco1,period_ns,0.833
dfe_1200_eco1,power_mw,28.9369
dfe_1200_eco1,setup_slack_ns,0.027837
dfe_1200_eco1,synth_cells,45336
dfe_1200_eco1,timed_endpoints,32694
dfe_1200_eco1,wire_length_um,304817
dfe_c,bench_decision_rate_mbd,5626.1
dfe_c,bench_full_end_ns,2586.8
dfe_c,bench_full_start_ns,827.1
dfe_c,bench_idle_end_ns,5531.2
dfe_c,bench_idle_start_ns,2708.2
dfe_c,cell_area_um2,7559.89
dfe_c,core_area_um2,12388.6
dfe_c,die_area_um2,13390.3
dfe_c,die_aspect,1.49943
dfe_c,excepted_endpoints,9824
dfe_c,exceptions,18
dfe_c,hold_slack_ns,0.007476
dfe_c,max_delays_ns,10.941
dfe_c,period_ns,0.941
dfe_c,power_mw,26.7782
dfe_c,setup_slack_ns,0.034706
dfe_c,synth_cells,43146
dfe_c,timed_endpoints,32694
dfe_c,wire_length_um,271450
dfe_eco1,bench_decision_rate_mbd,5626.1
dfe_eco1,bench_full_end_ns,2586.8
dfe_eco1,bench_full_start_ns,827.1
dfe_eco1,bench_idle_end_ns,5531.2
dfe_eco1,bench_idle_start_ns,2708.2
dfe_eco1,cell_area_um2,7585.61
dfe_eco1,core_area_um2,14647.7
dfe_eco1,die_area_um2,15734.7
dfe_eco1,die_aspect,1.49474
dfe_eco1,excepted_endpoints,9824
dfe_eco1,exceptions,18
dfe_eco1,hold_slack_ns,0.007236
dfe_eco1,max_delays_ns,10.941
dfe_eco1,period_ns,0.941
dfe_eco1,power_mw,26.8385
dfe_eco1,setup_slack_ns,0.032337
dfe_eco1,synth_cells,43146
dfe_eco1,timed_endpoints,32694
dfe_eco1,wire_length_um,290428
