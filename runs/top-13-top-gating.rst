Top run 13: clock gates at the top
==================================

The plan of release 1.1 gated four kinds of top bank as well as the lanes':
the second entry of each of the 16 link stages (2,016 flip-flops, 2.4 mW in
release 1.0), the stored trigger times, the pulse counts and the trigger
settings, 104 gates in all. The top was built to global routing five times,
always with the flow of the commit named and its own stage report at SS. Only
the top RTL and the lane views changed between the builds.

==  ========================  =====================  =========  ========  ==========  ========
ID  top RTL                   lane views             clk_core   setup     hold        overflow
                                                     spread     clk_core  buffers
==  ========================  =====================  =========  ========  ==========  ========
A   104 gates (e031db5)       release 1.0 lane       48.7 ps    +75.2 ps  3,850       1 edge
B   104 gates (d71a05b)       gated lane, one gate   101.3 ps   -18.7 ps  4,986       27 edges
                              for each wide bank
C   104 gates (65e7606)       gated lane, gates of   92.4 ps    +23.0 ps  5,343       14 edges
                              32 flops
D   no gates                  as C                   38.1 ps    +64.1 ps  2,760       1 edge
E   link stage gates only     as C                   82.5 ps    +38.4 ps  5,303       56 edges
==  ========================  =====================  =========  ========  ==========  ========

The spread is that of the top's own clk_core registers, late at SS. In C, 11
port registers stood more than 50 ps from the mean, the worst a pulse count
register at 53.4 ps. D and E were built from 65e7606 with the top RTL of
e18b141 (D) or with only the coincidence unit's (E), in a folder of their
own, on the lane views of C.

The gated lane reaches its registers later than the release 1.0 lane (175 to
195 ps at SS against about 150), and the top's tree places its own registers
to match, from a mean of 366 ps to about 414 to 436 ps. That alone spread the
tree little (D). The link stage gates stand along the band, each in front of
a few dozen flops, and with them the tree came out 82 to 101 ps wide, the
scan chains, stitched by column, ran between gated and free branches, and
the repairs doubled the hold buffers. Step B also had the lane's capture
branch 90 ps ahead of its mean, which the next commit fixed.

The block's power target does not need the top's gates (power run 02 gives
the lane at 3.0 mW), so the top keeps its free clock, and the design
specification says why under Clock gating. Nothing of D or E was signed
off.
