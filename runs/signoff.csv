name,figure,value
jrx_lane,bench_lane_latency_spread_cycles,0
jrx_lane,bench_release_latency_cycles,6
jrx_lane,bench_throughput_gbps,68.267
jrx_lane,cell_area_um2,208233
jrx_lane,core_area_um2,791897
jrx_lane,die_area_um2,830435
jrx_lane,excepted_endpoints,0
jrx_lane,exceptions,2
jrx_lane,hold_slack_ns,0.097835
jrx_lane,period_ns,7.5
jrx_lane,power_mw,37.9256
jrx_lane,setup_slack_ns,0.599679
jrx_lane,synth_cells,9251
jrx_lane,timed_endpoints,8286
jrx_lane,wire_length_um,934934
jrx_top,bench_lane_latency_spread_cycles,0
jrx_top,bench_release_latency_cycles,6
jrx_top,bench_throughput_gbps,68.267
jrx_top,cell_area_um2,387572
jrx_top,core_area_um2,4.72097e+06
jrx_top,die_area_um2,4.76138e+06
jrx_top,excepted_endpoints,1656
jrx_top,exceptions,8
jrx_top,hold_slack_ns,0.083003
jrx_top,max_delays_ns,7.5
jrx_top,period_ns,7.5
jrx_top,power_mw,189.429
jrx_top,release_latency_change_cycles,0
jrx_top,setup_slack_ns,0.025657
jrx_top,synth_cells,21458
jrx_top,timed_endpoints,10386
jrx_top,wire_length_um,3.47657e+06
