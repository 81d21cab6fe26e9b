Top run 09 and lane run 08: make signoff from a clean checkout
==============================================================

``make signoff`` ran from a fresh clone of commit 2c379d0 with an empty ``build/``. It builds the
lane to GDS and its views, runs the lane's sign-off while the top is laid out, then the top's
sign-off, the project's reports and checks, and the hand-off views, with ``--record`` at both
levels.

First pass, 2c379d0
-------------------

The lane gave ``SIGNOFF PASS tea_lane: 27 passed``. The top gave ``SIGNOFF FAIL knot_tea: 26
passed; failed: electrical, sdc, levels``::

   fail slew/func/SS: 16 pins over; worst u_merge.u_long_west.bound[29]$_SDFF_PP0_/SE 0.3446 ns (at most 0.32)
   fail input_delay/shift: cond0[0], ... [-0.3056, 3.694] ns against the mean clock arrival at SS
   fail pending/tea_lane: nothing fails under the pending row knot_tea:levels:tea_lane: remove the row

The flat clock-tree and port-register reports stopped on the three scan lock-up latches, and the
four-state reset check failed on both netlists (below). Every other report and check passed, the
views were written and agreed, and each check failed on its bad input.

Fixes
-----

* levels: the stale pending row was removed.
* sdc: the lanes' shift-mode ports count from the lclk port again. Counted from the lane's lclk pin,
  sign-off read those budgets 306 ps short against its mean clock arrival in shift mode, where the
  functional mode had passed the same reference.
* electrical: the routed repair now reads its own extraction back as SPEF and runs a slew and
  capacitance repair with the scan enable tree freed (541 buffers). It left the 16 pins as they
  were, because the flow's extraction reads 248 ps at the worst SE pin where sign-off reads 344 ps.
  Timed on extracted wires, the routed hold repair also added 1,205 buffers, 917 of them on scan
  links within clk_core, against 12 before.
* The flat reports leave the lock-up latches out of the clock sinks.

Second pass, f8ffe16
--------------------

``make signoff`` ran again in the same checkout after ``git pull``. No input of the lane's stages had
changed, so the lane's layout was reused and only its sign-off ran again. The top was rebuilt from
synthesis, because its constraints are an input of every stage.

=====================  =========================  ==========================
figure                 lane (run 08)              top (run 09)
=====================  =========================  ==========================
verdict                SIGNOFF PASS, 27 passed    SIGNOFF FAIL, 28 passed, electrical failed
setup, SS              +36.0 ps                   +115.2 ps
hold, FF               +12.7 ps                   +17.0 ps
cells, placed          18,053 logic cells         43,823 logic cells
power, TT, workload    7.59 mW                    119.0 mW, lanes included
IR drop, worst rail    0.095%                     0.321%
=====================  =========================  ==========================

Hold buffers by class
---------------------

``make report-hold-buffers`` on the top's global-route database of 2ea834e (top run 07, before) and
on the final database of f8ffe16 (after), functional mode at FF:

=============================  ======  =====
endpoint group                 before  after
=============================  ======  =====
condition bus pins              2,529  1,239
scan links                      1,292  1,330
lane link and register buses        0      0
SRAM pins                         892    810
other                             601    350
total                           5,314  3,729
=============================  ======  =====

The condition buses fell by half because the repairs may now use the kit's HB delay buffers; their
count of bits is unchanged and their cause, the lane's insertion to its capture registers counted
on the top's side, stays (top run 08). The scan links between clock trees fell from 792 to 3 with
the chains ordered by clock (top run 07), and the links within clk_core took 855 buffers from the
routed repair on extracted wires.

Global routing
--------------

The lane's global route ends with no overflow. The top's first global route ends with one edge one
track over its adjusted capacity, and its repair leaves 5 such edges on M2, each with free tracks;
detailed routing ends with 0 violations. Four changes were tried at global route on the same lane:
layer adjustments of 0.20 on M2 and 0.02 on M4 (4 edges), one site of padding beside hold buffers
(4 to 2 edges, kept), two more band rows (15 edges) and M5 straps every 4.32 um in the band (2
edges, moved under the SRAM columns). The overflow moves between runs as the repairs move, and zero
was not reached.

Not passing
-----------

* The four-state reset check passes on the RTL and fails on the lane and top netlists: LANE_STATUS
  bit 0 and the event, drop and late counters of every lane read unknown after reset in 32 of 431
  register reads. It was not traced.
* The top's electrical check: the same 16 SE pins at 344 ps against 320 ps at SS in both modes
  (signoff/pending). Every other check of both levels passed.
