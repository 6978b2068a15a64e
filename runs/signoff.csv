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
trk16,bench_bursts_tracked,16
trk16,bench_loop_update_cycles,28
trk16,cell_area_um2,1.19773e+06
trk16,core_area_um2,3.24126e+06
trk16,die_area_um2,3.43575e+06
trk16,excepted_endpoints,23590
trk16,exceptions,16
trk16,hold_slack_ns,0.052257
trk16,max_delays_ns,47.142
trk16,period_ns,7.142
trk16,power_mw,55.9738
trk16,setup_slack_ns,0.464427
trk16,synth_cells,39906
trk16,timed_endpoints,72236
trk16,wire_length_um,3.75484e+06
trk16-eco,bench_bursts_tracked,16
trk16-eco,bench_loop_update_cycles,28
trk16-eco,cell_area_um2,1.19957e+06
trk16-eco,core_area_um2,3.24126e+06
trk16-eco,die_area_um2,3.43575e+06
trk16-eco,eco_cells_added_or_moved,193
trk16-eco,eco_cells_removed,5
trk16-eco,eco_cells_resized,1
trk16-eco,excepted_endpoints,23604
trk16-eco,exceptions,16
trk16-eco,hold_slack_ns,0.046663
trk16-eco,max_delays_ns,47.142
trk16-eco,period_ns,7.142
trk16-eco,power_mw,56.0431
trk16-eco,setup_slack_ns,0.310068
trk16-eco,synth_cells,39906
trk16-eco,timed_endpoints,72278
trk16-eco,wire_length_um,3.78018e+06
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
