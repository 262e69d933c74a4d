name,figure,value
scid,bench_decode_interval_cycles,2380
scid,bench_redecode_latency_cycles,1932
scid,cell_area_um2,13137
scid,core_area_um2,39014.7
scid,die_area_um2,40765.2
scid,excepted_endpoints,0
scid,exceptions,2
scid,hold_slack_ns,0.00473
scid,period_ns,0.90422
scid,power_mw,129.201
scid,setup_slack_ns,0.093572
scid,synth_cells,69858
scid,timed_endpoints,75928
scid,wire_length_um,808504
