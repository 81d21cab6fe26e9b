Top run 16 and lane run 12: spare cells in the base layers
==========================================================

Spare groups (``flow/common/place_spares.tcl``) were added to both levels after
global placement and scan stitching, and both levels were rebuilt from the lane's
floorplan and the top's synthesis each time. The figures are the flow's own
stage reports (extracted, SS and FF) and global-route logs, not sign-off's. All
builds ran at 6 threads.

Hold buffers and setup at the top
---------------------------------

The first top with spares (13-cell groups, abutted in their rows) stopped in
the tree stage with DPL-0033: the padding check failed on 176 spare cells,
because the delay cell is a hold buffer master, which keeps one site free on
each side. Groups now keep one site between their cells.

The next build routed, but with 2,805 hold buffers (release 1.1: 2,606) and
27 ps of setup at SS. At global route the clk_qtr tree spread to 43 ps (228.8
to 272.1 ps at FF, against 7 ps in 1.1), because the drain's trace registers at
the west end of the band hung on a branch whose wire took 23 ps more once
routed. The clk_half to clk_qtr hold repair then padded the trace data (445
buffers). The worst setup paths were clk_core into the drain's counters on
clk_half and the scan input of the west chain, which the repair had left at
27 ps because its margin was 10 ps.

======================================  ==============  ===========  ===========  =========
Build                                   Hold buffers    Setup, SS    Hold, FF     Overflow
======================================  ==============  ===========  ===========  =========
release 1.1 (top run 14)                2,606           +89.9 ps     +17.5 ps     2
spares, setup margin 10, hold 15        2,805           +27.2 ps     +14.6 ps     2
lane padding, setup margin 50, hold 15  2,748           +94.0 ps     +17.7 ps     1
as above, hold margin 12                2,605           +106.7 ps    +17.3 ps     1
======================================  ==============  ===========  ===========  =========

A setup margin of 50 ps brought the band's paths back to about 100 ps, which a
metal-only fix in front of a register needs (top run 17). Release 1.1 had
repaired hold to 15 ps and sign-off read a hold slack within 0.1 ps of the
flow's, so the margin is now 12 ps: the last build has 2,605 hold buffers, one
under 1.1's, and the same hold slack at FF. By class: condition bus 1,227,
scan links 208, SRAM pins 547, other 766 in the build before it (2,748).

Lane overflow
-------------

The lane's global route ends with a few single tracks over the adjusted
capacity, all with free tracks, in the same gcell columns at x = 26.2 and 27.9
um (y = 30 to 37 um) and near x = 29.6 um (y = 70 to 78 um). Those cells hold
one bit column of the FIFO read multiplexer (bits 73 and 96 of every entry,
OA332 cells), a cluster of hold buffers and five BUFx12f leaf buffers, and the
register read multiplexer. The spare groups are not in those gcells.

===========================================================  =========
Lane build                                                   Overflow
===========================================================  =========
release 1.1 (lane run 11)                                    8
13-cell groups abutted, 13 x 13.77 um                        11
one site between the cells                                   20
groups on a 26.4 x 6.885 um grid, off the middle column      13
OA332 cells one site apart                                   10
hold and BUFx12f leaf buffers one site apart                 9
15-cell groups with AND2 and OR2 (the release's lane)        12
===========================================================  =========

The same inputs gave the same figure at 4 and at 6 threads. Moving the groups
off the middle column did not help, and padding the multiplexer and buffer
cells took one or two tracks off at most. The figure moves by several edges
with any change of the placement, and none of these builds reached 8. The
padding is kept, because it removes the cause that the top's hold buffer
clusters showed, and the overflow stays an open item.

Not run here: sign-off of these builds, which the release run gives.
