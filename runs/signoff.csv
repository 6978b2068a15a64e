name,figure,value
trk,bench_bursts_tracked,12
trk,bench_loop_update_cycles,28
trk,cell_area_um2,991992
trk,core_area_um2,2.73941e+06
trk,die_area_um2,2.91841e+06
trk,excepted_endpoints,19304
trk,exceptions,16
trk,hold_slack_ns,0.042537
trk,max_delays_ns,47.142
trk,period_ns,7.142
trk,power_mw,48.7937
trk,setup_slack_ns,0.416877
trk,synth_cells,33994
trk,timed_endpoints,59386
trk,wire_length_um,3.11805e+06
trk-eco,bench_bursts_tracked,12
trk-eco,bench_loop_update_cycles,28
trk-eco,cell_area_um2,993799
trk-eco,core_area_um2,2.73941e+06
trk-eco,die_area_um2,2.91841e+06
trk-eco,eco_cells_added_or_moved,190
trk-eco,eco_cells_removed,5
trk-eco,eco_cells_resized,16
trk-eco,excepted_endpoints,19318
trk-eco,exceptions,16
trk-eco,hold_slack_ns,0.043332
trk-eco,max_delays_ns,47.142
trk-eco,period_ns,7.142
trk-eco,power_mw,48.8483
trk-eco,setup_slack_ns,0.41659
trk-eco,synth_cells,34141
trk-eco,timed_endpoints,59428
trk-eco,wire_length_um,3.13945e+06
