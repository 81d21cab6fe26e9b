Lane run 10: condition capture on an early lclk branch
======================================================

Release 1.0 pads every condition bit twice. The lane's own hold check on cond counts from
the mean lclk arrival. Because the capture registers sat at that mean, the lane put 161 delay
cells on its 64 cond inputs. The lane's view still asked about 42 ps of hold at each cond pin
at FF, so the top added two more cells on every bit. This run clocks the capture registers
(``u_capture.captured``) from a branch of their own. The lane and then the top, to global
routing, were built with the uncommitted ``flow/tea_lane/cts.tcl``. The figures before come
from the same build of the unchanged checkout (19436ac).

Cause
-----

The hold that the view asks at a cond pin is the clock arrival at the capture register, plus
the flop's hold time, less the delay from the pin to its D input. On the release lane at FF
these were about 84, 8 and 38 ps. Of the 38 ps, 24 ps are a delay cell of the lane's own,
sized against data that changes at the mean arrival (about 79 ps). The top sees the data
change at the lclk pin, so the rest fell to the top::

   clock lclk (rise edge)                    0.00
   clock network delay (propagated)         83.89
   u_capture.captured[61]$_DFF_P_/CLK       91.89   (with 8 ps uncertainty)
   library hold time                         7.70
   cond[61] -> input63 -> hold2410 -> D     38.38   (input delay 0 at the mean, 72.38)

Fix
---

After the tree is built, the 64 capture registers are found from the cond ports and moved to
two BUFx12f drivers, one for each half of the bus, fed from the lclk port through one BUFx3
beside the pin. The three cells are RVT. From FF to SS they slow down more than LVT, so the
branch gains more at FF for the offset that SS allows. Sign-off holds a port register within
62.5 ps of the mean lclk arrival (5% of 1.25 ns) at every corner, and the branch sits at
50.0 ps::

   port_skew/func/SS/lclk  pass  0.05004 ns (at most 0.0625), u_capture.captured[43]$_DFF_P_/CLK at 0.08962, mean 0.1397
   port_skew/func/FF/lclk  pass  0.037425 ns (at most 0.0625), u_capture.captured[43]$_DFF_P_/CLK at 0.04441, mean 0.08183

The lane now puts no delay cell on cond, but the hold at the pins hardly moves. The branch
arrives at about 45 ps at FF, and with 8 ps of hold time against a port buffer of 10 ps the
view still asks 26 to 46 ps::

   clock network delay (propagated)         47.19
   library hold time                         8.32
   cond[2] -> input28 -> D                  10.03

Figures
-------

Liberty figures are the larger of the rise and fall constraints at 10 ps of clock and data
slew, over the 64 cond pins. Arrivals, skew and insertion are taken midway between early and
late on the flow's final extraction, and insertion is the latest late arrival. Sign-off
figures come from ``signoff run signoff/tea_lane.toml --only slack,clocks``, and the top
figures from ``make top-grt`` and ``make report-hold-buffers REPORT_HOLD_BEFORE=``. On
sign-off's extraction, ``make report-clock-trees-lane`` gives lclk 53.6 ps of skew and
155.6 ps of insertion at SS (limits 80 and 400), and ``make report-port-registers-lane``
gives the worst capture register 50.0 ps from the mean, against 62.5.

========================================  ====================  ====================
Figure                                    before                after
========================================  ====================  ====================
hold at the cond pins, FF (view)          37.5 to 52.6 ps       26.3 to 45.5 ps
hold at the cond pins, SS (view)          29.1 to 70.4 ps       50.8 to 83.0 ps
setup at the cond pins, FF (view)         −14.2 to +1.9 ps      −14.4 to +5.6 ps
setup at the cond pins, SS (view)         −5.5 to +35.8 ps      −30.0 to +16.7 ps
capture registers from the lclk mean      −4.4 to −0.2 ps       −52.1 to −47.5 ps
(SS, at the flow's final report)
lclk skew in the lane, SS and FF          6.6 and 5.3 ps        56.3 and 41.9 ps
lclk insertion, SS and FF                 146.4 and 87.9 ps     146.9 and 88.0 ps
lane setup, SS (sign-off)                 +36.0 ps (run 09)     +34.0 ps
lane hold, FF (sign-off)                  +12.7 ps (run 09)     +17.4 ps
cond setup slack in the lane, SS          +413.3 ps             +433.5 ps
lane hold cells on cond                   161                   0
lane hold cells in all                    618                   500
lane cells and cell area                  18,053, 3,113.3 µm²   17,937, 3,100.2 µm²
lane global route overflow after repair   2 edges               4 edges
top hold cells on cond, global route      1,024                 1,084
top hold cells in all, global route       2,524                 2,409
top cond hold slack, FF and SS            +15.1 and +65.2 ps    +15.1 and +51.3 ps
========================================  ====================  ====================

Release 1.0 gave 1,239 top hold cells on cond after detailed routing, against 1,024 at
global routing of the same flow here. Across the eight lanes and the top the bus now carries
1,084 delay cells, where it carried 8 × 161 + 1,024 = 2,312. The top still pads the bus with
about two cells a bit.

A trial outside the rule, with one LVT BUFx12f per half straight off the lclk port, put the
capture registers about 110 ps ahead of the mean at SS. The view then asked −2 to +18 ps at
FF, and the top put 513 cells on the bus, about one a bit, while the lane's own hold cells
rose to 638. Sign-off's clocks check fails such a lane unless the registers are listed as
clocked apart for pin timing. That trial is not kept.

Not run
-------

The lane ran sign-off only for slack and clocks, so electrical, the crossings, equivalence
and the rest are unchecked on this layout. The top was built to global routing only. Its
detailed route, sign-off, views and flat reports (port registers, clock trees and flat timing
across both levels) were not run, so the top's figures rest on global-route estimates. The
design review has not seen the branch.
