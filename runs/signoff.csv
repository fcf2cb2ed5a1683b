name,figure,value
fhrx,bench_records_per_kcycle,1142
fhrx,bench_tile_wait_cycles,76
fhrx,cell_area_um2,7573.26
fhrx,core_area_um2,47122.6
fhrx,die_area_um2,49492.7
fhrx,excepted_endpoints,0
fhrx,exceptions,2
fhrx,hold_slack_ns,0.01413
fhrx,period_ns,0.904
fhrx,power_mw,117.258
fhrx,setup_slack_ns,0.042936
fhrx,synth_cells,34115
fhrx,timed_endpoints,40088
fhrx,wire_length_um,719402
fhrx-1228,bench_records_per_kcycle,1142
fhrx-1228,bench_tile_wait_cycles,76
fhrx-1228,cell_area_um2,7860.15
fhrx-1228,core_area_um2,47122.6
fhrx-1228,die_area_um2,49492.7
fhrx-1228,excepted_endpoints,0
fhrx-1228,exceptions,2
fhrx-1228,hold_slack_ns,0.006263
fhrx-1228,period_ns,0.813
fhrx-1228,power_mw,131.645
fhrx-1228,setup_slack_ns,0.048847
fhrx-1228,synth_cells,36534
fhrx-1228,timed_endpoints,40090
fhrx-1228,wire_length_um,732613
fhrx-2to1,bench_records_per_kcycle,1142
fhrx-2to1,bench_tile_wait_cycles,76
fhrx-2to1,cell_area_um2,7983.28
fhrx-2to1,core_area_um2,47917.8
fhrx-2to1,die_area_um2,49947.6
fhrx-2to1,die_aspect,2.00205
fhrx-2to1,excepted_endpoints,0
fhrx-2to1,exceptions,2
fhrx-2to1,hold_slack_ns,0.008538
fhrx-2to1,period_ns,0.904
fhrx-2to1,power_mw,118.039
fhrx-2to1,setup_slack_ns,0.068787
fhrx-2to1,synth_cells,34115
fhrx-2to1,timed_endpoints,40090
fhrx-2to1,wire_length_um,669538
fhrx-b0,bench_records_per_kcycle,1142
fhrx-b0,bench_tile_wait_cycles,76
fhrx-b0,cell_area_um2,7574.02
fhrx-b0,core_area_um2,47122.6
fhrx-b0,die_area_um2,49492.7
fhrx-b0,excepted_endpoints,0
fhrx-b0,exceptions,2
fhrx-b0,hold_slack_ns,0.00913
fhrx-b0,period_ns,0.904
fhrx-b0,power_mw,117.26
fhrx-b0,setup_slack_ns,0.042936
fhrx-b0,synth_cells,34115
fhrx-b0,timed_endpoints,40088
fhrx-b0,wire_length_um,719415
fhrx-c0,bench_records_per_kcycle,1142
fhrx-c0,bench_tile_wait_cycles,76
fhrx-c0,cell_area_um2,7706.35
fhrx-c0,core_area_um2,47122.6
fhrx-c0,die_area_um2,49492.7
fhrx-c0,excepted_endpoints,0
fhrx-c0,exceptions,2
fhrx-c0,hold_slack_ns,0.009131
fhrx-c0,period_ns,0.904
fhrx-c0,power_mw,117.838
fhrx-c0,setup_slack_ns,0.038004
fhrx-c0,synth_cells,34829
fhrx-c0,timed_endpoints,40088
fhrx-c0,wire_length_um,739128
