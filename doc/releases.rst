Knot-TEA releases
=================

Each release is built from one commit with ``make signoff`` from a clean
checkout, then ``make release`` in the same checkout, and each figure below
comes from that run. Release 1.3 closes the block for the 1.2 GHz speed grade
as a new base that ships in both speed bins. Release 1.2 added spare cells to
the base layers of both levels and shipped the top with its first metal-only
change. Release 1.4, the second base of the grade, gives SIGNOFF PASS at both levels
and both grades in one ``make signoff`` from a clean checkout of 3d1cffa
(runs/top-29-second-grade-base.rst), with ``make release`` not yet run. Its
open items are listed under Open items.

==========  ==========  ===================================================================
Release     Commit      Record
==========  ==========  ===================================================================
1.3         1f5e7e7     runs/top-27-release-1-3.rst, the 1.2 layout at the grade in lane
                        run 15, the grade's builds and margin trials in top runs 22 to 24,
                        the read sample trials in top runs 25 and 26
1.2         5435414     runs/top-19-release-1-2.rst, spare builds in top run 16, ECO trials
                        in top run 17, lane overflow trials in lane run 13, centre spares
                        in top run 18
1.1         3bba5b3     runs/top-14-release-1-1.rst
1.0         de22cdd     runs/top-11-release.rst
==========  ==========  ===================================================================

Release 1.3
-----------

Release 1.3 closes the block for the chip's 1.2 GHz speed grade as a new base.
One layout ships in both bins: it is built with the grade's constraints and
signed off against the requirements' limits at 1.0 GHz and against the
grade's. The top that ships is this base, with ID 0x4B540003, and the ECO of
``eco/`` makes its first metal revision (0x4B540004) as a proof that does not
ship.

The changes, each with the path that called for it (the design specification,
section Speed grades):

- Constraints: every period, uncertainty, port budget and bound comes from one
  table of speed grades, selected by SPEED_GRADE, and every limit of the
  project's own is a share of a named clock's period. The Gray timebase's
  shares went from 600 + 400 ps to 55% + 40% of a core period (550 + 400 ps
  at 1.0 GHz), below one period.
- RTL: the bridge samples the local registers' read data into a register of
  its own at step[0] and holds it at step[1], with two core periods from the
  request registers to the sample and three to the held data (multicycle
  paths, checked by two assertions). TIME_HI is latched with the sample of
  TIME_LO. The path was bus_addr to local_held, +7.6 ps at the grade in the
  1.2 layout and about 90 ps short with 1.2's metal fix, then the drain's
  take pointer through the read multiplexer to the ECO's gate, +0.03 ps (top
  runs 21 and 25). ID is 0x4B540003.
- Layout: both levels are built at the grade. The top repairs setup to 25 ps
  (3% of the grade's core period) in place of 50 ps, which had taken the hold
  buffers to 3,104 at the grade, keeps its AO32 multiplexer cells one site
  apart, which took global-route overflow from 3 edges to 1 in top run 24,
  and the setup margin of both levels now counts in the floorplan's stage
  hash, since the floorplan's own repair takes it (top runs 22 to 24).
- The lane's clock tree holds the cond capture branch within 72% of the port
  register window (37.5 ps at the grade) and fails the stage when it can't.
- The testbench takes the fastest lane period from +lclk_period_ns (default
  1.25 ns) and expects ID 0x4B540003, in two commits (673ba95, 6ce6790), and
  changes in nothing else: 2 files, 33 lines in and 29 out against 1.2.

Each figure comes from the one ``make signoff`` run of its release: top runs 19
and 20 and lane run 14 for 1.2, top runs 27 and 28 and lane runs 17 and 18 for
1.3. Figures at the grade for 1.2 are those of its layout timed at the grade
(lane run 15, top run 21).

====================================================================  ====================================  ========================================
figure                                                                1.2 (5435414)                         1.3 (1f5e7e7)
====================================================================  ====================================  ========================================
setup at SS, func mode, 1.0 GHz, lane / top                           +72.1 / +113.6 ps                     +119.0 / +169.4 ps
setup at SS, func mode, 1.2 GHz grade, lane / top                     -89.6 / -43.1 ps                      +28.4 / +78.6 ps
setup at SS, shift mode, lane / top                                   +162.4 / +149.2 ps                    +137.8 / +220.3 ps
hold at FF, lane / top                                                +16.7 / +17.2 ps                      +16.4 / +17.6 ps
cells as placed, logic                                                8 x 13,927 + 43,246 = 154,662         8 x 14,012 + 42,449 = 154,545
SLVT share, lane / top / all                                          2.0% / 5.4% / 2.9%                    2.0% / 10.2% / 4.3%
leakage at TT, lane / top                                             0.0079 / 1.072 mW                     0.0085 / 1.104 mW (+7% / +3%)
power, workload at TT, 1.0 GHz, lane                                  3.145 mW                              3.159 mW (+0.4%)
power, workload at TT, 1.0 GHz, top with eight lanes (estimate)       83.43 mW                              83.69 mW (+0.3%)
power, workload at TT, 1.2 GHz grade, lane / top (estimate)           not signed off                        3.790 / 100.07 mW
hold buffers at the top: condition bus, scan links, SRAM pins, other  1,231, 183, 553, 638 = 2,605          1,102, 267, 532, 330 = 2,231
global-route overflow after repair, lane / top                        12 / 1 gcell edges                    5 / 2 gcell edges (top NOT met)
detailed-route violations, lane / top                                 0 / 0                                 0 / 0
static IR drop, worst rail, 1.0 GHz, lane + top                       0.082% + 0.165% (sum 0.247%)          0.084% + 0.328% (sum 0.399%)
static IR drop, worst rail, 1.2 GHz grade, lane + top (estimate)      not signed off                        0.100% + 0.393% (sum 0.493%)
area, lane / strip                                                    54.0 x 85.59 = 4,622 µm2 /            the same outline
                                                                      742.176 x 105.84 = 78,552 µm2
====================================================================  ====================================  ========================================

Slack by group at the grade, before (the 1.2 layout, lane run 15 and top run
21) and after (the release's sign-offs at the grade, sorted the same way):

==========================  =============  ===========
group                       1.2 layout     1.3
==========================  =============  ===========
lane, core side             -89.6 ps       +28.4 ps
lane, lclk side             +36.9 ps       +71.1 ps
lane ports, core side       +92.8 ps       +116.1 ps
history to drain            -43.1 ps       +95.9 ps
coincidence                 -39.8 ps       +89.6 ps
merge tree and root         -37.6 ps       +107.0 ps
register bridge             -36.1 ps       +101.3 ps
read sample (local_sample)  +7.6 ps        +134.6 ps
                            (local_held)
lane pins, core side        -1.5 ps        +94.7 ps
Gray timebase to lanes      +7.5 ps        +78.6 ps
top ports                   +116.5 ps      +102.9 ps
==========================  =============  ===========

Nothing grew by more than 10% in cells or power. The top's SLVT share rose
from 5.4% to 10.2% with the repairs at the grade, which cost 3% of its leakage
(0.032 mW at TT). The top's static IR drop at 1.0 GHz doubled, from 0.165% to
0.328% of VDD, at the same power within 0.3%, and its cause was not traced.
The top took 374 fewer hold buffers than in 1.2 (2,231 against 2,605). Its
global-route overflow is 2 edges against 1.2's 1, each of one track at the
band's top edge (x = 163 and 362 um), and detailed routing left no violation.
The same two places overflowed in top run 23, and top run 24 had 1 edge there
with the AO32 padding that the release keeps, so the count moves between 1
and 6 with small changes of the top (top runs 22 to 26). It is listed as not
met.

The ECO
~~~~~~~

In the release run, ``eco/edit.tcl`` at 1f5e7e7 reconnected twelve spare
gates in front of ``u_bridge.local_held[2:0]`` (top run 28). The frozen check,
the goals and timing passed, with 25 nets rerouted and 12 new (37, goal 38),
no cell added, removed, resized or moved, and +59.8 ps of setup at the grade.
But the patched RTL changes the ID at the read multiplexer, which now feeds
``local_sample``, so sign-off's equivalence and RTL checks compare six
registers whose next states differ::

   fail registers: 6 of 8931 registers' next states differ from the RTL: u_bridge.local_held[0],
   u_bridge.local_held[1], u_bridge.local_held[2], u_bridge.local_sample[0], u_bridge.local_sample[1] and 1 more

Its gate-level runs also failed two tests on the patched synthesized netlist
at one random start (seed 2), where the RTL, the routed netlists and the
base's netlists pass::

   fail synth/test=triggers,lclk_period_ns=1.0417: fails from seed2: bench: no hit of lane 0 pulsed -10 cycles
   after a write to trigger 0
   fail synth/test=depth_rule,lclk_period_ns=1.0417: fails from seed2: model: unexpected loss: lane 5 drop
   stamp 15350

The triggers test steers a hit to each offset from -12 to 3 cycles of a
TRIG_CTRL write in at most four tries, and at that start it did not reach
-10. The depth_rule loss was not traced. The ECO's sign-off ended SIGNOFF FAIL
with 27 checks passed, and the release bars were not run on it. The base
testbench check on the ECO's netlist failed too, because its pattern still
named the IDs of 1.2 (0x4B540002 against 0x4B540001).

After the release run the edit was moved in front of the sample registers
(commit 7ae715c), with the ECO's goals set from that trial on the same base:
75 nets rerouted and 12 new (goal 87), because ``local_sample[1]`` stands
25 um above the band's spares, and setup and hold at the grade. Its sign-off
on the release's base, run by hand from 7ae715c in a build folder of its own
with copies of the release's lane and top, passed equivalence, the RTL check,
the frozen check (0 cells added, removed, resized or moved), its goals (87
nets rerouted, setup +33.2 ps and hold +17.6 ps at the grade), slack, DRC,
LVS and mutants. It failed the same two gate-level runs at seed 2, on the
same patched synthesized netlist. Its timing audit (clocks, sdc, constrained,
exceptions) did not finish within 60 minutes on the loaded machine, and its
record check compared it with release 1.2's rows. It ends SIGNOFF FAIL, and
the ECO is not signed off in release 1.3.


Release 1.2
-----------

The base layers of 1.2 are those of 1.1 with 24 spare groups in each lane
and 79 at the top, 15 cells each, tied off and fixed in place (the design
specification, under Spare cells). The top repairs setup to 50 ps and hold to
12 ps, and the lane keeps its read multiplexer cells, hold buffers and leaf
clock buffers one site apart (top run 16). The RTL and the testbench are those
of 1.1.

The metal layers of the shipped top carry the ECO of ``eco/``: the ID register
reads 0x4B540002 in place of 0x4B540001. Twelve spare gates and five of their
tie nets were reconnected, and only the nets that the edit touched were
rerouted. The lane ships as its base.

Each figure comes from the one ``make signoff`` run of its release: top run 14
and lane run 11 for 1.1, top runs 19 (base) and 20 (ECO) and lane run 14 for
1.2.

====================================================================  ===============================================  ================================================
figure                                                                1.1 (3bba5b3)                                    1.2 (5435414)
====================================================================  ===============================================  ================================================
spare cells, lane                                                     none                                             24 groups, 360 cells: 48 inv, 48 nand2, 24 each
                                                                                                                       of nor2, nand3, nor3, and2, or2, aoi22, buf,
                                                                                                                       delay, flop, tielo and tiehi
spare cells, top                                                      none                                             79 groups, 1,185 cells: 158 inv, 158 nand2, 79
                                                                                                                       of each other kind
spare gates and flops as a share of logic cells, lane / top           none                                             2.2% / 2.4%
logic cells' distance to a spare of each kind, lane / top             none                                             11.7 µm / band 16.6, centre 59.8, rows
                                                                                                                       above the lanes 92.6 µm
cells as placed, logic                                                8 x 13,979 + 43,054 = 154,886                    8 x 13,927 + 43,246 = 154,662
power, workload at TT, lane                                           3.109 mW                                         3.145 mW (+1.2%)
power, workload at TT, top with eight lanes (SRAMs estimated)         83.13 mW                                         83.43 mW (+0.4%), ECO 83.43 mW
power of the spare cells, lane / top                                  none                                             0.000 / 0.001 mW
setup at SS, func mode, lane / top                                    +48.8 / +103.9 ps                                +72.1 / +113.6 ps, ECO +73.3 ps
hold at FF, lane / top                                                +14.2 / +17.4 ps                                 +16.7 / +17.2 ps, ECO +17.2 ps
hold buffers at the top: condition bus, scan links, SRAM pins, other  1,160, 171, 630, 645 = 2,606                     1,231, 183, 553, 638 = 2,605
global-route overflow after repair, lane / top                        8 / 2 gcell edges                                12 / 1 gcell edges, each one track with free
                                                                                                                       tracks beside it
detailed-route violations, lane / top                                 0 / 0                                            0 / 0, ECO 0
static IR drop, worst rail, lane + top                                0.062% + 0.267% (sum 0.329%)                     0.082% + 0.165% (sum 0.247%), ECO the same
area, lane / strip                                                    53.568 x 85.05 = 4,556 µm2 / 738.72 x 105.3 =    54.0 x 85.59 = 4,622 µm2 / 742.176 x 105.84 =
                                                                      77,787 µm2                                       78,552 µm2
====================================================================  ===============================================  ================================================

The base meets every target of the requirements and is within 1.1's figures
or the runs' noise in all but the lane's overflow: hold at the top is 0.2 ps
lower, and power 1.2% (lane) and 0.4% (block) higher, within 2%. The lane's
power rises mostly in its clock tree (0.978 to 1.003 mW). The top's IR drop
fell with its longer strip and new placement, and was not traced further.

The ECO
~~~~~~~

The ECO's script ran on the routed base (top run 20). It reconnected twelve
spare gates in five groups of the south band, next to the two ID flops (5
NAND3, 2 NOR3, a NAND2, an inverter, an AND2 and an OR2), freed five tie
nets, and changed the D inputs of ``u_bridge.local_held[0]`` and ``[1]``.

==================================================  ==============================
figure                                              ECO
==================================================  ==============================
cells added, removed, resized, moved                0, 0, 0, 0 (goal: 0 each)
nets added / rerouted                               11 / 23, 34 in all (goal: 34)
clock and supply nets changed                       0 / 0
frozen check: base layers, pins, outline            0 changes each
frozen check: M8, M9, V7, V8                        0 changes each
setup at SS, func mode, base / ECO                  +113.6 / +73.3 ps (goal: 50)
hold at FF, base / ECO                              +17.2 / +17.2 ps (goal: 10)
detailed-route violations                           0
==================================================  ==============================

The worst setup path of the ECO runs from ``u_bridge.bus_addr[15]`` through
the new decode into ``local_held[0]``. The patched testbench passes on the
patched RTL and on the ECO's netlist, the base testbench fails on the ECO's
netlist at the five ID reads alone, and equivalence proves the ECO's netlist
equal to the patched RTL. The frozen check holds what the configuration
names: the base layers, the pins, the outline, and the grid layers M8 and M9
with their vias. The ECO changes the routing layers M1 to M7, so those stay
out of the list, and the project's own comparison of the wiring
(``scripts/compare_routing.py``) shows that only the 34 nets of the ECO
changed there, no clock or supply net among them.

Closed in 1.2:

- Spare cells in both levels, placed by ``flow/common/place_spares.tcl``
  after global placement and scan stitching, tied, fixed and kept off the
  chains, and counted by kind after every stage.
- A scripted metal-only ECO (``eco/``, ``make top-eco``), signed off under
  ``signoff/knot_tea_eco.toml`` with its own goals, and shipped with ID
  0x4B540002.
- ``make signoff`` and ``make release`` cover the lane, the top's base and the
  ECO, and the reports, checks and hand-off views read the ECO's top.
- CI applies the ECO's patches to a copy and runs the testbench on it.

Release 1.0 against 1.1
-----------------------

Each figure comes from the one ``make signoff`` run of its release: top run 11
and lane run 09 for 1.0, top run 14 and lane run 11 for 1.1.

====================================================================  =========================================================  ============================================================
figure                                                                1.0 (de22cdd)                                              1.1 (3bba5b3)
====================================================================  =========================================================  ============================================================
power, workload at TT, lane                                           7.59 mW                                                    3.11 mW (-59%)
power, workload at TT, top with eight lanes (SRAMs estimated)         119.0 mW                                                   83.1 mW (-30%)
of which the top's own registers, clock tree and logic                10.4, 4.8 and 2.8 mW                                       10.4, 5.0 and 2.8 mW
cells as placed, logic                                                8 x 18,053 + 43,829 = 188,253                              8 x 13,979 + 43,054 = 154,886
cells at synthesis                                                    8 x 15,665 + 31,983 = 157,303                              8 x 12,040 + 32,011 = 128,331
hold buffers at the top: condition bus, scan links, SRAM pins, other  1,239, 1,330, 810, 350 = 3,729                             1,160, 171, 630, 645 = 2,606
global-route overflow after repair, lane / top                        0 / 5 gcell edges                                          8 / 2 gcell edges, each one track with free tracks beside it
detailed-route violations, lane / top                                 0 / 0                                                      0 / 0
setup at SS, func mode, lane / top                                    +36.0 / +115.2 ps                                          +48.8 / +103.9 ps
hold at FF, lane / top                                                +12.7 / +17.0 ps                                           +14.2 / +17.4 ps
static IR drop, worst rail, lane + top                                0.095% + 0.321% (sum 0.414%)                               0.062% + 0.267% (sum 0.329%)
area, lane / strip                                                    58.32 x 90.72 = 5,291 µm2 / 776.736 x 110.97 = 86,194 µm2  53.568 x 85.05 = 4,556 µm2 / 738.72 x 105.3 = 77,787 µm2
====================================================================  =========================================================  ============================================================

The power by group and bank of both releases, and each gate's enable rate on
the workload, are in runs/power-01-groups.rst, runs/power-02-clock-gating.rst
and the release record.

Closed in 1.1:

- Clock gating: the lane's workload power falls by 59% and the block's by 30%,
  against targets of 40% and 25%. The plan was reviewed before the RTL (findings
  G1 to G8 in doc/design_review.rst), and equivalence, crossings, scan shift and
  the four-state reset check on the RTL pass with the gates.
- The scan shift, four-state reset and random power-up checks read the final
  netlists, and each still fails on its bad input.
- ``tools/flow.mk`` exports FLOW_HOME: the lane builds through its floorplan from
  a clean clone with nothing but PATH in the environment.

Open in 1.1 (see Open items): at most 1,200 hold buffers at the top
(2,606, and the class of other endpoints grew), zero global-route overflow at
both levels (8 and 2 edges), clock gates at the top (tried and dropped), and
the four-state reset check on the netlists (listed miss).


Open items
----------

Of release 1.4 (make signoff at 3d1cffa, SIGNOFF PASS at both levels and grades):

* The flat timing report in shift mode fails on hold at 1.0 GHz and at the
  grade, at each lane's lrst_n synchronizers: clk_core 754 endpoints, worst
  -308.6 ps, and 3 a lane at lclk, worst -103.5 ps. The report turns the
  lane's -from [get_ports lrst_n] exceptions into a -from on the cells behind
  the lane pin, and a top input port is no cell, so these paths keep no
  exception. Each level's sign-off passes hold with its own constraints.
* `make release` was not run on release 1.4.
* The testbench runs take 56 to 58 s in all, over sign-off's 40 s note.

Of release 1.3:

* The ECO's sign-off in the release run failed (SIGNOFF FAIL, 27 checks
  passed): equivalence and the RTL check on six registers, because the edit
  changed the held registers while the patched RTL changes the sample
  registers, and two gate-level runs of the patched synthesized netlist at
  seed 2. The edit was moved in front of the sample registers after the
  release run. The base ships, so no shipped part rests on the ECO, but the
  proof that the spares and the flow serve this base in both bins is not
  signed off in the release run.
* The gate-level failures at seed 2 (triggers, depth_rule) were not traced,
  and they are not the ECO's alone. Run by hand after the release run, the
  base's synthesized netlist failed the same two tests at the grade from
  random starts 15 and 16 (of seeds 2 to 20 tried), with the same messages
  at the same cycles, and passed them from those starts at 1.0 GHz. The RTL
  passes both starts at the grade. Sign-off draws seeds 1 to 3, which the
  base passes at both grades, so the base's SIGNOFF PASS stands, but a
  dependence of these two tests at the grade on the netlist's power-up state
  is open: the triggers test steers a hit to each offset of a TRIG_CTRL write
  in at most four tries, and the depth_rule test found a loss inside the
  depth rule.
* Global-route overflow at the top: 2 gcell edges against 1.2's 1, each one
  track at the band's top edge with a clean detailed route. The count moved
  between 1 and 6 over top runs 22 to 26 with small changes of the top.
* The top's static IR drop at 1.0 GHz rose from 0.165% to 0.328% at the same
  power. Its cause was not traced, and the sum of both levels is 0.399% of
  the 2% limit, 0.493% at the grade.
* The release bars were run on the lane and the base at both grades, and not
  on the ECO.
* The counters' increments and the lane's decode and subtract, whose cause at
  the grade was logic depth, were met by the repairs rather than by an RTL
  change (the design specification, Speed grades).
* Every item of release 1.2 below stands, but where this release gives a
  newer figure: the top's hold buffers are 2,231 (the requirements' 1,200
  stays open), the lane's overflow is 5 edges, and the cells as placed are
  8 x 14,012 + 42,449 = 154,545.

Of release 1.2:

* Global-route overflow in the lane: 12 gcell edges one track over their
  adjusted capacity, each with free tracks, against 8 in release 1.1, so the
  base is worse than 1.1 there. Detailed routing clears them (0 violations).
  Every edge lies in the column x = 26 to 30 µm, where the lane's horizontal
  traffic crosses its middle, and 1.1's edges lay there too. The same outline
  without its spare groups gave the same 12 edges (lane run 13), so the
  spares are not the cause. Six spare builds gave 9 to 20 edges (top run
  16). A density limit of 45% over the column in global placement cleared
  every edge, but split the reader's priority path across it and cost 44 ps
  of setup, below 1.1's figure, and milder limits gave 14 and 15 edges (lane
  run 13), so none was taken. The top ends with 1 edge (1.1: 2). Zero
  overflow at both levels stays open from release 1.1.
* Spare cells in the top's centre: groups stand in three of the five gaps
  between SRAM columns, so centre cells in the other two gaps are up to 59.8
  µm from a spare of each kind, against 16.6 µm in the band (the design
  specification, under Spare cells). Putting groups in every gap (top run
  18) brought the centre within 15.9 µm but raised the top's hold buffers to
  2,759, above 1.1's 2,606, so it waits for a base release that can move the
  hold figure.
* Hold buffers at the top: 2,605 (condition bus 1,231, scan links 183, SRAM
  pins 553, other 638), one fewer than in release 1.1. The requirements'
  1,200 stays open. The condition bus class comes from the
  lane's clock insertion to its capture registers against the cond ports'
  0 ps minimum input delay, which the port register rule lets the early
  capture branch cut by 62.5 ps at most. The SRAM, scan and other classes
  follow the skew between the top's clock branches at global routing (top
  runs 12 and 16).
* Coverage and mutants of the ECO's patched copy run in ``make signoff`` and
  not in CI. The copy differs from the base only in the ID constant and the
  testbench's expected value, CI runs the patched testbench (``make
  eco-bench``), which fails when a patch no longer applies or passes. The
  whole of CI took 11.1 minutes on the release commit against the aim of 20,
  and 19.9 minutes on a61f226 on the machine before, so adding the patched
  copy's coverage and mutants would take the slower machine past the aim.
* The four-state reset check passes on the RTL and fails on the final lane and
  top netlists, where LANE_STATUS bit 0 and the lanes' counters read unknown
  after reset. The lane's clear handshake is a toggle loop between two
  registers without reset, and the FIFO pointers and the follow hold have no
  reset either, all by design. A four-state gate run never resolves them.
  The check stays in as a listed miss (``signoff/pending``). Beside it, ``make
  check-reset-random-netlist`` starts every flop of both netlists at a seeded
  0 or 1 and compares all 431 reads with the RTL's. It passes on eight seeds,
  which sample the power-up states and prove nothing for all of them.
* Mutants that survive the sign-off draw, which the locked testbench keeps as
  they are: lane 13 (a synchronizer's stage count) and 16 (the lclk
  side's write reset held off the clear request), top 10 (the lane's start-up
  count after a lane reset), 19 and 27 (high timebase bits that the runs never
  reach) and control mutant 108 (the global registers' time read never taken),
  the same as in release 1.1. In the ECO's run they stand at the same lines of
  the patched copy.
* Cells as placed are 8 x 13,927 + 43,246 = 154,662 logic cells, below the requirements' about
  185,000, because the gated banks of release 1.1 need no hold multiplexers.
  No logic was added to reach a size, and the spare cells count in no size
  figure.
* The top has no clock gates of its own. A trial with 104 gates spread its
  clk_core tree to 92 ps and doubled its hold buffers (top run 13), and the
  block's power target is met without them.
* The fix of review finding C2 clears the lane configuration at once on a core
  reset, which reopens the window of review case S2. A copy of the settings
  (1,097 flip-flops a lane) would close it and would now fit the lane's
  die-area goal, but it was not added.
* The spare cells and the ECO change no function or architecture, so no
  design review was run on them.
* The SRAM has typical views only, so timing through the SRAMs, power and IR
  drop are estimates, and the SRAM cells in the top's GDS are empty.
