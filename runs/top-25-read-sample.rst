Top runs 25 and 26: room for the metal fix on the register read path
=====================================================================

The first ECO trial on the base of top run 24 (bridge sampling the local read
data straight into ``local_held`` at step[0]) met at the grade by 0.03 ps::

   u_bridge.local_held[1]$_DFFE_PP_/D   required 1127.33   actual 1127.30   slack 0.03 (MET)

The path ran from ``u_drain.take_pointer[0]`` (clk_qtr) through the history's
held-pairs adder and the read multiplexer (20 cells) into the ECO's spare AND2
in front of ``local_held[1]``. The multicycle path covered the address, but
not the read data itself, which is a one-cycle path from every local
register.

The bridge now samples the read data into ``local_sample`` at step[0] and
holds it in ``local_held`` at step[1], so the ECO's gates stand between two
registers. In top run 25 (commit 74d65e5) the multicycle path reached only
``local_sample``, and the ECO's decode from ``bus_addr`` into ``local_held``
was timed as a one-cycle path and missed by 274.5 ps. The same build also
came out with 45,028 cells, 16.0% SLVT, 2,809 hold buffers and six gcell
edges over at global routing, with the base at +11.7 ps. Top run 26
(924979e) gives the request registers three core periods to ``local_held``,
checked by a second assertion at step[1].

==================================  ============  ============  ============
flow's reports at the grade         run 24        run 25        run 26
==================================  ============  ============  ============
base setup at SS, worst             +20.7 ps      +11.7 ps      +40.5 ps
base hold at FF                     +17.6 ps      +15.0 ps      +17.4 ps
cells as placed                     43,356        45,028        43,169
SLVT share                          9.1%          16.0%         8.9%
hold buffers, final                 2,407         2,809         2,350
global-route overflow               1 edge        6 edges       1 edge
ECO setup at SS, worst              +0.03 ps      -274.5 ps     +40.2 ps
ECO nets rerouted (and new)         24 (12)       not counted   26 (12)
==================================  ============  ============  ============

Runs 25 and 26 differ only in the constraints, and the spread of their
figures (SLVT 16.0% against 8.9%, overflow 6 against 1) shows how strongly a
small change moves this top's repairs. No run was repeated to measure that
spread more closely.

Sign-off's exception check
--------------------------

``signoff run --only timing`` of knot_tea_1g2 on run 26 passed slack at the
grade, but its exception check failed::

   fail paths: 2 of 14 exceptions match no path in any mode: set_max_delay at
   constraints/knot_tea.func.sdc:110, set_false_path at constraints/knot_tea.func.sdc:111

Those are the bound and the hold cut of the Gray timebase and the toggle into
the lanes, written from clk_core through the lane pins to lclk*. The timer
applied the bound (the path report shows ``max_delay 0.4583`` on
``u_lane0/tb_gray``), and the same lines had covered 392 endpoints at
1.0 GHz in release 1.2. Written from the two source registers instead, the
check at the grade matched 392 endpoints and passed (commit 1f5e7e7). The
cause inside the check was not looked into.
