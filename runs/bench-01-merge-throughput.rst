Testbench run 01: merge throughput with every lane saturated
============================================================

The workload run of the testbench saturates the west lanes first and then all
eight lanes at 800 MHz, and reads MERGE_COUNT against the timebase over
10,440 core cycles. The locked goal is at least 0.999 events per core cycle.
Sign-off's testbench stage on commit 6779012, with the lane RTL of a83bbf1,
printed::

   workload: merge events per cycle from the west lanes alone: 1.0000 (cycle 4468)
   FIGURE merge_events_per_cycle 0.9972
   bench: merge delivers 0.9972 events per cycle (cycle 15248)

A probe of the lane links and node keys traced all 29 idle root cycles to one
pattern. A lane's link ran empty for one cycle in the middle of a burst while
its bound still held the stamp it had just sent. That stamp was the smallest
key in the tree, so every node waited on it correctly and the root emitted
nothing five cycles later. The link ran empty because the three reader
stages moved only together. A one-cycle FIFO-empty gap, seen when the reader
ran right behind the writer after a drop phase, left a hole in the first
stage that stayed through a long stall and reached the link later. In a
second form, a burst ended on such a hole while the next event (a DROP with a
far later stamp) already stood in the second stage, and the bound did not
look at it.

Commit e5e267c lets each reader stage load whenever the stage after it has
room, so holes close during a stall, and lets the bound take the stamp of the
next known event when the head leaves the link. The bound still never moves
back and the tree is unchanged.

=====================================  ====================  ====================
Figure                                 before (seed 1)       after e5e267c
=====================================  ====================  ====================
merge events per cycle, all lanes      0.9972                1.0000
seeds 1 to 40, worst                   0.9966                1.0000
idle root cycles in 10,440             29                    0
change events per cycle                0.9290                0.9405
trace events per clk_qtr cycle         2.0000                2.0000
lane synthesis estimate, worst slack   +3 ps                 +2 ps
=====================================  ====================  ====================

Sign-off's testbench stage then passed 22 of 22 items on both levels. The
lane's layout was rebuilt from synthesis for this change (lane run 04).
