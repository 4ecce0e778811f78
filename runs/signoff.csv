name,figure,value
sapele_esm,bench_block_cycles,6
sapele_esm,cell_area_um2,8444.5
sapele_esm,core_area_um2,21787
sapele_esm,die_area_um2,22442.9
sapele_esm,excepted_endpoints,1238
sapele_esm,exceptions,42
sapele_esm,hold_slack_ns,0.008778
sapele_esm,max_delays_ns,7.8
sapele_esm,period_ns,0.8889
sapele_esm,power_mw,38.5454
sapele_esm,setup_slack_ns,0.165595
sapele_esm,synth_cells,48072
sapele_esm,timed_endpoints,65868
sapele_esm,wire_length_um,309479
sapele_esm_1350,bench_block_cycles,6
sapele_esm_1350,cell_area_um2,8444.5
sapele_esm_1350,core_area_um2,21787
sapele_esm_1350,die_area_um2,22442.9
sapele_esm_1350,excepted_endpoints,1238
sapele_esm_1350,exceptions,42
sapele_esm_1350,hold_slack_ns,0.008778
sapele_esm_1350,max_delays_ns,8.46
sapele_esm_1350,period_ns,0.7407
sapele_esm_1350,power_mw,45.0728
sapele_esm_1350,setup_slack_ns,0.080605
sapele_esm_1350,synth_cells,48072
sapele_esm_1350,timed_endpoints,65868
sapele_esm_1350,wire_length_um,309479
