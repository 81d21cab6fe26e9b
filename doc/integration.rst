Knot-TEA integration notes
==========================

Knot-TEA is a hard block in ASAP7 that you place as a strip between the
cluster array to its north and the debug fabric to its south. It takes the
eight cluster groups' 64-bit condition buses on its north edge, each on its
group's own clock, and gives the debug fabric eight trigger lines, a 256-bit
trace stream and a register port on its south edge. Inside, eight placements
of the lane partition ``tea_lane`` stand side by side, with the top's SRAMs
and divided-clock logic in a centre region and the merge in a band along the
south edge. The interface specification gives every port, register and rule
in full.

Release 1.4 is one layout that ships in both speed bins, at the
requirements' 1.0 GHz and at the chip's 1.2 GHz grade. The top that ships is
the base, whose ID register reads 0x4B540005 (interface specification, Global
registers). The figures below come from one ``make signoff`` from a clean
checkout of commit 3d1cffa, which built the lane and the top's base, signed
off the four configurations (tea_lane, tea_lane_1g2, knot_tea and
knot_tea_1g2), ran the project's reports and checks at both grades, and wrote
the views. Each table names its source. Release 1.3's metal-only ECO is not
part of this run, and the figures that belong to it are marked as release
1.3's.

==================  ==========================================================  ==========
Run                 Content                                                     Commit
==================  ==========================================================  ==========
make signoff        the routed lane and the top's base, the sign-off of the     3d1cffa
                    four configurations in ``build/signoff``, reports in
                    ``build/reports`` and ``build/reports/1g2`` and the views
                    in ``build/handoff``
==================  ==========================================================  ==========


Outline and placement
---------------------

The block is a rectangle of 749.088 × 106.65 µm, 7.02:1.
Place it unrotated (R0), with its north edge towards the cluster array. Its
pins, rows and straps are laid out for this orientation alone, and no other
has been checked.

The lanes stand above the band, lanes 0 to 3 west of the centre and lanes 4
to 7 east of it, with channels of 9.984 µm between them.
The centre holds the eight SRAMs and the logic on the divided clocks, and a
band of 18.36 µm along the whole south edge carries the merge.

=================  =======================================  =================
Feature            Size or position                         Source
=================  =======================================  =================
outline            749.088 × 106.65 µm                      make signoff
lane               54.864 × 86.40 µm, lane *L* at x =       make signoff
                   64.848 *L* µm (lanes 0 to 3) and
                   499.68 + 64.848 (*L* − 4) µm (lanes 4
                   to 7), y = 18.36 µm
centre             x = 259.392 to 489.696 µm, full height   make signoff
routing layers     M1 to M7 (lanes M1 to M5)                make signoff
=================  =======================================  =================

The block's abstract has obstructions on M1 to M7 over the whole outline, so
route your own signals over it on M8 and M9 only. Note that 148 of its supply
shapes reach up to 9 nm past the outline at the north and south edges (the
top's final DEF), so keep that clearance to a neighbour's supply wires.


Pins
----

Every signal pin is on M5 at the die edge. The north pins of each lane stand
straight above the matching lane pin, so route each cluster group's bus
straight down to the pins over its lane. The south pins of the centre are
placed on both sides of clk_core, and each lane's two scan chains leave the
south edge below that lane.

=====================  ======  =================================================
Pins                   Edge    Order from west to east
=====================  ======  =================================================
condL, lclkL, lrstL_n  north   over lane *L*: condL[0] to condL[31], lclkL,
                               lrstL_n, condL[32] to condL[63], at a pitch of
                               about 0.80 µm
scan chains 2L, 2L+1   south   below lane *L*: scan_in[2L], scan_in[2L+1],
                               scan_out[2L], scan_out[2L+1]
centre, west half      south   trace_tdata[0] to [127], cfg_req, cfg_we,
                               cfg_addr[0] to [15], cfg_wdata[0] to [31],
                               core_rst_n, trig[0] to [3]
centre, middle         south   clk_core at x = 374.508 µm
centre, east half      south   trig[4] to [7], qtr_phase, cfg_ack,
                               cfg_rdata[0] to [31], test_mode, scan_en,
                               scan_in[16] to [18], scan_out[16] to [18],
                               trace_tvalid, trace_tlast, trace_tready,
                               trace_tdata[128] to [255]
=====================  ======  =================================================

The south edge holds 393 pins, and those of the centre lie between x =
260.316 and 484.956 µm (make signoff). The floorplan script places every pin
from the lanes' positions, so the pins move only when the outline does.


Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its
supply pins are vertical M7 straps of 0.544 µm over the full height, in VDD
and VSS pairs every 10.8 µm (70 VDD and 70 VSS straps), joined to an M6 mesh
below them. Connect your grid to every M7 strap from M8. The abstract also
shows the ends of the M1 and M2 row rails, which are joined to the mesh inside
the block.

The specification limits the static drop to 2% per rail (12.6 mV). Because
the drops of the levels add, the limit is shared out as 0.5% for the lane,
from its own pins to its cells, and 1.5% for the top, from the block's M7
pins to its cells and to the lane and SRAM pins. The two shares use up the
whole 2%, so none of it is left for the chip, and your grid's drop down to
the M7 pins comes out of the chip's own budget.

=======  ========  ========  ==========  ======================================
Rail     Lane      Top       Sum         Source
=======  ========  ========  ==========  ======================================
limit    0.5%      1.5%      2%          specification
VDD      0.081%    0.165%    0.246%      make signoff (estimate)
VSS      0.082%    0.165%    0.247%      make signoff (estimate)
=======  ========  ========  ==========  ======================================

Each SRAM is taken at 3.5 mW, as the specification assumes, so these drops
are estimates.


Clocks
------

You provide clk_core and the eight lane clocks. The block makes clk_half and
clk_qtr itself, with clock gates on a branch of clk_core, so every rising
edge of a divided clock is a rising edge of clk_core.

=============  =================  ======================  ==========================================
Clock          Func mode,         Func mode,              Shift mode
               1.0 GHz            1.2 GHz grade
=============  =================  ======================  ==========================================
clk_core       1.0 ns, chip PLL   0.8333 ns, chip PLL     10 ns
clk_half       2.0 ns, internal   1.6667 ns, internal     follows clk_core, gate held open
clk_qtr        4.0 ns, internal   3.3333 ns, internal     follows clk_core, gate held open
lclk0 to 7     800 MHz or slower  960 MHz or slower       10 ns
=============  =================  ======================  ==========================================

One layout serves both speed bins. In the 1.2 GHz grade every functional
clock runs 1.2 times faster and every budget below keeps its share of its
clock's period. Each lane clock is asynchronous to the others and to clk_core.
It may run at or below the table's rate, change its period while its lane is
disabled, or stop. An enabled lane whose period is longer than 85 core cycles
(about 11.8 MHz, 14.1 MHz in the grade) is outside the interface's rules.
A slow enabled lane holds the merge back by its heartbeat delay, so beside a
lane that changes on every 800 MHz edge, keep the other enabled lanes at
500 MHz or faster, or disable them. Stopped and disabled lanes cost nothing.

The trees inside the block measure as follows. Insertion is the latest late
arrival at any register, and skew the spread of the arrivals across all
registers of the clock, each taken midway between early and late.

==========  ========  ======================  =============  ==============  =============================
Clock       Limit     Insertion, SS and FF    Skew, SS, FF   Sinks           Source
==========  ========  ======================  =============  ==============  =============================
clk_core    600 ps    383.2 and 245.7 ps      52.4, 41.1 ps  27,686          make report-clock-trees in
                                                                             make signoff
clk_half    700 ps    358.6 and 222.2 ps      20.2, 16.7 ps  575             as above
clk_qtr     700 ps    344.1 and 209.2 ps      5.5, 6.8 ps    343             as above
lclk0 to 7  400 ps    176.2 and 104.7 ps      21.0, 25.9 ps  2,340 per lane  as above
==========  ========  ======================  =============  ==============  =============================

The port budgets of clk_core and clk_qtr count from the mean arrival of the
clock at the block's port registers. To use the budgets as they stand, your
tree must treat the clk_core pin as a sink with that mean as its insertion,
so that the fabric registers facing the block are clocked at the same time
as the block's port registers. The handed-off Liberty models hold these
delays in their arcs and carry no source latency, so your timing adds your
own tree in front of them.

================  =============================  =============================
Clock             Mean arrival, SS and FF        Source
================  =============================  =============================
clk_core          332.0 and 201.3 ps             sign-off's clock arrival of
                                                 knot_tea in make signoff
clk_qtr           332.2 and 200.8 ps             as above
lclkL, in lane L  155.1 and 91.4 ps              sign-off's clock arrival of
                                                 tea_lane in make signoff
================  =============================  =============================

The limits in the first table are those of 1.0 GHz. At the grade they are
500, 583.3 and 333.3 ps of insertion and 66.7 ps of skew in a lane and
83.3 ps across, and the same trees meet them (make reports-1g2). Within the
block, the arrival spread between clk_core and each divided clock at every
crossing register pair must stay within 100 ps at SS and FF, 83.3 ps at the
grade. The report Arrival spread at the synchronous crossings gives it pair
by pair. In make signoff it was at most 37.8 ps at SS and 24.1 ps at FF over
9,525 pairs.


Port budgets
------------

A budget is the external delay that the constraints set at the port, against
the clock that it counts from. The minimum delay of every budget is 0.

====================================  ==========  ==========  ==========  ===========================
Ports                                 Func mode,  Func mode,  Shift mode  Counted from
                                      1.0 GHz     1.2 GHz
====================================  ==========  ==========  ==========  ===========================
cond0 to cond7 (in)                   560 ps      466.7 ps    4.0 ns      lclkL at the lane's pin,
                                                                          see Condition-bus budget
cfg_req, cfg_we, cfg_addr, cfg_wdata  2.0 ns      1.6667 ns   4.0 ns      mean clk_qtr arrival
(in)
cfg_ack, cfg_rdata (out)              2.0 ns      1.6667 ns   4.0 ns      mean clk_qtr arrival
trace_tdata, trace_tvalid,            2.0 ns      1.6667 ns   4.0 ns      mean clk_qtr arrival
trace_tlast (out)
trace_tready (in)                     1.8 ns      1.5 ns      4.0 ns      mean clk_qtr arrival
trig, qtr_phase (out)                 550 ps      458.3 ps    4.0 ns      mean clk_core arrival
scan_in[2L], scan_out[2L]             500 ps      416.7 ps    4.0 ns      lclkL at the lane's pin
other scan_in and scan_out bits       500 ps      416.7 ps    4.0 ns      mean clk_core arrival
core_rst_n (in)                       async       async       4.0 ns      mean clk_core arrival in
                                                                          shift mode
lrst0_n to lrst7_n (in)               async       async       4.0 ns      lclkL at the lane's pin in
                                                                          shift mode
test_mode, scan_en (in)               constant    constant    constant    none
====================================  ==========  ==========  ==========  ===========================

In func mode the reset inputs are asynchronous. Inside the block each is
bounded to one core period from its pin to its synchronizer, with no hold
check.

The register port and the trace stream run on clk_qtr, which exists only
inside the block. qtr_phase is a clk_core register at the pin that is high in
exactly those clk_core cycles that end on a clk_qtr edge. Run the fabric's
side of both interfaces on clk_core, and enable every register that drives
cfg_req, cfg_we, cfg_addr, cfg_wdata or trace_tready, or that samples
cfg_ack, cfg_rdata or the trace outputs, with qtr_phase. Your registers then
change and sample on clk_qtr edges only, and their paths to and from the
block are four-cycle paths of clk_core, which you constrain as multicycle
paths named with qtr_phase as their enable. The triggers are one-cycle pulses
on clk_core.

Every timing exception in the block's constraints but one is a maximum
delay without a hold check, on a clock-domain crossing or on a reset input.
No path between clocks is false for setup. The one multicycle path lies
inside clk_core, in the register bridge: the request registers bus_addr and
bus_we reach the local read sample in two core periods and the held read
data in three, because they stay put from the start of an access until the
next one (assertions in the bridge check it). It does not reach a port.

Condition-bus budget
~~~~~~~~~~~~~~~~~~~~

The 560 ps of condL (466.7 ps at the grade) count from the arrival of lclkL
at the lane's lclk pin, which a plain wire joins to the port. The 64
registers that capture the bus hang on a short branch of lclkL of their own,
which the flow lengthens until it lies at most 72% of the port register
window ahead of the mean arrival at the lane's other registers at SS (37.5 ps
at the grade's 1.0417 ns). In the release build the clock tree stage placed
the branch 16.6 ps ahead at SS, and the lane's stage report gives the worst
capture register 19.1 ps from the mean. They cannot be clocked much earlier,
because sign-off allows a register on a port path at most 5% of the period
from the mean, 52.1 ps at the grade. The lane's timing view therefore still
asks 43 to 51 ps of hold at the cond pins at FF and 77 to 94 ps at SS (the
lane's Liberty views, at the smallest slews), and the top's hold repair pads
each bit with two or three delay cells along the bus in the rows above the
lanes.

With that padding, the top meets hold on every cond bit that changes at the
arrival of lclkL at the lane's pin, with 21.1 ps to spare at FF (the final
timing report of the routed base top at FF, the lanes from their fast
views). If your launching registers are clocked at the edge of the block's
lclkL port, that is your hold margin at the cond pins, and your own
clock-to-output and wire add to it. If you balance them against the block's
mean lclk insertion instead (table Clocks), as is usual, the margin grows by
that insertion, about 91 ps at FF.


Resets and the first cycles
---------------------------

core_rst_n and lrst0_n to lrst7_n are active low, may be asserted at any time
and need no running clock. The block synchronizes their release. Hold
core_rst_n low for at least 4 clk_core cycles and each lane reset for at
least 2 clk_core cycles. The resets may come in any order, and a lane reset
affects only its own lane's lclk side.

While the core reset is asserted, no register request is taken, and cfg_ack,
trace_tvalid and trig are 0 from the third clk_core edge after core_rst_n
falls until the internal reset ends. In the same cycles the clock gates are
forced open, so qtr_phase is 1. After the internal reset ends, these hold:

* now is 0 in the first clk_core cycle and counts from there,
* the first clk_half and clk_qtr edges end that first cycle, and qtr_phase
  follows clk_qtr from then on,
* the register port takes a request at the first clk_qtr edge, and a request
  held through the reset is served then, against the reset values,
* every register, the lane registers included, takes writes from the first
  access.

Bring the block up in this order:

1. Write each lane's COMPENSATION and HB_DELAY for its clock period *T* in ns
   (⌈\ *T*\ ⌉ + 1 and ⌈3\ *T*\ ⌉ core cycles), its capture mask, qualifiers
   and filter.
2. Write the triggers and HIST_CTRL.
3. Set LANE_CTRL.enable in each lane. The enable reaches a lane once its
   LANE_STATUS.config_ready is 1, which with the lane clock running takes at
   most 8 lclk cycles and 8 core cycles after core_rst_n rises.

To change a lane's capture mask, qualifiers or filter later, clear its
enable, wait until LANE_STATUS reads the lane as disabled in lclk, then write
and enable again. A write while the lane is enabled makes its events
undefined until it has been disabled and enabled again.

A lane reset keeps the lane's configuration and enable, so a cluster group
can be reset alone without software. After lrstL_n rises, number the lclkL
edges from 1. Values registered at edges 1 to 5 form no event, a change at
edges 6 to 12 may or may not form one, and every qualifying change from edge
13 on forms an event. The lane's registers can be accessed throughout. The
interface specification, section Resets, gives what each reset does to the
events in flight.


Test mode and scan
------------------

In func mode, hold test_mode and scan_en at 0. The scan_out pins then carry
the last flip-flop of each chain and must not be used.

For scan shift, set test_mode and scan_en to 1 and run clk_core and every lane
clock at up to 100 MHz. test_mode opens the divider gates, so clk_half and
clk_qtr follow clk_core, and bypasses the reset synchronizers, so the resets
come straight from their ports. qtr_phase is then 1. Only the shift is
constrained. Capture cycles have no mode of their own in the constraints.

There are 19 chains. Lane *L* holds chains 2\ *L* and 2\ *L*\ +1, and the top
holds chains 16 to 18, which run on clk_core with the divided clocks
following it. No top flip-flop lies on a lane's chain.

=============  ======================  ==========  =========  ============================
Chains         Pins                    Clock       Flops      Source
=============  ======================  ==========  =========  ============================
2L, lane L     scan_in[2L],            lclkL       2,340      make signoff, chains
               scan_out[2L]                                   from scan_in to scan_out
2L+1, lane L   scan_in[2L+1],          clk_core    2,457      as above
               scan_out[2L+1]
16 to 18       scan_in[16] to [18]     clk_core    2,980      as above
=============  ======================  ==========  =========  ============================

The longest chain takes 2,980 shift cycles, or 29.8 µs at 100 MHz.


Hand-off views
--------------

You build every hand-off view of both levels with ``make views`` once both
levels are routed (``make lane-final top-final``, which ``make signoff`` runs
first). The lane's views are written from its routed database into
``build/handoff/tea_lane``, and the top's from the routed base top, the one
that ships, into ``build/handoff/knot_tea``. The timing models and the
written constraints are those of the 1.2 GHz grade, at which the layout is
built. For the 1.0 GHz bin, read the committed constraints with SPEED_GRADE
set to 1g0; the layout and the models' delays are the same. None is committed. ``make views-lane`` and ``make views-top`` build one
level each.

================  ===========================  ===================================
View              File                         Corner or mode
================  ===========================  ===================================
GDS               ``LEVEL.gds``
LEF abstract      ``LEVEL.lef``
Liberty           ``LEVEL_slow.lib``           SS, 0.63 V, 100 C, func mode
Liberty           ``LEVEL_typ.lib``            TT, 0.70 V, 25 C, func mode
Liberty           ``LEVEL_fast.lib``           FF, 0.77 V, 0 C, func mode
netlist           ``LEVEL.v``
power netlist     ``LEVEL.pg.v``
SPEF              ``LEVEL.spef``               every corner
SDC               ``LEVEL.MODE.CORNER.sdc``    func and shift, at slow, typ, fast
================  ===========================  ===================================

LEVEL is ``tea_lane`` or ``knot_tea``. The arrival spread report is committed
with the documents. ``make report-crossing-spread`` rewrites it from the
sign-off exports of the lane and the top at 1.0 GHz, and only when every
pair passes. ``make signoff`` runs it after the four sign-offs.

``make check-views`` then reads the views of each level together and fails
when they disagree. It compares the port list, the direction of every port
bit and the width of every bus across the LEF, the Liberty files, both
netlists, the SPEF, the constraint files and the GDS pin labels. It also
holds each GDS label to its LEF pin, the LEF outline to the GDS die area and
the LEF supply pins to the Liberty and the power netlist, and at the top it
checks that the lane's GDS stands unchanged inside the top's. ``make
check-views-fault`` runs the check on four lane views that each carry one
fault, and each must fail on its own verdict.

Layout and netlists
~~~~~~~~~~~~~~~~~~~

The top's GDS contains the lane's GDS unchanged, placed eight times. The
eight SRAM cells (``fakeram_256x128``) are empty, because the kit provides
only an abstract and a timing view for this memory, so you must place the
memory's own layout in that cell at chip level. ``LEVEL.v`` leaves out fill
and tap cells, and ``LEVEL.pg.v`` is the same netlist with VDD and VSS
connected to every cell, lane and SRAM. The top netlist instantiates
``tea_lane`` and ``fakeram_256x128`` eight times each, so the chip netlist
takes the lane netlist beside it.

Parasitics and timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has a single set of extraction rules, so one SPEF of each level serves
the slow, typical and fast corners alike, as it does at sign-off. The top's
SPEF covers the top's own nets, and you read the lane's SPEF once for each
lane instance.

Each Liberty file models the func mode at one corner, from the routed
database with its SPEF, propagated clocks and the func constraints without
their driving cell. The divided clocks keep their delay through the divider.
The shift mode has no Liberty model. The SRAM has a typical view alone, so
the top's models take its typical delays at every corner, derated by 10%, and
every figure of the top that passes an SRAM is an estimate. No port arc of
the top passes an SRAM without a register on the way.

Constraints
~~~~~~~~~~~

The committed constraints count each budget from the mean clock arrival
through a helper of the sign-off command. The handed-off files need no
helper. Each is written from the routed database at one corner, with every
budget resolved to a number from the clock at its source (the clock port, or
the divider's gate output for clk_half and clk_qtr). You therefore need one
file for each mode and corner, and the netlist for the inner pins that the
exceptions name.

A resolved budget loses the clock reconvergence credit below the clock's
source, so it is pessimistic. The view build times each written file alone
on the routed database and compares it port by port with the committed
constraints, and fails if any port comes out more optimistic or loses more
than the spread of its reference register's early and late clock arrival.

==========  =======  ===========  ===================  ==================  ======
Level       Corner   Worst loss   Worst port setup     Worst port hold     Source
==========  =======  ===========  ===================  ==================  ======
tea_lane    slow     25.82 ps     29.70 ps             29.33 ps            views
tea_lane    typ      20.98 ps     144.13 ps            24.59 ps            views
tea_lane    fast     10.18 ps     185.68 ps            16.94 ps            views
knot_tea    slow     50.31 ps     50.40 ps             52.82 ps            views
knot_tea    typ      36.45 ps     152.38 ps            32.75 ps            views
knot_tea    fast     28.45 ps     207.22 ps            20.78 ps            views
==========  =======  ===========  ===================  ==================  ======

The slacks are of the func mode at the 1.2 GHz grade under the written file
alone, and the losses are the same in the shift mode. The views run passed ``make check-views`` at
both levels and ``make check-views-fault`` on all five bad inputs. Sign-off
has not been run on the handed-off files, and no check compares the models'
arcs with flat timing across both levels.


Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in their base layers, so that a late fix can be
made in the metal layers alone. A group of 15 cells stands in one row, one
site apart, with every input tied to the group's TIELO cell and every output
open. Groups lie on a grid, and a group stands wherever a grid point falls in
rows clear of the core's edge, the lanes, their channels and the SRAM halos.

=====  =======================================================  ================================
Level  Grid and groups                                          Names
=====  =======================================================  ================================
lane   13 × 13.77 µm, 24 groups in 6 rows of 4                  ``spare_<group>_<kind>_<i>``,
                                                                tie net ``spare_<group>_low``
top    28.8 × 9.18 µm, 88 groups: two rows of 26 in the south   as above
       band, and a column of 9 west of ``u_bank0_lo``,
       between ``u_bank0_hi`` and ``u_bank1_lo``, between
       ``u_bank2_hi`` and ``u_bank3_lo`` and east of
       ``u_bank3_hi``
=====  =======================================================  ================================

The kinds are inv (INVx2), nand2, nor2, nand3, nor3, and2 and or2 (LVT), aoi22,
buf (BUFx4f), delay (HB2xp67), flop (DFFHQNx1, LVT), tielo and tiehi. The
specification gives their share and spacing (Spare cells). A spare is free
while its output is open. The group's coordinates are in the final DEF, and
``report_spare_cells`` in ``flow/common/spare_cells.tcl`` counts them by kind.

A metal-only change of the top is made with the scripts of ``eco/``. They
hold release 1.3's first metal revision of its own base (ID 0x4B540003 to
0x4B540004), a proof that does not ship. Its patches apply to the RTL of that
base, so it runs only at commit 0849691, and ``make signoff`` leaves it out.
A change of this base takes the same steps:

#. Put the RTL change and the testbench change in ``eco/`` as patches for
   ``patch -p1``, and list them in ``ECO_PATCHES`` of ``tools/eco.mk``.
   ``make eco-source`` applies them to a copy in ``build/eco/source``, and
   ``make eco-synth`` synthesizes the copy with the frozen script into
   ``build/eco/synth``. The changed registers' fan-in cones in that netlist
   show the logic to build.
#. Write the netlist edit as a Tcl file like ``eco/edit.tcl``. It finds the
   changed registers by name, takes the nearest free spare of each kind,
   disconnects its inputs from the tie net, and connects it. It may use
   existing nets and register outputs, and must add, remove, resize or move no
   cell.
#. Run ``make top-eco``. It rebuilds the base top if needed, keeps a copy of
   the base's final DEF in ``build/eco/start``, runs the edit on the routed
   database, reroutes the touched nets and writes the ECO's DEF, netlist, GDS
   and parasitics to ``build/knot_tea/final_eco``. The round holds every other
   net as fixed wiring, the clock nets included, and lets the router move a
   held net only next to a pin that it cannot reach or a violation that it
   cannot mend. ``scripts/compare_routing.py`` then lists the nets whose wiring
   changed and fails if any cell or clock net changed.
#. Run ``signoff run signoff/knot_tea_eco.toml``. The ECO's configuration
   proves the ECO's netlist equal to the patched RTL, runs the patched
   testbench, and holds the cells, pins, outline and the grid layers M8 and M9
   against the base's DEF.

The base layers stay frozen only if the base is rebuilt from the same commit:
the flow runs with a fixed thread count, so ``make`` rebuilds the same base
database from the frozen RTL and scripts.

A fix finds room where a path has slack to spare at the 1.2 GHz grade, which
is the faster bin that every metal revision also ships in. The register read
path keeps room by design. The bridge samples the local registers' read data
into ``u_bridge.local_sample`` and holds it in ``u_bridge.local_held`` one
edge later. The address has two core periods to the sample and three to the
held data under the bridge's multicycle paths, and the sample's data inputs
keep 160 ps or more of setup slack at the grade in this base (sign-off of
knot_tea_1g2 at SS). A change of a register's read value, such as an ID
revision, lands in front of the sample, because the patched RTL changes what
the sample takes and equivalence compares register by register. A change written in the bridge
after the sample lands in front of the held data, on a register to register
path. Elsewhere the room is what the routed base leaves, which the final
timing reports give by endpoint. The counters, the merge nodes and the lanes'
core sides run closest to the grade's period.


Estimates and open items
------------------------

* The four-state reset check fails on the lane and top netlists, where lane
  status and counter bits read unknown after reset. It passes on the RTL. The
  lane's clear handshake, FIFO pointers and follow hold have no reset by
  design, and a four-state gate simulation never resolves them. If your
  netlist simulation starts in X, give the block's flops a random 0 or 1 at
  time 0, as ``make check-reset-random-netlist`` does. In the release build's
  eight seeds every register read after reset gave the value of the RTL, ID
  included.
* The SRAM has typical views only. Timing through the SRAMs and the IR drop,
  which assumes 3.5 mW per SRAM (4.2 mW at the grade), are estimates.
* The SRAM cells in the top's GDS are empty, and you place the memory's own
  layout in them.
* One SPEF of each level serves every corner, because ASAP7 has one set of
  extraction rules.
* The condition buses carry hold padding at the top, two or three delay cells
  a bit, that the chip does not need if it balances its launching registers
  against the block's lclk insertion (Condition-bus budget).
* Each lane clocks its FIFO entries, settings words, counts and four reader
  banks through 110 clock gates whose test enable is scan_en. Hold scan_en at
  1 through every shift cycle, so that every gate passes its clock. With
  scan_en at 0 the gates follow their functional enables, in capture as in
  operation.
* The no-loss rule of the interface bounds the bursts of the other lanes
  (at most 7 + τ/10 events in any τ core cycles) as well as their rate.
  Beyond it a lane can lose changes, and every loss is reported in DROP
  events and counters.