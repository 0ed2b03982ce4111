name,figure,value
bwdet_lane,bench_det_now_latency_root,26
bwdet_lane,bench_lane_events,34
bwdet_lane,bench_lane_words,30478
bwdet_lane,bench_passthrough_qtr_cycles,2
bwdet_lane,bench_word_latency_root,24
bwdet_lane,cell_area_um2,4271.2
bwdet_lane,core_area_um2,6352.86
bwdet_lane,die_area_um2,6541.58
bwdet_lane,excepted_endpoints,0
bwdet_lane,exceptions,1
bwdet_lane,hold_slack_ns,0.007063
bwdet_lane,period_ns,0.941
bwdet_lane,power_mw,3.04238
bwdet_lane,setup_slack_ns,0.140389
bwdet_lane,synth_cells,14696
bwdet_lane,timed_endpoints,41397
bwdet_lane,wire_length_um,83242.3
bwdet_lane_eco,bench_det_now_latency_root,26
bwdet_lane_eco,bench_lane_events,34
bwdet_lane_eco,bench_lane_words,30478
bwdet_lane_eco,bench_passthrough_qtr_cycles,2
bwdet_lane_eco,bench_word_latency_root,24
bwdet_lane_eco,cell_area_um2,4271.2
bwdet_lane_eco,core_area_um2,6352.86
bwdet_lane_eco,die_area_um2,6541.58
bwdet_lane_eco,excepted_endpoints,0
bwdet_lane_eco,exceptions,1
bwdet_lane_eco,hold_slack_ns,0.007116
bwdet_lane_eco,period_ns,0.941
bwdet_lane_eco,power_mw,3.0428
bwdet_lane_eco,setup_slack_ns,0.140392
bwdet_lane_eco,synth_cells,14747
bwdet_lane_eco,timed_endpoints,41401
bwdet_lane_eco,wire_length_um,83391.7
bwdet_top,bench_four_antenna_detected,31
bwdet_top,bench_passthrough_qtr_cycles,4
bwdet_top,bench_search_cycles,2171
bwdet_top,bench_tag_latency_ns,3248.3
bwdet_top,cell_area_um2,8488.13
bwdet_top,core_area_um2,75960.6
bwdet_top,die_area_um2,78428.7
bwdet_top,excepted_endpoints,1042
bwdet_top,exceptions,19
bwdet_top,hold_slack_ns,0.014393
bwdet_top,max_delays_ns,14.705
bwdet_top,passthrough_latency_spread,0
bwdet_top,period_ns,0.941
bwdet_top,power_mw,136.389
bwdet_top,setup_slack_ns,0.037917
bwdet_top,synth_cells,41299
bwdet_top,timed_endpoints,45587
bwdet_top,wire_length_um,678108
bwdet_top_eco,bench_four_antenna_6db_detected,94
bwdet_top_eco,bench_four_antenna_detected,31
bwdet_top_eco,bench_passthrough_qtr_cycles,4
bwdet_top_eco,bench_search_cycles,2171
bwdet_top_eco,bench_tag_latency_ns,3248.3
bwdet_top_eco,cell_area_um2,8488.13
bwdet_top_eco,core_area_um2,75960.6
bwdet_top_eco,die_area_um2,78428.7
bwdet_top_eco,excepted_endpoints,1042
bwdet_top_eco,exceptions,19
bwdet_top_eco,hold_slack_ns,0.015029
bwdet_top_eco,max_delays_ns,14.705
bwdet_top_eco,passthrough_latency_spread,0
bwdet_top_eco,period_ns,0.941
bwdet_top_eco,power_mw,136.393
bwdet_top_eco,setup_slack_ns,0.03793
bwdet_top_eco,synth_cells,41014
bwdet_top_eco,timed_endpoints,45599
bwdet_top_eco,wire_length_um,679086
