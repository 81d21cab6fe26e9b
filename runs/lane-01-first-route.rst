Lane run 01: first clock tree and route
=======================================

The lane was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS for the first time, with a hold margin of
10 ps, and a quick sign-off (``--only slack,electrical,clocks``) was run on it.

Both clocks got a balanced tree of LVT buffers from their pins, four levels
deep, with clock wires estimated on M5::

   [INFO CTS-0901]  Latency 139.6 - 143.5 ps, skew 3.9 ps, largest slew at a register 36.9 ps   (lclk)
   [INFO CTS-0901]  Latency 143.0 - 146.7 ps, skew 3.7 ps, largest slew at a register 36.7 ps   (clk_core)

After the tree the constraints were read again, so that the port budgets count
from the mean arrival, and hold repair added 217 buffers. Global routing ended
without overflow, and the router left no violation.

Two faults of the stage report were found and mended on the way. The routed
stages were timed with no wires at all, because extracted parasitics reach the
timer only through ``write_spef`` and ``read_spef``, so the report of the
routed lane first showed a hold miss of 12.9 ps that did not exist. The report
also failed on ``reg_addr[1:0]``, two inputs that drive nothing, which the
timer lists as unconstrained endpoints once their input delay names a reference
pin. The clock tree hook now also removes the output delays set before the
tree, which would otherwise stand beside the new ones.

========================  ==========  ===========  ============
Figure                    placed      routed       sign-off
========================  ==========  ===========  ============
setup, clk_core           +52.0 ps    +45.8 ps     +51.2 ps
setup, lclk               +255.9 ps   +172.5 ps
hold                      -7.0 ps     +4.9 ps      +5.6 ps
cell area                 2,850.9     3,043.1
cells                     16,464      17,295
========================  ==========  ===========  ============

The quick sign-off passed slack, electrical and clocks. The hold slack of
5.6 ps is too little, because a lane's hold reads 4 to 6 ps worse in flat
timing under the top, so the hold margin was raised to 20 ps for the next run.
Nothing else was checked in this run.
