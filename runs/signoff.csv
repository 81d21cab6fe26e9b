name,figure,value
knot_tea,bench_change_events_per_cycle,0.9142
knot_tea,bench_merge_events_per_cycle,1
knot_tea,bench_trace_events_per_qtr_cycle,2
knot_tea,cell_area_um2,6674.43
knot_tea,core_area_um2,78551.9
knot_tea,die_area_um2,78551.9
knot_tea,excepted_endpoints,1588
knot_tea,exceptions,10
knot_tea,hold_slack_ns,0.017178
knot_tea,max_delays_ns,1.6
knot_tea,period_ns,1
knot_tea,power_mw,83.4304
knot_tea,setup_slack_ns,0.113609
knot_tea,synth_cells,31925
knot_tea,timed_endpoints,41476
knot_tea,wire_length_um,630794
knot_tea_eco,bench_change_events_per_cycle,0.9142
knot_tea_eco,bench_merge_events_per_cycle,1
knot_tea_eco,bench_trace_events_per_qtr_cycle,2
knot_tea_eco,cell_area_um2,6674.43
knot_tea_eco,core_area_um2,78551.9
knot_tea_eco,die_area_um2,78551.9
knot_tea_eco,excepted_endpoints,1588
knot_tea_eco,exceptions,10
knot_tea_eco,hold_slack_ns,0.017178
knot_tea_eco,max_delays_ns,1.6
knot_tea_eco,period_ns,1
knot_tea_eco,power_mw,83.4335
knot_tea_eco,setup_slack_ns,0.073256
knot_tea_eco,synth_cells,31865
knot_tea_eco,timed_endpoints,41476
knot_tea_eco,wire_length_um,631430
tea_lane,bench_change_events_per_cycle,0.9142
tea_lane,bench_merge_events_per_cycle,1
tea_lane,bench_trace_events_per_qtr_cycle,2
tea_lane,cell_area_um2,2704.4
tea_lane,core_area_um2,4415.12
tea_lane,die_area_um2,4621.86
tea_lane,excepted_endpoints,1586
tea_lane,exceptions,24
tea_lane,hold_slack_ns,0.016673
tea_lane,max_delays_ns,17.5
tea_lane,period_ns,1
tea_lane,power_mw,3.14466
tea_lane,setup_slack_ns,0.07207
tea_lane,synth_cells,12040
tea_lane,timed_endpoints,19298
tea_lane,wire_length_um,112989
