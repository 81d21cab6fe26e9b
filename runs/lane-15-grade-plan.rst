Lane run 15 and top run 21: release 1.2 at the 1.2 GHz grade
=============================================================

The routed lane and top of release 1.2 (the databases of its release run,
commit 5435414) were timed at the 1.2 GHz grade before any change, with
``signoff run --only timing`` of the grade's configurations (tea_lane_1g2 and
knot_tea_1g2) at commit 7f73029 plus the speed grade table, each on its own
output folder. The same runs at 1.0 GHz with the new constraints passed slack
at both levels (lane setup +72.1 ps, hold +16.7 ps, as in the release).

::

   tea_lane_1g2  fail setup/func/SS: -0.08963 ns, u_reader.time_gray[41] to u_reader.low_less_delay[7];
                 103 of 9437 endpoints miss, by 4.827 ns in all
   knot_tea_1g2  fail setup/func/SS: -0.043091 ns, u_history.write_pair[5] to u_drain.overflow_count[19];
                 191 of 20420 endpoints miss, by 4.581 ns in all
                 fail min_period/func/SS: -0.098109 ns, u_lane0/clk_core (the lane view's own period)

Every setup endpoint of sign-off's report was sorted into the groups of the
specification (section Speed grades) by its start and end registers, with a
scratch script that was not committed. The worst path of each group was read
from sign-off's path report for its depth, buffers and load.

=========================  ========  ============  =========================================
group                      worst     failing       worst path
=========================  ========  ============  =========================================
lane, core side            -89.6 ps  103 of 4,846  time_gray to low_less_delay, 17 cells
lane, reset fanout         -84.7 ps  48            lane reset synchronizer to u_reader.bound,
                                                   27 cells, 8 buffers, 31 fF
lane, lclk side            +36.9 ps  0 of 4,723    capture to passed
history to drain           -43.1 ps  23 of 48      overflow_count add, 24 cells
coincidence                -39.8 ps  24 of 3,218   pulse_count increment, 25 cells
merge tree and root        -37.6 ps  140 of 9,919  lane_stage3 compare and select, 18 cells,
                                                   8 buffers, 21 fF
register bridge            -36.1 ps  3 of 1,047    merge_count increment, 30 cells
bus_addr to local_held     +7.6 ps   0             11 cells; release 1.2's metal fix took
                                                   this path to +73 ps at 1.0 GHz
lane pins, core side       -1.5 ps   1 of 1,184    lane reg_rdata to the band
Gray timebase to lanes     +7.5 ps   0 of 784      against 458.3 ps, 6 buffers to lane 0
history, SRAMs, drain,     +33 ps    0
ports, timebase            or more
=========================  ========  ============  =========================================

Every failing group has either a long carry or compare chain with small loads
(logic depth) or a buffered long wire (the merge links, the lane's reset
fanout). Release 1.2 was built at 1.0 GHz, so its repairs stopped at 50 ps of
slack there and left these paths about 170 ps longer than the grade allows.
The plan that followed: build both levels with the grade's constraints, so
that the repairs work against the grade's periods; give the bridge's read
path two core periods in the RTL, since it is the path of a metal fix; and
decide on RTL changes for the depth groups from the first build at the grade.
