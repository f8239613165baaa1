name,figure,value
moorhen_hdr,bench_lane_sets_per_kcycle,1000
moorhen_hdr,bench_ratio_latency_cycles,162
moorhen_hdr,cell_area_um2,2978.99
moorhen_hdr,core_area_um2,43801
moorhen_hdr,die_area_um2,44947.6
moorhen_hdr,excepted_endpoints,849
moorhen_hdr,exceptions,49
moorhen_hdr,hold_slack_ns,0.008689
moorhen_hdr,max_delays_ns,12.2222
moorhen_hdr,period_ns,0.888889
moorhen_hdr,power_mw,100.456
moorhen_hdr,setup_slack_ns,0.025636
moorhen_hdr,synth_cells,17296
moorhen_hdr,timed_endpoints,24223
moorhen_hdr,wire_length_um,211454
moorhen_lane,bench_lane_sets_per_kcycle,1000
moorhen_lane,bench_ratio_latency_cycles,162
moorhen_lane,cell_area_um2,3377.38
moorhen_lane,core_area_um2,4676.8
moorhen_lane,core_aspect,2.00223
moorhen_lane,die_area_um2,5001.77
moorhen_lane,excepted_endpoints,385
moorhen_lane,exceptions,47
moorhen_lane,hold_slack_ns,0.004526
moorhen_lane,max_delays_ns,12.2222
moorhen_lane,period_ns,0.888889
moorhen_lane,power_mw,8.1283
moorhen_lane,setup_slack_ns,0.128674
moorhen_lane,synth_cells,19656
moorhen_lane,timed_endpoints,23559
moorhen_lane,wire_length_um,83730.2
