Top run 29: second base of the 1.2 GHz grade
=============================================

This base carries three mends of the design and one of the constraints. The
lane's link buffer holds three events, so that the SYNC events of one marker,
the fast lane's own included, leave a saturated 800 MHz lane no change short
(design specification, FIFO depth). HIST_STATUS pairs held leaves out the pair
that a waiting write overwrites. The shift mode bounds the Gray timebase and
sync toggle at the top's share of the grade's core period from their source
registers, and the flat timing report counts every synchronizer, the lane's
lclk reset synchronizer included. ID reads 0x4B540005.

Both levels were laid out at the grade from commit 68c7d82 (the RTL of this
base) in a clean clone, and `make signoff` was started on commit 054c53a. The
sign-off verdicts of that run were not yet in when this record was written.

Tests before and after the mends
--------------------------------

=====================================  =============================================  ==================
Run and check                          Before (RTL at 0849691)                         After
=====================================  =============================================  ==================
depth_rule, markers, fast lane 2       unexpected loss at 1.0 GHz and at the grade     BENCH PASS, both
depth_rule, markers, fast lane 7       unexpected loss at 1.0 GHz and at the grade     BENCH PASS, both
history, stream mode, tready low       1,027 pairs held (limit 1,026), both grades     at most 1,026
history, capture mode                  1,025 pairs held (limit 1,024)                  at most 1,024
flat report, synchronizer count        117 stage pairs a lane, u_lane_reset missed     118, fault case fails
=====================================  =============================================  ==================

The whole testbench through sign-off (design and bench) passed 23 of 23 items
at 1.0 GHz and at the grade on commit 054c53a. Its runs took 54 and 55 s in
all, over the 40 s that sign-off asks for.

Slack of this layout
--------------------

Sign-off's slack check alone (`--only slack`) on the layout built in the
working tree from the same RTL:

==============  ==============  ==============  ========
Level           1.0 GHz setup   grade setup     hold
==============  ==============  ==============  ========
tea_lane        +107.5 ps       +20.8 ps        +15.1 ps
knot_tea        +169.2 ps       +72.5 ps        +16.9 ps
==============  ==============  ==============  ========

The lane's worst path at the grade is link_ready into the bound register,
which the third link-buffer entry lengthened. The lane grew to 54.864 x 86.40
um (4,740 um2), and the strip to 749.088 x 106.65 um (7.02:1).

A first top built in the same make call as the lane took the placed lane's
views, because the top's make include chooses the views when make starts, and
its sign-off slack failed (-62.4 ps setup, -36.0 ps hold at the lane pins).
Built again in a make call of its own on the routed lane's views, it passed as
above. make signoff builds the top in a make call of its own.

Open
----

* The full sign-off of both levels at both grades and the project's reports.
* The testbench's trace_tready draw follows the block's power-up qtr_phase
  before the first core reset, and the triggers run's HB_DELAY search can
  alternate between two offsets at the grade's clocks, so gate-level runs at
  the grade can fail from some random starts. A mend of both is written but
  not yet run over enough starts to commit.
* The flat shift-mode hold report drops the lane's lrst_n exceptions (an empty
  cell list) and reports hold misses at u_lane_reset's first stage.
