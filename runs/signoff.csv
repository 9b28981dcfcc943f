name,figure,value
tlu_quadrant,bench_tile_cycles,152.1
tlu_quadrant,cell_area_um2,4088.36
tlu_quadrant,core_area_um2,12555.1
tlu_quadrant,die_area_um2,13063.7
tlu_quadrant,excepted_endpoints,0
tlu_quadrant,exceptions,4
tlu_quadrant,hold_slack_ns,0.006292
tlu_quadrant,period_ns,0.943
tlu_quadrant,power_mw,56.4118
tlu_quadrant,setup_slack_ns,0.15414
tlu_quadrant,synth_cells,14731
tlu_quadrant,timed_endpoints,33834
tlu_quadrant,wire_length_um,182424
