name,figure,value
knot_tea,bench_change_events_per_cycle,0.9142
knot_tea,bench_merge_events_per_cycle,1
knot_tea,bench_trace_events_per_qtr_cycle,2
knot_tea,cell_area_um2,6992.31
knot_tea,core_area_um2,86221.9
knot_tea,die_area_um2,86221.9
knot_tea,excepted_endpoints,1588
knot_tea,exceptions,10
knot_tea,hold_slack_ns,0.011857
knot_tea,max_delays_ns,1.6
knot_tea,period_ns,1
knot_tea,power_mw,120.104
knot_tea,setup_slack_ns,0.088604
knot_tea,synth_cells,31829
knot_tea,timed_endpoints,41470
knot_tea,wire_length_um,936721
tea_lane,bench_change_events_per_cycle,0.9142
tea_lane,bench_merge_events_per_cycle,1
tea_lane,bench_trace_events_per_qtr_cycle,2
tea_lane,cell_area_um2,3139.09
tea_lane,core_area_um2,5145.81
tea_lane,die_area_um2,5370.81
tea_lane,excepted_endpoints,1578
tea_lane,exceptions,24
tea_lane,hold_slack_ns,0.017999
tea_lane,max_delays_ns,17.5
tea_lane,period_ns,1
tea_lane,power_mw,7.561
tea_lane,setup_slack_ns,0.039175
tea_lane,synth_cells,17592
tea_lane,timed_endpoints,19086
tea_lane,wire_length_um,111857
