Top run 15: metal-only ECO round on the release 1.1 top
=======================================================

The ECO round (``flow/knot_tea/eco_route.tcl``) was tried on the routed top of
release 1.1 with ``tests/cases/eco_pin_swap.tcl``, which swaps the A and B
inputs of six NAND2 and NOR2 gates on short data nets and so touches 12 nets.
Every run used 6 threads. Rerouted nets were counted with
``scripts/compare_routing.py`` between the start DEF and the ECO's DEF.

A plain round (incremental global route, the touched nets' wires destroyed,
detailed route) rerouted one neighbour besides the 12 touched nets (net8375,
moved by one 36 nm step on M2 to M4). To see what longer new connections do,
as the spare gates' will be, a scratch edit that is not kept moved the B input
of 12 NAND2 gates to a register output about 40 um away (24 nets). The plain
round then moved 83 neighbours. Marking every other net dont_touch changed
nothing. No clock net moved in any run.

The round therefore holds every net that the edit does not touch. Each such
net's wire is detached and its shapes are written as special wiring, which
the router treats as fixed metal. After the route the special wiring is
deleted and the detached wire is attached again, so the held nets come back
exactly as they were.

=====================  =====  =============  ==============  ===================
Edit                   Round  Touched nets   Rerouted nets   Clock nets rerouted
=====================  =====  =============  ==============  ===================
pin swap, 6 gates      plain  12             13              0
pin swap, 30 gates     plain  60             62              0
reconnection, 12 pins  plain  24             107             0
pin swap, 6 gates      held   12             12              0
reconnection, 12 pins  held   24             24              0
=====================  =====  =============  ==============  ===================

A whole plain round took 4 to 6 s, and a held one 9 to 15 s, of which
holding the 46,498 nets took under a second. Every held run ended with no
router violation. To try the path for a pin without access, one touched pin
was covered with metal on M1 to M3. The router stopped with DRT-0073, the
round released the 79 held nets within 1 um of that cell and routed again,
and the result still had exactly the 24 touched nets rerouted.

With the pin swap, ``make top-eco`` took 82 s from the round to the copies
in ``build/knot_tea/final_eco``, the stage checks included. Sign-off's frozen
check on that DEF reported:

=============  =====
Figure         Value
=============  =====
cells_added    0
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  12
=============  =====

base_layers, pins and outline passed. Note that ``layers`` in ``[frozen]``
lists the layers that must stay unchanged. With M1 to M7 and V1 to V6 listed,
the check failed on every one of them (12 changes on M1, one on M7), because
one swapped net was rerouted up to M7. A metal-only ECO configuration
therefore lists no routing layer, or only those that the ECO must not use.

Sign-off's routing check passed on the ECO's DEF (5 of 5 items, no open,
short or rule violation), and its antenna check found no rules to apply.
Its slack check passed with 36 of 36 items. Setup slack was 103.9 ps
and hold slack 17.5 ps, as for release 1.1 to within 0.02 ps.

The round was not tried with real spare cells, which release 1.1 does not
have, and DRT-1231 was not met. Sign-off's equivalence check was not run on
the swapped netlist. The kit's technology file has no antenna
rules, so no antenna repair was run after the route.
