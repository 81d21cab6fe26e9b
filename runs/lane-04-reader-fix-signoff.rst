Lane run 04: sign-off with the passing workload
===============================================

The lane was rebuilt from synthesis for the reader fix of commit e5e267c,
which closes the gaps in the lane reader pipeline, and for the reset bypass
built from fixed cells. Sign-off ran in full with ``--record``. The workload
now passes, so power and IR drop were measured by sign-off for the first time.

==================  ===========  ===========
Figure              run 03       run 04
==================  ===========  ===========
setup (sign-off)    +46.6 ps     +40.6 ps
hold (sign-off)     +18.2 ps     +18.2 ps
cell area           3,074.5      3,079.5
synthesized cells   16,880       15,368
wire length         112,568 um   110,740 um
power               not run      7.72 mW
IR drop, VDD        not run      0.104%
IR drop, VSS        not run      0.097%
==================  ===========  ===========

The workload gives the lane 7.7 mW at the typical corner, 2.3 mW of it in the
clock. The estimate of run 03 had taken 28 mW from its input activity of 0.2,
so its drops were about three and a half times too high. The worst drop now
lies at clock buffers::

   ir   drop/VDD   pass  0.10443 % (at most 0.5), 0.731 mV at clkbuf_3_5__f_clk_core (17.226, 78.03)
   ir   drop/VSS   pass  0.096714 % (at most 0.5), 0.677 mV at clkbuf_3_1__f_clk_core (28.944, 32.4)

The straps every 1.8 um stay, because the top's drop adds to the lane's, and
they cost no routing overflow or timing.

Twenty checks passed, coverage reached 100% of lines and branches, and every
testbench run passed on the RTL. Two misses remain, both outside the layout::

   FAIL  mutants      all 76.667 % (at least 85), 23 of 30 caught
   OPEN  gatesim      fails from seed2: top_link_stage.sv:67: Assertion failed in knot_tea_tb.dut.u_merge.u_lane_stage5

The seven surviving mutants lie in the lane's reset bypass, the filter, the
read pointer synchronizer and the core control, and need sharper tests. The
gate-level runs fail only from the second random start, on an assertion of the
top's link stage that is not held off until reset has acted. The pending list
keeps these two rows and no others.
