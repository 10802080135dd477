name,figure,value
pts_tile,bench_search_cycles,4135
pts_tile,bench_workload_end_ns,27241
pts_tile,bench_workload_start_ns,84
pts_tile,cell_area_um2,4522.13
pts_tile,core_area_um2,7605.54
pts_tile,die_area_um2,7995.23
pts_tile,excepted_endpoints,0
pts_tile,exceptions,1
pts_tile,hold_slack_ns,0.010499
pts_tile,period_ns,1
pts_tile,power_mw,7.12839
pts_tile,setup_slack_ns,0.084618
pts_tile,synth_cells,28126
pts_tile,timed_endpoints,22149
pts_tile,wire_length_um,90969.8
pts_tile_fast,bench_search_cycles,4135
pts_tile_fast,bench_workload_end_ns,22745
pts_tile_fast,bench_workload_start_ns,83
pts_tile_fast,cell_area_um2,4522.13
pts_tile_fast,core_area_um2,7605.54
pts_tile_fast,die_area_um2,7995.23
pts_tile_fast,excepted_endpoints,0
pts_tile_fast,exceptions,1
pts_tile_fast,hold_slack_ns,0.010499
pts_tile_fast,period_ns,0.833
pts_tile_fast,power_mw,8.50669
pts_tile_fast,setup_slack_ns,0.013377
pts_tile_fast,synth_cells,28126
pts_tile_fast,timed_endpoints,22149
pts_tile_fast,wire_length_um,90969.8
pts_top,bench_search_cycles,4135
pts_top,bench_workload_end_ns,27241
pts_top,bench_workload_start_ns,84
pts_top,cell_area_um2,2010.63
pts_top,core_area_um2,85584.8
pts_top,die_area_um2,88005.8
pts_top,excepted_endpoints,300
pts_top,exceptions,9
pts_top,hold_slack_ns,0.010693
pts_top,max_delays_ns,11
pts_top,period_ns,1
pts_top,power_mw,76.4941
pts_top,setup_slack_ns,0.237041
pts_top,synth_cells,7566
pts_top,timed_endpoints,13348
pts_top,wire_length_um,158595
pts_top_eco,bench_search_cycles,4135
pts_top_eco,bench_workload_end_ns,27241
pts_top_eco,bench_workload_start_ns,84
pts_top_eco,cell_area_um2,1995.64
pts_top_eco,core_area_um2,93959.4
pts_top_eco,die_area_um2,98510
pts_top_eco,excepted_endpoints,300
pts_top_eco,exceptions,9
pts_top_eco,hold_slack_ns,0.010775
pts_top_eco,max_delays_ns,11
pts_top_eco,period_ns,1
pts_top_eco,power_mw,85.322
pts_top_eco,setup_slack_ns,0.199406
pts_top_eco,synth_cells,7700
pts_top_eco,timed_endpoints,13327
pts_top_eco,wire_length_um,163821
pts_top_eco_fast,bench_search_cycles,4135
pts_top_eco_fast,bench_workload_end_ns,22745
pts_top_eco_fast,bench_workload_start_ns,83
pts_top_eco_fast,cell_area_um2,1995.64
pts_top_eco_fast,core_area_um2,93959.4
pts_top_eco_fast,die_area_um2,98510
pts_top_eco_fast,excepted_endpoints,300
pts_top_eco_fast,exceptions,9
pts_top_eco_fast,hold_slack_ns,0.010775
pts_top_eco_fast,max_delays_ns,10.833
pts_top_eco_fast,period_ns,0.833
pts_top_eco_fast,power_mw,101.811
pts_top_eco_fast,setup_slack_ns,0.032406
pts_top_eco_fast,synth_cells,7700
pts_top_eco_fast,timed_endpoints,13327
pts_top_eco_fast,wire_length_um,163821
pts_top_fast,bench_search_cycles,4135
pts_top_fast,bench_workload_end_ns,22745
pts_top_fast,bench_workload_start_ns,83
pts_top_fast,cell_area_um2,2010.63
pts_top_fast,core_area_um2,85584.8
pts_top_fast,die_area_um2,88005.8
pts_top_fast,excepted_endpoints,300
pts_top_fast,exceptions,9
pts_top_fast,hold_slack_ns,0.010693
pts_top_fast,max_delays_ns,10.833
pts_top_fast,period_ns,0.833
pts_top_fast,power_mw,91.2682
pts_top_fast,setup_slack_ns,0.077468
pts_top_fast,synth_cells,7566
pts_top_fast,timed_endpoints,13348
pts_top_fast,wire_length_um,158595
