name,figure,value
trk,bench_bursts_tracked,12
trk,bench_loop_update_cycles,28
trk,cell_area_um2,1.05291e+06
trk,core_area_um2,2.73941e+06
trk,die_area_um2,2.91841e+06
trk,excepted_endpoints,19284
trk,exceptions,16
trk,hold_slack_ns,0.072638
trk,max_delays_ns,47.142
trk,period_ns,7.142
trk,power_mw,52.6533
trk,setup_slack_ns,0.230942
trk,synth_cells,33994
trk,timed_endpoints,59366
trk,wire_length_um,3.36311e+06
trk-eco,bench_bursts_tracked,12
trk-eco,bench_loop_update_cycles,28
trk-eco,cell_area_um2,1.05492e+06
trk-eco,core_area_um2,2.73941e+06
trk-eco,die_area_um2,2.91841e+06
trk-eco,eco_cells_added_or_moved,214
trk-eco,eco_cells_removed,5
trk-eco,eco_cells_resized,49
trk-eco,excepted_endpoints,19298
trk-eco,exceptions,16
trk-eco,hold_slack_ns,0.072617
trk-eco,max_delays_ns,47.142
trk-eco,period_ns,7.142
trk-eco,power_mw,52.7238
trk-eco,setup_slack_ns,0.259005
trk-eco,synth_cells,34141
trk-eco,timed_endpoints,59408
trk-eco,wire_length_um,3.39106e+06
