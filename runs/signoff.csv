name,figure,value
scid,bench_decode_interval_cycles,2380
scid,bench_redecode_latency_cycles,1932
scid,cell_area_um2,13149.6
scid,core_area_um2,39014.7
scid,die_area_um2,40765.2
scid,excepted_endpoints,0
scid,exceptions,2
scid,hold_slack_ns,0.003376
scid,period_ns,0.90422
scid,power_mw,129.219
scid,setup_slack_ns,0.073279
scid,synth_cells,70074
scid,timed_endpoints,75946
scid,wire_length_um,839630
scid_metal,bench_decode_interval_cycles,2380
scid_metal,bench_redecode_latency_cycles,1932
scid_metal,cell_area_um2,13137
scid_metal,core_area_um2,39014.7
scid_metal,die_area_um2,40765.2
scid_metal,excepted_endpoints,0
scid_metal,exceptions,2
scid_metal,hold_slack_ns,0.004702
scid_metal,period_ns,0.90422
scid_metal,power_mw,129.202
scid_metal,setup_slack_ns,0.093572
scid_metal,synth_cells,70141
scid_metal,timed_endpoints,75930
scid_metal,wire_length_um,808914
