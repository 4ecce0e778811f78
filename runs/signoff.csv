name,figure,value
sapele_esm,bench_block_cycles,6
sapele_esm,cell_area_um2,8983.35
sapele_esm,core_area_um2,21787
sapele_esm,die_area_um2,22442.9
sapele_esm,excepted_endpoints,1238
sapele_esm,exceptions,42
sapele_esm,hold_slack_ns,0.019506
sapele_esm,max_delays_ns,7.8
sapele_esm,period_ns,0.8889
sapele_esm,power_mw,95.9792
sapele_esm,setup_slack_ns,0.071513
sapele_esm,synth_cells,47409
sapele_esm,timed_endpoints,65613
sapele_esm,wire_length_um,324407
