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

Both levels were laid out at the grade in a clean clone of commit 054c53a,
whose RTL and layout inputs are those of 3d1cffa, and `make signoff` ran to its
end on 3d1cffa in the same build, which took the layout over and gave all four
sign-offs:

==============  ======================================  =======================
Configuration   Verdict                                 Slack, setup / hold
==============  ======================================  =======================
tea_lane        SIGNOFF PASS, 27 checks passed           +107.5 / +15.1 ps
tea_lane_1g2    SIGNOFF PASS, 27 checks passed           +20.8 / +15.1 ps
knot_tea        SIGNOFF PASS, 29 checks passed           +169.2 / +16.9 ps
knot_tea_1g2    SIGNOFF PASS, 29 checks passed           +72.5 / +16.9 ps
==============  ======================================  =======================

Gate-level runs pass from seeds 1 to 3 and all ones on the synthesized and
final netlists of each. Mutants: lane 28 of 30 and 20 of 20 (control), top 27
of 30 and 18 of 20, the survivors at the lines listed under release 1.3.
The project's reports pass but for the flat timing report in shift mode, which
fails on hold at each lane's lrst_n synchronizers (below). The four-state
reset check fails on the netlists as before (32 and 33 of 431 reads), the
random power-up check passes eight seeds (each with all 431 reads as the
RTL's), and both scan shift checks pass (the lane's 2 chains and the top's 19).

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

Before the run, the testbench stopped drawing trace_tready before the first
core reset acts, and the triggers run searches over HB_DELAY and lane 0's
launch (91d9d75). The triggers run then passed from random starts 1 to 10 at
the grade and 11 to 18 at 1.0 GHz on the RTL, and 1 to 4 at the grade on the
synthesized lane netlist.

Open
----

* The flat timing report in shift mode fails on hold, at 1.0 GHz and at the
  grade: clk_core 754 endpoints, worst -308.6 ps
  (lrst0_n to u_lane0/u_core_control.u_lane_reset_sync.first), and 3 a lane
  at lclk, worst -103.5 ps (u_lane_reset.first). The report carries the
  lane's -from [get_ports lrst_n] exceptions into the flat design as a -from
  on the cells behind the pin, and a top input port is no cell, so these
  paths lose their exception. Each level's sign-off, with its own
  constraints, passes hold. Not mended.
* `make release` was not run on release 1.4.
* The testbench runs take 56 to 58 s in all, over sign-off's 40 s note.
