Knot-TEA design specification
=============================

Knot-TEA is the cross-domain trigger event aligner of the emulator compute
chip. Eight cluster groups each drive a 64-bit trigger-condition bus on their
own clock. The block stamps every qualified change on those buses against one
48-bit core timebase, merges the eight event streams in timestamp order at one
event per core cycle, raises eight trigger lines when events from several
lanes fall within a window, and keeps the last 2,048 events in SRAM for trace.
It is built in ASAP7 at a 1.0 GHz core clock as a 7:1 strip with two levels:
eight placements of one hardened lane partition, and the top.

This document gives the structure, clocking, floorplan and budgets. What you
see at the ports and registers, with every rule that the testbench checks, is
in the interface specification.


Data flow
---------

An event passes through these stages, each a register stage or a few.

Lane, on its own clock
~~~~~~~~~~~~~~~~~~~~~~

1. The capture register takes cond at the lane's north edge on every lclk
   edge, and the previous value is kept beside it.
2. The change compare and the eight mask-and-match qualifiers are registered
   under the lane enable synchronized into lclk.
3. The write decision is registered at the second lclk edge after the
   registering edge, with the stamp that the third stage of the lane's Gray
   synchronizer holds at that edge, decoded to binary. The CHANGE or DROP
   word enters the FIFO at the third edge through a register of its own, so
   that every pointer bit sees one settled decision even when configuration
   changes under it. A marker that arrives on the synchronized toggle is
   recorded beside the FIFO with its stamp and write position instead of
   taking an entry.
4. The FIFO holds FIFO_DEPTH words of 122 bits in flops (binary stamp,
   condition vector, hits and type). Its pointers count through the
   reflected codes Gray(16 − *D*) to Gray(15 + *D*) for depth *D*, so that
   every step, the wrap included, changes one bit (design review finding
   R10). For *D* = 14 the codes run from Gray(2) = 00011 to Gray(29) =
   10011, which differ in bit 4 alone.

Lane, on clk_core
~~~~~~~~~~~~~~~~~

5. The read side sees the write pointer through two synchronizer stages and
   reads the head word as soon as the synchronized pointer shows it. A first
   stage holds the word, a second adds COMPENSATION and compares the stamp
   with the last advertised bound, and a third clamps an event that would
   fall behind it and marks it late.
6. A three-entry link buffer offers the events to the merge, with the bound
   register beside it. The bound takes an unsent event's stamp from the
   clamp stage, one cycle before the event reaches the buffer.
7. The same side holds the lane configuration registers, the counters, the
   register slave (reg_ack two cycles after reg_sel), the marker insertion,
   the lclk activity detector and the reset handshake.

Top
~~~

8. The timebase is a 48-bit counter with a registered Gray copy in the
   centre, driven along the band to every lane without a pipeline stage.
9. The merge tree has a receiving link stage under each lane, four leaf nodes
   under lane pairs 0-1, 2-3, 4-5 and 6-7, two second-level nodes under lanes
   1-2 and 5-6, one long link stage on each side of the centre, and the root
   in the centre. Every stage and node output is a two-entry buffer with
   registered ready and a bound register beside it.
10. The coincidence unit takes the root output register and drives the trig
    pins four cycles later through a hit vector stage, the window compares,
    the lane count and the trig pin register.
11. History sees the root stream through three registers, so each event
    arrives together with its trigger decision. The packer pairs events on
    clk_core and writes each pair on clk_half into bank = pair number mod 4
    at word = pair number / 4.
12. The drain reads pairs on clk_half from a bank that the writer does not use
    in that cycle, holds them in a two-pair buffer, and sends one beat per
    clk_qtr cycle.
13. The register bridge takes a request at the clk_qtr pin registers, runs it
    on clk_core in the centre and along the band to the lanes, and returns
    cfg_ack at the second clk_qtr edge.

The rates fit as follows. The root delivers one event per core cycle, which
is one pair per clk_half cycle, so the writer uses one bank per clk_half
cycle and each bank every fourth. The drain needs one pair every second
clk_half cycle and always finds three idle banks. The trace carries two
events per clk_qtr cycle, half the merge rate, so a long burst in stream mode
overtakes the drain by design and is counted in HIST_OVERFLOW.


Levels
------

=========  ==========  ============  ================  ==================  ========  ================
Level      Module      Instances     Cells (estimate)  Cells (synthesis)   Layers    Size (µm)
=========  ==========  ============  ================  ==================  ========  ================
lane       tea_lane    u_lane0 to 7  21,000            12,040              M1 to M5  53.568 × 85.05
top        knot_tea                  17,000            32,027, with 8      M1 to M7  738.72 × 105.3
                                                       SRAMs and 8 lanes
=========  ==========  ============  ================  ==================  ========  ================

The lanes are instantiated by name, without a generate loop, so that scripts
and constraints find them by plain names. A hardened block takes no parameter
override, so each lane gets its number on the tie-off input lane_id, and
FIFO_DEPTH is the lane's own parameter default, 14. The synthesis counts
and the sizes are those of the current design, and the section Cell counts
and FIFO depth gives the runs behind them.


Clocks and modes
----------------

=============  ===========  ================================================  ==============
Clock          Period       Logic                                             Source
=============  ===========  ================================================  ==============
clk_core       1.0 ns       timebase, merge, coincidence, lane core sides,    port
                            register bridge
clk_half       2.0 ns       history writer, SRAM clocks, drain reads          u_div_half
clk_qtr        4.0 ns       register port, drain beats                        u_div_qtr
lclk0 to 7     ≥ 1.25 ns    capture, qualifiers, event former, FIFO writes    ports
=============  ===========  ================================================  ==============

The two dividers are integrated clock gates in the centre, fed by one
clk_core branch and enabled from a two-bit counter on clk_core. The gated
rising edge comes at the end of the cycle in which the enable is high, so
every divided edge is a clk_core edge. The constraints declare clk_half and
clk_qtr as generated clocks on the gate outputs with edges {1 2 5} and
{1 2 9}. The gates are forced open while test_mode is 1 and while the
synchronized core reset is asserted. The second case makes every clk_half and
clk_qtr register see edges and reset (design review finding R9).

There are two modes. In func mode the clocks run as in the table. In shift
mode clk_core and every lclk run at 100 MHz, test_mode and scan_en are 1, the
gates pass clk_core, and the reset synchronizers are bypassed so that resets
come straight from their ports. The constraints of both modes keep the same
clock names.


Speed grades
------------

The chip's faster bin runs every functional clock 1.2 times faster. One
layout ships in both bins. It is built with the constraints of the 1.2 GHz
grade and signed off against the requirements' limits at 1.0 GHz and against
the grade's. Scan shift stays at 100 MHz, and the corners, modes, outline,
layers and every other target stay as the requirements give them.

=========================================  ===========  =============  ===================
Clock or port                              1.0 GHz      1.2 GHz grade  Setup uncertainty,
                                                                       1.0 and 1.2 GHz
=========================================  ===========  =============  ===================
clk_core                                   1.0 ns       0.8333 ns      30 and 25 ps
clk_half                                   2.0 ns       1.6667 ns      60 and 50 ps
clk_qtr                                    4.0 ns       3.3333 ns      120 and 100 ps
lclk0 to 7, shortest period                1.25 ns      1.0417 ns      37.5 and 31.25 ps
condition inputs                           560 ps       466.7 ps
register port each way, trace data out     2.0 ns       1.6667 ns
trace ready in                             1.8 ns       1.5 ns
triggers and qtr_phase out                 550 ps       458.3 ps
scan shift                                 10 ns        10 ns          300 ps
SRAM power estimate                        3.5 mW       4.2 mW
=========================================  ===========  =============  ===================

Hold uncertainty is 8 ps in both. The 1.2 GHz figures are written as the
limits give them, and the constraints take them from one table of grades
(constraints/speed_grade.tcl), selected by the variable SPEED_GRADE, which the
layout flow sets to 1g2 and each sign-off mode sets for its own grade. Most
of them round periods down and budgets up, but three round to the nearest
0.1 ps: clk_half (1.6667 ns), lclk (1.0417 ns) and the trigger budget
(458.3 ps). A 960 MHz lane clock (1.041667 ns) is thus timed 0.03 ps slow,
which is within the timer's rounding, and the difference is left as it is.

Shares of a period
~~~~~~~~~~~~~~~~~~

Every budget and bound of the project's own is a share of a named clock's
period, so that it follows the grade. The reports take their limits from the
same table.

========================================  ===================  ========  ==============
Limit                                     Share                1.0 GHz   1.2 GHz grade
========================================  ===================  ========  ==============
top's share of a lane-to-top path         45% of clk_core      450 ps    375 ps
(lane core-side port budget)
Gray timebase and toggle, top's share     55% of clk_core      550 ps    458.3 ps
Gray timebase, lane's share               40% of clk_core      400 ps    333.3 ps
toggle in the lane (top's port share      85% of clk_core      850 ps    708.3 ps
plus the lane's timebase share)
FIFO pointers and words, marker record,   100% of clk_core     1.0 ns    833.3 ps
enable, request and reports, resets
lane configuration                        100% of lclk         1.25 ns   1.0417 ns
condition bus at the lane pin             top's budget +       620 ps    526.7 ps
                                          60 ps of wire
scan ports in func mode                   50% of clk_core      500 ps    416.7 ps
skew within a lane                        8% of clk_core       80 ps     66.7 ps
skew across the hierarchy                 10% of clk_core      100 ps    83.3 ps
insertion delay, clk_core                 60% of clk_core      600 ps    500 ps
insertion delay, clk_half and clk_qtr     70% of clk_core      700 ps    583.3 ps
insertion delay, lclk                     32% of lclk          400 ps    333.3 ps
arrival spread at crossing pairs          10% of clk_core      100 ps    83.3 ps
port register window                      5% of its clock      62.5 ps   52.1 ps
                                          or 30 ps, for lclk
synchronizer resolution time per stage    60% of its clock,    600 ps    500 ps
                                          for clk_core
========================================  ===================  ========  ==============

The Gray timebase's two shares add up to 95% of a core period, so the spread
of the bus at a lane's first stage stays below one period with 5% to spare,
and the flat timing report gives that spread against the grade's period. A
synchronizer's resolution time per stage is the setup slack of the path from
one stage to the next, which the flat timing report gives for every stage
pair. The report expects the synchronizers that the RTL instantiates, ten in
each lane with 118 stage pairs and u_core_reset at the top with one, and fails
when it finds another number. The lane's clock tree script holds the cond
capture branch within 72% of the port register window ahead of the lclk mean
(37.5 ps at the grade), and the stage fails when four buffers cannot reach it.

The release 1.2 layout at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at the grade with sign-off's extraction (lane run 15 and top run 21),
the layout of release 1.2 missed by 90 ps in the lane and 43 ps at the top.
The lane's lclk side, the crossings and the ports met.

========================  ========  ============  ==============================================  ================
Group                     Worst     Failing       Worst path, with depth and load                 Cause
                          slack     endpoints
========================  ========  ============  ==============================================  ================
lane, core side           -89.6 ps  103 of 4,846  time_gray to low_less_delay: 17 cells, no       logic depth
                                                  buffers, 4 fF at most
lane, core side, reset    -84.7 ps  48 (bound)    lane reset synchronizer to u_reader.bound:      load and wire
fanout                                            27 cells, 8 of them buffers, 31 fF
lane, lclk side           +36.9 ps  0 of 4,723    capture to passed: 16 cells, 8 buffers
history to drain          -43.1 ps  23 of 48      write_pair to overflow_count: 24 cells,         logic depth
                                                  7 fF at most
coincidence               -39.8 ps  24 of 3,218   pulse_count increment: 25 cells                 logic depth
merge tree and root       -37.6 ps  140 of 9,919  lane_stage3 compare and select: 18 cells,       wire and load
                                                  8 of them buffers, 21 fF
register bridge           -36.1 ps  3 of 1,047    merge_count increment: 30 cells                 logic depth
register read into the    +7.6 ps   0             bus_addr to local_held: 11 cells, and about     logic depth
bridge's held data                                90 ps short with the metal fix of release 1.2
lane pins, core side      -1.5 ps   1 of 1,184    lane reg_rdata to the band                      wire
Gray timebase to lanes    +7.5 ps   0 of 784      centre to lane 0: 6 buffers, 25 fF              wire
history, SRAM pins,       +33 ps
drain, ports              or more
========================  ========  ============  ==============================================  ================

The fixes are these. The register read into the bridge's held data is the
path that a metal fix lands on, so it gets the room in the RTL: the bridge
samples the local read data into a register of its own at step[0], one cycle
later, with two core periods from the address under a multicycle path, which
an assertion in the bridge checks (see Crossings), and holds the sample at
step[1]. A fix of a read value then lands in front of the sample with the
read multiplexer's slack and the address's two periods, and a fix in the
bridge after the sample lands on a register to register path. Every other group met by the layout at the
grade: the repairs size the cells and take faster threshold voltages on the
failing paths, the wire and load groups get buffering and placement, and the
lane's reset fanout is buffered. The counter increments and the lane's
decode, whose cause is logic depth, met by the same repairs with the SLVT
share well inside its limit of 28%, so their RTL was left as it is. A split
carry in a 32-bit counter would change what a register read sees in the
cycle of the carry.

The top repairs setup to 25 ps, 3% of the grade's core period. At 50 ps, the
margin of release 1.2, the repairs at the grade took SLVT to 11.6% of the
top's cells, the clk_core skew at FF after the tree from 21 to 36 ps, and the
hold buffers to 3,104 (top runs 22 and 23). In release 1.3 the repairs at the grade put SLVT on
10.2% of the top's cells and 2.0% of the lane's, 4.3% of all, against the
limit of 28%. The top's leakage at TT rose 3%, from 1.072 to 1.104 mW, and
the lane's from 7.9 to 8.5 µW.


Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Crossing
     - Direction
     - Scheme
     - Constraint
   * - Gray timebase
     - clk_core to lclk
     - three stages on every bit, the same in every lane
     - max delay 55% of a core period from the Gray register to the lane pin and 40% from the pin to the first stage (550 and 400 ps at 1.0 GHz, 458.3 and 333.3 ps at the grade), no hold check
   * - marker toggle
     - clk_core to lclk
     - three stages, on the same path as the timebase
     - as the timebase
   * - lane enable
     - clk_core to lclk
     - two stages
     - max delay one core period, no hold check
   * - lane configuration
     - clk_core to lclk
     - qualified by the synchronized enable
     - max delay one lclk period, no hold check
   * - reset request
     - clk_core to lclk
     - three stages
     - max delay one core period, no hold check
   * - write-side reports
     - lclk to clk_core
     - two stages
     - max delay one core period, no hold check
   * - FIFO pointers
     - both ways
     - Gray, two stages
     - max delay one core period, no hold check
   * - FIFO words and marker record
     - lclk to clk_core
     - read only after the synchronized pointer or toggle shows them
     - max delay one core period, no hold check
   * - lrstL_n
     - port to lclk and clk_core
     - reset synchronizers in the lane
     - max delay one core period from the port, no hold check
   * - core_rst_n
     - port to clk_core
     - reset synchronizer in the centre
     - max delay one core period, no hold check
   * - clk_core, clk_half and clk_qtr
     - synchronous
     - all in the centre region
     - timed at the default single-edge relation, no false path, no multicycle path

The Gray bus needs its spread of arrival times below one core period, so that
at most one bit is in flight when a lane samples it. The bound is split
between the levels because neither level's sign-off sees the sum. A FIFO word
is written at the same lclk edge as the pointer that announces it, and is read
no sooner than two clk_core edges after that pointer reaches its first stage,
so a bound of one core period on the word leaves a full period of margin.

Every register pair between clk_core and a divided clock lies in the centre:
the history write request, the SRAM interface, the drain buffer and the
register bridge. Each such pair is timed as it stands. Where a register is
held across several cycles, its enable is named in the RTL and an assertion
there checks that the register is stable while the enable is low. Lanes hold
only lclk and clk_core.

One path inside clk_core is a multicycle path. The bridge loads bus_addr and
bus_we at the start edge of an access and samples the local registers' read
data into local_sample at step[0], two clk_core edges later, while writes
take effect at bus_valid, one edge after the start. Both registers stay put
until the next start, which comes 16 core cycles later at the soonest, so the
paths from them to local_sample have two core periods for setup and keep
their hold check at the start edge. An assertion in the bridge checks at
every sample that neither changed at the edge before it. The lower half of
the time (TIME_LO) and the latch of its upper half into TIME_HI are taken at
the same edge. local_held takes the sample at step[1], and the response at
step[3] is as before, so the port sees no change.


Resets
------

Each reset port passes a two-flop synchronizer (bypassed in shift mode), and
every register resets synchronously from its output, because ASAP7 has no
scan flop with an asynchronous reset. The core reset goes to every lane as
the already synchronized core_rst_n input.

No FIFO pointer is ever cleared on one side alone (design review finding R6).
No reset moves either pointer. While a reset is in progress, the read
side follows the synchronized write pointer wherever it stands, so the FIFO
reads empty, and only the lane's own writes move the write pointer. A reset
that cleared the write pointer would let clk_core see a write from just
before the clear and then step back, which makes a false DROP event. The
lclk side clears the rest of its write side on a request that clk_core holds
until the lclk side acknowledges it. Every core reset cycle raises this
request, and so does clk_core seeing the lane reset, so a lane reset is never
lost on a slow or stopped clock (second review case S5). The read side stops
following three cycles after the acknowledge has passed its synchronizer.

A core reset alone sets every lane register to its reset value at once, and
the registers take writes from the first access after the reset (review
finding C2). The lclk side reads the capture mask, qualifiers and filter from
these registers under its synchronized enable. The enable towards lclk is
LANE_CTRL.enable one cycle later, held at 0 while config_ready is 0.
config_ready falls with the core reset and rises once the lclk side has
acknowledged the clear request and reports itself disabled.

The reset values leave clk_core on the same edge as the fall of the enable
towards lclk. The lclk side still samples them under its synchronized enable
at the two lclk edges that the fall takes through the synchronizer, and with
a slow or stopped lclk it also samples values written in the meantime. The
write decision formed then can go metastable (second review case S2). It
reaches the pointer through a register of its own, and every entry that the
lclk side writes before it takes the clear request is discarded by the
follow. After the request, the synchronized enable stays 0 until config_ready
has risen, so the lclk side forms no further event until the enable comes
through. A copy of these settings for lclk, loaded only while the lclk side
reads disabled, would never change under a running capture, but it adds 1,097
flip-flops to each lane. In release 1.0 that would have taken the lane past
its die-area goal of 5,450 µm². The gated lane of release 1.1 takes 4,556
µm², so the copy would now fit, but it is not part of this release.
Metastability itself is not visible in simulation and rests on the crossing
constraints.

While a lane is in reset, its capture register keeps loading the bus and its
last-seen marker toggle keeps following, and no event is formed in the three
lclk cycles after release (design review finding R7).

The interface specification gives what each reset alone does at the ports,
and what happens in the first cycles after it.

FIFO pointers at power-up
~~~~~~~~~~~~~~~~~~~~~~~~~

No reset sets either FIFO pointer, so both power up with any value (review
finding C1). At depth 14 the pointers count from 2 to 29, with Gray codes
00011 to 10011, and the counts 0, 1, 30 and 31 (Gray 00000, 00001, 10001 and
10000) are never used. At every lclk edge the write side checks its count
and the Gray copy beside it. A count outside 2 to 29, a Gray copy that is not
the code of the count, or an unknown value in either, is set to count 2 and
Gray 00011 at that edge, whatever the resets. The write pointer is therefore
legal from the first lclk edge on. The one-bit assertion on the write pointer
skips the correcting edge.

The read pointer (count, Gray copy and entry index) has no check of its own.
It is loaded on clk_core from the synchronized write pointer in every cycle
of the follow, which lasts through the core reset and until three core cycles
after the acknowledge of the clear request has passed its synchronizer. The
acknowledge changes only at lclk edges, so it is launched at the correcting
edge at the earliest. This happens only when power-up values in the request
synchronizer already show the request. Otherwise the lclk side takes the
request at its sixth edge at the earliest, five edges after the correction.
Both codes cross through two synchronizer stages, so the corrected pointer
reaches clk_core no later than the acknowledge, within the three cycles of
hold that cover a difference in resolution. The read side therefore ends the
follow on the corrected code, and the FIFO reads empty. If lclk does not run
at power-up, all of this starts at its first edge, and the follow holds until
then.

No event is sent from a pointer's power-up value. The lane forms its first
event only after config_ready is 1, no later than 8 lclk cycles plus 8 core
cycles after core_rst_n rises when lclk runs, and after you enable it, from
the sixth lclk edge after that write's acknowledge. The FIFO power-up check
(make check-fifo-powerup) starts six lanes with write_count and write_gray in
u_fifo on the four unused counts, on a Gray copy that disagrees with its
count and unknown, with the read pointer elsewhere. After both resets no lane
sends an event or an unknown link_valid, idle or enabled with a steady bus,
and 30 changes on successive lclk edges come out as 30 events in order. On a
copy of the lane whose write side has lost the correction it fails in all six
cases.


Floorplan
---------

The block is a strip between the cluster array to the north and the debug
fabric to the south. Lanes 0 to 3 stand west of the centre and lanes 4 to 7
east of it, each over its own condition pins. A band along the south edge
carries the merge and the buses under the lanes, and the centre holds the
SRAMs and everything that runs on the divided clocks.

Width
~~~~~

The width is the sum of eight lanes, eight channels of 9.984 µm (three
between lanes on each side and one on each side of the centre) and the
centre, rounded up to 0.432 µm:

  8 × 53.568 + 8 × 9.984 + 229.76 = 738.18, rounded to 738.72 µm.

The channel is the largest multiple of the 0.048 µm M5 pitch below 10 µm, so
that every lane and its pins stay on the top's M5 tracks. The centre holds
four bank columns of two fakeram_256x128 macros each. A macro is 16.72 × 84
µm, so a column is 33.44 µm wide and the four take 133.76 µm. The five gaps
beside and between them are 19.2 µm each. A gap wider than 14 µm keeps its
placement rows and their tap cells, and holds the SRAM interface registers
that the macro pins face. The channels between lanes and beside the centre
have no rows, and carry routing only, because rows under 14 µm between macros
get no tap cells (design review finding R12).

Height
~~~~~~

The height is the band, the lane and a margin, in rows of 0.27 µm:

  68 rows (18.36 µm) + 315 rows (85.05 µm) + 7 rows (1.89 µm) = 390 rows
  = 105.3 µm.

The strip is 738.72 / 105.3 = 7.02 to 1. The band and the margin are fixed,
and the lane's area is fixed by its cells and its utilization, so the lane's
height decides the aspect ratio: a taller lane is narrower, which shortens the
strip and raises it at once. The lane's floorplan script therefore tries every
height in whole rows, sizes the lane's width for 58% utilization at each, and
keeps the height whose strip comes nearest 7:1. The top's outline script
derives the strip from the lane's abstract with the same figures, and the
floorplan check holds the result to 7:1 within 1%. The die is 77,787 µm², under
the 88,000 µm² of the outline at RTL freeze (86,194 µm² in release 1.0). The band height comes from its
wiring. Beside the centre about 360 signals run along the band on each side:
the long merge link (128 event bits, 48 bound bits, valid and ready), the Gray
timebase (48), the register bus to four lanes (about 80), the marker toggle,
identifier and pending lines (37), and reset, test and scan lines. The band
has 382 tracks on M4 and 286 on M6, so these signals take about half of them,
and the rest is left for the links between lanes and leaf nodes, for local
wiring and for the power straps.

Lanes
~~~~~

The plan sized a lane at 56 × 87 µm for an estimated 21,000 cells of 0.135
µm² at 58% utilization. Synthesis gives fewer and larger cells. At depth 14
and with its banks behind clock gates, the lane of release 1.1 had 12,040
cells and 2,473 µm² of cells with the scan flops that replace its
flip-flops. With the link buffer's third entry, synthesis gives 12,233 cells,
of which 4,797 are flip-flops (make signoff at 3d1cffa). The FIFO alone holds 14 × 122 = 1,708 of the flip-flops. With
its tap cells, the lane needs 53.568 µm at 58% utilization and 85.05 µm (315
rows) of height, which is 4,556 µm², under the 5,450 µm² of the outline at
RTL freeze. Release 1.0, without the gates, had 15,665 cells and took 58.32
× 90.72 µm.

The north edge of a lane carries cond (64 pins in bit order, west to east),
lclk and lrst_n. The south edge carries the other 346 pins, which take under
a third of the 1,116 M5 tracks across 53.568 µm. Lane signals route on M1 to M5
and the lane pins are on M5.

Band
~~~~

The band is 18.36 µm high and 564 µm long beside the centre. It holds the
eight receiving link stages, the four leaf nodes, the two second-level nodes,
the two long link stages and the register bus registers. These buffers come
to about 5,000 flip-flops, so the band is the densest part of the top outside
the centre. Each node is placed beside its inputs, because its compare,
select and pop must fit in one core cycle.

Centre
~~~~~~

The centre is 230.304 µm wide and full height. Its macros stand on the band
with a small halo, so the south 20 µm of the centre holds the pin registers
of the register port and the trace stream, the trig registers, qtr_phase, the
root, the coincidence unit and the dividers. Each bank column is two macros
back to back: one R0 with its pins on the west edge and one MY with its pins
on the east edge, so that the pins of every macro face a gap. Bank *b*
consists of u_bank\ *b*\ _lo (event slot 0) and u_bank\ *b*\ _hi (slot 1). A
macro is never turned by 90 degrees, because its M4 supply pins must be
crossed by M5 straps.

Pins
~~~~

==================  ===================================================  ======
Edge                Pins                                                 Layer
==================  ===================================================  ======
north, over lane L  condL[63:0] in bit order, lclkL, lrstL_n             M5
south, centre       cfg_*, trace_*, qtr_phase, trig[7:0], clk_core,      M5
                    core_rst_n, test_mode, scan_en, scan_in, scan_out
==================  ===================================================  ======

Each top pin on the north edge sits directly above the matching lane pin, so
that the connection is a short straight wire. The south pins, 393 in all,
take about a tenth of the M5 tracks of the centre's south edge.


Power grid and IR drop
----------------------

The lane grid has M1 rails along its rows and M5 straps, and its supply pins
are the M5 straps. The top has M1 rails in its own rows, M5 straps over the
band and over the SRAMs to reach their M4 supply pins, and an M6 and M7 mesh
over the whole die that joins the lanes' M5 straps and the SRAM straps.

The limit of 2% static drop per rail is shared between the levels because
their drops add. At 0.63 V, 2% is 12.6 mV, of which the lane takes 0.5%
(3.15 mV) from its pins to its cells, and the top 1.5% (9.45 mV) from the
block's supply to the lane pins, its own cells and the SRAM pins. The eight
SRAMs at 3.5 mW each draw 28 mW, about 44 mA at 0.63 V, all within the 134 µm
of bank columns, so the mesh over the centre carries the largest current per
strap. Figures that rest on the SRAM's abstract power model are estimates.

Sign-off of the routed lane measured 7.7 mW and a worst static drop of
0.104% on VDD and 0.097% on VSS, within the lane's 0.5%, with M5 straps every
1.8 µm. The top's drop has not been measured yet.


Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Clock
     - Insertion
     - Plan
   * - clk_core
     - 600 ps
     - 350 ps from the south-centre pin to every lane's clk_core pin, 250 ps inside the lane, and band and centre leaves balanced to the same 600 ps
   * - clk_half and clk_qtr
     - 700 ps
     - gates on a centre branch of clk_core, subtrees built from the same buffers as the parallel clk_core subtree
   * - lclk0 to 7
     - 400 ps
     - from the north pin over the lane, inside the lane, with the cond capture registers on a branch of their own

The clk_core trunk runs from the south-centre pin along the band. The
farthest lane pin is about 350 µm away, and the nearer lane pins are padded
to the same arrival, so every lane sees about 350 ps at its pin. The routed
lane's trees take 112 to 126 ps for clk_core and 119 to 134 ps for lclk at
SS, well inside the lane's 250 ps, so the trunk may use up to about 440 ps. Skew is held
to 80 ps within a lane and 100 ps across the hierarchy. With 80 ps spent
inside each lane, the lane pin arrivals must agree with each other and with
the top's own leaves to within 20 ps.

At every register pair between clk_core and a divided clock, the two arrivals
must lie within 100 ps of each other at SS and at FF. The crossing registers
on clk_core sit near 600 ps and the divided leaves between 600 and 700 ps.
Because the gate and its subtree use the same cells and depth as the clk_core
subtree beside them, the difference scales with the corner and stays within
the limit at both. This spread is measured on the routed database and goes
into the hand-off report.

At the 1.2 GHz grade the limits are shares of the shorter periods (section
Speed grades): 500 ps of insertion for clk_core, 583.3 ps for the divided
clocks and 333.3 ps for lclk, skew of 66.7 ps within a lane and 83.3 ps
across, and a spread of 83.3 ps at the crossing pairs. With the lane's
clk_core tree at about 130 ps, the trunk then has about 370 ps, and the lane
pins must agree to within 16.7 ps. The plan's figures above are those of
1.0 GHz. The routed trees are much shorter than either, as the table below
and the release records give.

On the routed block of release 1.1, with sign-off's extraction (make
report-clock-trees), the trees came out shorter than planned, with the
divided clocks slightly ahead of clk_core.

=============  =====================  ==================  ================
Clock          Insertion, SS and FF   Skew, SS            Limit
=============  =====================  ==================  ================
clk_core       383 and 244 ps         48.1 ps across,     600 ps, 100 ps
                                      20.9 ps in a lane   and 80 ps
clk_half       365 and 224 ps         29.3 ps             700 ps
clk_qtr        349 and 209 ps         6.4 ps              700 ps
lclk0 to 7     206 and 121 ps         33.9 ps             400 ps, 80 ps
=============  =====================  ==================  ================

The lane's clock gates deepen its trees (see Clock gating), and the cond
capture registers' early branch accounts for most of the lclk skew. The
arrival spread at the 9,485 crossing register pairs is at most 33.9 ps at SS
and 23.9 ps at FF, against 100 ps.

Sign-off fails a register on a port path that lies more than 5% of its period
or 30 ps from its clock's mean arrival (design review finding R11). The plan
holds these registers within 30 ps on leaves balanced to the mean: trig,
qtr_phase, the clk_qtr port registers, and each lane's link registers. Each
lane's cond capture registers are the exception. Two buffers from the lclk
pin clock them about 50 ps (SS) ahead of the mean, within the 62.5 ps that
the bar allows at 1.25 ns, so that the lane puts no delay cells on its cond
inputs (lane run 10). A script reports each port register's offset after
clock-tree synthesis.

The 256 registers that write the SRAM data leave the balanced tree on
purpose. Each of their leaves gives them a clock buffer of their own, so they
are clocked about 13 ps at FF and 26 ps at SS after the rest, because an SRAM
input holds 50 ps past the SRAM clock. They are on no port path, and they
widen the skew across the hierarchy to about 80 ps at SS.


Clock gating
------------

Most registers of the block hold their value for long stretches: the lane
settings change only on a register write, and a FIFO entry changes only when
an event is written to it. Clocking them at every edge costs about two thirds
of a lane's power (runs/power-01-groups.rst). Each lane bank below is clocked
through clock gates (tea_bank_gate, an LVT ICGx4 cell) whose enable is exactly
the bank's load condition. A bank wider than 32 bits is split into parts of
32 flip-flops, each behind a gate of its own (tea_gated_bank), so that a gate
drives no more flops than a leaf buffer of the tree. The bank's always_ff
block then has no load condition of its own, so synthesis maps no hold
multiplexer, and a wrong enable changes what the bank holds.

===========================================  ======  ======  =================================================================
Bank                                         Gates   Flops   Enable
===========================================  ======  ======  =================================================================
u_fifo entry *s* (lclk)                      56      1,708   write_pending and slot *s* of the write count
u_registers qualifier word *q*, *w*          32      1,024   core reset, or a write to that word
u_registers capture mask, low and high word  2       64      core reset, or a write to that word
u_registers event, drop and late counts      3       96      core reset, or a transfer that advances that count
u_reader stage0_word                         4       122     read_enable or sync_insert
u_reader spare entry 0 and 1                 8       256     push, to the vacant entry
u_reader sync_value and marker_time          3       80      a marker toggle not yet seen
u_reader held stamp, position, recorded      2       54      an echo toggle not yet seen
===========================================  ======  ======  =================================================================

A lane thus gates 3,404 of its 4,797 flip-flops, behind 110 gates: 56 for
the FIFO entries, 32 for the qualifier words, 2 for the capture mask, 3 for
the counts and 17 for the reader's banks.

The top has no bank gates. Its link stages' second entries (2,016 flip-flops,
2.4 mW), stored trigger times, pulse counts and trigger settings were gated in
a trial build. The gates stand scattered along the band, and the top's
clk_core tree spread from 38 ps to 92 ps across its registers, against the
limit of 100 ps, with 11 port registers more than 50 ps from the mean and
5,343 hold buffers at global routing against 2,760 (top run 13). With the
link stages' gates alone the spread was 82 ps. The lanes' gates alone take
the whole block well past its power target, so the top keeps its free clock.

Banks whose load condition is true on nearly
every edge of the workload stay on the free clock: the capture and value
registers, the event former's word, and the reader's stages 1 and 2 and its
head. The lane's four small settings (LANE_CTRL, FILTER_MASK, COMPENSATION
and HB_DELAY, 25 flip-flops) would each need a gate of their own and stay on
the free clock too. So do the registers on port paths (cond capture, link head, reg_ack
and reg_rdata, sync_pending), every synchronizer stage, and the SRAM
interface and every other register pair between clk_core and a divided
clock, so that the arrival spread at those crossings does not move.

Enable timing
~~~~~~~~~~~~~

Every enable is formed from registers of the gate's own clock and is timed in
func mode as the gate's setup and hold check at its clock pin. A gate drives
its flops directly, like a leaf buffer, so its clock arrives earlier than the
clock of the registers that it feeds by its own delay, about 20 to 30 ps at
SS. The enable paths are short decodes of a count, an address or a
valid bit: a FIFO slot enable is write_pending and the slot that the
corrected 5-bit write count points to (the count less 2, modulo 14, the same
index that selects the entry in 1.0), launched at the same lclk edge, and a
settings word enable is request_valid, request_write and a compare of the
8-bit request_address. Each therefore has most of its period to spare (1.25 ns
on lclk, 1.0 ns on clk_core). The reader's enables (read_enable,
sync_insert and push) come from its stage valid bits and the FIFO's
synchronized pointer, within one stage of logic. The gate's test enable is
scan_en. In shift mode scan_en is 1, so every gate passes its clock and
every flip-flop shifts. In capture (test_mode 1, scan_en 0) the functional
enables act, so the enable logic is tested too.

Resets
~~~~~~

Each bank that a reset loads has the synchronous reset in its enable, so the
reset value is loaded under the gate at the same edge as before. A lane reset
alone (lrst_n) reaches no core-side bank. It clears write_pending through
write_reset_n, so no FIFO slot is enabled during an lclk-side reset, and the
entries keep their words as before. A core reset alone enables every settings
and count gate for as long as it is asserted. The reader's gated banks have
no reset, and neither had they before. Their enables are formed from reset
registers (stage and link valid bits, sync_pending and the marker toggle), so
no gate opens during a core reset, except the held marker record's. Its
enable is a change of the synchronized echo toggle, which the lclk side owns.
The core-side copy of the echo follows it every cycle without a reset, so a
core reset alone never makes a change, and the record loads only when the
echo really moves, as in 1.0. The FIFO pointers keep their free-running
power-up correction, and the FIFO entries stay qualified data: each is written at the same lclk
edge as before, a gate delay later, against a read that waits for the write
pointer to pass two synchronizer stages.

Clock trees with gates
~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances each gate's branch against the rest of its tree, so
a gated flip-flop is clocked within the same skew limit as a free one (80 ps
within a lane, 100 ps across the hierarchy). The gate's own delay is taken
from its parent branch, which lets the gate's clock pin lead. Gated leaves
are most of the lane's registers, so the mean arrival that the port register
rule (5% of the period or 30 ps from the clock's mean arrival) counts from is
set by them, and the free port registers must be balanced to it as well. The
stage report prints the offset of every port register after the tree and
after routing. The lane's core reset input is registered once more at the
lane on the free clock (core_reset_n), so every gate enable that contains the
core reset is launched from a register, never from a port.

Balancing the gated branches adds a level to every free branch of the lane,
so the lane's trees reach their registers at about 175 to 195 ps at SS
instead of about 150 ps. The top's tree balances its own registers against
the lanes' and moves with them, to about 414 ps on average at SS on global
routes, within the insertion limits (clk_core 600 ps, divided clocks 700 ps,
lclk 400 ps).

Removing the hold multiplexers takes about 2,800 cells from a lane at
synthesis. The section Cell counts and FIFO depth gives the counts of release
1.1.

Scan
----

Each lane has two chains, chain 0 on lclk (2,340 flops) and chain 1 on
clk_core (2,457 flops), which hold every one of its 4,797 flip-flops. The top has three chains of 2,980
flops over clk_core and the divided clocks, which all run as clk_core in
shift mode. This makes 19 chains
at scan_in[18:0] and scan_out[18:0], with lane *L* on bits 2\ *L* and 2\
*L*\ +1 and the top on bits 16 to 18. Chains are stitched by location after
global placement, and no chain ends on the first stage of a synchronizer. In
a lane, the flops behind one clock gate are linked in one run, placed where
the first of them stands in the location order, so that a scan link crosses
between two gated branches only at the ends of a run.

Each divided clock reaches its flops through its own gate and tree branch
even in shift mode, so the top orders its flops clock by clock. The clk_qtr
and clk_half flops form one run inside the clk_core order, and a lock-up
latch (DLLx1, open while the launching clock is low) stands at each of the
three places where the order changes clock. The top's links run in columns,
north and south, to keep them out of the band's horizontal tracks.

Once the clock tree is built, the top orders each run of one clock again,
between its first and last flop, along the tree: the leaves in the order of a
walk from the root, and the flops of a leaf one after another. Most links then
join two flops of one leaf and need no hold buffer. The scan ports and the
lock-up latches keep their neighbours.


Spare cells
-----------

A block that goes to chip integration carries spare cells, so that a late fix
can be made in the metal layers alone while the base layers stay frozen. They
are part of the block's function in that sense: without them every fix after
tape-out of the base layers costs a full mask set. They are not logic, and no
size figure of this specification counts them.

The kinds follow the fixes that a metal-only change in this design would most
likely need: an inverted or added term in a decode or an enable (inverters,
NAND2, NOR2, NAND3, NOR3), a multiplexer (AOI22 with an inverter), a changed
constant (the tie cells), a register added or delayed by a cycle, a buffer
for a slew fix and a delay cell for a hold fix. Most gates are RVT with a
drive of 1 or 2, because most logic that they would join has slack to spare
and RVT leaks less than LVT. The AND2 and OR2 are LVT, because a fix often
puts one of them into an existing path right ahead of a register, where a
single fast stage keeps most of the path's slack. The register is LVT, like
every other register, so that its clock-to-output matches its neighbours.
Every group has the same 15 cells:

==========  ========================  =====  ==========================================
Kind        Cell                      Count  Fix
==========  ========================  =====  ==========================================
inv         INVx2_ASAP7_75t_R         2      inverted term, polarity of a new term
nand2       NAND2x1_ASAP7_75t_R       2      added term
nor2        NOR2x1_ASAP7_75t_R        1      added term
nand3       NAND3x1_ASAP7_75t_R       1      decode of three bits
nor3        NOR3x1_ASAP7_75t_R        1      decode of three bits
and2        AND2x2_ASAP7_75t_L        1      a term added in front of a register
or2         OR2x2_ASAP7_75t_L         1      a term added in front of a register
aoi22       AOI22x1_ASAP7_75t_R       1      multiplexer, with an inverter
buf         BUFx4f_ASAP7_75t_R        1      slew on a longer wire
delay       HB2xp67_ASAP7_75t_R       1      hold
flop        DFFHQNx1_ASAP7_75t_L      1      register added or delayed by a cycle
tielo       TIELOx1_ASAP7_75t_R       1      the group's inputs, a constant 0
tiehi       TIEHIx1_ASAP7_75t_R       1      a constant 1
==========  ========================  =====  ==========================================

A group stands in one row, its cells one site apart (the spacing that hold
buffers keep, since the delay cell is one). Every input of the group is tied
to its TIELO cell, and every output is open. Groups are created after global
placement and after scan stitching, so no spare joins a chain, and are fixed
in place. The gates and tie cells are dont_touch, the register is not,
because a dont_touch register stops the tree builder. Instances are named
``spare_<group>_<kind>_<index>`` (``spare_12_nand2_1``), and the group's
tie net ``spare_<group>_low``.

Share and spacing
~~~~~~~~~~~~~~~~~

A metal-only change reaches its spares over new wires, which should cost no
more than about a gate of delay. With the platform's wire values (32 Ω and
0.17 fF per µm), 15 µm of M2 or M3 adds about 2.6 fF and 0.5 kΩ, the load of
some five gate inputs, which a x1 spare drives within a gate delay. Every
logic cell should therefore have a spare of each kind within about 15 µm. On a
grid of pitch *X* by *Y*, the farthest point from a group is half the diagonal
away, √((*X*/2)² + (*Y*/2)²).

A group carries 12 gates and a register, and about 2 to 3% of the logic cells of a level is
the usual share in production blocks, enough for several independent fixes
of a dozen gates each. The grids are:

=======  =====================  ======  ========================  ===============  =============
Level    Pitch (µm)             Groups  Gates and registers       Share of logic   Half diagonal
=======  =====================  ======  ========================  ===============  =============
lane     13 × 13.77 (51 rows)   24      288 + 24 = 312            2.2% of 13,927   9.5 µm
top      28.8 × 9.18 (34 rows)  79      948 + 79 = 1,027          2.4% of 43,246   15.1 µm
=======  =====================  ======  ========================  ===============  =============

The top's grid puts two rows of 26 groups in the south band, where most of
the top's logic lies, with 28.8 µm between groups. In the centre it puts a
column of 9 groups in three of the five gaps between SRAM columns (west of
u_bank0_lo, between u_bank2_hi and u_bank3_lo, and east of u_bank3_hi). The
gaps are 19.3 µm wide, and a grid point moves at most a quarter pitch along
its row, so the points over the first two SRAM pairs find no room. Groups keep 2 µm from the core's edge, clear of
the pin rows, 1 µm from every macro, and out of the channels beside the lanes
(10 µm). A grid point that lands on a tap or a keep-out is nudged along its
row and to the rows next to it. The lane's outline counts the spare area at
the 58% utilization: its 4 × 6 groups add 38 µm² of cells, and the die grew
from 53.568 × 85.05 to 54.0 × 85.59 µm in release 1.2. With the link buffer's
third entry the lane is 54.864 × 86.40 µm. The logic cell counts are those of
the routed levels of release 1.2, and each group adds its two tie cells to the
counts above (48 in the lane, 158 at the top).

A kind stands up to 3.3 µm from its group's centre, so the distances from a
logic cell to the nearest spare of each kind on the routed levels of release
1.2 exceed the half diagonal:

======================================  ============  =====================
Region                                  Logic cells   Every kind within
======================================  ============  =====================
lane                                    13,927        11.7 µm
top, south band                         29,840        16.6 µm
top, centre                             11,224        59.8 µm
top, rows above the lanes (pin rows)    2,182         92.6 µm
======================================  ============  =====================

The centre's figure comes from its two gaps without a column. The rows above
the lanes hold the port buffers and the condition buses' hold buffers, in the
band of pin rows that spares keep clear of, so a fix there reaches a spare in
the band or the centre. Top run 18 moved the grid points up to half a pitch,
which put groups in every gap and brought the centre within 15.9 µm, but the
top then took 2,759 hold buffers, and the change was not taken.

The stage reports count the spares by kind after every stage, so that a step
that sizes, moves or removes one is seen. The spares count in no size figure:
the stage reports, the cells by unit, the lane utilization in the area report
and the floorplan check, and the SLVT share leave them out and list them by
kind at each level. The power report by group gives them a group of their
own, the hold buffer report never counts a spare buffer or delay cell, and the
floorplan check fails when a spare register is on a scan chain.


Merge throughput
----------------

A node compares the keys of its two inputs, selects the winner and pops it in
one core cycle. A key is the time of the head event, or the input's bound
when it holds no event. The compare is modulo 2\ :sup:`48` on 48 bits, and
input A, the lower lanes, wins a tie. A node forwards only when the winning
key is an event. Its own bound is the smaller key, kept in a register beside
its output buffer and overwritten every cycle, so a bound is never queued
behind or in front of an event (design review finding R1).

Each output buffer and link stage has two entries and a registered ready.
Ready in cycle *n* says that the buffer held at most one entry at the end of
cycle *n* − 1, so at most one more can arrive before the consumer takes one,
and two entries never overflow. When the consumer takes one event per cycle,
the buffer settles at one entry and ready stays high, so the stage passes one
event per cycle. A one-entry stage with registered ready can accept only when
it was empty the cycle before, which halves the rate (design review finding
R2). With events waiting in every lane, both inputs of the root hold events
in every cycle and the root emits one per cycle.

The merge holds up to 33 events (16 two-entry buffers and the root register),
and an event that the bounds allow leaves the root within five cycles plus
one for each event ahead of it.


Coincidence unit
----------------

The unit takes the root output register and drives the trig pins four
cycles later. The hit stage registers, for each trigger, whether the event is
a non-late CHANGE that hits the trigger's qual_mask, together with the
event's window threshold. The compare stage tests every stored time against
that threshold and stores the event's own hit at its end, the count stage
adds up the lanes of lane_mask, and the trig register stands at the pin.

Each trigger keeps one time per lane, the low 10 bits of the stamp, with bits
9:8 as an epoch of 256 cycles (review finding C4). A stored time changes only
on a hit, a TRIG_CTRL write and a core reset, so on its own bits it would
match again 1,024 cycles later. Every event that leaves the root, of any
type, therefore also expires the stored times. A time whose epoch is two or
three behind the event's, modulo 4, is dropped, and all of them are dropped
when the event comes 256 or more cycles after the event before it. Between
events less than 256 cycles apart the epoch moves by one at most, so a time
is dropped when its lag reaches two, before the 2-bit epoch can wrap. A time
that is kept is at most 511 cycles old, and the 10-bit compare against the
threshold is exact over that range for any window up to 255. The window
field's largest value is therefore the longest usable window, and a wider
field would need a third epoch bit.

The hit stage reads qual_mask and window as the event enters it. lane_mask
and min_lanes pass two registers before the count stage, so that the count
sees the values of the same cycle and each event is judged on one setting as
a whole. A TRIG_CTRL write acts from the event that next enters the hit
stage after the edge at which the register changes (review finding C3). The
clear of the trigger's stored times is delayed by one edge, to the edge at
which the last event on the old setting stores its hit, and takes priority
over that store. The first event on the new setting therefore compares
against no stored time, and no hit formed under the old qual_mask counts
for the new setting. The scheme keeps the four-cycle latency and adds no
stage.


FIFO depth and slow lanes
-------------------------

An enabled lane whose clock runs and which has nothing to send advertises
now − 5 − HB_DELAY, and the merge holds back every later event of the other
lanes until that bound passes it. An active slow lane therefore costs the
fast lanes buffer space (design review finding R8). A disabled lane, a lane
in reset and a lane with a stopped clock cost nothing, because they advertise
now − 4.

Take one lane F that changes on every edge of an 800 MHz clock, which is 0.8
events per core cycle. This is below the root's rate of 1.0, so F needs no
buffer for its merge share. Take a second enabled lane S with HB_DELAY *H*.
An event of F registered in cycle *n* carries a stamp within a cycle or two
of *n*. The node where F and S meet takes it once S's bound has passed that
stamp, about *H* + 7 cycles after *n*, and F must hold it until then. F forms
0.8 × (*H* + 7) events in that time.

F holds events in its FIFO, in the decided write ahead of it, and in the
eight places behind it: three core-side stages, the three-entry link buffer
and the two-entry receiving stage of the merge. About 2 FIFO entries are
always on their way back to the write side, which sees a freed entry only
through two synchronizer stages. F therefore has about *D* + 7 places, and it
loses nothing while

  0.8 × (*H* + 7) ≤ *D* + 7.

With the recommended HB_DELAY = ⌈3\ *T*\ ⌉ for S's clock period *T*, this
count allows *H* ≤ 19 at depth 14, which would put the slowest neighbour at
about 158 MHz. The count is optimistic. The testbench run at commit 0e695c4,
with a two-entry link buffer, saw F lose changes beside one 500 MHz lane with
light traffic and *H* = 13, where the count left 4 places spare, and the cause
of that gap is not yet known. The rule is therefore stated only for
neighbours at 500 MHz or faster, where *H* ≤ 6 and the count leaves 10.6
places spare.

The count also leaves out the other lanes' own events, which carry older
stamps than F's and take root cycles that F would use. The root serves one
event per cycle and F takes 0.8 of it, so while the other lanes send *A*
events in *τ* cycles, F's backlog grows by *A* − 0.2\ *τ*. An average below
0.2 events per cycle is not enough. Seven 500 MHz lanes that change on one
edge send 7 events in about 2 cycles, and at random intervals averaging 36
cycles one burst often comes before F has worked off the last, so F loses
changes (review finding B6). The rule therefore bounds bursts as well as the
rate: in every *τ* cycles at most *B* + *ρ*\ *τ* events take root cycles
ahead of F. F's own SYNC events count among them, because the lane puts its
SYNC event into its own stream in place of a FIFO read, where it takes a root
cycle and one of F's places like a change. With *ρ* below 0.2, F's backlog
beyond its standing 0.8 × (*H* + 7) never exceeds *B*, and F works it off at
0.2 − *ρ* events per cycle. *B* is what is left of F's places after the
standing backlog, less a reserve of two places:

  *B* = ⌊\ *D* + 7 − 0.8 × (*H* + 7) − 2\ ⌋ = ⌊21 − 10.4 − 2⌋ = 8 for *D* = 14
  and *H* = 6.

One marker takes all eight: the SYNC events of the seven other lanes and F's
own. The interface specification states the rule for the other lanes alone,
with a burst of 7 and *ρ* = 0.1. A marker uses that whole burst, so *k*
markers in *τ* cycles need 7\ *k* ≤ 7 + *τ*/10, and F's own SYNC events add
at most 1 + *τ*/70. The events ahead of F then number at most 8 + 0.114\ *τ*,
which keeps *ρ* below 0.2. The depth_rule run of the testbench checks the rule
on both sides.

The reserve covers the count's optimism. In the record of testbench run 02,
with a two-entry link buffer, F lost changes after single bursts of 9 events
in three of four seeds and never after bursts of 8, so the count is about one
place too high.

A 50 MHz lane needs *H* = 60, so F would have to hold about 54 events. It
keeps about 20 of them and loses more than half of its changes, each one
counted in a DROP event.

Every depth in the accepted range has the same mechanism, and a deeper FIFO
only moves the limit, so the depth is chosen by size.


Cell counts and FIFO depth
--------------------------

The plan started at depth 12 with 21,000 cells a lane and 17,000 at the top.
The first synthesis showed both levels well away from that, and each step of
depth adds only one 122-bit word and its share of the read multiplexer to
each lane. Depth 14, the largest accepted value, brings eight lanes and the
top nearest the requirements' 185,000 cells, and FIFO_DEPTH is set to 14.
The logs of these runs are kept under build/ and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Figure
     - Run
     - Result
   * - tea_lane, depth 12, first synthesis
     - make lane-synth, lane RTL of commit 5df53a9
     - 14,878 cells, 4,376 flip-flops (15,001 when rerun)
   * - tea_lane, depth 12, placed
     - make lane-place on that netlist, condition inputs at 620 ps
     - 16,390 cells, 2,843 µm², 60.1% utilization
   * - knot_tea alone, estimate
     - synthesis estimate of the top RTL of commit a0dc982, lanes as black boxes, RVT cells only
     - 28,973 cells, 8,825 flip-flops
   * - knot_tea alone, flow synthesis
     - the flow's synthesis at the slow corner on the same RTL, with stand-in lane views
     - 31,747 cells, 8,896 flip-flops
   * - tea_lane, depth 14, at the choice
     - make lane-synth at commit 684db34
     - 15,232 cells, 4,626 flip-flops
   * - tea_lane, depth 14, lane RTL of a83bbf1
     - make lane-synth at commit d7a9a8d
     - 16,880 cells, 4,616 flip-flops, SLVT 1.6%
   * - tea_lane, depth 14, current
     - make lane-synth at commit 2135fd9, lane RTL of e5e267c
     - 15,368 cells, 4,616 flip-flops, SLVT 1.4%
   * - knot_tea alone, current
     - make top-synth, top RTL of commit f8dd5b1
     - 31,947 cells, 8,896 flip-flops, SLVT 4.8%
   * - tea_lane, depth 14, placed
     - make lane-place, lane RTL of a83bbf1
     - 18,299 cells and 944 tap cells
   * - knot_tea alone, placed
     - make top-place with the routed lane's views, top RTL of f8dd5b1
     - 43,540 cells and 4,579 tap cells

At the choice, eight lanes and the top came to 8 × 15,232 + 28,973 = 150,829
cells, or 153,603 with the flow's top synthesis. That is about 17% below
185,000 with the depth at its largest accepted value. The requirements count
cells as placed, where the clock tree, timing repair, hold buffers and port
buffers add cells, and the current design comes close to 185,000 there (table
below). No logic is added to reach a size, and no function is cut.

Cells by unit
~~~~~~~~~~~~~

scripts/report_cells_by_unit.tcl counts the cells of a database by unit.
Registers and fixed cells carry their unit in their instance names. Every
other cell goes to the unit whose registers it feeds, or, where it feeds none
or several, to the one unit that feeds it, which leaves 0.1% to 0.3% of the
cells to several units. Cells that the flow adds in placement, clock tree and
routing are counted apart, and so are tap, fill and decap cells. The figures
come from 1_synth.odb and 6_final.odb of both levels as ``make signoff``
built them for release 1.0 (commit de22cdd) and release 1.1 (commit 3bba5b3).

==============  ================================================  ================  ===========  ================  ===========
Lane unit       Function                                          Synthesized, 1.0  Placed, 1.0  Synthesized, 1.1  Placed, 1.1
==============  ================================================  ================  ===========  ================  ===========
u_capture       capture, change detection, eight qualifiers       1,016             1,012        1,524             1,514
u_event_former  event former, timebase synchronizer               1,026             1,024        1,044             1,046
u_fifo          FIFO storage, pointers and synchronizers          3,670             3,654        2,119             2,113
u_reader        FIFO read, stamp reconstruction, compensation,    5,000             4,964        4,641             4,635
                link buffer and markers
u_registers     configuration registers, event and drop counters  4,775             4,770        2,533             2,531
controls        u_write_control, u_core_control, u_lane_reset     145               145          145               144
other           lane level and cells of several units             33                27           34                35
clock tree                                                        0                 158          0                 288
hold buffers                                                      0                 618          0                 506
timing repair   buffers and remapped cells                        0                 1,279        0                 765
port buffers                                                      0                 402          0                 402
total           estimate 21,000                                   15,665            18,053       12,040            13,979
==============  ================================================  ================  ===========  ================  ===========

The routed lane of release 1.1 also holds 923 tap, 7,542 fill and 8,555
decap cells. The FIFO's read multiplexer counts in u_reader, because it feeds
the reader's first stage. The FIFO holds 14 × 122 = 1,708 of the lane's 4,797
flip-flops, and the configuration registers hold 1,024 qualifier mask and
match bits. Behind clock gates, neither needs a hold multiplexer, which takes
1,550 cells from u_fifo and 2,240 from u_registers. The qualifiers' compares
now read each word from a register of its own, and synthesis maps them into
508 more cells in u_capture. The clock gates add 106 cells and the deeper
trees 130, and the lane's own hold buffers fall from 618 to 506, since the
capture registers' early branch takes the cond pins' 161 delay cells away.

========================  ============================================  ================  ===========  ================  ===========
Top unit                  Function                                      Synthesized, 1.0  Placed, 1.0  Synthesized, 1.1  Placed, 1.1
========================  ============================================  ================  ===========  ================  ===========
u_merge                   link stages and the seven merge nodes         16,656            16,167       16,690            16,328
u_coincidence             last-event times and window compares          6,554             6,548        6,539             6,490
u_drain                   trace drain                                   3,643             3,533        3,636             3,523
u_history                 history packer and SRAM interface             2,377             2,338        2,390             2,283
u_bridge                  register bridge                               1,079             1,077        1,079             1,047
u_globals                 global registers                              734               688          729               695
u_band_west, u_band_east  register bus along the band                   481               481          481               481
u_timebase                timebase and its Gray copy                    364               353          371               348
clocks and reset          dividers and the core reset synchronizer      23                23           24                24
other                     trig registers, ties, lanes, SRAMs and cells  72                96           72                122
                          of several units
clock tree                                                              0                 425          0                 463
hold buffers                                                            0                 3,734        0                 2,611
timing repair             buffers and remapped cells                    0                 7,464        0                 7,737
port buffers                                                            0                 902          0                 902
total                     estimate 17,000                               31,983            43,829       32,011            43,054
========================  ============================================  ================  ===========  ================  ===========

The routed top of release 1.1 also holds 4,457 tap, 30,657 fill and 60,189
decap cells. The merge tree is the largest unit because each of its 16
two-entry buffers holds 126-bit events and a 48-bit bound (4,961 flip-flops),
and the coincidence unit keeps one stored time per trigger and lane. The top
RTL is that of release 1.0. Its clock tree grows by the buffers that clock the
SRAM data registers later, and its hold buffers fall from 3,734 to 2,611 (top
run 12 and the release record).

===============  ========  ================  ===========  ================  ===========
Level            Estimate  Synthesized, 1.0  Placed, 1.0  Synthesized, 1.1  Placed, 1.1
===============  ========  ================  ===========  ================  ===========
lane             21,000    15,665            18,053       12,040            13,979
top              17,000    31,983            43,829       32,011            43,054
8 lanes and top  185,000   157,303           188,253      128,331           154,886
===============  ========  ================  ===========  ================  ===========

Release 1.2 (5435414) keeps the RTL of 1.1 and adds spare cells, which
count apart. The top's synthesis reads the lane's timing views, so its count
moves with the lane's layout.

===============  ==================  =============  =====================================
Level            Synthesized, 1.2    Placed, 1.2    Spare cells, 1.2 (tie cells of them)
===============  ==================  =============  =====================================
lane             12,040              13,927         360 (48)
top              31,925              43,246         1,185 (158)
8 lanes and top  128,245             154,662        4,065 (542)
===============  ==================  =============  =====================================

With FIFO_DEPTH at 14, release 1.0 had 188,253 logic cells as placed, 1.8%
above the requirements' 185,000. Release 1.1 has 154,886, 16% below it,
because the lane's gated banks need no hold multiplexers and the lane's cond
inputs no delay cells. No logic is added to reach a size, and no function is
cut. These figures replace the planned sizes: 12,000 cells for a lane and
32,000 for the top at synthesis, and 14,000 and 43,000 as placed. The lane at
58% utilization is 53.568 × 85.05 µm, and the strip 738.72 × 105.3 µm
(77,787 µm², 7.02:1).

The lane's count at synthesis depends on how its storage is mapped. Release
1.0 held each FIFO bit behind a hold multiplexer, and its lane run 05 gave
each bit an inverter on its own output besides, which added about 1,800
cells (lane run 06 traces this). With the gates, a FIFO entry costs about 180
cells at synthesis (122 flip-flops, 4 gates and a share of the read
multiplexer), against about 300 with the multiplexers.


Timing risks
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Plan
   * - merge node compare, select and pop in one cycle, across the strip
     - each node placed beside its inputs in the band, registered ready, a two-entry link stage on every long link
   * - coincidence path within six cycles
     - four stages (hit vector, window compares, lane count, trig register at the pin), one stored time per trigger and lane
   * - crossings between clk_core and the divided clocks
     - all in the centre, divided clocks gated from one clk_core branch, spread measured at SS and FF
   * - 48-bit Gray to binary and compensation add on clk_core
     - two pipeline stages in the lane's core side
   * - Gray bus along the strip
     - no pipeline stage, max delay split 55% of a core period at the top and 40% in the lane, first stages at the lane's south edge
   * - condition inputs at 560 ps of a 1.25 ns lclk period (466.7 ps of 1.0417 ns at the grade)
     - a port buffer at the top and 60 ps more at the lane pin, capture registers on an lclk branch ahead of the mean, within 72% of the port register window


Verification plan
-----------------

The interface specification and a SystemVerilog reference model come before
the RTL. The self-checking testbench (knot_tea_tb) is written from the
specification by a different author from the RTL and sees only the ports of
knot_tea. Its runs are selected with +test=NAME.

==============  ==========================================================================
Run             What it checks
==============  ==========================================================================
workload        every lane saturated for at least 10,000 cycles, and prints FIGURE
                merge_events_per_cycle (from MERGE_COUNT, at least 0.999), FIGURE
                change_events_per_cycle and FIGURE trace_events_per_qtr_cycle (at least
                1.998), change events in history and trace, DROP counts against losses,
                and the activity for power
merge_order     all lanes idle then one event, lanes 0 to 3 backlogged and older than 4 to
                7, the total order and the progress bound
core_reset      core_rst_n alone in mid-traffic, beside a stopped lane and as a 5 ns pulse
                beside a 100 MHz lane, with an access in the first cycle after, and lane
                writes read back at once to a stopped and a 50 MHz lane
lane_reset      each lrstL_n alone in mid-traffic, a steady nonzero bus after an odd
                number of SYNC_ID writes, a reset on a 50 MHz lane, no event created
clock_stop      disabled, stopped and slow lane clocks beside a saturated lane (no loss
                at 500 MHz, loss reported at 50 MHz), stop and restart with a change in
                each lclk pipeline stage
overload        drops and DROP events, late events from a small HB_DELAY or
                COMPENSATION
sync            SYNC markers, against a full FIFO and a change at the same edge, a write
                while a marker is pending
triggers        every trigger, latency, a pulse in one lane and a hit in another within
                the window, late events ignored, TRIG_CTRL writes against a hit in each
                stage of the coincidence unit, hits whole 256-cycle epochs apart
history         capture, freeze, an odd event then silence in both modes, sparse events
                filling 2,048, trace_tready backpressure, HIST_RESTART during a drain,
                HIST_STATUS read at varied offsets while a saturated lane wraps the ring
                (at most 1,024 pairs held in capture mode, 1,026 in stream mode with
                trace_tready low)
registers       register access, unmapped and unaligned addresses, every reset then an
                access in the first cycle after, a lane write as the first access after
                a core reset
fifo_wrap       long FIFO wraps with unrelated clocks, under the one-bit pointer assertion
depth_rule      a saturated 800 MHz lane beside seven 500 MHz lanes, with bursts beyond
                the depth rule (every loss checked in DROP events and counters) and at
                its limit (no loss), then with a marker every 304 cycles among bursts
                inside the rule, the fast lane as lane 2 and as lane 7 and the lane
                clocks placed against clk_qtr (no loss, every marker accepted, the
                other lanes' stamps within 7 + τ/10)
==============  ==========================================================================

Rules that the ports do not show are assertions in the RTL: the link and
bound rules at every lane, successive FIFO pointer codes differing in one bit,
the trigger stage count, and the stability of every holding register while
its enable is low. They fire in every run.

Two Murphi models check the heartbeat merge before its RTL, under make model
and outside CI. model/merge_messages.m models three lanes under two levels of
nodes at message level, with drops, resets and stopped clocks, and treats a
message that a state does not expect as an error. model/merge_pipeline.m
models a node with its two-entry buffers and a link stage cycle by cycle. Both
check order, loss and deadlock. Each counterexample becomes a testbench case,
and model/README.rst says what each model leaves out.

Scripts of the project cover what sign-off does not measure: the CI floorplan
check (utilization, channels without cells, pin sides, macro orientation,
chains, routing layers), the port register offset report, the four-state reset
simulation, the FIFO power-up check, the scan shift through every chain, flat timing across the
hierarchy, skew, insertion, the arrival spread report, the SLVT share and the
IR sum of the two levels. Each finding of the design review and each case of
the second review has its test or run in the design review table.
