name,figure,value
cabac,bench_cycles_per_ctu,5250
cabac,cell_area_um2,8653.84
cabac,core_area_um2,27460
cabac,die_area_um2,29002
cabac,excepted_endpoints,168
cabac,exceptions,11
cabac,hold_slack_ns,0.007526
cabac,max_delays_ns,1.167
cabac,period_ns,1.167
cabac,power_mw,141.891
cabac,setup_slack_ns,0.103626
cabac,synth_cells,45144
cabac,timed_endpoints,52738
cabac,wire_length_um,371525
cabac_1ghz,bench_cycles_per_ctu,5250
cabac_1ghz,cell_area_um2,8910.35
cabac_1ghz,core_area_um2,27460
cabac_1ghz,die_area_um2,29002
cabac_1ghz,excepted_endpoints,168
cabac_1ghz,exceptions,11
cabac_1ghz,hold_slack_ns,0.003381
cabac_1ghz,max_delays_ns,1
cabac_1ghz,period_ns,1
cabac_1ghz,power_mw,164.855
cabac_1ghz,setup_slack_ns,0.012097
cabac_1ghz,synth_cells,44919
cabac_1ghz,timed_endpoints,52932
cabac_1ghz,wire_length_um,369753
cabac_1ghz_metal_eco,bench_cycles_per_ctu,5250
cabac_1ghz_metal_eco,cell_area_um2,8910.35
cabac_1ghz_metal_eco,core_area_um2,27460
cabac_1ghz_metal_eco,die_area_um2,29002
cabac_1ghz_metal_eco,excepted_endpoints,168
cabac_1ghz_metal_eco,exceptions,11
cabac_1ghz_metal_eco,hold_slack_ns,0.003873
cabac_1ghz_metal_eco,max_delays_ns,1
cabac_1ghz_metal_eco,period_ns,1
cabac_1ghz_metal_eco,power_mw,164.856
cabac_1ghz_metal_eco,setup_slack_ns,0.014159
cabac_1ghz_metal_eco,synth_cells,45070
cabac_1ghz_metal_eco,timed_endpoints,52940
cabac_1ghz_metal_eco,wire_length_um,370153
cabac_eco,bench_cycles_per_ctu,5250
cabac_eco,cell_area_um2,8661.98
cabac_eco,core_area_um2,27460
cabac_eco,die_area_um2,29002
cabac_eco,excepted_endpoints,168
cabac_eco,exceptions,11
cabac_eco,hold_slack_ns,0.008725
cabac_eco,max_delays_ns,1.167
cabac_eco,period_ns,1.167
cabac_eco,power_mw,141.985
cabac_eco,setup_slack_ns,0.102418
cabac_eco,synth_cells,45144
cabac_eco,timed_endpoints,52738
cabac_eco,wire_length_um,371618
cabac_lp,bench_cycles_per_ctu,5250
cabac_lp,cell_area_um2,8422.11
cabac_lp,core_area_um2,27460
cabac_lp,die_area_um2,29002
cabac_lp,excepted_endpoints,168
cabac_lp,exceptions,11
cabac_lp,hold_slack_ns,0.010311
cabac_lp,max_delays_ns,1.167
cabac_lp,period_ns,1.167
cabac_lp,power_mw,73.7435
cabac_lp,setup_slack_ns,0.101553
cabac_lp,synth_cells,45312
cabac_lp,timed_endpoints,52814
cabac_lp,wire_length_um,372990
cabac_lp_smvd,bench_cycles_per_ctu,5264
cabac_lp_smvd,cell_area_um2,8439.53
cabac_lp_smvd,core_area_um2,27460
cabac_lp_smvd,die_area_um2,29002
cabac_lp_smvd,excepted_endpoints,168
cabac_lp_smvd,exceptions,11
cabac_lp_smvd,hold_slack_ns,0.013027
cabac_lp_smvd,max_delays_ns,1.167
cabac_lp_smvd,period_ns,1.167
cabac_lp_smvd,power_mw,73.7059
cabac_lp_smvd,setup_slack_ns,0.102579
cabac_lp_smvd,synth_cells,45195
cabac_lp_smvd,timed_endpoints,52846
cabac_lp_smvd,wire_length_um,375228
cabac_tall,bench_cycles_per_ctu,5250
cabac_tall,cell_area_um2,8606.33
cabac_tall,core_area_um2,27460
cabac_tall,die_area_um2,29002
cabac_tall,excepted_endpoints,168
cabac_tall,exceptions,11
cabac_tall,hold_slack_ns,0.013496
cabac_tall,max_delays_ns,1.167
cabac_tall,period_ns,1.167
cabac_tall,power_mw,142.182
cabac_tall,setup_slack_ns,0.11907
cabac_tall,synth_cells,45140
cabac_tall,timed_endpoints,53012
cabac_tall,wire_length_um,372596
