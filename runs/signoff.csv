name,figure,value
pecan_tlu,bench_tile_cycles,152.1
pecan_tlu,cell_area_um2,5842.92
pecan_tlu,core_area_um2,79408.5
pecan_tlu,die_area_um2,80705.5
pecan_tlu,excepted_endpoints,2735
pecan_tlu,exceptions,21
pecan_tlu,hold_slack_ns,0.007456
pecan_tlu,max_delays_ns,15.943
pecan_tlu,period_ns,0.943
pecan_tlu,power_mw,335.7
pecan_tlu,setup_slack_ns,0.028517
pecan_tlu,synth_cells,28009
pecan_tlu,timed_endpoints,43727
pecan_tlu,wire_length_um,564698
tlu_quadrant,bench_tile_cycles,152.1
tlu_quadrant,cell_area_um2,4283.55
tlu_quadrant,core_area_um2,12555.1
tlu_quadrant,die_area_um2,13063.7
tlu_quadrant,excepted_endpoints,0
tlu_quadrant,exceptions,4
tlu_quadrant,hold_slack_ns,0.007064
tlu_quadrant,period_ns,0.943
tlu_quadrant,power_mw,56.8296
tlu_quadrant,setup_slack_ns,0.044934
tlu_quadrant,synth_cells,14731
tlu_quadrant,timed_endpoints,33834
tlu_quadrant,wire_length_um,185960
