Top run 06: hold on the routed top
==================================

The full run on flow d125b88 passed slack with 0.8 ps of hold at FF, on a scan link from a clk_core
register to a clk_qtr register::

   hold/func/FF 0.000829 ns (at least 0), u_merge.u_level_east.u_buffer.tail_data[86]$_DFFE_PP_/QN
   to u_drain.trace_tdata[253]$_DFFE_PP_/SI

The flow repaired hold only on estimated and global-route wires, with a 15 ps margin, and its own timer
read 5.7 ps on the routed top, so about 5 ps lay between the flow's reading and sign-off's. The detailed
routing stage now extracts the routed top, pads every end below 15 ps of hold, and routes the changed
nets again before fill. On the rebuilt top (flow b889ca3, RTL of 10:11, lane views of 10:31) the repair
added 13 buffers and the router closed with no violation.

A trial that stitched the flops of each clock into one run of the scan chains, so that few scan links
join two clock trees, cut the hold buffers of the tree and global-route repairs from 5,581 to 5,335, but
the clk_qtr registers of that build arrived 50 ps after clk_core's and setup fell from +91 to +42 ps
(flow timer), so it was not kept.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run of 09:32 (d125b88)
     - run of 11:15 (b889ca3)
   * - setup slack, SS
     - +64.3 ps
     - +88.6 ps
   * - hold slack, FF
     - +0.8 ps
     - +11.9 ps
   * - power
     - 120.1 mW
     - 120.1 mW
   * - cell area
     - 6,788.3 um2
     - 6,992.3 um2
   * - checks passed
     - 24
     - 27

The run of 11:15 failed only on two pending rows that no longer had a failure under them (gatesim and
record), which are removed, and left levels open because the lane's own run fails mutants and gatesim.
Global routing still ended with 72 single-track overflows after its repair added 1,791 hold buffers in
the middle of the band; the detailed router closed them with no violation.
