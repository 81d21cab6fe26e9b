Top run 12: hold buffers by cause
=================================

Release 1.0 carries 3,729 hold buffers at the top: 1,239 on the condition bus pins, 1,330 on scan
links, 810 on SRAM pins and 350 others. This run looks for the cause of each class except the
condition buses, which follow from the lane's clock budget and are handled in the lane. The top was
built from 19436ac through detailed routing with the views of the routed lane, and
``make report-hold-buffers`` sorted the buffers of the global-route and the routed stage. The
unchanged flow gave exactly the figures of release 1.0 at the routed stage, so the two builds below
differ only in the changes described here.

Scan links
----------

Placement stitches the three top chains by column, before the clock tree exists. On the global
routes of the unchanged build, 2,401 of the 8,890 top links joined two different leaves of the tree,
and 368 links carried hold buffers. Most of them had only the skew between neighbouring leaves
against them. The routed repair then added another 917 buffers, mostly on links with 15 to 20 ps of
hold on global routes (814 such links), which extraction took below the 15 ps margin.

The step after the tree (``flow/knot_tea/scan_order.tcl``, run by the tree's hook before the
repairs) now orders every run of one clock between two lock-up latches again. The leaves of a run
follow a walk of the tree from its root, taking branches from the run's first flop towards its last,
and the flops of a leaf follow each other, nearest first. The first and last flop of each run keep
their place, so the scan ports and the three DLLx1 latches of top run 07 keep their neighbours. The
step moved 7,061 links over 381 leaves and removed 30 placement buffers that had driven scan inputs
alone. The chains keep their lengths (2,965, 2,965 and 2,966) and the scan shift check passes
through all 19 chains on the routed netlist.

On the new global routes 8,511 of 8,884 links join two flops of one leaf and 311 join neighbouring
leaves, and 122 links have less than 20 ps of hold (1.0: 814). The 70 links that still take a buffer
at global routing are of three kinds:

- links within one leaf where the SDFHx1 clock-to-output at FF, about 40 ps, beats the SI hold time,
  the 8 ps uncertainty and the 15 ps margin by only a few ps, mostly short links in u_timebase and
  u_globals and the links out of the merge buffers' head_valid flops (37 links at global route),
- the first link into each group of SRAM data registers, whose clock now comes 13 ps later (21 links,
  from slot_data or delay_event to bank_wdata),
- five links where the walk crosses from one subtree of the band trunk into another, such as
  ``u_merge.u_long_west.bound[39]`` to ``u_band_west.reg_sel[0]``, which stand 9 um apart but meet
  only nine levels up the tree (2 to 3 buffers each), and a few between neighbouring subtrees.

The scan chain tracer of the scan shift check (``tests/scan_shift/scan_chains.tcl``) now passes the
kit's CKINVDC inverters. The setup repair at global routing put one in the chain on scan_in[17], and
the tracer stopped there although the chain shifts.

SRAM pins
---------

The SRAM holds its inputs 50 ps after its clock at every corner (``fakeram_256x128``), while a
register's clock-to-output at FF is about 40 ps. The SRAMs hang on clk_half, whose branch leaves
clk_core's tree near its root, and the registers that write them on clk_core leaves of the
same arrival, so the early and late derates on the rest of both branches add about 15 ps. A typical
path before the repair, at FF with both corners loaded::

   u_history.bank_wdata[113]/CLK  178.7   (clk_core, early)
   u_bank3_lo.u_ram/wd_in[113]    237.9   (clock-to-output 40.0, inverter and wire 19.2)
   u_bank3_lo.u_ram/clk           217.5   (clk_half, late), pessimism removed 8.9, hold 50.0
   slack                          -28.7

With the new scan order alone, all 359 SRAM pins below the 15 ps margin on global routes were data
pins (wd_in), 305 of them on banks 2 and 3, because most of the 256 data registers stand between x =
420 and 460 um, by bank column 3, and reach banks 0 and 1 over longer wires.

Clocking the SRAMs earlier did not work. Hanging their leaf buffers one level up moved them by -4 to
+11 ps at FF, and two buffers of their own beside the clk_half gate left them at 182 to 203 ps
against 186 to 192 ps, because the wire from the gate to the bank columns takes as long as the
buffers that it skips. The same two buffers placed at the columns slowed the whole clk_half tree by
100 ps. The tree's hook instead gives the data registers a BUFx12f of their own under each of their
25 leaves, which clocks them 13 ps later at FF and 26 ps later at SS. Their own inputs had 26 ps of
hold or more at FF, most of them 40 to 50 ps. A BUFx4 there, about 20 ps at FF, took the SRAM pins
to 478 buffers but added 168 on the data registers' inputs, and a BUFx6f gave 608 and 19.

Repair order
------------

In the first trial with the later data registers, the condition bus class rose from 1,024 to 1,128
at the tree and to 1,517 after routing, although nothing on those paths changed. The setup repair
after the tree had fallen into its global sizing pass (8,309 cells resized) and turned 576 of the
port input buffers into HB1xp67 delay cells, after which the hold repair padded the condition pins
with smaller cells and more of them. The hook now repairs setup with the delay cells barred, then
hold with them free. The condition class then came back to 1,024 at global routing in every trial
that kept the hold repair after the tree. Leaving all hold repair to global routing was also tried,
and gave 2,478 on the condition pins.

Others
------

The 350 other buffers of the new routed build fall into these causes, much as in release 1.0.

=======================================================  ========  =====================================
endpoints                                                buffers   cause
=======================================================  ========  =====================================
bridge core registers (bus_wdata, bus_addr, bus_we)      178       clk_qtr request registers into
                                                                   clk_core over 48 ps at FF, and the
                                                                   bus registers on the latest clk_core
                                                                   leaf; about +10 ps before the repair,
                                                                   which then adds 4 to 5 delay cells
                                                                   and ends at +60 to +70 ps
register port inputs (request_addr, request_wdata,       88        the port's 0 ps input budget against
request_we, request_seen, trace_tvalid)                            the mean clk_qtr arrival, with no
                                                                   pessimism removed; -40 ps at SS
history delay line (delay_event)                         43        register to register, short
SRAM data registers (bank_wdata)                         13        their clock is 13 ps later (above)
merge buffers, root, coincidence, bridge step            23        register to register, short
lock-up latches                                          5         D of the three latches
=======================================================  ========  =====================================

Moving the bridge's bus registers to the nearest clk_core leaf with an arrival below the mean was
tried and dropped: the bridge still took 182 buffers. Its first version also took leaves behind the
clk_qtr gate, which the stage report showed at once as 25 more clk_qtr registers.

Global-route overflow
---------------------

The first global route ends with one M6 edge one track over its capacity of 7, at x = 377.9 um, y =
31.9 um, in the gap between bank columns 1 and 2. After the repairs one edge stays one track over,
with free tracks, at x = 375.1 to 375.6 um, y = 14.3 um in the band centre (release 1.0: five). Its
nets are coincidence, globals and timebase registers, two read-data bits of u_bank0_hi on their way
to the read multiplexer, and repair buffer chains, and no hold buffer. Over the trials of this run
the first route ended with one to three edges and the repaired route with one to eight, at the band
centre, the bank gap (x 368 to 382 um, y 18 to 32 um), the band at the west edge of lane 3 (x =
206.3 um) and the band under lane 4 (x = 565 um), also where no hold buffer stood. The edges follow
the repair's setup sizing (about 6,000 cells resized and 250 buffers at global routing) and the
logic of the band centre and the bank gaps, and their cause was not fixed.

Results
-------

=========================  ===============  ===============  ===============  ===============
endpoint group             1.0, global      new, global      1.0, routed      new, routed
=========================  ===============  ===============  ===============  ===============
condition bus pins         1,024            1,024            1,239            1,250
scan links                 413              82               1,330            164
SRAM pins                  803              614              810              638
other                      284              284              350              350
total                      2,524            2,004            3,729            2,402
=========================  ===============  ===============  ===============  ===============

The condition class gained 11 buffers in the routed repair, which added 212 to 227 to it in every
build with the new repair order (215 in 1.0). The total is 1,152 without the condition buses, which
are the lane's.

=========================================  ======================  ======================
figure (flow reports, func mode)           1.0                     new
=========================================  ======================  ======================
setup, SS, global routes                   +101.7 ps               +55.8 ps
setup, SS, routed                          +101.0 ps               +95.8 ps
hold, FF, global routes / routed           +10.5 / +17.7 ps        +10.4 / +17.8 ps
clk_core at top registers, SS              351.3 to 386.0 ps       349.5 to 405.1 ps
clk_core at top registers, FF              192.1 to 214.1 ps       190.5 to 221.2 ps
lane clk_core pins, SS                     212.0 to 222.6 ps       212.9 to 233.5 ps
crossing spread, worst, SS / FF            45.1 / 29.9 ps          35.0 / 21.7 ps
port register offset, worst                15.9 ps                 23.7 ps
overflow after the repair                  5 edges                 1 edge
detailed route                             not read                0 violations
=========================================  ======================  ======================

The worst setup on global routes is the 600 ps bound of tb_gray[26] to lane 0, through a chain of
BUFx2 that the setup repair built. The worst between registers is +74.1 ps, and after routing the
bound meets +95.8 ps. With the lane's own clk_core insertion of 112 to 126 ps at SS, the skew across
the hierarchy is about 80 ps (1.0: about 62 ps) against 100 ps, and the insertion stays under 410 ps
against 600 ps. Both come from the stage report and the lane's plan figures, not from the clock tree
report, which needs a full sign-off.

Sign-off of timing, clocks and electrical rules alone on the finished top, with the lane as its
Liberty views::

   PASS  slack        36 of 36 items passed, 368 s
   figures: period_ns=1 setup_slack_ns=0.10538 hold_slack_ns=0.016974
   PASS  electrical   13 of 13 items passed, 335 s
   PASS  clocks       22 of 22 items passed, 1581 s

Release 1.0 had +115.2 ps of setup and +17.0 ps of hold there. The clocks check gave a skew of
46.4 ps at the top's own registers, 13.2 ps at the port registers, a clock slew of 30.2 ps and a
mean clk_core arrival of 309 ps at SS.

Not run
-------

The rest of sign-off, the equivalence check of the new netlist, the clock tree and crossing reports
on extracted wires, and the lane (which is unchanged) were not run. The routed counts come from one
build each, and trials that changed nothing near a class moved it by up to 10%.

Commands
--------

::

   make lane-abstract FLOW_CORES=8
   make top-route top-final FLOW_CORES=8 TOP_CORES=8
   make report-hold-buffers REPORT_CORES=8
   make report-hold-buffers REPORT_CORES=8 REPORT_HOLD_STAGE=route REPORT_HOLD_BEFORE=grt
   make check-scan-top check-scan-top-fault TOP_NETLIST=build/knot_tea/knot_tea.route.v
   signoff run signoff/knot_tea.toml --only slack --out build/signoff_trial
   signoff run signoff/knot_tea.toml --only clocks,electrical --out build/signoff_trial_clocks
