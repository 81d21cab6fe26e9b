Power run 02: the lane with clock gates
=======================================

Commit 842f6ae clocks the lane's FIFO entries, qualifier and capture mask
words, counts and four reader banks through 55 clock gates, as the design
specification plans under Clock gating. The lane was laid out from that
commit and checked with sign-off's power check alone (``signoff run
signoff/tea_lane.toml --only power``), on the same workload at TT as power
run 01.

The first layout of the gated RTL took 2,856 hold buffers in the tree's
repair, against 596 in release 1.0. The scan chains were stitched by
location, so the flops of neighbouring FIFO entries and qualifier words sat
on one chain in turn, each link between two gated branches: 1,608 of the
buffers padded SI pins of FIFO entries and 448 those of qualifier words.
With the flops of each gate linked in one run (commit 842f6ae), the repair
added 548.

Result
------

=====================  ===========  ===========
Group                  1.0, mW      gated, mW
=====================  ===========  ===========
clock tree             2.132        0.908
u_fifo registers       1.639        0.156
u_registers registers  1.551        0.131
u_reader registers     1.202        0.790
u_event_former         0.394        0.392
u_capture registers    0.255        0.263
other registers        0.061        0.062
clock gates            0            0.019
logic                  0.361        0.286
total                  7.595        3.007
=====================  ===========  ===========

The lane falls from 7.595 to 3.007 mW, by 60%. Each gate's enable rate is
its gated clock's toggle rate over that of its clock, on the workload.

===============================  =====  ===========
Gates                            Count  Enable rate
===============================  =====  ===========
FIFO entries                     14     0.98% each
qualifier words                  32     0.22%
capture mask words               2      0.22%
event count                      1      10.12%
drop count                       1      1.26%
late count                       1      0.22%
reader stage0_word               1      10.94%
reader spare                     1      10.94%
marker value and time            1      0
held marker record               1      0
===============================  =====  ===========

The settings words open only during the core reset and for the workload's
register writes. The workload sends no marker, so the two marker gates never
open. The free clock still reaches the reader's stages, head and time
registers, the event former and the capture registers, which load at almost
every edge.

This layout was not signed off. Release 1.1 gives the figures of the full
run.
