Lane run 02: hold margin and first full sign-off
================================================

The lane was rebuilt with a hold margin of 20 ps and the RTL of commit
a83bbf1, and sign-off ran in full, in both modes. Hold repair added about
1,700 buffers more than with 10 ps, for 30 um2 of cell area.

=====================  ===========  ===========
Figure                 run 01       run 02
=====================  ===========  ===========
setup (sign-off)       +51.2 ps     +39.1 ps
hold (sign-off)        +5.6 ps      +17.0 ps
cell area              3,043.1      3,073.7
cells                  17,295       19,031
=====================  ===========  ===========

Sixteen checks passed, among them placement, grid, routing, drc, lvs, slack,
clocks, electrical, corners and sdc. The port registers of both clocks lie
within 5 ps of the mean arrival at every corner, against a limit of 30 ps.
These checks failed::

   FAIL  equiv        fail registers: 4616 of 4616 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail outputs: 2 of 213 outputs differ from the RTL: scan_out[0], scan_out[1]
   FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  crossings    fail unlisted/func: 3950 crossings with no [[crossing]] entry
   FAIL  bench        fail run/test=workload: bench: merge delivers 0.9976 events per cycle
   ERROR power        error run: the workload test=workload fails on the final netlist

The equivalence checks failed because the scan flops and chains come from the
layout flow and were not declared. The configuration now lists them as
inserted at layout, with scan_en held low, and equiv and rtl then passed.
The unread inputs are the byte offset of a word-aligned address, and the
crossings need entries for the synchronizers and qualified crossings of the
lane. Both belong to the configuration's design part and were left to it.
The testbench runs fail on the RTL itself, so bench, coverage, mutants,
gatesim, power and ir give no verdict on the layout. The static IR drop of
the lane, whose share is 0.5%, was therefore not checked by sign-off, and
an estimate was made instead (run 03).
