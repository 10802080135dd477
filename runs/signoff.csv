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
pts_top,bench_search_cycles,4132
pts_top,bench_workload_end_ns,27148
pts_top,bench_workload_start_ns,84
pts_top,cell_area_um2,2138.68
pts_top,core_area_um2,78248.9
pts_top,die_area_um2,82374.9
pts_top,excepted_endpoints,300
pts_top,exceptions,9
pts_top,hold_slack_ns,0.028255
pts_top,max_delays_ns,11
pts_top,period_ns,1
pts_top,power_mw,71.5216
pts_top,setup_slack_ns,0.091576
pts_top,synth_cells,7148
pts_top,timed_endpoints,12927
pts_top,wire_length_um,154497
pts_top_eco,bench_search_cycles,4132
pts_top_eco,bench_workload_end_ns,27237
pts_top_eco,bench_workload_start_ns,84
pts_top_eco,cell_area_um2,2213.3
pts_top_eco,core_area_um2,78248.9
pts_top_eco,die_area_um2,82374.9
pts_top_eco,excepted_endpoints,300
pts_top_eco,exceptions,9
pts_top_eco,hold_slack_ns,0.028255
pts_top_eco,max_delays_ns,11
pts_top_eco,period_ns,1
pts_top_eco,power_mw,71.6404
pts_top_eco,setup_slack_ns,0.066168
pts_top_eco,synth_cells,7156
pts_top_eco,timed_endpoints,13327
pts_top_eco,wire_length_um,169407
