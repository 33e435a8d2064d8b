name,figure,value
txs_tile,bench_gbaud_per_dimension,18.0018
txs_tile,bench_latency_cycles,10
txs_tile,bench_wake_cycles,256
txs_tile,cell_area_um2,2638.56
txs_tile,core_area_um2,3618.17
txs_tile,die_area_um2,3749.28
txs_tile,excepted_endpoints,0
txs_tile,exceptions,2
txs_tile,hold_slack_ns,0.008772
txs_tile,period_ns,0.6666
txs_tile,power_mw,13.793
txs_tile,setup_slack_ns,0.006956
txs_tile,synth_cells,16208
txs_tile,timed_endpoints,8090
txs_tile,wire_length_um,82836.6
txs_top,bench_gbaud_per_dimension,18.0018
txs_top,bench_latency_cycles,10
txs_top,bench_wake_cycles,256
txs_top,cell_area_um2,2925.42
txs_top,core_area_um2,60092.9
txs_top,die_area_um2,61222
txs_top,excepted_endpoints,2208
txs_top,exceptions,15
txs_top,hold_slack_ns,0.008104
txs_top,max_delays_ns,0.6666
txs_top,period_ns,0.6666
txs_top,power_mw,142.367
txs_top,setup_slack_ns,0.014422
txs_top,synth_cells,10491
txs_top,timed_endpoints,24693
txs_top,wire_length_um,309001
txs_top_eco,bench_gbaud_per_dimension,16.2009
txs_top_eco,bench_latency_cycles,10
txs_top_eco,bench_wake_cycles,256
txs_top_eco,cell_area_um2,3006.24
txs_top_eco,core_area_um2,63125.6
txs_top_eco,die_area_um2,64282.6
txs_top_eco,excepted_endpoints,2208
txs_top_eco,exceptions,15
txs_top_eco,hold_slack_ns,0.010188
txs_top_eco,max_delays_ns,0.7407
txs_top_eco,period_ns,0.7407
txs_top_eco,power_mw,103.204
txs_top_eco,setup_slack_ns,0.050229
txs_top_eco,synth_cells,10468
txs_top_eco,timed_endpoints,24678
txs_top_eco,wire_length_um,311591
