name,figure,value
knot_tea,bench_change_events_per_cycle,0.9142
knot_tea,bench_merge_events_per_cycle,1
knot_tea,bench_trace_events_per_qtr_cycle,2
knot_tea,cell_area_um2,6545.91
knot_tea,core_area_um2,77787.2
knot_tea,die_area_um2,77787.2
knot_tea,excepted_endpoints,1588
knot_tea,exceptions,10
knot_tea,hold_slack_ns,0.017446
knot_tea,max_delays_ns,1.6
knot_tea,period_ns,1
knot_tea,power_mw,83.1305
knot_tea,setup_slack_ns,0.1039
knot_tea,synth_cells,32011
knot_tea,timed_endpoints,41476
knot_tea,wire_length_um,632515
tea_lane,bench_change_events_per_cycle,0.9142
tea_lane,bench_merge_events_per_cycle,1
tea_lane,bench_trace_events_per_qtr_cycle,2
tea_lane,cell_area_um2,2648.91
tea_lane,core_area_um2,4350.73
tea_lane,die_area_um2,4555.96
tea_lane,excepted_endpoints,1586
tea_lane,exceptions,24
tea_lane,hold_slack_ns,0.014238
tea_lane,max_delays_ns,17.5
tea_lane,period_ns,1
tea_lane,power_mw,3.10862
tea_lane,setup_slack_ns,0.048808
tea_lane,synth_cells,12040
tea_lane,timed_endpoints,19298
tea_lane,wire_length_um,114204
