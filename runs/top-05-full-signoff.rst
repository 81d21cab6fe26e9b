Top run 05: full sign-off of the routed top
===========================================

The top was rebuilt from synthesis at commit d125b88 on the lane views of
lane run 04 (reader fix, reset bypass from fixed cells), and sign-off ran in
full in both modes. Every layout and timing check passed. The scan entries,
crossings and unread inputs added since the first full run closed equiv, rtl, crossings
and structure, and the shift-mode port delays now count from their own lane
clock, which closed sdc.

==================  =============================  ===========================
Figure              first full run (4d91a9b)       top run 05 (layout d125b88)
==================  =============================  ===========================
setup, SS           +85.1 ps                       +64.3 ps
hold, FF            +13.6 ps                       +0.8 ps
clock latency       318 ps                         345 ps
clock skew          24.6 ps                        34.5 ps
power (workload)    not run                        120.1 mW
IR drop, VDD        not run                        0.363%
DRC, LVS            pass                           pass
checks failing      14                             6
==================  =============================  ===========================

The checks that still fail are those of the testbench and of the level
below::

   FAIL  bench      run/test=lane_reset: sync stamp outside 7997..12052: lane 0 sync stamp 7988
   FAIL  gatesim    synth/test=lane_reset and final/test=lane_reset, every start
   FAIL  levels     tea_lane: build/signoff/tea_lane.full/report.json says FAIL, but changed since
   ERROR coverage, mutants  wait for test=lane_reset
   ERROR record     runs/signoff.csv has no row for knot_tea

The lane_reset failure was the marker stamp of a lane's core side during a
lane reset, fixed in the RTL by 6f2694d after this layout. On that RTL the
testbench passes 22 of 22 items at the top, coverage passes, and 27 of 30
mutants are caught, in the testbench's own sign-off run of the head. The
layout has not been rebuilt on it.

The worst hold path at FF, 0.8 ps, is a scan link from the merge tree into the
drain (u_merge.u_level_east.u_buffer.tail_data[86] to
u_drain.trace_tdata[253]/SI). The repairs on estimated wires kept 15 ps there,
and the extracted wires took the rest. A hold repair on extracted wires after
detailed routing is the next step. The worst drop lies over u_lane7, at the
east end of the strip::

   ir   drop/VDD   pass  0.36329 % (at most 1.5), 2.54 mV at u_lane7 (760.944, 61.83)
   ir   drop/VSS   pass  0.34871 % (at most 1.5), 2.44 mV at u_lane7 (760.752, 61.83)
