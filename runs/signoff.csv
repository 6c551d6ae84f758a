name,figure,value
ceanothus_det,bench_llr_pairs_per_d2_cycle,15.845
ceanothus_det,cell_area_um2,3594.99
ceanothus_det,core_area_um2,125854
ceanothus_det,die_area_um2,127435
ceanothus_det,excepted_endpoints,1016
ceanothus_det,exceptions,26
ceanothus_det,hold_slack_ns,0.007308
ceanothus_det,max_delays_ns,15.555
ceanothus_det,period_ns,1.111
ceanothus_det,power_mw,203.555
ceanothus_det,setup_slack_ns,0.075331
ceanothus_det,synth_cells,20257
ceanothus_det,timed_endpoints,33123
ceanothus_det,wire_length_um,522097
ceanothus_det_eco,bench_llr_pairs_per_d2_cycle,15.845
ceanothus_det_eco,cell_area_um2,3635.04
ceanothus_det_eco,core_area_um2,127054
ceanothus_det_eco,die_area_um2,128642
ceanothus_det_eco,excepted_endpoints,1016
ceanothus_det_eco,exceptions,26
ceanothus_det_eco,hold_slack_ns,0.003615
ceanothus_det_eco,max_delays_ns,15.555
ceanothus_det_eco,period_ns,1.111
ceanothus_det_eco,power_mw,204.291
ceanothus_det_eco,setup_slack_ns,0.100496
ceanothus_det_eco,synth_cells,20147
ceanothus_det_eco,timed_endpoints,33123
ceanothus_det_eco,wire_length_um,548796
det_engine,bench_llr_pairs_per_d2_cycle,15.845
det_engine,cell_area_um2,6158.9
det_engine,core_area_um2,9658.96
det_engine,die_area_um2,10088.2
det_engine,excepted_endpoints,0
det_engine,exceptions,6
det_engine,hold_slack_ns,0.004483
det_engine,period_ns,1.111
det_engine,power_mw,13.387
det_engine,setup_slack_ns,0.003509
det_engine,synth_cells,48332
det_engine,timed_endpoints,13335
det_engine,wire_length_um,226237
