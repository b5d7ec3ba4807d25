name,figure,value
eland_prf,bench_bank_updates_per_kcycle,1000
eland_prf,bench_hits_per_kcycle,1000
eland_prf,bench_road_latency_cycles,11
eland_prf,bench_unequal_hits_per_kcycle,623
eland_prf,cell_area_um2,477708
eland_prf,core_area_um2,4.78837e+06
eland_prf,die_area_um2,4.88329e+06
eland_prf,excepted_endpoints,1258
eland_prf,exceptions,14
eland_prf,hold_slack_ns,0.130328
eland_prf,max_delays_ns,53.333
eland_prf,multicycles,3
eland_prf,period_ns,13.333
eland_prf,power_mw,97.7848
eland_prf,setup_slack_ns,1.80226
eland_prf,synth_cells,25167
eland_prf,timed_endpoints,39602
eland_prf,wire_length_um,2.2274e+06
eland_prf_85,bench_bank_updates_per_kcycle,999
eland_prf_85,bench_hits_per_kcycle,1000
eland_prf_85,bench_road_latency_cycles,11
eland_prf_85,bench_unequal_hits_per_kcycle,622
eland_prf_85,cell_area_um2,477708
eland_prf_85,core_area_um2,4.78837e+06
eland_prf_85,die_area_um2,4.88329e+06
eland_prf_85,excepted_endpoints,1258
eland_prf_85,exceptions,14
eland_prf_85,hold_slack_ns,0.130328
eland_prf_85,max_delays_ns,51.765
eland_prf_85,multicycles,3
eland_prf_85,period_ns,11.765
eland_prf_85,power_mw,103.769
eland_prf_85,setup_slack_ns,0.234261
eland_prf_85,synth_cells,25167
eland_prf_85,timed_endpoints,39602
eland_prf_85,wire_length_um,2.2274e+06
eland_prf_85_eco,bench_bank_updates_per_kcycle,999
eland_prf_85_eco,bench_hits_per_kcycle,1000
eland_prf_85_eco,bench_road_latency_cycles,11
eland_prf_85_eco,bench_unequal_hits_per_kcycle,622
eland_prf_85_eco,cell_area_um2,477708
eland_prf_85_eco,core_area_um2,4.78837e+06
eland_prf_85_eco,die_area_um2,4.88329e+06
eland_prf_85_eco,excepted_endpoints,1262
eland_prf_85_eco,exceptions,14
eland_prf_85_eco,hold_slack_ns,0.130326
eland_prf_85_eco,max_delays_ns,51.765
eland_prf_85_eco,multicycles,3
eland_prf_85_eco,period_ns,11.765
eland_prf_85_eco,power_mw,103.803
eland_prf_85_eco,setup_slack_ns,0.234262
eland_prf_85_eco,synth_cells,25202
eland_prf_85_eco,timed_endpoints,39608
eland_prf_85_eco,wire_length_um,2.24604e+06
eland_prf_eco,bench_bank_updates_per_kcycle,1000
eland_prf_eco,bench_hits_per_kcycle,1000
eland_prf_eco,bench_road_latency_cycles,11
eland_prf_eco,bench_unequal_hits_per_kcycle,623
eland_prf_eco,cell_area_um2,477708
eland_prf_eco,core_area_um2,4.78837e+06
eland_prf_eco,die_area_um2,4.88329e+06
eland_prf_eco,excepted_endpoints,1262
eland_prf_eco,exceptions,14
eland_prf_eco,hold_slack_ns,0.130326
eland_prf_eco,max_delays_ns,53.333
eland_prf_eco,multicycles,3
eland_prf_eco,period_ns,13.333
eland_prf_eco,power_mw,97.8171
eland_prf_eco,setup_slack_ns,1.80226
eland_prf_eco,synth_cells,25202
eland_prf_eco,timed_endpoints,39608
eland_prf_eco,wire_length_um,2.24604e+06
eland_prf_two_banks,bench_bank_updates_per_kcycle,1000
eland_prf_two_banks,bench_hits_per_kcycle,643
eland_prf_two_banks,bench_road_latency_cycles,11
eland_prf_two_banks,bench_unequal_hits_per_kcycle,619
eland_prf_two_banks,cell_area_um2,353434
eland_prf_two_banks,core_area_um2,4.20669e+06
eland_prf_two_banks,die_area_um2,4.29568e+06
eland_prf_two_banks,excepted_endpoints,1264
eland_prf_two_banks,exceptions,16
eland_prf_two_banks,hold_slack_ns,0.112557
eland_prf_two_banks,max_delays_ns,53.333
eland_prf_two_banks,multicycles,3
eland_prf_two_banks,period_ns,13.333
eland_prf_two_banks,power_mw,76.7503
eland_prf_two_banks,setup_slack_ns,2.0857
eland_prf_two_banks,synth_cells,19856
eland_prf_two_banks,timed_endpoints,29838
eland_prf_two_banks,wire_length_um,1.66319e+06
eland_prf_two_banks_85,bench_bank_updates_per_kcycle,1000
eland_prf_two_banks_85,bench_hits_per_kcycle,664
eland_prf_two_banks_85,bench_road_latency_cycles,11
eland_prf_two_banks_85,bench_unequal_hits_per_kcycle,624
eland_prf_two_banks_85,cell_area_um2,353434
eland_prf_two_banks_85,core_area_um2,4.20669e+06
eland_prf_two_banks_85,die_area_um2,4.29568e+06
eland_prf_two_banks_85,excepted_endpoints,1264
eland_prf_two_banks_85,exceptions,16
eland_prf_two_banks_85,hold_slack_ns,0.112557
eland_prf_two_banks_85,max_delays_ns,51.765
eland_prf_two_banks_85,multicycles,3
eland_prf_two_banks_85,period_ns,11.765
eland_prf_two_banks_85,power_mw,81.9561
eland_prf_two_banks_85,setup_slack_ns,0.517699
eland_prf_two_banks_85,synth_cells,19856
eland_prf_two_banks_85,timed_endpoints,29838
eland_prf_two_banks_85,wire_length_um,1.66319e+06
