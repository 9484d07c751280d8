name,figure,value
deodar_jtx-eco,bench_lane_latency_spread_lclk,0
deodar_jtx-eco,bench_lane_words_per_kcycle,969.7
deodar_jtx-eco,bench_word_latency_max_lclk,20
deodar_jtx-eco,bench_word_latency_min_lclk,17
deodar_jtx-eco,cell_area_um2,2631.18
deodar_jtx-eco,core_area_um2,100582
deodar_jtx-eco,die_area_um2,102168
deodar_jtx-eco,excepted_endpoints,360
deodar_jtx-eco,exceptions,20
deodar_jtx-eco,hold_slack_ns,-0.199376
deodar_jtx-eco,max_delays_ns,0.8951
deodar_jtx-eco,period_ns,0.8951
deodar_jtx-eco,power_mw,127.593
deodar_jtx-eco,setup_slack_ns,-0.1809
deodar_jtx-eco,synth_cells,16630
deodar_jtx-eco,timed_endpoints,12883
deodar_jtx-eco,wire_length_um,588559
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
jtx_lane-eco,bench_lane_latency_spread_lclk,0
jtx_lane-eco,bench_lane_words_per_kcycle,969.7
jtx_lane-eco,bench_word_latency_max_lclk,20
jtx_lane-eco,bench_word_latency_min_lclk,17
jtx_lane-eco,cell_area_um2,3636.81
jtx_lane-eco,core_area_um2,6490.58
jtx_lane-eco,die_area_um2,6865.58
jtx_lane-eco,excepted_endpoints,94
jtx_lane-eco,exceptions,16
jtx_lane-eco,hold_slack_ns,0.003149
jtx_lane-eco,max_delays_ns,0.8951
jtx_lane-eco,period_ns,0.8951
jtx_lane-eco,power_mw,6.17685
jtx_lane-eco,setup_slack_ns,0.024668
jtx_lane-eco,synth_cells,19975
jtx_lane-eco,timed_endpoints,19638
jtx_lane-eco,wire_length_um,155026
