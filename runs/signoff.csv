name,figure,value
tea_lane,cell_area_um2,3074.5
tea_lane,core_area_um2,5035.93
tea_lane,die_area_um2,5258.13
tea_lane,excepted_endpoints,1574
tea_lane,exceptions,24
tea_lane,hold_slack_ns,0.01819
tea_lane,max_delays_ns,17.5
tea_lane,period_ns,1
tea_lane,setup_slack_ns,0.046552
tea_lane,synth_cells,16880
tea_lane,timed_endpoints,18885
tea_lane,wire_length_um,112568
