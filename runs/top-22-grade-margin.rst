Lane run 16 and top runs 22 to 24: both levels built at the 1.2 GHz grade
==========================================================================

Both levels were built with the grade's constraints (SPEED_GRADE = 1g2 in the
flow), the bridge's read sample at step[0] and its multicycle path, at 6
threads. The figures are the flow's own reports on the final database.

The lane (lane run 16) met at the grade without a change of its own. The
repairs closed the core side's depth and fanout groups of lane run 15.

=================================  ===================  ===================
lane, flow's reports               release 1.2          at the grade
=================================  ===================  ===================
clk_core setup at SS               +72 ps (1.0 GHz)     +23.5 ps (0.8333 ns)
lclk setup at SS                                        +53.4 ps (1.0417 ns)
hold at FF                                              +16.6 ps
cells as placed                    13,927               14,012
cond capture ahead of the mean     about 45 ps          30.8 ps (target 37.5)
global-route overflow              12 edges             5 edges
=================================  ===================  ===================

The top (top run 22) met at the grade too, with +79.0 ps of setup, but took
3,104 hold buffers against 2,605 in release 1.2, and SLVT on 11.6% of its
cells against 5.4%. The hold buffer report split the growth by stage: after
the tree 1,536 (1,434 in 1.2), added by the global-route repair 1,152 (770),
and after detailed routing 416 (401). Most of it was clk_core to clk_core
("other", 446 to 682) and the scan links of the merge tree (64 to 288). The
tree's clk_core skew at FF grew from 21.1 to 36.1 ps after the repairs of the
clock tree stage, which repaired setup to 50 ps at 833 ps, and the clk_qtr
leaves came 6 ps ahead of clk_core where they had been 3 ps behind, which took
the clk_qtr to clk_core hold buffers from 71 to 187.

The margin of 50 ps was chosen in release 1.2 to leave a metal fix room on
the register read path. That path now has two core periods, so the margin was
taken to 25 ps, 3% of the grade's core period (top run 23, from synthesis in
a separate build folder).

=================================  ===========  ===========  ===========
top, flow's reports at the grade   margin 50    margin 25    margin 25,
                                   (run 22)     (run 23)     AO32 apart
                                                             (run 24)
=================================  ===========  ===========  ===========
clk_core skew at FF after the      36.1 ps      21.3 ps      21.3 ps
tree
setup at SS, worst                 +79.0 ps     +45.6 ps     +20.7 ps
                                                             (Gray bound)
clk_core setup at SS               +79.0 ps     +45.6 ps     +46.3 ps
hold at FF                         +17.4 ps     +17.5 ps     +17.6 ps
SLVT share                         11.6%        9.3%         9.1%
cells as placed                    44,398       43,295       43,356
hold buffers at global route       2,688        1,933        1,938
hold buffers, final                3,104        2,378        2,407
global-route overflow              4 edges      3 edges      1 edge
=================================  ===========  ===========  ===========

In run 23 the three edges over, each by one track, stood where the band
meets the centre. The cells in a 13 x 9 um box around the worst two were
375, among them 121 AO32 cells of the read and trace multiplexers and 102
BUFx2. Run 24 keeps the AO32 cells one site apart from the tree stage on,
which left one edge over, a single track at (360.2, 28.5) um. The Gray
bound to lane 0 became the worst path (+20.7 ps against 458.3 ps), and the
clk_core paths kept their slack.

A first build with margin 25 in the main folder redid only the tree and the
later stages and gave 44,188 cells, because the floorplan's own setup repair
also takes SETUP_SLACK_MARGIN, which the stage hash left out. The margin now
stands with the floorplan's settings of both levels, so a change of it redoes
the floorplan.

Not tried: a tighter skew bound for the tree builder (-max_skew 25 at the
tree stage was started, then stopped once the margin explained the skew), and
the RTL changes of the counters, which the repairs met.
