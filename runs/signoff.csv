name,figure,value
dfe,bench_decision_rate_mbd,5626.1
dfe,bench_full_end_ns,2586.8
dfe,bench_full_start_ns,827.1
dfe,bench_idle_end_ns,5531.2
dfe,bench_idle_start_ns,2708.2
dfe,cell_area_um2,7681.78
dfe,core_area_um2,14647.7
dfe,die_area_um2,15734.7
dfe,excepted_endpoints,6500
dfe,exceptions,18
dfe,hold_slack_ns,0.008369
dfe,max_delays_ns,10.941
dfe,period_ns,0.941
dfe,power_mw,29.3291
dfe,setup_slack_ns,0.041471
dfe,synth_cells,44874
dfe,timed_endpoints,32402
dfe,wire_length_um,277875
