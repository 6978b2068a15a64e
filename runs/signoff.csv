name,figure,value
trk,bench_bursts_tracked,16
trk,bench_loop_update_cycles,26
trk,cell_area_um2,1.06958e+06
trk,core_area_um2,3.03982e+06
trk,die_area_um2,3.35348e+06
trk,excepted_endpoints,21192
trk,exceptions,16
trk,hold_slack_ns,0.025508
trk,max_delays_ns,47.142
trk,period_ns,7.142
trk,power_mw,83.4898
trk,setup_slack_ns,0.130289
trk,synth_cells,36974
trk,timed_endpoints,65118
trk,wire_length_um,3.21541e+06
