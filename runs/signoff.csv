name,figure,value
pecan_tlu,bench_tile_cycles,152.1
pecan_tlu,bench_tile_cycles_limit_16,410.4
pecan_tlu,bench_workload_unlimited_end_ns,6184
pecan_tlu,cell_area_um2,5764.29
pecan_tlu,core_area_um2,79408.5
pecan_tlu,die_area_um2,80705.5
pecan_tlu,excepted_endpoints,2793
pecan_tlu,exceptions,21
pecan_tlu,hold_slack_ns,0.009316
pecan_tlu,max_delays_ns,15.943
pecan_tlu,period_ns,0.943
pecan_tlu,power_mw,328.151
pecan_tlu,setup_slack_ns,0.038297
pecan_tlu,synth_cells,26933
pecan_tlu,timed_endpoints,43847
pecan_tlu,wire_length_um,558429
pecan_tlu_isolate,bench_tile_cycles,152.1
pecan_tlu_isolate,bench_tile_cycles_isolate,235.9
pecan_tlu_isolate,bench_tile_cycles_limit_16,410.4
pecan_tlu_isolate,bench_workload_unlimited_end_ns,6184
pecan_tlu_isolate,cell_area_um2,5764.29
pecan_tlu_isolate,core_area_um2,79408.5
pecan_tlu_isolate,die_area_um2,80705.5
pecan_tlu_isolate,excepted_endpoints,2801
pecan_tlu_isolate,exceptions,23
pecan_tlu_isolate,hold_slack_ns,0.009309
pecan_tlu_isolate,max_delays_ns,15.943
pecan_tlu_isolate,period_ns,0.943
pecan_tlu_isolate,power_mw,328.159
pecan_tlu_isolate,setup_slack_ns,0.038435
pecan_tlu_isolate,synth_cells,27027
pecan_tlu_isolate,timed_endpoints,43863
pecan_tlu_isolate,wire_length_um,559926
tlu_quadrant,bench_tile_cycles,152.1
tlu_quadrant,bench_tile_cycles_limit_16,410.4
tlu_quadrant,bench_workload_unlimited_end_ns,6184
tlu_quadrant,cell_area_um2,4056.81
tlu_quadrant,core_area_um2,12555.1
tlu_quadrant,die_area_um2,13063.7
tlu_quadrant,excepted_endpoints,0
tlu_quadrant,exceptions,4
tlu_quadrant,hold_slack_ns,0.010137
tlu_quadrant,period_ns,0.943
tlu_quadrant,power_mw,54.9722
tlu_quadrant,setup_slack_ns,0.060749
tlu_quadrant,synth_cells,14731
tlu_quadrant,timed_endpoints,33834
tlu_quadrant,wire_length_um,191346
