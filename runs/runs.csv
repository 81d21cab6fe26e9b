run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane-01,tea_lane,6_final,d90939f,0.0458,0,0.0049,0,0,3043.1,first routed lane with a 10 ps hold margin and uncommitted flow; quick sign-off passes slack electrical clocks (setup 0.051 hold 0.006)
lane-02,tea_lane,6_final,d245299,0.0299,0,0.0174,,0,3073.7,hold margin 20 ps; full sign-off FAIL with 16 checks passed (setup 0.039 hold 0.017)
lane-03,tea_lane,6_final,dd13750,0.0411,0,0.0185,1,0,3074.5,M5 straps every 1.8 um for IR drop (estimate 0.32%); full sign-off FAIL with 18 checks passed (setup 0.047 hold 0.018)
lane-04,tea_lane,6_final,1491c98,0.0347,0,0.0180,0,0,3079.5,RTL e5e267c reader fix; full sign-off FAIL with 20 checks passed (setup 0.041 hold 0.018 power 7.72 mW IR 0.104%); mutants 76.7% and gatesim seed2 open
bench-01,knot_tea,rtl,e5e267c,,,,,,,workload merge events per cycle 0.9972 -> 1.0000 after the lane reader fix (seed 1; 40 seeds 1.0000); sign-off testbench 22 of 22
top-05,knot_tea,6_final,d125b88,0.0643,0,0.0008,,0,6788.3,"full sign-off: every layout and timing check passes; bench, gatesim, coverage, mutants wait on the lane_reset fix of 6f2694d; levels and record open; power 120.1 mW IR 0.363%"
top-01a,knot_tea,4_cts,8a9889e,0.0714,0,0.0126,,,,trial with an uncommitted hook: SRAM clock pins off the tree and hung by buffers of their own; SRAMs 40 to 70 ps late at SS; 5486 hold buffers
top-01b,knot_tea,4_cts,7bbb097,0.0662,0,0.0084,,,6645.0,SRAMs kept on clk_half while the tree is built and balanced as leaves with the registers; 3846 hold buffers; crossing spread 13.0 ps SS
top-02a,knot_tea,5_1_grt,8a9889e,,,,38898,,,trial: 25% reserves on every layer and crosstalk buffers in the repair (16670 buffers); first route 1566 tracks
top-02b,knot_tea,5_1_grt,7bbb097,0.0467,0,0.0146,2,,6760.6,crosstalk buffers off and 5 to 10% reserves on M4 to M7; first route 3 tracks
top-03a,knot_tea,5_2_route,8a9889e,,,,2,88,,trial: M6 strap pair over the lanes' north pin row; 55 M6 shorts to VSS; extraction refused
top-03b,knot_tea,6_final,7bbb097,0.0851,0,0.0140,2,0,6698.6,M6 offset 2.4 um; quick sign-off slack pass and electrical fail on u_lane3/scan_en slew 296 ps against 282 ps
lane-05,tea_lane,6_final,2355425,0.0392,0,0.0180,0,0,3139.1,"RTL frozen at 12197bf; full sign-off: 24 checks pass, gatesim and mutants pass but for two stale pending rows (removed); power 7.56 mW IR 0.102%; mutants 90%"
top-06,knot_tea,6_final,b889ca3,0.0886,0,0.0119,72,0,6992.3,routed hold repair at 15 ps margin; full sign-off 27 passed with only two stale pending rows failing and levels open on the lane; power 120.1 mW
top-07a,knot_tea,5_1_grt,2ea834e,0.0627,0,0.0142,1,,6650.9,hold buffers by class before the scan change: 5314 in all with 2529 on the condition buses and 1292 on scan links (792 between two clock trees)
top-07b,knot_tea,5_1_grt,c1d8b50,0.0564,0,0.0118,3,,6627.2,top scan chains ordered by clock in columns with three lock-up latches: 4352 hold buffers with 320 on scan links; three single-track overflows left
top-08,knot_tea,6_final,4162b8c,0.1184,0,0.0128,4,0,6631.2,7:1 strip (776.736 x 110.97 um) on the lane of the C2 fix; full sign-off 24 passed; bench family failed on the old C2 expectation; record figures moved
lane-07,tea_lane,6_final,4162b8c,0.0360,0,0.0127,0,0,3113.3,lane 58.32 x 90.72 um for the 7:1 strip on the C2 RTL; full sign-off 23 passed; bench family failed on the old C2 expectation
lane-08,tea_lane,6_final,f8ffe16,0.0360,0,0.0127,0,0,3113.3,make signoff from a clean checkout at 2c379d0 and again at f8ffe16 in that checkout; SIGNOFF PASS 27 passed both times; power 7.59 mW IR 0.095%
top-09,knot_tea,6_final,f8ffe16,0.1152,0,0.0170,5,0,6655.3,make signoff at f8ffe16: SIGNOFF FAIL 28 passed with electrical failing on 16 SE pins (344 ps against 320 ps at SS); first pass at 2c379d0 failed electrical sdc levels
bench-02,knot_tea,rtl,3c4ac03,,,,,,,depth_rule: 150 of 2277 changes lost and reported beside 7 neighbours bursting at 0.19 events per cycle; none lost at the new limit of 7 + t/10; sign-off testbench 23 of 23
top-10,knot_tea,6_final,2a5c8fa,0.1152,0,0.0170,5,0,6655.5,repair_design with scan_en and test_mode free of case analysis at the tree and after routing; signoff --only electrical timing: electrical passes but for the two stale pending rows (setup 0.1152 hold 0.0170)
lane-09,tea_lane,6_final,de22cdd,0.0360,0,0.0127,0,0,3113.3,release 1.0: make signoff from a clean checkout; SIGNOFF PASS 27 passed; make release SIGNOFF PASS 28 passed; layout as lane-08 byte for byte
top-11,knot_tea,6_final,de22cdd,0.1152,0,0.0170,5,0,6655.5,release 1.0: make signoff from a clean checkout; SIGNOFF PASS 29 passed; make release SIGNOFF PASS 30 passed; four-state netlist reset check a listed miss
lane-10,tea_lane,6_final,19436ac,0.0340,0,0.0174,,0,3100.2,cond capture registers on an early lclk branch (uncommitted flow); signoff --only slack clocks passes with the capture registers 50.0 ps from the lclk mean (at most 62.5); lane cond hold cells 161 to 0; top cond hold cells at global routing 1024 to 1084
top-12,knot_tea,6_final,19436ac,0.1054,0,0.0170,1,0,6530.1,"hold buffers by cause on the flow of this record over 19436ac: scan order by clock leaf after the tree; SRAM data registers clocked 13 ps later; setup repaired before hold at the tree; 2402 hold buffers (1.0: 3729); sign-off slack, clocks and electrical pass (setup 0.1054 hold 0.0170)"
top-13,knot_tea,5_1_grt,65e7606,0.0230,0,,,,,104 top clock gates on gated lane views: top clk_core spread 92.4 ps and 5343 hold buffers and 14 overflow edges at the first route; the same lanes without top gates (top RTL of e18b141) 38.1 ps and 2760; link stage gates alone 82.5 ps; top gates dropped
lane-11-stopped,tea_lane,5_1_grt,74de55b,,,,396,0,,make signoff stopped after the lane's first sign-off checks passed: global route ended with 396 gcell edges over adjusted capacity; lane layers then kept 10% in reserve (0869b2b)
lane-11,tea_lane,6_final,3bba5b3,0.0488,0,0.0142,8,0,2648.9,release 1.1: make signoff from a clean checkout; SIGNOFF PASS 27 passed; 106 clock gates; power 3.109 mW at TT on the workload (7.595 in 1.0)
top-14,knot_tea,6_final,3bba5b3,0.1039,0,0.0174,2,0,6545.9,release 1.1: make signoff from a clean checkout; SIGNOFF PASS 29 passed; power 83.13 mW with lanes (118.99 in 1.0); top hold buffers 2606; four-state netlist reset check a listed miss
top-15,knot_tea,eco 6_final,715df6b,0.1039,0,0.0175,,0,6545.9,metal-only ECO round on the release 1.1 top with six pin swaps: 12 nets rerouted and no cell changed; frozen check (no frozen layers) and slack pass
lane-12,tea_lane,6_final,5dbba49,0.0687,0,,12,0,2666.3,24 spare groups of 15 cells on a 13 x 13.77 um grid; OA332 and hold and leaf buffers one site apart; overflow 9 to 20 over six spare builds against 8 in 1.1 (top run 16); flow figures
top-16,knot_tea,6_final,5dbba49,0.1067,0,0.0173,1,0,6548.9,79 spare groups; first spare build 2805 hold buffers and 27 ps setup (clk_qtr drain branch 43 ps spread); setup margin 50 and hold margin 12 give 2605 hold buffers; flow figures
top-17,knot_tea,eco 6_final,66dae9d,0.0733,0,0.0172,,0,6548.9,ID revision ECO on the top-16 base: 12 spares reconnected; 34 nets rerouted (11 new); no cell changed; sign-off frozen equiv structure slack routing pass; base testbench fails at the 5 ID reads alone
lane-13,tea_lane,6_final,3605d13,0.0250,0,0.0168,0,0,2712,trial: placement density limit of 45% over the lane's middle column in global placement: no overflow but clk_core setup +25.0 ps (+68.7 without); 55% and 50% gave 14 and 15 edges; not taken
top-18,knot_tea,6_final,5435414,0.1031,0,0.0175,2,0,,trial: spare grid points nudged up to half a pitch: 115 groups, a column in every SRAM gap, centre within 15.9 um of each spare kind (59.8 in the release) but 2759 hold buffers (771 at SRAM pins); not taken; flow figures
lane-14,tea_lane,6_final,5435414,0.0721,0,0.0167,12,0,2666.3,release 1.2: make signoff from a clean checkout; SIGNOFF PASS 27 passed; 24 spare groups of 15 cells apart from the area; power 3.145 mW (3.109 in 1.1); overflow 12 edges against 8 in 1.1
top-19,knot_tea,6_final,5435414,0.1136,0,0.0172,1,0,6548.9,release 1.2 base: SIGNOFF PASS 29 passed; 79 spare groups of 15 cells apart from the area; 2605 hold buffers; power 83.43 mW with lanes
top-20,knot_tea,eco 6_final,5435414,0.0733,0,0.0172,,0,6548.9,release 1.2 ECO (ID 0x4B540002): SIGNOFF PASS 30 passed; 12 spares reconnected; 34 nets rerouted (11 new); frozen check 0 changes; base testbench fails at the 5 ID reads alone
lane-15,tea_lane,6_final,7f73029,-0.0896,-4.827,0.0167,12,0,2666.3,release 1.2 lane timed at the 1.2 GHz grade (sign-off timing only): core side misses by 90 ps in 103 endpoints; passes at 1.0 GHz
top-21,knot_tea,6_final,7f73029,-0.0431,-4.581,,1,0,6548.9,release 1.2 top timed at the 1.2 GHz grade (sign-off timing only): counters and merge links miss by up to 43 ps in 191 endpoints
lane-16,tea_lane,6_final,d49862b,0.0235,0,0.0166,5,0,2677.0,first lane built at the 1.2 GHz grade; flow figures at the grade; lclk +53.4 ps; 14012 cells
top-22,knot_tea,6_final,d49862b,0.0790,0,0.0174,4,0,6751.0,first top built at the 1.2 GHz grade, setup margin 50 ps; flow figures at the grade; 3104 hold buffers; SLVT 11.6%
top-23,knot_tea,6_final,2c14737,0.0456,0,0.0175,3,0,6550.5,trial: setup margin 25 ps from synthesis; flow figures at the grade; 2378 hold buffers; SLVT 9.3%
top-24,knot_tea,6_final,2c14737,0.0207,0,0.0176,1,0,6544.5,trial: margin 25 ps and AO32 cells one site apart; flow figures at the grade; worst the Gray bound to lane 0; 2407 hold buffers; taken
top-25,knot_tea,6_final,74d65e5,0.0117,0,0.0150,6,0,6798.3,read sample register without the multicycle path to the held data; flow figures at the grade; 2809 hold buffers; SLVT 16.0%; ECO missed by 274.5 ps
top-26,knot_tea,6_final,924979e,0.0405,0,0.0174,1,0,6629.5,three core periods from the request to the held data; flow figures at the grade; 2350 hold buffers; ECO +40.2 ps with 26 rerouted and 12 new nets
lane-17,tea_lane,6_final,1f5e7e7,0.1190,0,0.0164,5,0,2715.1,release 1.3 at 1.0 GHz: SIGNOFF PASS 27 passed; release bars PASS 28; power 3.159 mW
lane-18,tea_lane,6_final,1f5e7e7,0.0284,0,0.0164,5,0,2715.1,release 1.3 at the 1.2 GHz grade: SIGNOFF PASS 27 passed; release bars PASS 28; power 3.790 mW
top-27,knot_tea,6_final,1f5e7e7,0.0786,0,0.0176,2,0,6646.9,release 1.3 base: SIGNOFF PASS 29 at 1.0 GHz (+169.4 ps) and at the grade (+78.6 ps); release bars PASS 30 each; 2231 hold buffers; overflow 2 against 1.2's 1
top-28,knot_tea,eco 6_final,1f5e7e7,0.0598,0,0.0176,,0,6646.9,release 1.3 ECO (ID 0x4B540004) at the grade: SIGNOFF FAIL 27 passed; equiv and rtl on six registers (edit on the held registers), gatesim at seed 2; 25 rerouted and 12 new nets
lane-19,tea_lane,6_final,68c7d82,0.0208,0,0.0151,,,,second grade base: three-entry link buffer; quick sign-off slack at the grade (+107.5 ps at 1.0 GHz); lane 4740 um2
top-29,knot_tea,6_final,68c7d82,0.0725,0,0.0169,,,6565.7,second grade base (ID 0x4B540005): quick sign-off slack at the grade (+169.2 ps at 1.0 GHz); full sign-off started on 054c53a
lane-20,tea_lane,6_final,3d1cffa,0.0208,0,0.0151,,0,2769.9,release 1.4 base: make signoff SIGNOFF PASS at 1.0 GHz (+107.5 ps) and at the grade; lane 54.864 x 86.40 um
top-30,knot_tea,6_final,3d1cffa,0.0725,0,0.0169,,0,6705.5,release 1.4 base (ID 0x4B540005): make signoff SIGNOFF PASS at 1.0 GHz (+169.2 ps) and at the grade; flat shift-mode hold report fails at the lrst_n synchronizers
