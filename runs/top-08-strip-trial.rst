Top run 08: the 7:1 strip, the C2 fix and the condition-bus reference
=====================================================================

The lane's floorplan now picks its height so that the strip comes nearest 7:1, and the lane was
rebuilt on the RTL of the C2 fix (4162b8c). Both levels were taken to GDS at that commit and through
a full sign-off (``signoff run`` at -j 6 for the lane and -j 4 for the top, without ``--record``).
The condition-bus reference was tried first on the top of 2ea834e.

Outline
-------

====================  ===========================  ===========================
figure                before (lane run 05, top 06)  4162b8c
====================  ===========================  ===========================
lane                  61.776 x 86.94 um             58.320 x 90.72 um (5,291 um2)
strip                 about 804 x 107.19 um         776.736 x 110.97 um (86,194 um2)
aspect ratio          7.5                           7.000
lane cells, synthesis 17,592                        15,665
====================  ===========================  ===========================

The lane keeps its 58% utilization and the channels stay at 9.984 um. The lane had no global-route
overflow. Lane setup at SS was +36.0 ps and hold +12.7 ps, top setup +118.4 ps and hold +12.8 ps.

Sign-off
--------

The lane passed 23 checks and the top 24, DRC, LVS, slack, electrical, power, IR and crossings among
them. Both failed bench, coverage, mutants and gatesim on one step of the bench's core_reset run,
which still expected the old outcome of finding C2 (a lane write after a core reset ignored while
config_ready is 0)::

   fail run/test=core_reset: ... register port: LANE_CTRL after the reset at 1300 reads 00000001,
   expected 00000000

record failed because the figures moved from the last recorded runs (lane synth_cells 17,592 to
15,665; top cell area 6,992 to 6,631 um2, power 120.1 to 58.1 mW). The top's power fell because the
lanes now count only by their Liberty views: the lane's own run had failed, so its power was not
taken. The top's DRC took 4,294 s of the run at -j 4.

Condition-bus reference
-----------------------

On the routed top of 2ea834e, ``--only sdc,slack,clocks`` passed alike with the condition-bus budget
counted from the lclk port's edge (try_v1) and from the lane's lclk pin (try_v2): sdc 28 of 28,
clocks 19 of 19, slack 36 of 36. The sdc check took 1,600 s. The lane pin is now the reference where
the lane is a hardened block. It gains only the top's lclk wire (about 3 ps), because the lane's own
insertion to its capture registers, 150 ps at SS and 76 ps at FF, still counts on the top's side.
The lane's tree there is four levels deep with 4 ps of skew. Its capture registers may lie up to
62.5 ps (5% of the lclk period) from the lane's mean arrival at the port-skew check, so clocking them
early could give back about 30 ps at FF, about half the padding. That was not tried. The condition
bits therefore keep their hold padding at the top.
