run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane-01,tea_lane,6_final,d90939f,0.0458,0,0.0049,0,0,3043.1,first routed lane with a 10 ps hold margin and uncommitted flow; quick sign-off passes slack electrical clocks (setup 0.051 hold 0.006)
lane-02,tea_lane,6_final,d245299,0.0299,0,0.0174,,0,3073.7,hold margin 20 ps; full sign-off FAIL with 16 checks passed (setup 0.039 hold 0.017)
lane-03,tea_lane,6_final,dd13750,0.0411,0,0.0185,1,0,3074.5,M5 straps every 1.8 um for IR drop (estimate 0.32%); full sign-off FAIL with 18 checks passed (setup 0.047 hold 0.018)
lane-04,tea_lane,6_final,1491c98,0.0347,0,0.0180,0,0,3079.5,RTL e5e267c reader fix; full sign-off FAIL with 20 checks passed (setup 0.041 hold 0.018 power 7.72 mW IR 0.104%); mutants 76.7% and gatesim seed2 open
bench-01,knot_tea,rtl,e5e267c,,,,,,,workload merge events per cycle 0.9972 -> 1.0000 after the lane reader fix (seed 1; 40 seeds 1.0000); sign-off testbench 22 of 22
top-05,knot_tea,6_final,d125b88,0.0643,0,0.0008,,0,6788.3,full sign-off: every layout and timing check passes; bench, gatesim, coverage, mutants wait on the lane_reset fix of 6f2694d; levels and record open; power 120.1 mW IR 0.363%
