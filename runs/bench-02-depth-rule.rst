Testbench run 02: the depth rule beside seven 500 MHz lanes
===========================================================

The depth rule of the interface promised that a lane changing on every edge
of an 800 MHz clock loses nothing while the other enabled lanes run at
500 MHz or faster and send fewer than 0.2 events per cycle together (review
finding B6). The depth_rule run of the testbench puts that back as a directed
run. Lane 0 is saturated at 800 MHz, and lanes 1 to 7 run at 500 MHz with
COMPENSATION 3 and HB_DELAY 6. All seven neighbours change on one lclk edge
each, at random intervals of 1 to 71 cycles (36 on average, 0.19 events per
cycle). Sign-off's testbench stage on commit 3c4ac03 printed::

   depth_rule: beyond the rule: the seven neighbours change on one edge, on average every 36 cycles (cycle 1048)
   depth_rule: lane 0 formed 2277 changes in this phase and lost 150 of them (cycle 7525)

Every one of the 150 losses came out in a DROP event at the place and count
that the reference model expected, and DROP_COUNT and EVENT_COUNT agreed with
the trace. The phase lasts 2,800 cycles, so the history holds whatever the
trace cannot carry yet, and HIST_OVERFLOW stays 0.

Cause
-----

The old rule bounded the average and not the bursts. The root serves one
event per cycle, and the fast lane takes 0.8 of it. Every event of the other
lanes carries an older stamp than the fast lane's waiting events, so it takes
a root cycle that the fast lane would have used, and the fast lane's backlog
grows by the number of such events less 0.2 per cycle. At 0.19 events per
cycle the backlog shrinks by only 0.01 per cycle on average, and bursts that
come close together pile up beyond its places.

A probe variant of the run (not kept, built on commit 3c4ac03) saturated lane
0 against one stimulus at a time and read DROP_COUNT. Its phases were too
long for the trace, which was not checked.

=====================================================  ========  =====  ===========
Neighbours' stimulus                                   Cycles    Seeds  Lost
=====================================================  ========  =====  ===========
7 together every 34 cycles                             2,720     1-3    0
7 together every 35 or 36 cycles                       14,000    1-3    0
7 together, random gaps of 1 to 71 cycles              14,400    1-3    695 to 903
7 together, random gaps of 1 to 79 cycles              14,400    1-3    615 to 661
one burst of 7 or 8 every 150 cycles                   9,000     1-4    0
one burst of 9 every 150 cycles                        9,000     1-4    0 to 25
one burst of 10 every 150 cycles                       9,000     1-4    134 to 266
random bursts within 7 + ρτ, ρ = 0.1, 0.15 or 0.19    19,000    1-3    0
(lane 0 or lane 5 saturated)
=====================================================  ========  =====  ===========

Evenly spaced bursts lost nothing at averages of 0.19 to 0.21, and random
ones lost hundreds of changes at 0.175 and 0.19. A single burst of 8 fits
beside the fast lane's standing backlog, and one of 9 lost changes in three of
four seeds.

Fix
---

The interface now bounds the other lanes to 7 + τ/10 events in every τ
consecutive cycles. The design specification derives both figures under
FIFO depth and slow lanes: the rate of 0.1 leaves half of the root's spare
cycles as headroom, and the burst of 7 is what remains of the fast lane's 20
places after the standing backlog of 10.4 at HB_DELAY 6, less two places in
reserve because the count is about one place optimistic. The RTL is
unchanged.

The depth_rule run keeps the B6 phase and adds two phases inside the rule, in
which any DROP event fails the run.

==========================================================  ================  ============
Phase (seed 1, commit 3c4ac03)                              Changes formed    Lost
==========================================================  ================  ============
beyond the rule: 7 together, random gaps of 1 to 71        2,277             150
inside: 7 together every 70 cycles                         2,240             0
inside: random bursts within 7 + 0.1 τ, lane 5 saturated    2,241             0
==========================================================  ================  ============

Seeds 1 to 8 of the same run, in Verilator on commit 3c4ac03, lost 107 to 180
changes beyond the rule and none inside it, and every one passed.

Not checked
-----------

No marker is written during the phases, although the rule counts the SYNC
events of one marker as a burst of 7. Neighbours slower than 500 MHz, and
fast lanes other than lanes 0 and 5, are not run. Sign-off runs seed 1 only.
