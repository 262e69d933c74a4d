name,figure,value
scid,bench_decode_interval_cycles,2380
scid,bench_redecode_latency_cycles,1932
scid,cell_area_um2,13156.9
scid,core_area_um2,39014.7
scid,die_area_um2,40765.2
scid,excepted_endpoints,0
scid,exceptions,2
scid,hold_slack_ns,0.006939
scid,period_ns,0.90422
scid,power_mw,129.267
scid,setup_slack_ns,0.0997
scid,synth_cells,70873
scid,timed_endpoints,75756
scid,wire_length_um,802818
