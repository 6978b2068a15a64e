name,figure,value
trk,bench_bursts_tracked,12
trk,bench_loop_update_cycles,28
trk,cell_area_um2,920066
trk,core_area_um2,2.73941e+06
trk,die_area_um2,2.91841e+06
trk,excepted_endpoints,17558
trk,exceptions,16
trk,hold_slack_ns,0.084942
trk,max_delays_ns,47.142
trk,period_ns,7.142
trk,power_mw,75.2783
trk,setup_slack_ns,0.198011
trk,synth_cells,31856
trk,timed_endpoints,54214
trk,wire_length_um,2.79771e+06
trk-eco,bench_bursts_tracked,12
trk-eco,bench_loop_update_cycles,28
trk-eco,cell_area_um2,921675
trk-eco,core_area_um2,2.73941e+06
trk-eco,die_area_um2,2.91841e+06
trk-eco,eco_cells_added_or_moved,141
trk-eco,eco_cells_removed,5
trk-eco,eco_cells_resized,8
trk-eco,excepted_endpoints,17572
trk-eco,exceptions,16
trk-eco,hold_slack_ns,0.084152
trk-eco,max_delays_ns,47.142
trk-eco,period_ns,7.142
trk-eco,power_mw,75.3319
trk-eco,setup_slack_ns,0.198011
trk-eco,synth_cells,31902
trk-eco,timed_endpoints,54256
trk-eco,wire_length_um,2.81995e+06
