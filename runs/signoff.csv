name,figure,value
carvel_tile,bench_cycles,2752
carvel_tile,bench_line_gbps,400.17
carvel_tile,bench_virus_end_ns,1249.9
carvel_tile,bench_virus_start_ns,66.432
carvel_tile,cell_area_um2,5222.56
carvel_tile,core_area_um2,10285.2
carvel_tile,die_area_um2,10597.3
carvel_tile,excepted_endpoints,0
carvel_tile,exceptions,2
carvel_tile,hold_slack_ns,0.006972
carvel_tile,period_ns,0.943
carvel_tile,power_mw,25.5734
carvel_tile,setup_slack_ns,0.048914
carvel_tile,synth_cells,29460
carvel_tile,timed_endpoints,29474
carvel_tile,wire_length_um,293444
carvel_top,bench_cycles,2752
carvel_top,bench_line_gbps,400.17
carvel_top,bench_virus_end_ns,1249.9
carvel_top,bench_virus_start_ns,66.432
carvel_top,cell_area_um2,3409.12
carvel_top,core_area_um2,100777
carvel_top,die_area_um2,102475
carvel_top,excepted_endpoints,12
carvel_top,exceptions,8
carvel_top,hold_slack_ns,0.004878
carvel_top,max_delays_ns,0.943
carvel_top,period_ns,0.943
carvel_top,power_mw,217.587
carvel_top,setup_slack_ns,0
carvel_top,synth_cells,14002
carvel_top,timed_endpoints,30972
carvel_top,wire_length_um,315179
