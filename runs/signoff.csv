name,figure,value
eland_prf,bench_bank_updates_per_kcycle,1000
eland_prf,bench_hits_per_kcycle,1000
eland_prf,bench_road_latency_cycles,11
eland_prf,bench_unequal_hits_per_kcycle,623
eland_prf,cell_area_um2,467750
eland_prf,core_area_um2,4.78837e+06
eland_prf,die_area_um2,4.88329e+06
eland_prf,excepted_endpoints,946
eland_prf,exceptions,12
eland_prf,hold_slack_ns,0.123902
eland_prf,max_delays_ns,53.333
eland_prf,period_ns,13.333
eland_prf,power_mw,101.169
eland_prf,setup_slack_ns,1.61101
eland_prf,synth_cells,25347
eland_prf,timed_endpoints,39474
eland_prf,wire_length_um,2.17823e+06
eland_prf_eco,bench_bank_updates_per_kcycle,1000
eland_prf_eco,bench_hits_per_kcycle,1000
eland_prf_eco,bench_road_latency_cycles,11
eland_prf_eco,bench_unequal_hits_per_kcycle,623
eland_prf_eco,cell_area_um2,467750
eland_prf_eco,core_area_um2,4.78837e+06
eland_prf_eco,die_area_um2,4.88329e+06
eland_prf_eco,excepted_endpoints,950
eland_prf_eco,exceptions,12
eland_prf_eco,hold_slack_ns,0.120885
eland_prf_eco,max_delays_ns,53.333
eland_prf_eco,period_ns,13.333
eland_prf_eco,power_mw,101.192
eland_prf_eco,setup_slack_ns,0.372491
eland_prf_eco,synth_cells,25291
eland_prf_eco,timed_endpoints,39480
eland_prf_eco,wire_length_um,2.19583e+06
