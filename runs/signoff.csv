name,figure,value
trk,bench_bursts_tracked,12
trk,bench_loop_update_cycles,28
trk,cell_area_um2,1.00541e+06
trk,core_area_um2,2.73941e+06
trk,die_area_um2,2.91841e+06
trk,excepted_endpoints,19424
trk,exceptions,16
trk,hold_slack_ns,0.043343
trk,max_delays_ns,47.142
trk,period_ns,7.142
trk,power_mw,49.1881
trk,setup_slack_ns,0.399214
trk,synth_cells,34637
trk,timed_endpoints,59790
trk,wire_length_um,3.21969e+06
trk-eco,bench_bursts_tracked,12
trk-eco,bench_loop_update_cycles,28
trk-eco,cell_area_um2,1.00747e+06
trk-eco,core_area_um2,2.73941e+06
trk-eco,die_area_um2,2.91841e+06
trk-eco,eco_cells_added_or_moved,201
trk-eco,eco_cells_removed,5
trk-eco,eco_cells_resized,20
trk-eco,excepted_endpoints,19438
trk-eco,exceptions,16
trk-eco,hold_slack_ns,0.043325
trk-eco,max_delays_ns,47.142
trk-eco,period_ns,7.142
trk-eco,power_mw,49.2447
trk-eco,setup_slack_ns,0.377276
trk-eco,synth_cells,34818
trk-eco,timed_endpoints,59832
trk-eco,wire_length_um,3.2469e+06
trk16,bench_bursts_tracked,16
trk16,bench_loop_update_cycles,28
trk16,cell_area_um2,1.20958e+06
trk16,core_area_um2,3.24126e+06
trk16,die_area_um2,3.43575e+06
trk16,excepted_endpoints,23712
trk16,exceptions,16
trk16,hold_slack_ns,0.063682
trk16,max_delays_ns,47.142
trk16,period_ns,7.142
trk16,power_mw,56.206
trk16,setup_slack_ns,0.38811
trk16,synth_cells,40678
trk16,timed_endpoints,72648
trk16,wire_length_um,3.75663e+06
trk16-eco,bench_bursts_tracked,16
trk16-eco,bench_loop_update_cycles,28
trk16-eco,cell_area_um2,1.21165e+06
trk16-eco,core_area_um2,3.24126e+06
trk16-eco,die_area_um2,3.43575e+06
trk16-eco,eco_cells_added_or_moved,214
trk16-eco,eco_cells_removed,5
trk16-eco,eco_cells_resized,58
trk16-eco,excepted_endpoints,23726
trk16-eco,exceptions,16
trk16-eco,hold_slack_ns,0.063682
trk16-eco,max_delays_ns,47.142
trk16-eco,period_ns,7.142
trk16-eco,power_mw,56.2595
trk16-eco,setup_slack_ns,0.397197
trk16-eco,synth_cells,40795
trk16-eco,timed_endpoints,72690
trk16-eco,wire_length_um,3.78002e+06
trk160,bench_bursts_tracked,12
trk160,bench_loop_update_cycles,28
trk160,cell_area_um2,1.02589e+06
trk160,core_area_um2,2.73941e+06
trk160,die_area_um2,2.91841e+06
trk160,excepted_endpoints,19304
trk160,exceptions,16
trk160,hold_slack_ns,-0.026612
trk160,max_delays_ns,46.25
trk160,period_ns,6.25
trk160,setup_slack_ns,-0.791249
trk160,synth_cells,34544
trk160,timed_endpoints,59386
trk160,wire_length_um,3.74127e+06
