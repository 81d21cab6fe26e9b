name,figure,value
knot_tea,bench_change_events_per_cycle,0.9181
knot_tea,bench_merge_events_per_cycle,1
knot_tea,bench_trace_events_per_qtr_cycle,2
knot_tea,cell_area_um2,6705.53
knot_tea,core_area_um2,79890.2
knot_tea,die_area_um2,79890.2
knot_tea,excepted_endpoints,1716
knot_tea,exceptions,14
knot_tea,hold_slack_ns,0.016861
knot_tea,max_delays_ns,1.55
knot_tea,multicycles,8
knot_tea,period_ns,1
knot_tea,power_mw,83.7824
knot_tea,setup_slack_ns,0.169198
knot_tea,synth_cells,31954
knot_tea,timed_endpoints,41652
knot_tea,wire_length_um,656565
knot_tea_1g2,bench_change_events_per_cycle,0.918
knot_tea_1g2,bench_merge_events_per_cycle,1
knot_tea_1g2,bench_trace_events_per_qtr_cycle,2
knot_tea_1g2,cell_area_um2,6705.53
knot_tea_1g2,core_area_um2,79890.2
knot_tea_1g2,die_area_um2,79890.2
knot_tea_1g2,excepted_endpoints,1716
knot_tea_1g2,exceptions,14
knot_tea_1g2,hold_slack_ns,0.016861
knot_tea_1g2,max_delays_ns,1.2916
knot_tea_1g2,multicycles,8
knot_tea_1g2,period_ns,0.8333
knot_tea_1g2,power_mw,100.108
knot_tea_1g2,setup_slack_ns,0.072497
knot_tea_1g2,synth_cells,31954
knot_tea_1g2,timed_endpoints,41652
knot_tea_1g2,wire_length_um,656565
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
tea_lane,bench_change_events_per_cycle,0.9181
tea_lane,bench_merge_events_per_cycle,1
tea_lane,bench_trace_events_per_qtr_cycle,2
tea_lane,cell_area_um2,2769.89
tea_lane,core_area_um2,4530.76
tea_lane,die_area_um2,4740.25
tea_lane,excepted_endpoints,1586
tea_lane,exceptions,24
tea_lane,hold_slack_ns,0.015149
tea_lane,max_delays_ns,18.45
tea_lane,period_ns,1
tea_lane,power_mw,3.1661
tea_lane,setup_slack_ns,0.107462
tea_lane,synth_cells,12233
tea_lane,timed_endpoints,19822
tea_lane,wire_length_um,115478
tea_lane_1g2,bench_change_events_per_cycle,0.918
tea_lane_1g2,bench_merge_events_per_cycle,1
tea_lane_1g2,bench_trace_events_per_qtr_cycle,2
tea_lane_1g2,cell_area_um2,2769.89
tea_lane_1g2,core_area_um2,4530.76
tea_lane_1g2,die_area_um2,4740.25
tea_lane_1g2,excepted_endpoints,1586
tea_lane_1g2,exceptions,24
tea_lane_1g2,hold_slack_ns,0.015149
tea_lane_1g2,max_delays_ns,18.9582
tea_lane_1g2,period_ns,0.8333
tea_lane_1g2,power_mw,3.77661
tea_lane_1g2,setup_slack_ns,0.020762
tea_lane_1g2,synth_cells,12233
tea_lane_1g2,timed_endpoints,19822
tea_lane_1g2,wire_length_um,115478
