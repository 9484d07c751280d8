name,figure,value
deodar_jtx,bench_lane_latency_spread_lclk,0
deodar_jtx,bench_lane_words_per_kcycle,969.7
deodar_jtx,bench_word_latency_max_lclk,20
deodar_jtx,bench_word_latency_min_lclk,17
deodar_jtx,cell_area_um2,2720.28
deodar_jtx,core_area_um2,100582
deodar_jtx,die_area_um2,102168
deodar_jtx,excepted_endpoints,344
deodar_jtx,exceptions,20
deodar_jtx,hold_slack_ns,0.010234
deodar_jtx,max_delays_ns,0.8951
deodar_jtx,period_ns,0.8951
deodar_jtx,power_mw,129.781
deodar_jtx,setup_slack_ns,0.035734
deodar_jtx,synth_cells,16630
deodar_jtx,timed_endpoints,12611
deodar_jtx,wire_length_um,508187
deodar_jtx_eco,bench_lane_latency_spread_lclk,0
deodar_jtx_eco,bench_lane_words_per_kcycle,969.7
deodar_jtx_eco,bench_word_latency_max_lclk,20
deodar_jtx_eco,bench_word_latency_min_lclk,17
deodar_jtx_eco,cell_area_um2,2720.69
deodar_jtx_eco,core_area_um2,100582
deodar_jtx_eco,die_area_um2,102168
deodar_jtx_eco,excepted_endpoints,344
deodar_jtx_eco,exceptions,20
deodar_jtx_eco,hold_slack_ns,0.00833
deodar_jtx_eco,max_delays_ns,0.8951
deodar_jtx_eco,period_ns,0.8951
deodar_jtx_eco,power_mw,128.322
deodar_jtx_eco,setup_slack_ns,0.020192
deodar_jtx_eco,synth_cells,16630
deodar_jtx_eco,timed_endpoints,12611
deodar_jtx_eco,wire_length_um,524748
jtx_lane,bench_lane_latency_spread_lclk,0
jtx_lane,bench_lane_words_per_kcycle,969.7
jtx_lane,bench_word_latency_max_lclk,20
jtx_lane,bench_word_latency_min_lclk,17
jtx_lane,cell_area_um2,3556.08
jtx_lane,core_area_um2,6490.58
jtx_lane,die_area_um2,6865.58
jtx_lane,excepted_endpoints,96
jtx_lane,exceptions,16
jtx_lane,hold_slack_ns,0.011394
jtx_lane,max_delays_ns,0.8951
jtx_lane,period_ns,0.8951
jtx_lane,power_mw,6.47578
jtx_lane,setup_slack_ns,0.03671
jtx_lane,synth_cells,18792
jtx_lane,timed_endpoints,18348
jtx_lane,wire_length_um,144319
jtx_lane_eco,bench_lane_latency_spread_lclk,0
jtx_lane_eco,bench_lane_words_per_kcycle,969.7
jtx_lane_eco,bench_word_latency_max_lclk,20
jtx_lane_eco,bench_word_latency_min_lclk,17
jtx_lane_eco,cell_area_um2,3790.44
jtx_lane_eco,core_area_um2,6490.58
jtx_lane_eco,die_area_um2,6865.58
jtx_lane_eco,excepted_endpoints,96
jtx_lane_eco,exceptions,16
jtx_lane_eco,hold_slack_ns,0.011345
jtx_lane_eco,max_delays_ns,0.8951
jtx_lane_eco,period_ns,0.8951
jtx_lane_eco,power_mw,6.28524
jtx_lane_eco,setup_slack_ns,0.041425
jtx_lane_eco,synth_cells,19876
jtx_lane_eco,timed_endpoints,19652
jtx_lane_eco,wire_length_um,161103
