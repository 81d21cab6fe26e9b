Top run 04: first full sign-off
===============================

The routed top of flow 4d91a9b was signed off in full on the lane views and RTL of 08:00. Slack,
clocks, electrical, drc, lvs and routing passed, and these failed::

   FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]]: cfg_addr[0], cfg_addr[1]
   FAIL  equiv        fail registers: 8896 of 8897 registers' next states differ from the synthesised netlist
   FAIL  crossings    fail unlisted/func: 2352 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_timebase.tb_gray[9] ...
   FAIL  sdc          fail input_delay/shift: cond0[0], cond0[10], cond0[11] and 525 more: [-0.3128, 3.687] ns against the mean clock arrival at SS

The configuration now declares the scan that the layout flow inserts, the two address bits that word
addressing leaves unread, and the crossings into the lanes, whose synchronizers stand inside the lane.
The 2,352 reset crossings came from the test bypass of the core reset synchronizer, which synthesis had
built as a mux with a consensus term (OA222) that kept core_rst_n on every register in the functional
mode; the RTL now builds the bypass from fixed cells. In shift mode, sign-off restated the ports on a
lane clock against clk_core's mean arrival (0.313 ns at SS), because the top has no register on lclk
and lrst_n joins lclk to clk_core inside the lane. Those ports now count from their own lclk port.

The second full run, on flow d125b88 with the RTL and lane views of 09:10, passed 24 checks and failed
only on the testbench run test=lane_reset (bench, coverage, mutants, gatesim), on levels and on record.
Its hold slack at FF was 0.8 ps, on a scan link from a clk_core register to a clk_qtr register, where
the flow's own timer had read 5.7 ps. The routed top is now extracted and repaired for hold with a
15 ps margin before fill (b889ca3).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run of 08:01
     - run of 09:32
     - limit
   * - setup slack, SS
     - +85.1 ps
     - +64.3 ps
     - 0
   * - hold slack, FF
     - +13.6 ps
     - +0.8 ps
     - 0
   * - port register offset, clk_core
     - 
     - 16.5 ps
     - 50 ps
   * - clock slew at registers, TT
     - 
     - 28.4 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - not run (workload failed)
     - 0.363% / 0.349%
     - 1.5%
   * - power
     - not run
     - 120.1 mW
     - 
   * - checks passed
     - 16
     - 24
     - 

The IR drop rests on the lanes' own runs (7.7 mW each) and 3.5 mW for each SRAM, whose views are
typical only, so it and every SRAM path are estimates. Before the workload passed, an estimate in the
flow's own session at an input activity of 0.2, with 28 mW a lane, read 0.85% (VDD) and 0.79% (VSS).
Levels stays open until the lane's own run passes on the same GDS and RTL.
