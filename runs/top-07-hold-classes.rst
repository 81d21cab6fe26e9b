Top run 07: hold buffers by class
=================================

The top's repairs add hold buffers twice before detailed routing, after the clock tree and after
global routing. ``make report-hold-buffers`` now sorts the buffers of one stage by the endpoints that
they feed and by the launching and capturing clock of the worst hold path through them, in the
functional mode at FF. Each buffer is followed through buffers and inverters to its endpoints, and
through other logic by the timer. The groups are the condition bus pins of the lanes, scan links
(SI pins, the lanes' scan_in pins and scan_out ports), the lanes' link and register buses, SRAM
pins, and other endpoints.

Before
------

The top built from 2ea834e through global routing carried 5,314 hold buffers. All condition bus
buffers came from the tree repair, on lclk\ *L* to lclk\ *L* paths, and 2,529 of the 2,550 buffers
in the strip above the lanes belong to them. That class follows from the lane clock budget of the
condition inputs and is left to the constraints.

Scan links were the second class, with 1,292 buffers. The three top chains were stitched by location
over clk_core, clk_half and clk_qtr together, so a chain changed clock tree wherever a divided flop
stood beside a clk_core flop. In shift mode all three clocks come from clk_core, but each divided
clock reaches its flops through its own gate and branch. Of the 1,292 buffers, 792 padded links
between two trees (308 clk_half to clk_core, 157 clk_qtr to clk_core, 138 clk_core to clk_half,
the rest among the other pairs), 473 links within one top clock, and 27 the lanes' lclk chain
inputs.

The global-route repair added 1,485 buffers, of which 632 stood in the band under the centre and 722
in the centre above it. After its incremental route, one gcell edge at x = 206.3 um, y = 16.5 um
(the top row of the band at the west edge of lane 3) held one track more than its adjusted
capacity, with free tracks beside it. The first global route of this build had ended with none, so
the overflow came from the repair's changes.

Fix
---

The top now orders its scan flops clock by clock. The clk_qtr and clk_half flops form one run inside
the clk_core order, opened at the first column that holds a divided flop, so the three chains change
clock three times in all. A lock-up latch (DLLx1, open while the launching clock is low, on
the launching flop's clock net) stands at each change. The flops are taken in columns rather than
rows, so the links run north and south and stay out of the band's horizontal tracks. The new
chains are 2,965, 2,965 and 2,966 flops long, as before.

Two trials came first. Rows with two latches left 485 scan link buffers and 4,375 in all. Columns with
two latches left 298 and 3,853, but the link from the last clk_half flop (x = 285 um) to the first
clk_core flop at the west end of the strip took a slew buffer and about 240 um of band wire, so the
divided run was moved into the clk_core order at the cost of a third latch.

On the kept build (c1d8b50), hold behind each latch is +495 to +519 ps in the functional mode and
about 5 ns in shift mode, and hold at each latch's D pin is +19.6 to +27.9 ps, at FF on global
routes. The scan shift check passes through all 19 chains, and a repeat of the run gave the same DEF.

.. list-table:: Hold buffers, tree repair (with placement) and global-route repair
   :header-rows: 1

   * - endpoint group
     - before, tree
     - before, route
     - before, total
     - after, tree
     - after, route
     - after, total
   * - condition bus pins
     - 2,529
     - 0
     - 2,529
     - 2,528
     - 0
     - 2,528
   * - scan links
     - 589
     - 703
     - 1,292
     - 216
     - 104
     - 320
   * - lane link and register buses
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SRAM pins
     - 529
     - 363
     - 892
     - 606
     - 398
     - 1,004
   * - other
     - 182
     - 419
     - 601
     - 175
     - 325
     - 500
   * - total
     - 3,829
     - 1,485
     - 5,314
     - 3,525
     - 827
     - 4,352

Scan link buffers between two trees fell from 792 to 3, and these 3 lie between scan_in[17] and the
first flop of its chain, a clk_half flop, because the port's budget is on clk_core. The 266
left on clk_core to clk_core links pad the skew between neighbouring leaves of the tree. Reordering
the chains by tree leaf after the clock tree is the usual next step, and was not tried.

The SRAM and other classes moved by a few hundred buffers between the trials, although their logic is
the same, because the global-route repair sees other clock arrivals than the tree builder estimated.
In the row trial clk_qtr arrived 32 ps after clk_half at FF on global routes (means of 234.2 and
202.4 ps), and the repair added 382 buffers on clk_half to clk_qtr paths.

Global routing of the kept build ended with three gcell edges one track over their adjusted capacity,
each with free tracks: x = 206.3 um, y = 16.5 um, as before, and two under the SRAM columns at
x = 359.7 um, y = 16.0 um and x = 379.1 um, y = 21.1 um. Below the SRAMs 979 nets cross x = 379 um,
314 of them SRAM nets. The trials ended with two to four such edges. The first route of the kept
build already ended with one edge one track over, where the first routes of the trials had none.
Setup slack on global routes was +56.4 ps at SS (before +62.7 ps), and hold +11.8 ps at FF (before
+14.2 ps).

Open
----

Zero global-route overflow was not reached at the top, and the lane's own global route (not rerun)
ends with one edge one track over. Detailed routing, sign-off and the equivalence check were not run
on this build. Sign-off's structure check must allow the three latches (scan_lockup0 to 2).

Commands
--------

::

   make top-grt TOP_CORES=6
   make report-hold-buffers REPORT_HOLD_STAGE=cts REPORT_HOLD_BEFORE=place REPORT_CORES=6
   make report-hold-buffers REPORT_CORES=6
   make check-scan-top check-scan-top-fault report-hold-buffers-fault

The figures before come from the same report script run on the DEFs of the 2ea834e build, with
REPORT_MODE=func and REPORT_HOLD_DEF and REPORT_HOLD_BEFORE_DEF pointing at them.
