name,figure,value
moorhen_hdr,bench_lane_sets_per_kcycle,1000
moorhen_hdr,bench_ratio_latency_cycles,162
moorhen_hdr,cell_area_um2,2933.88
moorhen_hdr,core_area_um2,43778.8
moorhen_hdr,die_area_um2,44924.9
moorhen_hdr,excepted_endpoints,871
moorhen_hdr,exceptions,49
moorhen_hdr,hold_slack_ns,0.00487
moorhen_hdr,max_delays_ns,14.2222
moorhen_hdr,period_ns,0.888889
moorhen_hdr,power_mw,102.252
moorhen_hdr,setup_slack_ns,0.022319
moorhen_hdr,synth_cells,16975
moorhen_hdr,timed_endpoints,24421
moorhen_hdr,wire_length_um,212816
moorhen_lane,bench_lane_sets_per_kcycle,1000
moorhen_lane,bench_ratio_latency_cycles,162
moorhen_lane,cell_area_um2,3602.24
moorhen_lane,core_area_um2,4674.19
moorhen_lane,core_aspect,2.00112
moorhen_lane,die_area_um2,4996.97
moorhen_lane,excepted_endpoints,397
moorhen_lane,exceptions,47
moorhen_lane,hold_slack_ns,0.005038
moorhen_lane,max_delays_ns,13.2222
moorhen_lane,period_ns,0.888889
moorhen_lane,power_mw,8.58254
moorhen_lane,setup_slack_ns,0.159622
moorhen_lane,synth_cells,19747
moorhen_lane,timed_endpoints,23598
moorhen_lane,wire_length_um,104593
