name,figure,value
knot_tea,bench_change_events_per_cycle,0.9142
knot_tea,bench_merge_events_per_cycle,1
knot_tea,bench_trace_events_per_qtr_cycle,2
knot_tea,cell_area_um2,6646.89
knot_tea,core_area_um2,78551.9
knot_tea,die_area_um2,78551.9
knot_tea,excepted_endpoints,1716
knot_tea,exceptions,14
knot_tea,hold_slack_ns,0.017645
knot_tea,max_delays_ns,2.15
knot_tea,multicycles,8
knot_tea,period_ns,1
knot_tea,power_mw,83.6909
knot_tea,setup_slack_ns,0.169375
knot_tea,synth_cells,32107
knot_tea,timed_endpoints,41608
knot_tea,wire_length_um,633843
knot_tea_1g2,bench_change_events_per_cycle,0.9152
knot_tea_1g2,bench_merge_events_per_cycle,1
knot_tea_1g2,bench_trace_events_per_qtr_cycle,2
knot_tea_1g2,cell_area_um2,6646.89
knot_tea_1g2,core_area_um2,78551.9
knot_tea_1g2,die_area_um2,78551.9
knot_tea_1g2,excepted_endpoints,1716
knot_tea_1g2,exceptions,14
knot_tea_1g2,hold_slack_ns,0.017645
knot_tea_1g2,max_delays_ns,1.8916
knot_tea_1g2,multicycles,8
knot_tea_1g2,period_ns,0.8333
knot_tea_1g2,power_mw,100.069
knot_tea_1g2,setup_slack_ns,0.078638
knot_tea_1g2,synth_cells,32107
knot_tea_1g2,timed_endpoints,41608
knot_tea_1g2,wire_length_um,633843
knot_tea_eco,bench_change_events_per_cycle,0.9152
knot_tea_eco,bench_merge_events_per_cycle,1
knot_tea_eco,bench_trace_events_per_qtr_cycle,2
knot_tea_eco,cell_area_um2,6646.89
knot_tea_eco,core_area_um2,78551.9
knot_tea_eco,die_area_um2,78551.9
knot_tea_eco,excepted_endpoints,1716
knot_tea_eco,exceptions,14
knot_tea_eco,hold_slack_ns,0.017645
knot_tea_eco,max_delays_ns,1.8916
knot_tea_eco,multicycles,8
knot_tea_eco,period_ns,0.8333
knot_tea_eco,power_mw,100.072
knot_tea_eco,setup_slack_ns,0.05979
knot_tea_eco,synth_cells,32561
knot_tea_eco,timed_endpoints,41608
knot_tea_eco,wire_length_um,634380
tea_lane,bench_change_events_per_cycle,0.9142
tea_lane,bench_merge_events_per_cycle,1
tea_lane,bench_trace_events_per_qtr_cycle,2
tea_lane,cell_area_um2,2715.15
tea_lane,core_area_um2,4415.12
tea_lane,die_area_um2,4621.86
tea_lane,excepted_endpoints,1586
tea_lane,exceptions,24
tea_lane,hold_slack_ns,0.016374
tea_lane,max_delays_ns,18.45
tea_lane,period_ns,1
tea_lane,power_mw,3.15921
tea_lane,setup_slack_ns,0.119013
tea_lane,synth_cells,12013
tea_lane,timed_endpoints,19298
tea_lane,wire_length_um,119918
tea_lane_1g2,bench_change_events_per_cycle,0.9152
tea_lane_1g2,bench_merge_events_per_cycle,1
tea_lane_1g2,bench_trace_events_per_qtr_cycle,2
tea_lane_1g2,cell_area_um2,2715.15
tea_lane_1g2,core_area_um2,4415.12
tea_lane_1g2,die_area_um2,4621.86
tea_lane_1g2,excepted_endpoints,1586
tea_lane_1g2,exceptions,24
tea_lane_1g2,hold_slack_ns,0.016374
tea_lane_1g2,max_delays_ns,19.0249
tea_lane_1g2,period_ns,0.8333
tea_lane_1g2,power_mw,3.79031
tea_lane_1g2,setup_slack_ns,0.028397
tea_lane_1g2,synth_cells,12013
tea_lane_1g2,timed_endpoints,19298
tea_lane_1g2,wire_length_um,119918
