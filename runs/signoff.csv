name,figure,value
sapele_esm,bench_block_cycles,6
sapele_esm,cell_area_um2,8387.9
sapele_esm,core_area_um2,21787
sapele_esm,die_area_um2,22442.9
sapele_esm,excepted_endpoints,1238
sapele_esm,exceptions,42
sapele_esm,hold_slack_ns,0.008723
sapele_esm,max_delays_ns,7.8
sapele_esm,period_ns,0.8889
sapele_esm,power_mw,90.5714
sapele_esm,setup_slack_ns,0.076619
sapele_esm,synth_cells,47302
sapele_esm,timed_endpoints,65682
sapele_esm,wire_length_um,309059
sapele_esm_eco,bench_block_cycles,6
sapele_esm_eco,cell_area_um2,8387.9
sapele_esm_eco,core_area_um2,21787
sapele_esm_eco,die_area_um2,22442.9
sapele_esm_eco,excepted_endpoints,1238
sapele_esm_eco,exceptions,42
sapele_esm_eco,hold_slack_ns,0.008723
sapele_esm_eco,max_delays_ns,7.8
sapele_esm_eco,period_ns,0.8889
sapele_esm_eco,power_mw,90.5721
sapele_esm_eco,setup_slack_ns,0.076619
sapele_esm_eco,synth_cells,47559
sapele_esm_eco,timed_endpoints,65700
sapele_esm_eco,wire_length_um,309411
