Knot-TEA integration notes
==========================

Knot-TEA is a hard block of 794.016 × 107.19 µm that sits as a strip between
the cluster array to its north and the debug fabric to its south. It takes
the eight cluster groups' condition buses on its north edge and gives the
debug fabric triggers, a trace stream and a register port on its south edge.
These notes tell you how to connect, clock, reset and constrain it. The
interface specification gives every port, register and rule in full.

The block is not signed off. Both levels have been routed to GDS, and the
lane's views are written, but the block's own abstract and timing views are
not. The last section gives the state of each view.


Ports and pin sides
-------------------

=====================  ==============  ============================================
Interface              Edge            Ports
=====================  ==============  ============================================
condition buses        north           cond0[63:0] to cond7[63:0], each over its
                                       own lane in lane order, bit 0 westmost
lane clocks, resets    north           lclk0 to lclk7, lrst0_n to lrst7_n, beside
                                       their lane's cond pins
core clock and reset   south, centre   clk_core, core_rst_n
register port          south, centre   cfg_req, cfg_we, cfg_addr[15:0],
                                       cfg_wdata[31:0], cfg_ack, cfg_rdata[31:0]
trace stream           south, centre   trace_tdata[255:0], trace_tvalid,
                                       trace_tlast, trace_tready
phase and triggers     south, centre   qtr_phase, trig[7:0]
test                   south, centre   test_mode, scan_en, scan_in[18:0],
                                       scan_out[18:0]
=====================  ==============  ============================================

All signal pins are on M5. The block uses M1 to M7, and its power grid ends in
an M6 and M7 mesh over the whole die, which the chip grid joins from above.
Lane *L* occupies its own 60.48 µm column of the strip, at a pitch of
70.464 µm, so route each cluster group's bus straight down to the pins over
its lane. The west half holds lanes 0 to 3 and the east half lanes 4 to 7.
Every cond and lrst_n pin has a port buffer just inside the edge, so your
driver sees one small input, not the lane behind it.


Clocks
------

=============  ==========================  ===================================
Clock          Source                      Requirement
=============  ==========================  ===================================
clk_core       chip PLL                    1.0 GHz in func mode, 100 MHz in
                                           shift mode
lclk0 to 7     each cluster group's clock  800 MHz or slower, asynchronous to
                                           each other and to clk_core, may
                                           stop, 100 MHz in shift mode
=============  ==========================  ===================================

The block makes clk_half and clk_qtr itself from clk_core, so you provide
only clk_core and the lane clocks. Inside the block clk_core has a budget of
600 ps of insertion delay, the divided clocks 700 ps and each lclk 400 ps.
On the routed block at SS, clk_core reaches its registers after 366 ps,
clk_half after 356 ps, clk_qtr after 353 ps and each lclk after about 152 ps.
The timing views will carry these figures, so that the chip clock tree can
balance the block's clock pins against its own leaves.

A lane clock may run slower than 800 MHz, down to about 11.8 MHz while its
lane is enabled, and may stop at any time. A slow enabled lane holds the merge
back by its heartbeat delay. Beside a lane that changes on every 800 MHz
edge, the other enabled lanes should run at 500 MHz or faster, or be
disabled. Stopped and disabled lanes cost nothing.


Reset sequencing
----------------

core_rst_n and lrst0_n to lrst7_n are active low and may be asserted
asynchronously. The block synchronizes their release. Hold core_rst_n low
for at least 4 clk_core cycles and each lane reset for at least 2 clk_core
cycles. Lane clocks need not run during a reset, and the resets may come in
any order.

After the core reset, bring the block up in this order. Every register,
the lane registers included, takes writes from the first access after the
reset.

1. Write each lane's COMPENSATION and HB_DELAY for its clock period *T* in ns
   (⌈\ *T*\ ⌉ + 1 and ⌈3\ *T*\ ⌉ core cycles), its capture mask, qualifiers
   and filter.
2. Write the triggers and HIST_CTRL.
3. Set LANE_CTRL.enable in each lane. The enable reaches a lane once its
   LANE_STATUS.config_ready is 1, which with the lane clock running takes at
   most 8 lclk cycles and 8 core cycles after core_rst_n rises.

To change a lane's capture mask, qualifiers or filter later, clear its
enable, wait until LANE_STATUS reads the lane as disabled in lclk, then
write and enable again. A write while the lane is enabled makes its events
undefined until it has been disabled and enabled again. A lane reset keeps
the lane's configuration, so a cluster group can be reset alone without
software.


The qtr_phase output
--------------------

The register port and the trace stream run on clk_qtr, a quarter of clk_core
that exists only inside the block. qtr_phase is high in exactly those
clk_core cycles that end on a clk_qtr edge. Run the fabric's side of both
interfaces on clk_core and enable every register that drives cfg_req,
cfg_we, cfg_addr, cfg_wdata or trace_tready, or that samples cfg_ack,
cfg_rdata or the trace outputs, with qtr_phase. Your registers then change
and sample on clk_qtr edges only. Their paths to and from the block are
four-cycle paths of clk_core, which you constrain as multicycle paths named
with qtr_phase as the enable, against the block's budgets of 2.0 ns (1.8 ns
for trace_tready).

trig and qtr_phase are clk_core outputs with a budget of 550 ps, and each
trigger is a one-cycle pulse. From the third clk_core edge after core_rst_n
falls until the internal reset ends, qtr_phase is 1 in every cycle and no
transfer happens. After the reset, the first clk_qtr edge ends the first
cycle after the internal reset, and qtr_phase follows it from there.


Constraints per mode
--------------------

The block's constraints come in one file per mode and level:
constraints/knot_tea.func.sdc and constraints/knot_tea.shift.sdc for the top,
and constraints/tea_lane.func.sdc and constraints/tea_lane.shift.sdc for the
lane, which share constraints/tea_lane.crossings.sdc. Sign-off's early stage
accepts both levels' constraints on the placed databases: every endpoint is
constrained, and every exception matches what it names.

=====  ==========================================================================
Mode   Content at the boundary
=====  ==========================================================================
func   clk_core at 1.0 ns, clk_half and clk_qtr generated on the divider outputs,
       lclk0 to 7 at 1.25 ns, asynchronous. cond 560 ps on its lclk, register
       port 2.0 ns each way and trace outputs 2.0 ns on clk_qtr, trace_tready
       1.8 ns, trig and qtr_phase 550 ps on clk_core, scan ports 500 ps on
       their chain's clock. Budgets count from the mean arrival of the clock at
       the port registers. test_mode and scan_en are held at 0.
shift  every clock at 10 ns, test_mode and scan_en held at 1, every input and
       output 4.0 ns on the clock of the logic behind it.
=====  ==========================================================================

The SDC that you receive keeps the block's clock names. Every timing exception
in it is a maximum delay with the hold check removed and its reason written
beside it, on a clock domain crossing or on a reset input (1.0 ns from the
port). No path between clocks is false for setup, and there is no multicycle
path.

Inside the block the 560 ps on cond is split at the lane boundary. The lane
takes its inputs at 620 ps, which leaves 60 ps of the period for the top's
port buffer and wire. The Gray timebase and the marker toggle cross into each
lane under 1.0 ns in all, 600 ps at the top and 400 ps in the lane.


Hand-off views
--------------

``make`` builds these views from the routed databases. The lane's views are
written by its own flow.

==================  ====================================================  ==============================
View                Content                                               State
==================  ====================================================  ==============================
GDS                 the merged layout of the top with its eight lanes     written for the lane and the
                    and SRAMs                                             top
LEF                 the abstract of knot_tea, pins on M5, obstructions    lane abstract written, top
                    M1 to M7                                              not yet
Liberty             timing of knot_tea per corner: SS (0.63 V, 100 C),    lane views at SS, TT and FF
                    FF and TT                                             written, top not yet
netlist             the top netlist and the lane netlist it               routed netlists of both
                    instantiates eight times                              levels written
SPEF                parasitics of the top and of the lane                 written for both levels
SDC                 func and shift constraints, as above                  committed for both levels
arrival report      the arrival spread between clk_core and each divided  written on the flow's
                    clock at every crossing register pair, at SS and FF   extraction, worst 21.9 ps over
                                                                          9,647 pairs against 100 ps
==================  ====================================================  ==============================

Figures in these views that rest on the SRAM's abstract or typical-only model
are estimates.
