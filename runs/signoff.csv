name,figure,value
cabac,bench_cycles_per_ctu,5250
cabac,cell_area_um2,8500.29
cabac,core_area_um2,27460
cabac,die_area_um2,29002
cabac,excepted_endpoints,168
cabac,exceptions,11
cabac,hold_slack_ns,0.009569
cabac,max_delays_ns,1.167
cabac,period_ns,1.167
cabac,power_mw,141.454
cabac,setup_slack_ns,0.082024
cabac,synth_cells,45144
cabac,timed_endpoints,52738
cabac,wire_length_um,368882
