name,figure,value
carvel_tile,bench_cycles,2752
carvel_tile,bench_line_gbps,400.17
carvel_tile,bench_virus_end_ns,1249.9
carvel_tile,bench_virus_start_ns,66.432
carvel_tile,cell_area_um2,5297.12
carvel_tile,core_area_um2,10246.5
carvel_tile,die_area_um2,10558.1
carvel_tile,excepted_endpoints,0
carvel_tile,exceptions,2
carvel_tile,hold_slack_ns,0.008487
carvel_tile,period_ns,0.943
carvel_tile,power_mw,25.3338
carvel_tile,setup_slack_ns,0.090372
carvel_tile,synth_cells,29633
carvel_tile,timed_endpoints,29474
carvel_tile,wire_length_um,289719
