name,figure,value
cabac,bench_cycles_per_ctu,5250
cabac,cell_area_um2,8657.78
cabac,core_area_um2,27460
cabac,die_area_um2,29002
cabac,excepted_endpoints,168
cabac,exceptions,11
cabac,hold_slack_ns,0.009001
cabac,max_delays_ns,1.167
cabac,period_ns,1.167
cabac,power_mw,141.894
cabac,setup_slack_ns,0.092936
cabac,synth_cells,45336
cabac,timed_endpoints,52754
cabac,wire_length_um,372582
cabac_1ghz,bench_cycles_per_ctu,5250
cabac_1ghz,cell_area_um2,8749.17
cabac_1ghz,core_area_um2,27460
cabac_1ghz,die_area_um2,29002
cabac_1ghz,excepted_endpoints,168
cabac_1ghz,exceptions,11
cabac_1ghz,hold_slack_ns,0.009839
cabac_1ghz,max_delays_ns,1
cabac_1ghz,period_ns,1
cabac_1ghz,power_mw,164.353
cabac_1ghz,setup_slack_ns,0.009525
cabac_1ghz,synth_cells,45234
cabac_1ghz,timed_endpoints,52952
cabac_1ghz,wire_length_um,371830
cabac_1ghz_metal_eco,bench_cycles_per_ctu,5250
cabac_1ghz_metal_eco,cell_area_um2,8749.17
cabac_1ghz_metal_eco,core_area_um2,27460
cabac_1ghz_metal_eco,die_area_um2,29002
cabac_1ghz_metal_eco,excepted_endpoints,168
cabac_1ghz_metal_eco,exceptions,11
cabac_1ghz_metal_eco,hold_slack_ns,0.009837
cabac_1ghz_metal_eco,max_delays_ns,1
cabac_1ghz_metal_eco,period_ns,1
cabac_1ghz_metal_eco,power_mw,164.354
cabac_1ghz_metal_eco,setup_slack_ns,0.009477
cabac_1ghz_metal_eco,synth_cells,45259
cabac_1ghz_metal_eco,timed_endpoints,52960
cabac_1ghz_metal_eco,wire_length_um,372140
cabac_eco,bench_cycles_per_ctu,5250
cabac_eco,cell_area_um2,8666.98
cabac_eco,core_area_um2,27460
cabac_eco,die_area_um2,29002
cabac_eco,excepted_endpoints,168
cabac_eco,exceptions,11
cabac_eco,hold_slack_ns,0.009595
cabac_eco,max_delays_ns,1.167
cabac_eco,period_ns,1.167
cabac_eco,power_mw,141.993
cabac_eco,setup_slack_ns,0.085427
cabac_eco,synth_cells,45336
cabac_eco,timed_endpoints,52754
cabac_eco,wire_length_um,372679
cabac_lp,bench_cycles_per_ctu,5250
cabac_lp,cell_area_um2,8391.46
cabac_lp,core_area_um2,27460
cabac_lp,die_area_um2,29002
cabac_lp,excepted_endpoints,168
cabac_lp,exceptions,11
cabac_lp,hold_slack_ns,0.008462
cabac_lp,max_delays_ns,1.167
cabac_lp,period_ns,1.167
cabac_lp,power_mw,73.5492
cabac_lp,setup_slack_ns,0.089798
cabac_lp,synth_cells,45254
cabac_lp,timed_endpoints,52830
cabac_lp,wire_length_um,371644
cabac_lp_smvd,bench_cycles_per_ctu,5264
cabac_lp_smvd,cell_area_um2,8406.57
cabac_lp_smvd,core_area_um2,27460
cabac_lp_smvd,die_area_um2,29002
cabac_lp_smvd,excepted_endpoints,168
cabac_lp_smvd,exceptions,11
cabac_lp_smvd,hold_slack_ns,0.007736
cabac_lp_smvd,max_delays_ns,1.167
cabac_lp_smvd,period_ns,1.167
cabac_lp_smvd,power_mw,73.5118
cabac_lp_smvd,setup_slack_ns,0.090059
cabac_lp_smvd,synth_cells,45343
cabac_lp_smvd,timed_endpoints,52862
cabac_lp_smvd,wire_length_um,373398
cabac_tall,bench_cycles_per_ctu,5250
cabac_tall,cell_area_um2,8534.33
cabac_tall,core_area_um2,27460
cabac_tall,die_area_um2,29002
cabac_tall,excepted_endpoints,168
cabac_tall,exceptions,11
cabac_tall,hold_slack_ns,0.014139
cabac_tall,max_delays_ns,1.167
cabac_tall,period_ns,1.167
cabac_tall,power_mw,141.683
cabac_tall,setup_slack_ns,0.039774
cabac_tall,synth_cells,45240
cabac_tall,timed_endpoints,52962
cabac_tall,wire_length_um,372553
