Lane run 03: strap pitch for the IR drop
========================================

Sign-off could not measure the lane's static IR drop in run 02, because its
power comes from the workload run, which fails on the RTL. The lane's share
of the drop is 0.5% per rail. An estimate was made on the routed lane
instead, at the typical corner, with an activity of 0.2 on every input
propagated through the logic (0.02 on ``tb_gray``) and the extracted wires,
which gave 28 mW. The M5 straps were taken as the sources, as sign-off takes
the block's pins. The figures rest on that activity and are estimates.

With straps every 5.4 um the worst drop was 4.9 mV on VDD (0.70%), while the
average was under 0.1%. The worst spots lie in the Gray decode and adders of
the core side, between straps. The M1 and M2 rails are joined along their whole
length, so the current runs along the rails to the nearest strap and up a via
stack there. Halving the pitch cut the worst drop by less than a quarter, partly
because the hot spots move with each placement, so the pitch was cut once more,
to 1.8 um.

==============  ==========  ==========  ==========
Strap pitch     VDD         VSS         setup clk_core
==============  ==========  ==========  ==========
5.4 um          0.70%       0.66%       +29.9 ps
2.7 um          0.54%       0.47%       +29.9 ps
1.8 um          0.32%       0.29%       +41.1 ps
==============  ==========  ==========  ==========

Global routing at 1.8 um ended with one track of overflow on one edge, and the
router left no violation. The lane's pins still fit on the free M5 tracks.

Sign-off ran in full on this layout with ``--record``. Eighteen checks
passed, equiv and rtl now among them. The deck found 24,709 markers in nine
rules that stock blocks break too (12,596 in seven rules at 5.4 um), which are
not judged::

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    fail unread_input: reg_addr[0], reg_addr[1]
   FAIL  crossings    fail unlisted/func: 3950 crossings with no [[crossing]] entry
   ERROR ir           error run: the workload test=workload fails on the final netlist

==================  ===========  ===========
Figure              run 02       run 03
==================  ===========  ===========
setup (sign-off)    +39.1 ps     +46.6 ps
hold (sign-off)     +17.0 ps     +18.2 ps
cell area           3,073.7      3,074.5
wire length         108,860 um   112,568 um
==================  ===========  ===========

The remaining misses stand in the pending list. The IR drop is still unchecked
by sign-off, and the testbench, coverage, mutant and gate-level runs fail on
the RTL, not on the layout.
