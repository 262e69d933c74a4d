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
scid_flush,bench_decode_interval_cycles,2380
scid_flush,bench_redecode_latency_cycles,1932
scid_flush,cell_area_um2,13160
scid_flush,core_area_um2,39014.7
scid_flush,die_area_um2,40765.2
scid_flush,excepted_endpoints,0
scid_flush,exceptions,2
scid_flush,hold_slack_ns,0.006015
scid_flush,period_ns,0.90422
scid_flush,power_mw,129.278
scid_flush,setup_slack_ns,0.061554
scid_flush,synth_cells,70049
scid_flush,timed_endpoints,75760
scid_flush,wire_length_um,808359
