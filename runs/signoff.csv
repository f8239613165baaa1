name,figure,value
moorhen_hdr,bench_lane_sets_per_kcycle,1000
moorhen_hdr,bench_ratio_latency_cycles,162
moorhen_hdr,cell_area_um2,3009.81
moorhen_hdr,core_area_um2,43756.6
moorhen_hdr,die_area_um2,44902.2
moorhen_hdr,excepted_endpoints,871
moorhen_hdr,exceptions,49
moorhen_hdr,hold_slack_ns,0.010593
moorhen_hdr,max_delays_ns,14.2222
moorhen_hdr,period_ns,0.888889
moorhen_hdr,power_mw,100.706
moorhen_hdr,setup_slack_ns,0.023082
moorhen_hdr,synth_cells,17430
moorhen_hdr,timed_endpoints,24419
moorhen_hdr,wire_length_um,210763
moorhen_lane,bench_lane_sets_per_kcycle,1000
moorhen_lane,bench_ratio_latency_cycles,162
moorhen_lane,cell_area_um2,3385.1
moorhen_lane,core_area_um2,4671.58
moorhen_lane,core_aspect,2
moorhen_lane,die_area_um2,4991.02
moorhen_lane,excepted_endpoints,391
moorhen_lane,exceptions,47
moorhen_lane,hold_slack_ns,0.002853
moorhen_lane,max_delays_ns,13.2222
moorhen_lane,period_ns,0.888889
moorhen_lane,power_mw,8.16947
moorhen_lane,setup_slack_ns,0.175691
moorhen_lane,synth_cells,19855
moorhen_lane,timed_endpoints,23595
moorhen_lane,wire_length_um,81036.3
