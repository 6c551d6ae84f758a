name,figure,value
ceanothus_det,bench_llr_pairs_per_d2_cycle,15.845
ceanothus_det,cell_area_um2,3471.7
ceanothus_det,core_area_um2,127054
ceanothus_det,die_area_um2,128642
ceanothus_det,excepted_endpoints,1016
ceanothus_det,exceptions,26
ceanothus_det,hold_slack_ns,0.008005
ceanothus_det,max_delays_ns,15.555
ceanothus_det,period_ns,1.111
ceanothus_det,power_mw,204.015
ceanothus_det,setup_slack_ns,0.088823
ceanothus_det,synth_cells,19111
ceanothus_det,timed_endpoints,33039
ceanothus_det,wire_length_um,513214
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
det_engine,cell_area_um2,6186.41
det_engine,core_area_um2,9818.83
det_engine,die_area_um2,10251.6
det_engine,excepted_endpoints,0
det_engine,exceptions,6
det_engine,hold_slack_ns,0.005755
det_engine,period_ns,1.111
det_engine,power_mw,13.4555
det_engine,setup_slack_ns,0.005592
det_engine,synth_cells,48938
det_engine,timed_endpoints,13335
det_engine,wire_length_um,230314
