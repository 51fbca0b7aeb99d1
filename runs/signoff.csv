name,figure,value
dfe,bench_decision_rate_mbd,5626.1
dfe,bench_full_end_ns,2586.8
dfe,bench_full_start_ns,827.1
dfe,bench_idle_end_ns,5531.2
dfe,bench_idle_start_ns,2708.2
dfe,cell_area_um2,7835.51
dfe,core_area_um2,14647.7
dfe,die_area_um2,15734.7
dfe,die_aspect,1.49474
dfe,excepted_endpoints,6500
dfe,exceptions,18
dfe,hold_slack_ns,0.008923
dfe,max_delays_ns,10.941
dfe,period_ns,0.941
dfe,power_mw,29.4793
dfe,setup_slack_ns,0.05739
dfe,synth_cells,44874
dfe,timed_endpoints,32402
dfe,wire_length_um,279725
