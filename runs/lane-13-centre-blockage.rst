Lane run 13: a placement density limit over the lane's middle column
=====================================================================

The lane of release 1.2 ends its global route with 12 gcell edges one track
over their adjusted capacity (1.1: 8), all with free tracks beside them. These
builds looked for the cause and tried one fix. Each ran the lane alone from
synthesis with 4 threads (``make lane-grt`` or ``make lane-final``), at commit
3605d13 with the changes named below applied to a scratch copy, and none of
those changes was committed. The figures are the flow's global-route logs and
its final report (extracted, clk_core at SS), not sign-off's.

Where the edges are
-------------------

Every over-capacity edge of the 1.2 lane is horizontal congestion in the
column x = 26.2 to 30.2 um, in two bands, y = 25 to 38 um and y = 69 to 79
um. The gcells around them hold 178 cells, 77 of them scan flops of the FIFO
and the register banks, 16 OA332 read multiplexer cells, hold buffers and one
leaf clock buffer. The reader's priority path (``u_reader.u_stage0`` to
``stage1_vector``) is placed in the lower band, at x = 32 to 34 um. Spare
groups 10 and 22 begin 0.5 um to the right of the column.

==================================================================  =======  ================
Lane build                                                          Edges    clk_core, final
==================================================================  =======  ================
release 1.1 at 3bba5b3, rebuilt on this machine                     8        (not routed)
release 1.2 base (the release run's lane)                           12       +68.7 ps
1.2 outline without spare groups                                    12       (not routed)
density limit 45% over x = 25.65 to 30.65 um in global placement    0        +25.0 ps
density limit 55% over the same column                              14       +43.3 ps
density limit 50% over x = 25.65 to 29.65 um                        15       +69.2 ps
==================================================================  =======  ================

The 1.1 rebuild gave the figure of its release record, so the builds repeat
across machines. The 1.2 outline without its spare groups gave the same 12
edges as with them, in the same column, so the spares are not the cause: the
column is where the lane's horizontal traffic crosses its middle, next to the
tap column at x = 25.5 um, and it held 1.1's edges too.

The density limit
-----------------

A partial placement blockage (``create_blockage -max_density``) over the
whole core height, right of the tap column, was made after the floorplan and
removed after global placement, because the detailed placer treats such a
blockage as a full one and failed on the taps and spare groups under it
(DPL-0033). At 45% the global route ended with no overflow, but the reader's
priority path was split across the column (its first gates at x = 21 to 25
um, its last at x = 43 to 47 um), and clk_core's final setup fell from
+68.7 to +25.0 ps, below 1.1's +48.8 ps at sign-off. At 55% and at 50% over
a narrower column the edges came back (14 and 15).

The overflow moves by several edges with any small change of the placement
(0 to 20 over these builds and those of top run 16), and the only build
under 8 lost the setup that release 1.1 had. The limit is not taken into the
flow, and the lane's overflow stays an open item of release 1.2.

Not run: sign-off of these builds, and a limit over the two bands alone,
which would fit the figure to one placement.
