name,figure,value
menard_lane,bench_disk_frame_cycles,6051
menard_lane,bench_frame_cycles,5124
menard_lane,cell_area_um2,286138
menard_lane,core_area_um2,839719
menard_lane,die_area_um2,857075
menard_lane,excepted_endpoints,24
menard_lane,exceptions,10
menard_lane,hold_slack_ns,0.05462
menard_lane,max_delays_ns,8.5
menard_lane,period_ns,8.5
menard_lane,power_mw,19.9347
menard_lane,setup_slack_ns,0.545413
menard_lane,synth_cells,13278
menard_lane,timed_endpoints,10263
menard_lane,wire_length_um,773150
menard_lane_eco,bench_disk_frame_cycles,6051
menard_lane_eco,bench_frame_cycles,5124
menard_lane_eco,cell_area_um2,286209
menard_lane_eco,core_area_um2,839719
menard_lane_eco,die_area_um2,857075
menard_lane_eco,excepted_endpoints,24
menard_lane_eco,exceptions,10
menard_lane_eco,hold_slack_ns,0.052558
menard_lane_eco,max_delays_ns,8.5
menard_lane_eco,period_ns,8.5
menard_lane_eco,power_mw,19.9549
menard_lane_eco,setup_slack_ns,0.655489
menard_lane_eco,synth_cells,13369
menard_lane_eco,timed_endpoints,10263
menard_lane_eco,wire_length_um,773992
menard_top,bench_backpressure_cycles_lane0,0
menard_top,bench_backpressure_cycles_lane1,2
menard_top,bench_backpressure_cycles_lane2,2
menard_top,bench_backpressure_cycles_lane3,2
menard_top,bench_disk_frame_cycles,6051
menard_top,bench_frame_cycles,5124
menard_top,bench_litband_frame0_cycles,5120
menard_top,bench_litband_frame1_cycles,5113
menard_top,bench_litband_frame2_cycles,5127
menard_top,bench_litband_key1_frame0_cycles,5120
menard_top,bench_litband_key1_frame1_cycles,5116
menard_top,bench_litband_key1_frame2_cycles,5130
menard_top,bench_litband_key2_frame0_cycles,5120
menard_top,bench_litband_key2_frame1_cycles,5113
menard_top,bench_litband_key2_frame2_cycles,5130
menard_top,bench_litband_steady_frame_cycles,5127
menard_top,bench_stall_cycles_lane0,8192
menard_top,bench_stall_cycles_lane1,8194
menard_top,bench_stall_cycles_lane2,8194
menard_top,bench_stall_cycles_lane3,8194
menard_top,bench_stall_cycles_total,32774
menard_top,cell_area_um2,603074
menard_top,core_area_um2,5.53965e+06
menard_top,die_area_um2,5.65744e+06
menard_top,excepted_endpoints,394
menard_top,exceptions,24
menard_top,hold_slack_ns,0.051821
menard_top,max_delays_ns,68.5
menard_top,period_ns,8.5
menard_top,power_mw,100.611
menard_top,setup_slack_ns,0.043889
menard_top,synth_cells,20347
menard_top,timed_endpoints,20912
menard_top,wire_length_um,3.16835e+06
menard_top_eco,bench_backpressure_cycles_lane0,0
menard_top_eco,bench_backpressure_cycles_lane1,2
menard_top_eco,bench_backpressure_cycles_lane2,2
menard_top_eco,bench_backpressure_cycles_lane3,2
menard_top_eco,bench_disk_frame_cycles,6051
menard_top_eco,bench_frame_cycles,5124
menard_top_eco,bench_litband_frame0_cycles,5120
menard_top_eco,bench_litband_frame1_cycles,5113
menard_top_eco,bench_litband_frame2_cycles,5127
menard_top_eco,bench_litband_key1_frame0_cycles,5120
menard_top_eco,bench_litband_key1_frame1_cycles,5116
menard_top_eco,bench_litband_key1_frame2_cycles,5130
menard_top_eco,bench_litband_key2_frame0_cycles,5120
menard_top_eco,bench_litband_key2_frame1_cycles,5113
menard_top_eco,bench_litband_key2_frame2_cycles,5130
menard_top_eco,bench_litband_steady_frame_cycles,5127
menard_top_eco,bench_stall_cycles_lane0,8192
menard_top_eco,bench_stall_cycles_lane1,8194
menard_top_eco,bench_stall_cycles_lane2,8194
menard_top_eco,bench_stall_cycles_lane3,8194
menard_top_eco,bench_stall_cycles_total,32774
menard_top_eco,cell_area_um2,603074
menard_top_eco,core_area_um2,5.53965e+06
menard_top_eco,die_area_um2,5.65744e+06
menard_top_eco,excepted_endpoints,394
menard_top_eco,exceptions,24
menard_top_eco,hold_slack_ns,0.051821
menard_top_eco,max_delays_ns,68.5
menard_top_eco,period_ns,8.5
menard_top_eco,power_mw,100.694
menard_top_eco,setup_slack_ns,0.043889
menard_top_eco,synth_cells,20347
menard_top_eco,timed_endpoints,20912
menard_top_eco,wire_length_um,3.16835e+06
