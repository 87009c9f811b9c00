name,figure,value
pic,bench_latency_cycles,50044
pic,bench_window_cycles,24244
pic,cell_area_um2,1.19469e+06
pic,core_area_um2,3.36063e+06
pic,die_area_um2,3.45444e+06
pic,excepted_endpoints,166
pic,exceptions,7
pic,hold_slack_ns,0.052054
pic,max_delays_ns,8
pic,period_ns,8.138
pic,power_mw,40.4547
pic,setup_slack_ns,0.420604
pic,synth_cells,45851
pic,timed_endpoints,60454
pic,wire_length_um,3.59829e+06
