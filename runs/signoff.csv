name,figure,value
pecan_tlu,bench_tile_cycles,152.1
pecan_tlu,bench_tile_cycles_isolate,235.9
pecan_tlu,bench_tile_cycles_limit_16,410.4
pecan_tlu,bench_workload_unlimited_end_ns,6184
pecan_tlu,cell_area_um2,5809.43
pecan_tlu,core_area_um2,79408.5
pecan_tlu,die_area_um2,80705.5
pecan_tlu,excepted_endpoints,2883
pecan_tlu,exceptions,21
pecan_tlu,hold_slack_ns,0.005443
pecan_tlu,max_delays_ns,15.943
pecan_tlu,period_ns,0.943
pecan_tlu,power_mw,328.227
pecan_tlu,setup_slack_ns,0.115572
pecan_tlu,synth_cells,26803
pecan_tlu,timed_endpoints,43877
pecan_tlu,wire_length_um,562858
pecan_tlu_1200,bench_tile_cycles,152.3
pecan_tlu_1200,bench_tile_cycles_isolate,234.3
pecan_tlu_1200,bench_tile_cycles_limit_16,409.3
pecan_tlu_1200,bench_workload_unlimited_end_ns,5499
pecan_tlu_1200,cell_area_um2,5809.43
pecan_tlu_1200,core_area_um2,79408.5
pecan_tlu_1200,die_area_um2,80705.5
pecan_tlu_1200,excepted_endpoints,2883
pecan_tlu_1200,exceptions,21
pecan_tlu_1200,hold_slack_ns,0.005443
pecan_tlu_1200,max_delays_ns,15.833
pecan_tlu_1200,period_ns,0.833
pecan_tlu_1200,power_mw,371.008
pecan_tlu_1200,setup_slack_ns,0.005572
pecan_tlu_1200,synth_cells,26803
pecan_tlu_1200,timed_endpoints,43877
pecan_tlu_1200,wire_length_um,562858
pecan_tlu_compact,bench_tile_cycles,152.1
pecan_tlu_compact,bench_tile_cycles_isolate,235.9
pecan_tlu_compact,bench_tile_cycles_limit_16,410.4
pecan_tlu_compact,bench_workload_unlimited_end_ns,6184
pecan_tlu_compact,cell_area_um2,5732.36
pecan_tlu_compact,core_area_um2,78871
pecan_tlu_compact,die_area_um2,80100.9
pecan_tlu_compact,die_aspect,1.32105
pecan_tlu_compact,excepted_endpoints,2883
pecan_tlu_compact,exceptions,21
pecan_tlu_compact,hold_slack_ns,0.005072
pecan_tlu_compact,max_delays_ns,15.943
pecan_tlu_compact,period_ns,0.943
pecan_tlu_compact,power_mw,330.178
pecan_tlu_compact,setup_slack_ns,0.085124
pecan_tlu_compact,synth_cells,26861
pecan_tlu_compact,timed_endpoints,43877
pecan_tlu_compact,wire_length_um,659086
tlu_quadrant,bench_tile_cycles,152.1
tlu_quadrant,bench_tile_cycles_isolate,235.9
tlu_quadrant,bench_tile_cycles_limit_16,410.4
tlu_quadrant,bench_workload_unlimited_end_ns,6184
tlu_quadrant,cell_area_um2,4071.99
tlu_quadrant,core_area_um2,12555.1
tlu_quadrant,die_area_um2,13063.7
tlu_quadrant,excepted_endpoints,0
tlu_quadrant,exceptions,4
tlu_quadrant,hold_slack_ns,0.008647
tlu_quadrant,period_ns,0.943
tlu_quadrant,power_mw,54.8492
tlu_quadrant,setup_slack_ns,0.148002
tlu_quadrant,synth_cells,14724
tlu_quadrant,timed_endpoints,33834
tlu_quadrant,wire_length_um,197237
tlu_quadrant_1200,bench_tile_cycles,152.3
tlu_quadrant_1200,bench_tile_cycles_isolate,234.3
tlu_quadrant_1200,bench_tile_cycles_limit_16,409.3
tlu_quadrant_1200,bench_workload_unlimited_end_ns,5499
tlu_quadrant_1200,cell_area_um2,4071.99
tlu_quadrant_1200,core_area_um2,12555.1
tlu_quadrant_1200,die_area_um2,13063.7
tlu_quadrant_1200,excepted_endpoints,0
tlu_quadrant_1200,exceptions,4
tlu_quadrant_1200,hold_slack_ns,0.008647
tlu_quadrant_1200,period_ns,0.833
tlu_quadrant_1200,power_mw,61.9566
tlu_quadrant_1200,setup_slack_ns,0.038002
tlu_quadrant_1200,synth_cells,14724
tlu_quadrant_1200,timed_endpoints,33834
tlu_quadrant_1200,wire_length_um,197237
tlu_quadrant_compact,bench_tile_cycles,152.1
tlu_quadrant_compact,bench_tile_cycles_isolate,235.9
tlu_quadrant_compact,bench_tile_cycles_limit_16,410.4
tlu_quadrant_compact,bench_workload_unlimited_end_ns,6184
tlu_quadrant_compact,cell_area_um2,4097.37
tlu_quadrant_compact,core_area_um2,12555.1
tlu_quadrant_compact,die_area_um2,13063.7
tlu_quadrant_compact,excepted_endpoints,0
tlu_quadrant_compact,exceptions,4
tlu_quadrant_compact,hold_slack_ns,0.009995
tlu_quadrant_compact,period_ns,0.943
tlu_quadrant_compact,power_mw,54.8723
tlu_quadrant_compact,setup_slack_ns,0.07764
tlu_quadrant_compact,synth_cells,14724
tlu_quadrant_compact,timed_endpoints,33834
tlu_quadrant_compact,wire_length_um,199094
