name,figure,value
pts_tile,bench_search_cycles,4132
pts_tile,bench_workload_end_ns,27148
pts_tile,bench_workload_start_ns,84
pts_tile,cell_area_um2,3734.68
pts_tile,core_area_um2,6460.43
pts_tile,die_area_um2,6819.8
pts_tile,excepted_endpoints,0
pts_tile,exceptions,1
pts_tile,hold_slack_ns,0.010018
pts_tile,period_ns,1
pts_tile,power_mw,6.36138
pts_tile,setup_slack_ns,0.026637
pts_tile,synth_cells,24305
pts_tile,timed_endpoints,16279
pts_tile,wire_length_um,77910.4
