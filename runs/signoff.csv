name,figure,value
jrx_lane,bench_lane_latency_spread_cycles,0
jrx_lane,bench_release_latency_cycles,6
jrx_lane,bench_release_latency_lane0_cycles,6
jrx_lane,bench_release_latency_lane1_cycles,6
jrx_lane,bench_release_latency_lane2_cycles,6
jrx_lane,bench_release_latency_lane3_cycles,6
jrx_lane,bench_throughput_gbps,76.796
jrx_lane,cell_area_um2,204866
jrx_lane,core_area_um2,786434
jrx_lane,die_area_um2,824841
jrx_lane,excepted_endpoints,0
jrx_lane,exceptions,2
jrx_lane,hold_slack_ns,0.049286
jrx_lane,period_ns,6.667
jrx_lane,power_mw,36.5803
jrx_lane,setup_slack_ns,0.01231
jrx_lane,synth_cells,8343
jrx_lane,timed_endpoints,8492
jrx_lane,wire_length_um,919129
jrx_top,bench_lane_latency_spread_cycles,0
jrx_top,bench_release_latency_cycles,6
jrx_top,bench_release_latency_lane0_cycles,6
jrx_top,bench_release_latency_lane1_cycles,6
jrx_top,bench_release_latency_lane2_cycles,6
jrx_top,bench_release_latency_lane3_cycles,6
jrx_top,bench_throughput_gbps,76.796
jrx_top,cell_area_um2,407394
jrx_top,core_area_um2,4.70881e+06
jrx_top,die_area_um2,4.74915e+06
jrx_top,excepted_endpoints,1732
jrx_top,exceptions,8
jrx_top,hold_slack_ns,0.111194
jrx_top,max_delays_ns,6.667
jrx_top,period_ns,6.667
jrx_top,power_mw,186.029
jrx_top,release_latency_change_cycles,0
jrx_top,setup_slack_ns,0.085396
jrx_top,synth_cells,21527
jrx_top,timed_endpoints,10574
jrx_top,wire_length_um,3.43037e+06
jrx_top_l2,bench_lane_latency_spread_cycles,0
jrx_top_l2,bench_release_latency_cycles,6
jrx_top_l2,bench_release_latency_lane0_cycles,6
jrx_top_l2,bench_release_latency_lane1_cycles,6
jrx_top_l2,bench_throughput_gbps,38.398
jrx_top_l2,cell_area_um2,154591
jrx_top_l2,core_area_um2,2.22747e+06
jrx_top_l2,die_area_um2,2.2531e+06
jrx_top_l2,excepted_endpoints,1060
jrx_top_l2,exceptions,8
jrx_top_l2,hold_slack_ns,0.06404
jrx_top_l2,max_delays_ns,6.667
jrx_top_l2,period_ns,6.667
jrx_top_l2,power_mw,86.4704
jrx_top_l2,release_latency_change_cycles,0
jrx_top_l2,setup_slack_ns,0.223773
jrx_top_l2,synth_cells,6804
jrx_top_l2,timed_endpoints,5705
jrx_top_l2,wire_length_um,1.00815e+06
