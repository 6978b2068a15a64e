name,figure,value
trk,bench_bursts_tracked,12
trk,bench_loop_update_cycles,28
trk,cell_area_um2,1.00721e+06
trk,core_area_um2,2.73941e+06
trk,die_area_um2,2.91841e+06
trk,excepted_endpoints,19424
trk,exceptions,16
trk,hold_slack_ns,0.041068
trk,max_delays_ns,47.142
trk,period_ns,7.142
trk,power_mw,48.6817
trk,setup_slack_ns,0.383139
trk,synth_cells,34758
trk,timed_endpoints,59790
trk,wire_length_um,3.22456e+06
trk-eco,bench_bursts_tracked,12
trk-eco,bench_loop_update_cycles,28
trk-eco,cell_area_um2,1.00913e+06
trk-eco,core_area_um2,2.73941e+06
trk-eco,die_area_um2,2.91841e+06
trk-eco,eco_cells_added_or_moved,197
trk-eco,eco_cells_removed,5
trk-eco,eco_cells_resized,2
trk-eco,excepted_endpoints,19438
trk-eco,exceptions,16
trk-eco,hold_slack_ns,0.037125
trk-eco,max_delays_ns,47.142
trk-eco,period_ns,7.142
trk-eco,power_mw,48.7312
trk-eco,setup_slack_ns,0.379286
trk-eco,synth_cells,34860
trk-eco,timed_endpoints,59832
trk-eco,wire_length_um,3.25238e+06
trk16,bench_bursts_tracked,16
trk16,bench_loop_update_cycles,28
trk16,cell_area_um2,1.20681e+06
trk16,core_area_um2,3.24126e+06
trk16,die_area_um2,3.43575e+06
trk16,excepted_endpoints,23714
trk16,exceptions,16
trk16,hold_slack_ns,0.064086
trk16,max_delays_ns,47.142
trk16,period_ns,7.142
trk16,power_mw,55.6272
trk16,setup_slack_ns,0.443505
trk16,synth_cells,40695
trk16,timed_endpoints,72652
trk16,wire_length_um,3.78439e+06
trk16-eco,bench_bursts_tracked,16
trk16-eco,bench_loop_update_cycles,28
trk16-eco,cell_area_um2,1.2086e+06
trk16-eco,core_area_um2,3.24126e+06
trk16-eco,die_area_um2,3.43575e+06
trk16-eco,eco_cells_added_or_moved,187
trk16-eco,eco_cells_removed,5
trk16-eco,eco_cells_resized,4
trk16-eco,excepted_endpoints,23728
trk16-eco,exceptions,16
trk16-eco,hold_slack_ns,0.064083
trk16-eco,max_delays_ns,47.142
trk16-eco,period_ns,7.142
trk16-eco,power_mw,55.6782
trk16-eco,setup_slack_ns,0.375024
trk16-eco,synth_cells,40842
trk16-eco,timed_endpoints,72694
trk16-eco,wire_length_um,3.80659e+06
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
