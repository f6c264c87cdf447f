name,figure,value
cgra_tile,bench_sparse_cycle_ratio,0.9748
cgra_tile,bench_sparse_latency_cycles,4
cgra_tile,cell_area_um2,4952.02
cgra_tile,core_area_um2,8407.41
cgra_tile,die_area_um2,8848.78
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,4
cgra_tile,hold_slack_ns,0.012954
cgra_tile,period_ns,1.111
cgra_tile,power_mw,9.22363
cgra_tile,setup_slack_ns,0.020712
cgra_tile,synth_cells,35947
cgra_tile,timed_endpoints,28295
cgra_tile,wire_length_um,192779
cgra_tile_eco,bench_sparse_cycle_ratio,0.9748
cgra_tile_eco,bench_sparse_latency_cycles,4
cgra_tile_eco,cell_area_um2,4935.24
cgra_tile_eco,core_area_um2,8407.41
cgra_tile_eco,die_area_um2,8848.78
cgra_tile_eco,excepted_endpoints,0
cgra_tile_eco,exceptions,6
cgra_tile_eco,hold_slack_ns,0.010101
cgra_tile_eco,period_ns,1.111
cgra_tile_eco,power_mw,8.53809
cgra_tile_eco,setup_slack_ns,0.005133
cgra_tile_eco,synth_cells,36031
cgra_tile_eco,timed_endpoints,24330
cgra_tile_eco,wire_length_um,192112
cgra_top,bench_cycles,2181
cgra_top,bench_dense_macs_per_cycle,64
cgra_top,bench_dense_window_end_ns,1840.9
cgra_top,bench_dense_window_start_ns,506.5
cgra_top,cell_area_um2,3403.34
cgra_top,core_area_um2,178297
cgra_top,die_area_um2,185671
cgra_top,excepted_endpoints,10544
cgra_top,exceptions,16
cgra_top,hold_slack_ns,0.010909
cgra_top,max_delays_ns,1.111
cgra_top,period_ns,1.111
cgra_top,power_mw,156.335
cgra_top,setup_slack_ns,0.005221
cgra_top,synth_cells,16708
cgra_top,timed_endpoints,28146
cgra_top,wire_length_um,258520
cgra_top_eco,bench_cycles,2181
cgra_top_eco,bench_dense_macs_per_cycle,64
cgra_top_eco,bench_dense_window_end_ns,1840.9
cgra_top_eco,bench_dense_window_start_ns,506.5
cgra_top_eco,cell_area_um2,3270.98
cgra_top_eco,core_area_um2,178297
cgra_top_eco,die_area_um2,185671
cgra_top_eco,excepted_endpoints,5298
cgra_top_eco,exceptions,13
cgra_top_eco,hold_slack_ns,0.011901
cgra_top_eco,max_delays_ns,1.111
cgra_top_eco,period_ns,1.111
cgra_top_eco,power_mw,143.277
cgra_top_eco,setup_slack_ns,0.003682
cgra_top_eco,synth_cells,16339
cgra_top_eco,timed_endpoints,32102
cgra_top_eco,wire_length_um,255110
