name,figure,value
pic,bench_latency_cycles,50044
pic,bench_window_cycles,24244
pic,cell_area_um2,1.28279e+06
pic,core_area_um2,3.36063e+06
pic,die_area_um2,3.45444e+06
pic,excepted_endpoints,166
pic,exceptions,7
pic,hold_slack_ns,0.042491
pic,max_delays_ns,8
pic,period_ns,8.138
pic,power_mw,48.4815
pic,setup_slack_ns,0.162137
pic,synth_cells,45851
pic,timed_endpoints,60454
pic,wire_length_um,3.65852e+06
