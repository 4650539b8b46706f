name,figure,value
carvel_tile,bench_cycles,2752
carvel_tile,bench_line_gbps,400.17
carvel_tile,bench_virus_end_ns,1249.9
carvel_tile,bench_virus_start_ns,66.432
carvel_tile,cell_area_um2,5228.1
carvel_tile,core_area_um2,10231.1
carvel_tile,die_area_um2,10542.4
carvel_tile,excepted_endpoints,0
carvel_tile,exceptions,2
carvel_tile,hold_slack_ns,0.006918
carvel_tile,period_ns,0.943
carvel_tile,power_mw,25.7078
carvel_tile,setup_slack_ns,0.084291
carvel_tile,synth_cells,29477
carvel_tile,timed_endpoints,29474
carvel_tile,wire_length_um,289488
carvel_tile_1125,bench_cycles,2752
carvel_tile_1125,bench_line_gbps,400.17
carvel_tile_1125,bench_virus_end_ns,1176.99
carvel_tile_1125,bench_virus_start_ns,62.554
carvel_tile_1125,cell_area_um2,5228.1
carvel_tile_1125,core_area_um2,10231.1
carvel_tile_1125,die_area_um2,10542.4
carvel_tile_1125,excepted_endpoints,0
carvel_tile_1125,exceptions,2
carvel_tile_1125,hold_slack_ns,0.006918
carvel_tile_1125,period_ns,0.888
carvel_tile_1125,power_mw,27.2969
carvel_tile_1125,setup_slack_ns,0.029291
carvel_tile_1125,synth_cells,29477
carvel_tile_1125,timed_endpoints,29474
carvel_tile_1125,wire_length_um,289488
carvel_top,bench_cycles,2752
carvel_top,bench_line_gbps,400.17
carvel_top,bench_virus_end_ns,1249.9
carvel_top,bench_virus_start_ns,66.432
carvel_top,cell_area_um2,3530.04
carvel_top,core_area_um2,100249
carvel_top,die_area_um2,101950
carvel_top,excepted_endpoints,12
carvel_top,exceptions,8
carvel_top,hold_slack_ns,0.007166
carvel_top,max_delays_ns,0.943
carvel_top,period_ns,0.943
carvel_top,power_mw,218.703
carvel_top,setup_slack_ns,0
carvel_top,synth_cells,14243
carvel_top,timed_endpoints,30972
carvel_top,wire_length_um,322207
carvel_top_1125,bench_cycles,2752
carvel_top_1125,bench_line_gbps,400.17
carvel_top_1125,bench_virus_end_ns,1176.99
carvel_top_1125,bench_virus_start_ns,62.554
carvel_top_1125,cell_area_um2,3530.04
carvel_top_1125,core_area_um2,100249
carvel_top_1125,die_area_um2,101950
carvel_top_1125,excepted_endpoints,12
carvel_top_1125,exceptions,8
carvel_top_1125,hold_slack_ns,0.007166
carvel_top_1125,max_delays_ns,0.888
carvel_top_1125,period_ns,0.888
carvel_top_1125,power_mw,232.222
carvel_top_1125,setup_slack_ns,0
carvel_top_1125,synth_cells,14243
carvel_top_1125,timed_endpoints,30972
carvel_top_1125,wire_length_um,322207
