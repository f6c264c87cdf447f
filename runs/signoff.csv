name,figure,value
cgra_tile,bench_sparse_cycle_ratio,0.9758
cgra_tile,cell_area_um2,4745.35
cgra_tile,core_area_um2,8407.41
cgra_tile,die_area_um2,8848.78
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,6
cgra_tile,hold_slack_ns,0.012135
cgra_tile,period_ns,1.111
cgra_tile,power_mw,9.12336
cgra_tile,setup_slack_ns,0.005826
cgra_tile,synth_cells,34701
cgra_tile,timed_endpoints,24294
cgra_tile,wire_length_um,179858
