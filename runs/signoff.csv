name,figure,value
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
