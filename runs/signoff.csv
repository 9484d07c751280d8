name,figure,value
jtx_lane,bench_lane_latency_spread_lclk,0
jtx_lane,bench_lane_words_per_kcycle,969.7
jtx_lane,bench_word_latency_max_lclk,20
jtx_lane,bench_word_latency_min_lclk,17
jtx_lane,cell_area_um2,3632.23
jtx_lane,core_area_um2,6490.58
jtx_lane,die_area_um2,6865.58
jtx_lane,excepted_endpoints,94
jtx_lane,exceptions,16
jtx_lane,hold_slack_ns,0.000648
jtx_lane,max_delays_ns,0.8951
jtx_lane,period_ns,0.8951
jtx_lane,power_mw,6.17718
jtx_lane,setup_slack_ns,0.024099
jtx_lane,synth_cells,19975
jtx_lane,timed_endpoints,19638
jtx_lane,wire_length_um,154974
