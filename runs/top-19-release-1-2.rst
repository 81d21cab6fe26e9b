Top runs 19 and 20 and lane run 14: release 1.2
===============================================

``make signoff`` ran once from a fresh clone of commit 5435414 with an empty
``build/``, then ``make release`` and ``make report-faults`` in the same checkout.
It built the lane, the top's base and the top's metal-only ECO, and signed off
all three with ``--record``: the lane is lane run 14, the top's base top run 19
and the ECO top run 20.

Two earlier starts did not become the release. The first, from a61f226, was cut
off with its machine while the top's sign-offs ran, and left nothing. The
second, from 3605d13, built the same three layouts and gave SIGNOFF PASS for
all three, but two of the project's own steps read the wrong inputs: the random
power-up check compared the ECO's netlist with the frozen RTL, so every seed
failed at the ID read (0x4B540002 against 0x4B540001), and the IR sum added
the lane to the base top and not to the ECO's. Both now read the ECO's
patched RTL and sign-off (cb43738, 37d1369, 5435414), and that run's ``make
release`` was stopped. The layout scripts did not change between 3605d13 and
the release commit, and the final DEFs of the lane and the ECO's top of both
runs have the same checksums, as have all their sign-off figures.

What changed since release 1.1
------------------------------

- Both levels carry spare cells in their base layers: 24 groups of 15 cells in
  each lane and 79 at the top (the design specification under Spare cells, top
  run 16). The lane's outline counts them at 58% and grew from 53.568 x 85.05
  to 54.0 x 85.59 um.
- The top repairs setup to 50 ps and hold to 12 ps, and the lane keeps its read
  multiplexer cells, hold buffers and leaf clock buffers one site apart.
- The shipped top carries the ECO of ``eco/``: ID reads 0x4B540002 (top run 17).
- The reports and checks read the ECO's DEF, netlist, parasitics and sign-off,
  and the hand-off views of the top are the ECO's.

Verdicts
--------

::

   SIGNOFF PASS tea_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knot_tea: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS knot_tea_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make release``, with the release bars, against the figures that the run above recorded::

   SIGNOFF PASS tea_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS knot_tea: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS knot_tea_eco: 31 passed; not applicable: antenna, rebuilt, faults

=====================  ==========================  ==========================  ==========================
figure                 lane (run 14)               top base (run 19)           top ECO (run 20)
=====================  ==========================  ==========================  ==========================
setup, SS, func        +72.1 ps                    +113.6 ps                   +73.3 ps
setup, SS, shift       +162.4 ps                   +149.2 ps                   +149.2 ps
hold, FF               +16.7 ps                    +17.2 ps                    +17.2 ps
electrical             pass                        pass                        pass
logic cells, placed    13,927                      43,246                      43,246
spare cells            360                         1,185                       1,185, 12 of them in use
power, TT, workload    3.145 mW                    83.43 mW, lanes included    83.43 mW, lanes included
IR drop, worst rail    0.082%                      0.165%                      0.165%
clock skew             30.1 ps                     44.0 ps                     44.0 ps
mutants, all/control   28 of 30, 20 of 20          27 of 30, 19 of 20          27 of 30, 19 of 20
coverage, lines        100%                        99.9%                       99.9%
die                    54.0 x 85.59 um             742.176 x 105.84 um         742.176 x 105.84 um
=====================  ==========================  ==========================  ==========================

The survivors are those of release 1.1, since the RTL and the testbench are
locked: lane 13 and 16, top 10, 19, 27 and control mutant 108. In the ECO's
run they sit in the patched copy, at the same lines.

The ECO
-------

``eco/edit.tcl`` ran on the routed base and reconnected twelve spare gates from
groups 10, 11, 12, 37 and 38 in the south band, next to the two ID flops::

   eco: spare_11_nand3_0 at (329.51, 4.59) um
   eco: spare_37_nand3_0 at (329.51, 13.77) um
   eco: spare_11_nand2_1 at (328.75, 4.59) um
   eco: spare_37_and2_0 at (330.80, 13.77) um
   eco: spare_37_or2_0 at (331.18, 13.77) um
   eco: 34 nets touched

The netlist change, base against ECO (``build/knot_tea/final`` and
``final_eco``), for two of the gates and one ID flop::

   <  AND2x2_ASAP7_75t_L spare_37_and2_0 (.A(spare_37_low),
   <     .B(spare_37_low));
   >  AND2x2_ASAP7_75t_L spare_37_and2_0 (.A(_12977_),
   >     .B(eco_id_read_n),
   >     .Y(eco_id_held0));
   <  OR2x2_ASAP7_75t_L spare_37_or2_0 (.A(spare_37_low),
   <     .B(spare_37_low));
   >  OR2x2_ASAP7_75t_L spare_37_or2_0 (.A(_13073_),
   >     .B(eco_id_read),
   >     .Y(eco_id_held1));
   <     .D(_12977_),
   >     .D(eco_id_held0),

Five NAND3 and two NOR3 decode the ID read, a NAND2 and an inverter give its
sense, and the AND2 and OR2 clear bit 0 and set bit 1 of
``u_bridge.local_held`` on it. Routing, from ``scripts/compare_routing.py`` on
the start DEF and the ECO's DEF::

   cells added                  0
   cells removed                0
   cells resized                0
   cells moved                  0
   nets added                  11
   nets rerouted               23
   clock nets rerouted          0
   special nets changed         0
   compare_routing: base layers and clock wiring held

Sign-off's frozen check against the start DEF, and the ECO's own goals::

   base_layers 0 changes, pins 0 changes, outline 0 changes
   layer/M8, layer/M9, layer/V7, layer/V8: 0 changes each
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
   nets_rerouted 34 (at most 34)
   setup_slack_ns 0.073256 (at least 0.05), hold_slack_ns 0.017178 (at least 0.01)

Setup at SS fell from +113.6 ps on the base to +73.3 ps, on the new path from
``u_bridge.bus_addr[15]`` through the decode into ``u_bridge.local_held[0]``.
Hold at FF stayed at +17.2 ps, and the top's power, wire length and vias
moved by 0.14% or less. ``make check-eco-bench`` ran the base testbench on the ECO's
netlist, which failed at the five ID reads and nowhere else. On its bad
input, the base netlist, the base testbench passed, so ``check-eco-bench-fault``
failed as it must.

The project's reports and checks
--------------------------------

On the ECO's top and the base lane:

=====================================  ===================================================  =======
report or check                        result                                               verdict
=====================================  ===================================================  =======
flat timing, func and shift            worst setup +72.0 ps, hold +17.2 ps at FF            pass
clock trees                            clk_core, lclk and divided clocks within limits      pass
port registers                         lane and flat, cond capture 25.2 ps from the mean    pass
crossing spread                        28.5 ps worst of 9,485 pairs                         pass
lane area and channels                 9.984 um channels                                    pass
SLVT share                             2.9% of 154,662 logic cells, spares not counted      pass
IR sum                                 VDD 0.246%, VSS 0.247%                               pass
power by group                         lane 3.145 mW, spare cells 0.000 and 0.001 mW        pass
scan shift, final netlists             2 lane chains, 19 top chains                         pass
four-state reset, RTL                  431 reads                                            pass
four-state reset, final netlists       32 (lane) and 33 (top) of 431 reads unknown          fail
reset from random power-up, netlists   8 seeds, every read as the patched RTL's             pass
ECO testbench on the ECO's netlist     5 ID reads fail, nothing else                        pass
views                                  check-views at both levels, 5 bad inputs fail        pass
=====================================  ===================================================  =======

Each check that ``make signoff`` also runs on a bad input (four-state reset, random power-up, scan
shift at both levels, the ECO testbench, views) failed on it as it must. ``make report-faults`` ran
afterwards in the same checkout, and each of the eight reports failed on its bad input. ``make
signoff`` ends with an error from the two four-state netlist runs, which stay a listed miss
(signoff/pending).

Power by group
--------------

=====================================  ===========  ===========
group                                  1.1, mW      1.2, mW
=====================================  ===========  ===========
lane                                   3.109        3.145
of which spare cells                   none         0.000
eight lanes                            24.87        25.16
SRAMs                                  40.13        40.12
top's own registers                    10.39        10.41
top's own clock tree                   4.97         5.00
top's own logic                        2.77         2.75
of which spare cells                   none         0.001
total                                  83.13        83.43
=====================================  ===========  ===========

Most of the lane's 1.2% rise is in its clock tree (0.978 to 1.003 mW), on
the larger outline. The spares draw leakage alone.

Hold buffers by class
---------------------

``make report-hold-buffers REPORT_HOLD_STAGE=final REPORT_HOLD_BEFORE=cts`` on
this run's base top (the ECO adds none):

===========================  ======  ======
class                        1.1     1.2
===========================  ======  ======
condition bus pins           1,160   1,231
scan links                   171     183
SRAM pins                    630     553
other                        645     638
total                        2,606   2,605
===========================  ======  ======

Not run here: a design review of the spare cells and the ECO, and coverage or
mutants of the patched copy in CI (``make signoff`` runs them).
