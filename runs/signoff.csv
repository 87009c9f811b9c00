name,figure,value
pic,bench_latency_cycles,50044
pic,bench_window_cycles,24244
pic,cell_area_um2,1.2053e+06
pic,core_area_um2,3.36063e+06
pic,die_area_um2,3.45444e+06
pic,excepted_endpoints,166
pic,exceptions,7
pic,hold_slack_ns,0.082691
pic,max_delays_ns,8
pic,period_ns,8.138
pic,power_mw,40.7186
pic,setup_slack_ns,0.362533
pic,synth_cells,46066
pic,timed_endpoints,60524
pic,wire_length_um,3.67133e+06
pic_eco,bench_latency_cycles,50044
pic_eco,bench_window_cycles,24244
pic_eco,cell_area_um2,1.19804e+06
pic_eco,core_area_um2,3.36063e+06
pic_eco,die_area_um2,3.45444e+06
pic_eco,excepted_endpoints,166
pic_eco,exceptions,7
pic_eco,hold_slack_ns,0.027094
pic_eco,max_delays_ns,8
pic_eco,period_ns,8.138
pic_eco,power_mw,40.5193
pic_eco,setup_slack_ns,0.047508
pic_eco,synth_cells,46073
pic_eco,timed_endpoints,60489
pic_eco,wire_length_um,3.63778e+06
