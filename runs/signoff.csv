name,figure,value
eland_prf,bench_bank_updates_per_kcycle,1000
eland_prf,bench_hits_per_kcycle,1000
eland_prf,bench_road_latency_cycles,11
eland_prf,bench_unequal_hits_per_kcycle,623
eland_prf,cell_area_um2,495881
eland_prf,core_area_um2,4.78837e+06
eland_prf,die_area_um2,4.88329e+06
eland_prf,excepted_endpoints,1254
eland_prf,exceptions,14
eland_prf,hold_slack_ns,0.120928
eland_prf,max_delays_ns,53.333
eland_prf,multicycles,3
eland_prf,period_ns,13.333
eland_prf,power_mw,98.4368
eland_prf,setup_slack_ns,1.76134
eland_prf,synth_cells,25949
eland_prf,timed_endpoints,39982
eland_prf,wire_length_um,2.22157e+06
eland_prf_85,bench_bank_updates_per_kcycle,999
eland_prf_85,bench_hits_per_kcycle,1000
eland_prf_85,bench_road_latency_cycles,11
eland_prf_85,bench_unequal_hits_per_kcycle,622
eland_prf_85,cell_area_um2,495881
eland_prf_85,core_area_um2,4.78837e+06
eland_prf_85,die_area_um2,4.88329e+06
eland_prf_85,excepted_endpoints,1254
eland_prf_85,exceptions,14
eland_prf_85,hold_slack_ns,0.120928
eland_prf_85,max_delays_ns,51.765
eland_prf_85,multicycles,3
eland_prf_85,period_ns,11.765
eland_prf_85,power_mw,104.482
eland_prf_85,setup_slack_ns,0.19334
eland_prf_85,synth_cells,25949
eland_prf_85,timed_endpoints,39982
eland_prf_85,wire_length_um,2.22157e+06
eland_prf_85_eco,bench_bank_updates_per_kcycle,999
eland_prf_85_eco,bench_hits_per_kcycle,1000
eland_prf_85_eco,bench_road_latency_cycles,11
eland_prf_85_eco,bench_unequal_hits_per_kcycle,622
eland_prf_85_eco,cell_area_um2,495881
eland_prf_85_eco,core_area_um2,4.78837e+06
eland_prf_85_eco,die_area_um2,4.88329e+06
eland_prf_85_eco,excepted_endpoints,1258
eland_prf_85_eco,exceptions,14
eland_prf_85_eco,hold_slack_ns,0.120929
eland_prf_85_eco,max_delays_ns,51.765
eland_prf_85_eco,multicycles,3
eland_prf_85_eco,period_ns,11.765
eland_prf_85_eco,power_mw,104.515
eland_prf_85_eco,setup_slack_ns,0.192875
eland_prf_85_eco,synth_cells,25919
eland_prf_85_eco,timed_endpoints,39988
eland_prf_85_eco,wire_length_um,2.23868e+06
eland_prf_eco,bench_bank_updates_per_kcycle,1000
eland_prf_eco,bench_hits_per_kcycle,1000
eland_prf_eco,bench_road_latency_cycles,11
eland_prf_eco,bench_unequal_hits_per_kcycle,623
eland_prf_eco,cell_area_um2,495881
eland_prf_eco,core_area_um2,4.78837e+06
eland_prf_eco,die_area_um2,4.88329e+06
eland_prf_eco,excepted_endpoints,1258
eland_prf_eco,exceptions,14
eland_prf_eco,hold_slack_ns,0.120929
eland_prf_eco,max_delays_ns,53.333
eland_prf_eco,multicycles,3
eland_prf_eco,period_ns,13.333
eland_prf_eco,power_mw,98.4678
eland_prf_eco,setup_slack_ns,1.76087
eland_prf_eco,synth_cells,25919
eland_prf_eco,timed_endpoints,39988
eland_prf_eco,wire_length_um,2.23868e+06
eland_prf_two_banks,bench_bank_updates_per_kcycle,1000
eland_prf_two_banks,bench_hits_per_kcycle,643
eland_prf_two_banks,bench_road_latency_cycles,11
eland_prf_two_banks,bench_unequal_hits_per_kcycle,619
eland_prf_two_banks,cell_area_um2,363161
eland_prf_two_banks,core_area_um2,4.20669e+06
eland_prf_two_banks,die_area_um2,4.29568e+06
eland_prf_two_banks,excepted_endpoints,1264
eland_prf_two_banks,exceptions,16
eland_prf_two_banks,hold_slack_ns,0.116972
eland_prf_two_banks,max_delays_ns,53.333
eland_prf_two_banks,multicycles,3
eland_prf_two_banks,period_ns,13.333
eland_prf_two_banks,power_mw,77.5389
eland_prf_two_banks,setup_slack_ns,1.79917
eland_prf_two_banks,synth_cells,19759
eland_prf_two_banks,timed_endpoints,30218
eland_prf_two_banks,wire_length_um,1.68855e+06
eland_prf_two_banks_85,bench_bank_updates_per_kcycle,1000
eland_prf_two_banks_85,bench_hits_per_kcycle,664
eland_prf_two_banks_85,bench_road_latency_cycles,11
eland_prf_two_banks_85,bench_unequal_hits_per_kcycle,624
eland_prf_two_banks_85,cell_area_um2,363161
eland_prf_two_banks_85,core_area_um2,4.20669e+06
eland_prf_two_banks_85,die_area_um2,4.29568e+06
eland_prf_two_banks_85,excepted_endpoints,1264
eland_prf_two_banks_85,exceptions,16
eland_prf_two_banks_85,hold_slack_ns,0.116972
eland_prf_two_banks_85,max_delays_ns,51.765
eland_prf_two_banks_85,multicycles,3
eland_prf_two_banks_85,period_ns,11.765
eland_prf_two_banks_85,power_mw,82.8665
eland_prf_two_banks_85,setup_slack_ns,0.231171
eland_prf_two_banks_85,synth_cells,19759
eland_prf_two_banks_85,timed_endpoints,30218
eland_prf_two_banks_85,wire_length_um,1.68855e+06
