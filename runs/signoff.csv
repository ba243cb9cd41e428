name,figure,value
lsu_tile,bench_load_latency_cycles,8
lsu_tile,bench_loads_per_cycle,8
lsu_tile,bench_stores_per_cycle,8
lsu_tile,cell_area_um2,4884.87
lsu_tile,core_area_um2,9065.73
lsu_tile,die_area_um2,9490.18
lsu_tile,excepted_endpoints,0
lsu_tile,exceptions,2
lsu_tile,hold_slack_ns,0.001149
lsu_tile,period_ns,1.176
lsu_tile,power_mw,10.4635
lsu_tile,setup_slack_ns,0.001598
lsu_tile,synth_cells,25821
lsu_tile,timed_endpoints,25336
lsu_tile,wire_length_um,213683
