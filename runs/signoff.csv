name,figure,value
eland_prf,bench_bank_updates_per_kcycle,1000
eland_prf,bench_hits_per_kcycle,1000
eland_prf,bench_road_latency_cycles,11
eland_prf,bench_unequal_hits_per_kcycle,623
eland_prf,cell_area_um2,443193
eland_prf,core_area_um2,4.78837e+06
eland_prf,die_area_um2,4.88329e+06
eland_prf,excepted_endpoints,946
eland_prf,exceptions,12
eland_prf,hold_slack_ns,0.112733
eland_prf,max_delays_ns,53.333
eland_prf,period_ns,13.333
eland_prf,power_mw,101.359
eland_prf,setup_slack_ns,0.631286
eland_prf,synth_cells,25347
eland_prf,timed_endpoints,39474
eland_prf,wire_length_um,2.18823e+06
