name,figure,value
lsu_tile,bench_load_latency_cycles,8
lsu_tile,bench_loads_per_cycle,8
lsu_tile,bench_stores_per_cycle,8
lsu_tile,cell_area_um2,4904.23
lsu_tile,core_area_um2,8747.42
lsu_tile,die_area_um2,9164.4
lsu_tile,excepted_endpoints,0
lsu_tile,exceptions,2
lsu_tile,hold_slack_ns,0.002823
lsu_tile,period_ns,1.176
lsu_tile,power_mw,10.96
lsu_tile,setup_slack_ns,0.012482
lsu_tile,synth_cells,25921
lsu_tile,timed_endpoints,25790
lsu_tile,wire_length_um,275267
tourmalet_lsu,bench_load_latency_cycles,8
tourmalet_lsu,bench_loads_per_cycle,8
tourmalet_lsu,bench_stores_per_cycle,8
tourmalet_lsu,cell_area_um2,7504.06
tourmalet_lsu,core_area_um2,119335
tourmalet_lsu,die_area_um2,123012
tourmalet_lsu,excepted_endpoints,428
tourmalet_lsu,exceptions,11
tourmalet_lsu,hold_slack_ns,0.005024
tourmalet_lsu,load_latency_spread,0
tourmalet_lsu,max_delays_ns,1.176
tourmalet_lsu,period_ns,1.176
tourmalet_lsu,power_mw,234.406
tourmalet_lsu,setup_slack_ns,0.012636
tourmalet_lsu,synth_cells,39095
tourmalet_lsu,timed_endpoints,44882
tourmalet_lsu,wire_length_um,833055
