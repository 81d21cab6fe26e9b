Knot-TEA interface
==================

Knot-TEA watches eight 64-bit trigger-condition buses, one for each cluster
group and each on that group's own lane clock. Every qualified change on a
bus becomes a 128-bit event stamped with one 48-bit core timebase. The eight
event streams are merged in timestamp order, coincidences across lanes raise
the eight trigger lines, and the merged stream is kept in a 2,048-event
history that leaves the block on a 256-bit trace stream. You configure and
read the block through a request and acknowledge register port.

Everything in this document is seen at the ports of ``knot_tea`` or of the
lane partition ``tea_lane``. The design specification gives the structure,
the timing and the floorplan behind it.


Time and order
--------------

The timebase ``now`` is a 48-bit counter on clk_core. It is 0 in the first
clk_core cycle after the core reset ends and advances by one on every clk_core
edge. All timestamps, windows and delays in this document are counted in core
cycles (1 ns in func mode, 0.8333 ns in the 1.2 GHz grade).

Timestamps are compared modulo 2\ :sup:`48`. A time *a* is before *b* when
(*b* − *a*) mod 2\ :sup:`48` lies in [1, 2\ :sup:`47`). Every comparison below
uses this rule, so the counter wrap is ordered correctly.

The merged stream is in a total order: by timestamp, then by lane number
(lower first), then in the order in which the lane sent its events. This
order is exact, with no tolerance, and it holds for every event type
including late events.


Top ports
---------

Every port is timed on the rising edge of its clock. A budget is the external
delay that the constraints set against the mean arrival of the clock at the
port registers. An input budget of 560 ps therefore leaves the rest of the
period, less uncertainty, to the block. The edge column gives the die edge.
The same layout serves both speed bins: the requirements' 1.0 GHz and the
1.2 GHz grade, in which every functional clock runs 1.2 times faster and
every budget keeps its share of its clock's period.

==================  =====  ===  ===========  ===================  ================================  ================================
Port                Width  Dir  Clock        Edge                 Budget (func), 1.0 GHz            Budget (func), 1.2 GHz grade
==================  =====  ===  ===========  ===================  ================================  ================================
clk_core            1      in                south, centre        period 1.0 ns                     period 0.8333 ns
core_rst_n          1      in   async        south, centre        synchronized in the block         synchronized in the block
lclk0 to lclk7      1      in                north, over lane L   period 1.25 ns or longer          960 MHz or slower
lrst0_n to lrst7_n  1      in   async        north, over lane L   synchronized in the block         synchronized in the block
cond0 to cond7      64     in   lclkL        north, over lane L   input 560 ps                      input 466.7 ps
cfg_req             1      in   clk_qtr      south                input 2.0 ns                      input 1.6667 ns
cfg_we              1      in   clk_qtr      south                input 2.0 ns                      input 1.6667 ns
cfg_addr            16     in   clk_qtr      south                input 2.0 ns                      input 1.6667 ns
cfg_wdata           32     in   clk_qtr      south                input 2.0 ns                      input 1.6667 ns
cfg_ack             1      out  clk_qtr      south                output 2.0 ns                     output 1.6667 ns
cfg_rdata           32     out  clk_qtr      south                output 2.0 ns                     output 1.6667 ns
trace_tdata         256    out  clk_qtr      south                output 2.0 ns                     output 1.6667 ns
trace_tvalid        1      out  clk_qtr      south                output 2.0 ns                     output 1.6667 ns
trace_tlast         1      out  clk_qtr      south                output 2.0 ns                     output 1.6667 ns
trace_tready        1      in   clk_qtr      south                input 1.8 ns                      input 1.5 ns
qtr_phase           1      out  clk_core     south                output 550 ps                     output 458.3 ps
trig                8      out  clk_core     south, centre        output 550 ps                     output 458.3 ps
test_mode           1      in   static       south                constant in each mode             constant in each mode
scan_en             1      in   static       south                constant in each mode             constant in each mode
scan_in             19     in   chain clock  south                input 500 ps, 4.0 ns in shift     input 416.7 ps, 4.0 ns in shift
scan_out            19     out  chain clock  south                output 500 ps, 4.0 ns in shift    output 416.7 ps, 4.0 ns in shift
==================  =====  ===  ===========  ===================  ================================  ================================

cond\ *L*, lclk\ *L* and lrst\ *L*\ _n enter the north edge in lane order,
each directly above lane *L*. The register port, the trace stream, qtr_phase
and the scan ports leave the south edge of the centre region. Scan chain 2\
*L* runs on lclk\ *L* and chain 2\ *L*\ +1 on the clk_core side of lane *L*.
Chains 16, 17 and 18 belong to the top. In func mode, test_mode and scan_en
are 0 and scan_in is ignored. scan_out is not held at 0 in func mode, because
each bit is driven by the last flip-flop of its chain, so it carries that
register's value and you must not use it.


Clocks and qtr_phase
--------------------

=============  ===========  ===========  ==================================================
Clock          Period       Period,      Source
               (1.0 GHz)    1.2 GHz
=============  ===========  ===========  ==================================================
clk_core       1.0 ns       0.8333 ns    port
clk_half       2.0 ns       1.6667 ns    clock gate on clk_core, open every second cycle
clk_qtr        4.0 ns       3.3333 ns    clock gate on clk_core, open every fourth cycle
lclk0 to 7     ≥ 1.25 ns    ≤ 960 MHz    ports, asynchronous to each other and to clk_core
=============  ===========  ===========  ==================================================

Every rising edge of clk_half and clk_qtr is also a rising edge of clk_core.
The register port and the trace stream run on clk_qtr, which is made inside
the block. qtr_phase gives its phase at the boundary. It is a clk_core
register at the pin that is high exactly in those clk_core cycles that end on
a clk_qtr rising edge. You can therefore run the register port and the trace
stream on clk_core outside the block, using qtr_phase as the enable of every
register that talks to them.

The clock gates are forced open while the core reset is asserted and while
test_mode is 1, so every clk_core cycle then ends on a clk_qtr edge.
qtr_phase is 1 from the third clk_core edge after core_rst_n falls until the
internal reset ends, and exact in every other cycle. In the one cycle before
that, the gate is already open while qtr_phase may still be 0, which does no
harm because no transfer is accepted then.

The divider counter restarts with the internal reset, so the first clk_half
and clk_qtr edges after a core reset come at the end of the first clk_core
cycle after the internal reset ends, and then every second and every fourth
cycle.

In shift mode every clock runs at 100 MHz, test_mode and scan_en are 1, and
qtr_phase is 1.

The register port and the trace stream are defined in func mode only. With
test_mode at 1 they are not defined, and a request can leave the port without
an acknowledge until the next core reset, because the bridge assumes the 1:4
phase of clk_qtr.

A lane clock may run at 800 MHz or slower (960 MHz in the 1.2 GHz grade,
which the constraints time at 1.0417 ns), change its period
while the lane is disabled, or stop. The core side counts lclk\ *L* as
stopped when it has seen no lclk\ *L* edge for 256 core cycles. Edges during
a lane reset are not counted, so a lane held in reset reads as stopped after
256 cycles even when its clock runs. An enabled lane whose clock period is
longer than 85 core cycles (about 11.8 MHz, or 14.1 MHz in the 1.2 GHz
grade) is outside the rules of this document, because the HB_DELAY it needs
no longer fits its 8-bit field and some of its events can be late.


Register port
-------------

The port is a single-request handshake on clk_qtr.

1. You raise cfg_req with cfg_we, cfg_addr and cfg_wdata, and hold all four
   stable until cfg_ack.
2. The block takes the request at a clk_qtr edge at which cfg_req is high and
   the port is idle. cfg_ack is high for exactly one clk_qtr cycle, no later
   than the eighth clk_qtr cycle after the edge that took the request (the
   second in this design, for every address).
3. In the cycle in which cfg_ack is high, cfg_rdata holds the read data. It
   is 0 for a write and 0 in every cycle in which cfg_ack is low.
4. You drop cfg_req in the cycle after cfg_ack. After an acknowledge the port
   takes no request until it has seen cfg_req low at one clk_qtr edge, so a
   new request can start one cycle after that.

Addresses are byte addresses of 32-bit words. cfg_addr[1:0] is ignored, so an
unaligned address reaches the word that contains it. A read of an unmapped
address returns 0 and a write to it is ignored. A write to a read-only
register is ignored, a read of the write-only HIST_RESTART returns 0, and
bits that no field uses read as 0. Every request is acknowledged, including
the ignored ones.

A write takes effect, and a read samples its register, in one clk_core cycle
between the edge that took the request and the acknowledge. Where this
document says that the order of an access against other traffic is free, it
means that the event or change in question may fall on either side of that
cycle.


Register map
------------

RW fields take the reset value on a core reset. Counters are 32 bits and wrap
unless a saturation is given.

Global registers
~~~~~~~~~~~~~~~~

=======  ============  ======  ==========  ===================================================
Address  Name          Access  Reset       Fields
=======  ============  ======  ==========  ===================================================
0x0000   ID            RO      0x4B540005  [31:16] block 0x4B54, [15:0] revision of the part
0x0004   TIME_LO       RO      0           now[31:0] at the read, which also latches now[47:32]
0x0008   TIME_HI       RO      0           [15:0] upper time latched by the last TIME_LO read
0x0010   SYNC_ID       RW      0           [31:0] identifier of the last accepted marker
0x0014   SYNC_TIME_LO  RO      0           now[31:0] at the last accepted SYNC_ID write
0x0018   SYNC_TIME_HI  RO      0           [15:0] now[47:32] at the last accepted write
0x001C   SYNC_ELAPSED  RO      0           core cycles since the last accepted write,
                                           or since the core reset before the first,
                                           saturating at 0xFFFFFFFF
0x0020   SYNC_STATUS   RO      0           [7:0] marker pending per lane,
                                           [31:16] SYNC_LOST, saturating at 0xFFFF
0x0024   MERGE_COUNT   RO      0           events of every type that left the merge root
=======  ============  ======  ==========  ===================================================

The low half of ID is the revision of the part, so that a tester tells the
parts apart:

========  ===============================================================
Revision  Part
========  ===============================================================
1         the first base (releases 1.0 to 1.2)
2         its metal revision, the top that release 1.2 ships
3         the first base of the 1.2 GHz speed grade (release 1.3), in both
          speed bins
4         reserved for the first metal revision of that base
5         the second base of the 1.2 GHz speed grade (release 1.4), which
          ships in both speed bins
========  ===============================================================

Trigger registers
~~~~~~~~~~~~~~~~~

Trigger *t* (0 to 7) has its registers at 0x0100 + 0x10 × *t*.

======  ===========  ======  =====  ========================================================
Offset  Name         Access  Reset  Fields
======  ===========  ======  =====  ========================================================
0x0     TRIG_CTRL    RW      0      [7:0] lane_mask, [15:8] qual_mask, [19:16] min_lanes
                                    (0 turns the trigger off)
0x4     TRIG_WINDOW  RW      0      [7:0] window in core cycles
0x8     TRIG_COUNT   RO      0      pulses of trig[t]
======  ===========  ======  =====  ========================================================

History registers
~~~~~~~~~~~~~~~~~

=======  =============  ======  =====  ======================================================
Address  Name           Access  Reset  Fields
=======  =============  ======  =====  ======================================================
0x0200   HIST_CTRL      RW      0      [0] enable, [1] mode (0 stream, 1 capture),
                                       [15:8] freeze trigger mask
0x0204   HIST_POST      RW      0      [10:0] events recorded after the triggering event
0x0208   HIST_STATUS    RO      0      [0] frozen, [1] drain busy, [26:16] pairs held
0x020C   HIST_OVERFLOW  RO      0      pairs that the drain skipped in stream mode
0x0210   HIST_RESTART   WO             any write empties the history and restarts it
=======  =============  ======  =====  ======================================================

Lane registers
~~~~~~~~~~~~~~

Lane *L* (0 to 7) has its registers at 0x1000 + 0x100 × *L*. Qualifier *q*
(0 to 7) has four registers at 0x40 + 0x10 × *q*.

===============  ===============  ======  ==========  ==============================================
Offset           Name             Access  Reset       Fields
===============  ===============  ======  ==========  ==============================================
0x00             LANE_CTRL        RW      0           [0] enable
0x04             LANE_STATUS      RO                  [0] enabled in lclk, [1] config_ready,
                                                      [2] lclk active, [3] lane reset active
0x08             CAPTURE_MASK_LO  RW      0xFFFFFFFF  bits 31:0 of the capture mask
0x0C             CAPTURE_MASK_HI  RW      0xFFFFFFFF  bits 63:32
0x10             FILTER_MASK      RW      0           [7:0] qualifiers that pass, 0 for no filter
0x14             COMPENSATION     RW      0           [7:0] core cycles added to each stamp
0x18             HB_DELAY         RW      64          [7:0] core cycles behind now for the bound
0x20             EVENT_COUNT      RO      0           CHANGE events sent, late ones included
0x24             DROP_COUNT       RO      0           sum of the lost counts of DROP events sent
0x28             LATE_COUNT       RO      0           late events sent, of every type
0x40 + 0x10 q    QUAL_MASK_LO     RW      0           bits 31:0 of the mask of qualifier q
0x44 + 0x10 q    QUAL_MASK_HI     RW      0           bits 63:32
0x48 + 0x10 q    QUAL_MATCH_LO    RW      0           bits 31:0 of the match value of qualifier q
0x4C + 0x10 q    QUAL_MATCH_HI    RW      0           bits 63:32
===============  ===============  ======  ==========  ==============================================

LANE_STATUS bits have these meanings:

* enabled in lclk is 1 while the enable, synchronized into lclk\ *L*, is 1.
  After you clear LANE_CTRL.enable, it reads 0 once the disable has reached
  lclk\ *L* and no write or DROP event of the lane is pending there.
* config_ready is 0 from a core reset until the lane's lclk side has
  acknowledged the clear request of that reset and reads as disabled in
  lclk. It is 1 otherwise. While it is 0, the enable does not reach lclk,
  whatever LANE_CTRL.enable holds. Once it is 1, the enable towards lclk
  follows LANE_CTRL.enable one core cycle later. It has no effect on
  register access.
* lclk active is 1 while the core side has seen an lclk\ *L* edge outside a
  lane reset within the last 256 core cycles.
* lane reset active is 1 while clk_core sees lrst\ *L*\ _n low, and after
  that until the lclk side has left its reset and acknowledged the clear
  request that the reset raised.

Bits 0, 2 and 3 reach clk_core through two-stage synchronizers. Enabled in
lclk reads 1 within four lclk edges and four core cycles after a write that
sets LANE_CTRL.enable takes effect with config_ready at 1. It reads 0 within
six lclk edges and four core cycles after the disable, or later while a DROP
event of the lane waits to be written. Lane reset active reads 0 within 8
lclk cycles plus 6 core cycles after lrst\ *L*\ _n rises while lclk\ *L*
runs. lclk active reads 1 within four core cycles of a counted edge and 0
from 258 to 260 core cycles after the last one. Until config_ready is 1 after
a core reset, enabled in lclk can read either value, and so can lane reset
active while lrst\ *L*\ _n is high. After power-up, both bits can still show
their start-up values for up to two lclk edges and three core cycles after
config_ready first reads 1.


Event format
------------

=======  ===================================================================
Bits     Field
=======  ===================================================================
127:80   timestamp in core cycles
79:16    CHANGE: the condition bus value after the change.
         SYNC: {32'b0, SYNC_ID}.
         DROP: {first loss time [47:0], lost count [15:0]}
15:13    lane
12:5     qualifier hits (CHANGE only, 0 otherwise)
4:3      type: 0 CHANGE, 1 SYNC, 2 DROP (3 is never sent)
2        late
1        valid, 1 for every event
0        0
=======  ===================================================================

The lost count of a DROP event saturates at 65535. Its first loss time is the
stamp that the first lost change would have carried, compensated like a
timestamp. The empty slot of a history half pair is 128 bits of 0, so its
valid bit is 0.


Lanes
-----

Change events
~~~~~~~~~~~~~

At every lclk\ *L* edge the lane registers cond\ *L*. Call the new value
*c* and the previous one *p*. The lane forms a CHANGE event when all of these
hold:

* ((*c* ^ *p*) & capture mask) ≠ 0,
* FILTER_MASK is 0, or at least one qualifier that FILTER_MASK selects hits,
* the lane is enabled in lclk, and
* the lane is not in reset and not in the three lclk cycles after its reset.

Qualifier *q* hits when ((*c* ^ match\ :sub:`q`) & mask\ :sub:`q`) = 0, and
bit 5 + *q* of the event holds that hit. The condition vector is the whole of
*c*, not masked. The previous value *p* follows the bus at every edge,
including while the lane is disabled or in reset, so enabling a lane or
releasing its reset never turns the bus value it finds into an event.

Stamps
~~~~~~

The stamp of a change is the timebase value that the lane's third
synchronizer stage holds at the lclk edge that decides the FIFO write, plus
COMPENSATION. That edge is the second lclk edge after the edge that registers
the new value. With *T* the lclk period in core cycles (the lclk period
divided by the clk_core period) and *n* the value of now at the
last clk_core edge at or before the registering edge, the uncompensated stamp
lies in [*n* − *T* − 3, *n* − *T* + 1]. Within one lane, stamps never
decrease.

A lane sends an event no sooner than the merge allows, but the event reaches
the lane's link buffer no later than ⌈3\ *T*\ ⌉ + 8 core cycles after the
registering edge. Until the core side sees it, a lane with nothing to send
advertises the bound now − 5 − HB_DELAY, as given under Merged stream and the
lane link. No event is late when

  COMPENSATION + HB_DELAY ≥ ⌈4\ *T*\ ⌉.

Set COMPENSATION to ⌈\ *T*\ ⌉ + 1 so that a stamp lies within 2 core cycles
of the registering edge, and HB_DELAY to ⌈3\ *T*\ ⌉. The settings follow *T*,
so the same lclk needs larger values in the 1.2 GHz grade. Examples:

==========  ==================  ======  ============  ========
lclk,       lclk, 1.2 GHz       *T*     COMPENSATION  HB_DELAY
1.0 GHz     grade
==========  ==================  ======  ============  ========
800 MHz     960 MHz             1.25    3             4
500 MHz     600 MHz             2.0     3             6
400 MHz     480 MHz             2.5     4             8
200 MHz     240 MHz             5       6             15
100 MHz     120 MHz             10      11            30
50 MHz      60 MHz              20      21            60
12.5 MHz    15 MHz              80      81            240
==========  ==================  ======  ============  ========

The reset value of HB_DELAY (64) suits any *T* up to about 21.6 core cycles
(46 MHz, or 55 MHz in the 1.2 GHz grade) once COMPENSATION is set, but it
holds every other lane back by 69 cycles. Set it for the lane's own clock.

Overload and DROP events
~~~~~~~~~~~~~~~~~~~~~~~~

A change that meets a full FIFO is lost. The lane records the stamp of the
first loss and counts the losses. Once a loss has occurred, every change is
lost until half of the FIFO entries are free. Then the lane writes one DROP
event, stamped like a change at that lclk edge, which carries the first loss
time and the count. A change at the same lclk edge as the DROP write is also
lost and is included in the count of that DROP event. Writing resumes with the
next change. Under sustained overload the lane writes at least
FIFO_DEPTH/2 − 1 changes between two DROP events, and change events keep
reaching the merge.

Counters and late events
~~~~~~~~~~~~~~~~~~~~~~~~

EVENT_COUNT, DROP_COUNT and LATE_COUNT count events as the lane sends them to
the merge. Every change that the lane forms is either sent as a CHANGE event
or counted in the lost count of a DROP event, except for the cases of lane and
core reset given below and losses beyond the saturation of one DROP event.

An event whose timestamp would be before the last bound that the lane
advertised is sent with that bound as its timestamp and with the late bit set.
LATE_COUNT counts these events. A late event still counts in EVENT_COUNT when
it is a CHANGE.

Lane configuration
~~~~~~~~~~~~~~~~~~

The capture mask, qualifier masks and match values, and FILTER_MASK are used
by the lane's lclk side. Change them only while LANE_CTRL.enable is 0 and
LANE_STATUS reads enabled in lclk 0. After a core reset you can change them
from the first access until you set LANE_CTRL.enable, whatever LANE_STATUS
shows, as given under Core reset alone. COMPENSATION and HB_DELAY are used on
the core side only and can be changed at any time. The bound never moves
back, so a smaller value can make the next events late and a larger one holds
the bound until now − 5 − HB_DELAY catches up.

If you change lclk-side configuration while the lane is enabled, that lane's
events are undefined until the lane has been disabled and enabled again.
Events may be formed or missed for any change, and their hits may mix old and
new values. These properties still hold:

* every event sent by the lane is well formed, with the right lane number,
  type CHANGE and valid 1,
* the lane keeps the link and bound rules, and the merged stream stays in
  order,
* the FIFO pointers stay legal, so no entry is sent twice and none is sent
  stale,
* counters count what is sent, and
* other lanes, the triggers and the history see no effect other than the
  events that this lane sends.

Disabling a lane does not flush it. Events formed before the disable reaches
lclk\ *L* are sent. When you enable a lane, every qualifying change registered
from the sixth lclk\ *L* edge after the acknowledge forms an event.


Merged stream and the lane link
-------------------------------

Each lane passes its events to the merge on a link with a bound beside it.

* Link rule. An event is transferred when link_valid and link_ready are both
  high at a clk_core edge. link_ready is a register at the receiver, and the
  lane can always present an event in a cycle in which ready was shown.
* Bound rule. link_bound is valid in every cycle from the first cycle after
  the core reset. Every event that the lane transfers at or after a cycle in
  which it shows bound *b* has a timestamp that is not before *b*. While
  link_valid is high, link_bound is not after link_event's timestamp. The
  bound never moves back.

In these figures, now is the timebase in the same clk_core cycle. While an
event or a recorded marker is held anywhere in the lane (its FIFO as the core
side sees it, its core-side pipeline or its link buffer), the lane's bound is
not after the oldest such event's timestamp. When the lane holds nothing, its
bound is:

* now − 4 while the lane is disabled (its enable has not been passed to lclk,
  because LANE_CTRL.enable or config_ready is 0, and LANE_STATUS reads it
  disabled in lclk), while its clock is seen stopped, or while it is
  in lane reset, from the cycle in which clk_core sees lrst\ *L*\ _n low
  until the lclk side reports the end of its reset, and
* now − 5 − HB_DELAY otherwise.

An idle lane therefore holds nobody back. The lclk side reports the end of a
lane reset before the lane can register its first change, so no event after
a reset is late.

The merged stream leaves the merge root at one event per cycle at most, and
MERGE_COUNT counts the events that leave it. These rules hold for it:

* Order. Events leave in the total order given above.
* Throughput. With events waiting in every lane, an event leaves in every
  core cycle (at least 0.999 events per cycle over 10,000 cycles).
* Progress. Take the first cycle in which every lane below *L* shows a bound
  after *t* and every lane above *L* a bound at or after *t*. An event from
  lane *L* with timestamp *t* that the lane has sent leaves the root no later
  than 5 + *k* core cycles after that cycle, where *k* is the number of
  events that leave the root in between.
* Depth. Beside one lane that changes on every edge of an 800 MHz clock, no
  change is lost while every other enabled lane runs at 500 MHz or faster with
  the settings above, and the other lanes together form at most 7 + τ/10
  events of any type in every τ consecutive core cycles, counting each change
  at the lclk edge that registers it and the SYNC events of a marker at the
  SYNC_ID write. Their average is then at most 0.1 events per cycle, and
  after a burst of 7, such as one change on each of seven lanes at once or
  the SYNC events of one marker, the next burst of 7 may follow only 70
  cycles later. Beyond this rule the fast lane can lose changes, and every
  loss is counted in its DROP events and DROP_COUNT. A lane at 50 MHz with
  HB_DELAY 60 beside it also makes the fast lane lose changes.

The rules above are what you verify. The latencies of this design lie within
them, and are given here for reference. *n* is the cycle in which an event is
in the root output register.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Latency
   * - lane link transfer to the root output register, when the bounds allow
     - 5 core cycles
   * - root output register to the trig pulse
     - 4 core cycles (cycle *n* + 4)
   * - root output register to the history packer
     - 3 core cycles
   * - root output register to acceptance of a full pair on the trace port,
       in stream mode with the drain idle and trace_tready high
     - the clk_qtr edge that ends cycle *n* + 14 to *n* + 17
   * - the same for a lone event, written as a half pair
     - by the end of cycle *n* + 33
   * - cfg_req taken at clk_qtr edge *k* to cfg_ack
     - the clk_qtr cycle that starts at edge *k* + 2, for every address
   * - reg_sel to reg_ack at a lane
     - 2 core cycles


Triggers
--------

The coincidence unit keeps, for each trigger *t* and lane *L*, the time of
the newest non-late CHANGE event from lane *L* that hit at least one
qualifier of the trigger's qual_mask. This is the newest of the lane's hit
times over those qualifiers, so a lane that hit once and then changed without
a hit still counts. SYNC, DROP and late events update nothing and fire
nothing.

Each non-late CHANGE event *e* that leaves the root is tested against every
trigger *t*, after *e* itself has updated the times. Lane *L* counts for
trigger *t* when bit *L* of lane_mask is set and its time *h* for the trigger
meets 0 ≤ *e*.timestamp − *h* ≤ window, taken without wrap.
trig[t] is high for one core cycle when min_lanes is not 0 and at least
min_lanes lanes count. A min_lanes larger than the number of lanes in
lane_mask never fires, nor does an empty qual_mask.

The unit keeps the low 10 bits of each time and counts epochs of 256 core
cycles in bits 9:8. Every event that leaves the root, of any type, expires
the stored times: a time whose epoch is two or three behind the event's,
modulo 4, is dropped, and every time is dropped when the event comes 256 or
more cycles after the event before it. A hit therefore never counts once it
is 256 or more cycles older than the event under test, however long the
block runs and however few events pass, and 255, the largest window value,
is the longest usable window. Apart from this expiry, stored times change
only on a hit, a TRIG_CTRL write and a core reset.

A TRIG_CTRL or TRIG_WINDOW write takes effect at one clk_core edge within
the access. Every event that is in the root output register in the cycle
that ends at that edge, or earlier, is judged entirely on the old lane_mask,
qual_mask, min_lanes and window. Every later event, from the one that next
enters the stage after the root output register, is judged entirely on the
new values. A TRIG_CTRL write also clears the trigger's stored times at the
next edge, which is the edge at which the last event judged on the old
setting stores its hit. The clear wins, so the first event judged on the new
setting finds no stored time, and only hits of events judged on the new
setting, its own included, count for it. Which event is the first one judged
on the new setting depends on where the write falls in the access.

If *e* is in the root output register in cycle *n*, its pulse is on trig[t]
in cycle *n* + *L*\ :sub:`trig`. *L*\ :sub:`trig` is the same for every event
and trigger and is at most 6 core cycles (exactly 4 in this design). Seen from
the ports, a pulse comes no later than max(*H*, ⌈3\ *T*\ ⌉) + 24 core cycles
after the lclk edge that registered the change. *T* is the period of the
changing lane's clock in core cycles, whose COMPENSATION has the recommended value, and *H*
is the largest HB_DELAY of the other enabled lanes whose clocks run, or 0 if
there is none. This holds while no lane holds an event with an earlier
timestamp and nothing else waits in the merge. Two events in successive
cycles that both fire give trig[t] high for two cycles, and TRIG_COUNT counts
both. A one-cycle pulse in one lane and a hit in another within the window
fire, because a later change without a hit does not replace the lane's hit
time.


SYNC markers
------------

A SYNC_ID write gives the host a common point between its own time and the
block's timebase, as in the host time-sync markers of the reference thesis on
CPU–FPGA tracing (sections 3.2.3 and 4.5). You write an identifier at host
time *t1*. The block records now in SYNC_TIME, restarts SYNC_ELAPSED and sends
a marker to every lane. You then read SYNC_ELAPSED at host time *t4*, which
gives you the round trip on both sides.

A SYNC_ID write is accepted when SYNC_STATUS[7:0] is 0. Each bit of
SYNC_STATUS[7:0] is 1 from an accepted write until lane *L* has placed its
SYNC event in its link buffer, which can be a few cycles before the event
leaves the lane. A write while any bit is 1 is acknowledged and ignored, and
SYNC_LOST increments. SYNC_ID, SYNC_TIME and the pending bits keep the earlier
marker.

For every accepted write, each lane sends exactly one SYNC event carrying the
identifier, whatever its state.

* A running, enabled lane records the marker at the lclk edge at which its
  synchronized marker toggle changes, together with its FIFO write position.
  The marker needs no FIFO entry, so a full FIFO or a loss never removes it.
  The SYNC event is stamped like a change written at that edge, and a change
  written at the same edge goes first. Its stamp less COMPENSATION lies in
  [SYNC_TIME − 4, SYNC_TIME + 2\ *T* + 3].
* A lane that is disabled, in lane reset or seen stopped, or whose lclk side
  was itself in reset when the toggle arrived, sends the SYNC event from its
  core side once it holds nothing else. The event takes as its stamp the
  bound that the lane advertises in that cycle, without compensation, and is
  never late. For a disabled, stopped or resetting lane this is now − 4.
* A lane whose clock stops after it has recorded the marker, before the
  write that precedes the marker's position, sends the SYNC event with its
  bound once it is seen stopped and its FIFO is empty.

The marker toggle reaches every lane through synchronizers of the same length
as the timebase's, so that every lane sees it with the same lag, following
the reference thesis (section 5.3.4).


History and trace stream
------------------------

While HIST_CTRL.enable is 1 and the history is not frozen, every event that
leaves the root is recorded, of every type. Events are packed into pairs in
merged order, and the ring holds 1,024 pairs. A lone event is written as a
half pair, with an empty second slot, when no other event leaves the root in
the 16 core cycles after it, or when a capture freezes. If another event
follows and the drain has not yet read the half pair, the same pair is written
again as a full pair. Otherwise the next event starts a new pair. A half pair
that is rewritten is never sent in its half form.

Beats
~~~~~

Each beat carries one pair. trace_tdata[127:0] is the older event and
trace_tdata[255:128] the newer one, or 0 for the empty slot of a half pair.
The stream follows AXI4-Stream. trace_tvalid stays high until trace_tready is
high at a clk_qtr edge, and trace_tdata and trace_tlast do not change while
trace_tvalid is high and trace_tready low. With trace_tready high, the drain
sends one beat in every clk_qtr cycle, which is 2 events per clk_qtr cycle
(at least 1.998 events per cycle in a sustained run).

Stream mode
~~~~~~~~~~~

In stream mode (HIST_CTRL.mode 0) the drain sends every pair after it has
been written, oldest first, and trace_tlast is 0. The root can deliver one
event per core cycle, which is twice what the trace can carry, so a long burst
overtakes the drain. The ring keeps at most 1,023 pairs that the drain has
not read. A write that would leave more makes the drain skip the oldest, and
HIST_OVERFLOW increases by one for every pair skipped. Every recorded event
is therefore either sent or in a pair that HIST_OVERFLOW counts. A pair
already read into the drain's buffer is sent.

Capture mode
~~~~~~~~~~~~

In capture mode (HIST_CTRL.mode 1) events are recorded into the ring and
nothing is sent. A selected trigger is one whose bit is set in the freeze
trigger mask. The triggering event is the event whose departure caused the
first pulse of a selected trigger. Only the pulse of a recorded event counts,
so a selected trigger that pulses while HIST_CTRL.enable is 0 freezes nothing.
With HIST_POST = *P*, the last event recorded is the *P*-th event after the
triggering event in merged order, counting every type. With *P* = 0 the
triggering event is the last one. The history then freezes
(HIST_STATUS.frozen) and the drain sends every pair in the ring, oldest
first. trace_tlast is 1 on the last beat of the capture. The ring holds the
newest 1,024 pairs, which is the newest 2,048 events, or 2,047 when an odd
number of events has wrapped it. A capture mode with a freeze trigger mask of
0 records and never sends.

Change HIST_CTRL.mode and the freeze trigger mask only while HIST_CTRL.enable
is 0, then write HIST_RESTART. HIST_RESTART empties the ring and the pair
packer and clears frozen. HIST_OVERFLOW keeps its count. Recording starts
again with the current HIST_CTRL.

HIST_STATUS pairs held is the number of pairs written and not yet accepted on
the trace port, and drain busy is 1 while it is not 0. The count reaches 1,024
in capture mode and 1,026 in stream mode, where the drain's buffer and the
beat on the port hold three pairs beside 1,023 in the ring.


Resets
------

======================  ========================================================
Reset                   Resets
======================  ========================================================
core_rst_n              the timebase, merge, coincidence unit, history, drain,
                        register bridge, dividers, every lane's core side and
                        FIFO read side, and through a handshake every lane's
                        lclk side
lrst\ *L*\ _n           lane *L*'s capture, qualifiers, event former and FIFO
                        write side, and its pending loss count
======================  ========================================================

Both reset ports are active low and may be asserted at any time. core_rst_n
must stay low for at least 4 clk_core cycles and lrst\ *L*\ _n for at least 2
clk_core cycles. Neither needs lclk\ *L* to run.

While any logic is in reset, the port in front of it accepts no transfer:

* while the core reset is asserted, no register request is taken, and
  cfg_ack, trace_tvalid and trig are 0 from the third clk_core edge after
  core_rst_n falls until the reset ends,
* while lane *L*'s lclk side is in reset, changes on cond\ *L* form no event,
* while the lane's core side is in core reset, link_valid and link_ready are
  0.

No reset ever creates an event, and none creates a SYNC event.

Core reset alone
~~~~~~~~~~~~~~~~

Every register of the map takes its reset value, the history is empty, and
all events held in the merge, the lanes' FIFOs and their core sides are
discarded. Markers not yet sent are discarded. The lane registers take their
reset values at once and, like every other register, take writes and return
them from the first access after the reset. The core side holds a clear
request to the lclk side until it is acknowledged, and the read side follows
the write pointer until then, so the FIFO reads empty and no entry from
before the reset is ever sent. Until the lclk side takes the request, it can
still form entries from the values that it reads, the reset values and your
writes included, and these are discarded in the same way.
LANE_STATUS.config_ready is 0 until the lclk side has taken the request and
reads disabled, and LANE_CTRL.enable reaches lclk\ *L* only after that. The
lane's first event is therefore formed under the register values that stand
when the enable arrives. If lclk\ *L* is stopped, this completes when it runs
again, and config_ready stays 0 until then.

Lane reset alone
~~~~~~~~~~~~~~~~

The lane's configuration and counters are kept, and so is its enable. Events
already read by the core side are sent. Entries still in the FIFO when
clk_core sees the reset are discarded, and so is a loss count not yet
reported in a DROP event. Of the events that the lane formed before the reset,
the merged stream therefore carries an unbroken prefix in lane order. The
discarded ones are not counted. The core side latches the reset and clears
the write side by the same held request as a core reset, so a lane reset is
never lost, even when lclk\ *L* is stopped or the pulse is shorter than an
lclk period. While the lane is in reset, its core side advertises the bound
now − 4 of an idle lane and sends SYNC events itself. The rest of the block
runs on.

The first cycles after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After core_rst_n rises:

* now is 0 in the first cycle after the internal reset ends and counts from
  there,
* the register port takes a request at the first clk_qtr edge after the
  internal reset ends, and a request that was held through the reset is
  served then, with the registers at their reset values,
* LANE_STATUS.config_ready of a lane whose clock runs and whose lane reset is
  not asserted is 1 no later than 8 lclk\ *L* cycles plus 8 core cycles after
  core_rst_n rises. You can configure and enable the lane before that, and
  its enable reaches lclk\ *L* once config_ready is 1,
* qtr_phase shows the clk_qtr phase from the first cycle, and trace_tvalid
  stays 0 until there is a pair to send.

After lrst\ *L*\ _n rises, number the lclk\ *L* edges from 1 at the first
rising edge after the rise:

* values registered at edges 1 to 5 form no event, because they are taken as
  the new reference,
* a qualifying change registered at edges 6 to 12 may or may not form an
  event,
* every qualifying change registered from edge 13 on forms an event,
* the lane's registers can be accessed in every cycle, before and after.

A lane reset that ends while the core reset is asserted is taken over by the
core reset. The lane's first events then follow config_ready and the enable,
and the edge rules after lrst\ *L*\ _n rises do not apply.

Around the falling edge of lrst\ *L*\ _n, changes registered at the first two
lclk\ *L* edges may or may not form events. None is formed after that until
the release.

An access interrupted by a core reset is not acknowledged. If you keep
cfg_req high, the access is carried out after the reset, against the reset
values.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register write and lane traffic
     - Order free. A read of a counter gives its value in one cycle of the access.
   * - Trigger register write and events leaving the root
     - Order free. Each event sees either the old or the new setting as a whole.
   * - History register write, HIST_RESTART included, and events leaving the root
     - The history takes the write at its packer, three cycles after the root output register, so an event that is in the root output register from the cycle ending at the edge that took the request on can see the new setting. Each event sees either the old or the new setting as a whole, and an event on the old side of a HIST_RESTART is emptied with the old contents.
   * - TRIG_CTRL write and hits already recorded
     - The trigger's times are cleared. Only hits of events judged on the new setting count for it.
   * - TRIG_CTRL write and the hit of the last event judged on the old setting
     - The clear wins, as given under Triggers.
   * - Lane configuration write while the lane is enabled
     - Undefined events for that lane only, with the guarantees given under Lane configuration.
   * - Lane configuration write while config_ready is 0
     - Taken and read back at once. The lane uses it once its enable reaches lclk, after config_ready rises.
   * - SYNC_ID write while a marker is pending
     - Ignored, SYNC_LOST increments.
   * - SYNC_ID write against a full FIFO
     - The SYNC event is kept and placed at the write position of the edge that saw the marker.
   * - Marker and change at the same lclk edge
     - Both kept with the same stamp, the change first.
   * - Two SYNC_ID writes in quick succession
     - The second is ignored unless every lane has sent the first marker's SYNC event.
   * - Drain read and history write on one bank
     - The write goes first and the read follows in the next clk_half cycle. A pair is never read half written.
   * - Half pair rewrite and drain read
     - If the drain read the half pair on an earlier clk_half edge, the next event starts a new pair. Otherwise the full pair is written and then read.
   * - Capture freeze and a pair in flight
     - The capture ends exactly at its last event. A write in progress completes, a lone last event is written as a half pair, and nothing after it is recorded.
   * - trace_tready low for a long time
     - Capture mode waits and loses nothing. Stream mode counts skipped pairs in HIST_OVERFLOW.
   * - HIST_RESTART while the drain is busy
     - A beat already valid on the port stays until it is accepted. After the acknowledge no other beat of the old contents is sent, and a cut capture has no trace_tlast.
   * - Core reset during a register access
     - Not acknowledged. A request still held is served after the reset.
   * - Core reset while a beat is valid
     - trace_tvalid falls. The beat is lost.
   * - Lane reset while its marker is pending
     - Exactly one SYNC event is still sent.
   * - Clock stop with a change in an lclk pipeline stage
     - The event is sent after the clock restarts, once. It may be late, in which case no trigger uses it.
   * - Clock stop after a marker is recorded and before the write that precedes its position
     - The SYNC event is sent with the lane's bound once the lane is seen stopped and its FIFO is empty.


Lane partition ports
--------------------

``tea_lane`` is placed eight times as u_lane0 to u_lane7. FIFO_DEPTH is its
own parameter default (14) and is never overridden. Each instance receives its
number on lane_id. Budgets are those of the lane's own constraints. The Gray
timebase and the marker toggle cross into lclk and carry a maximum delay
instead of a budget.

============  =====  ===  =========  =====  ==============================================
Port          Width  Dir  Clock      Edge   Budget and rule
============  =====  ===  =========  =====  ==============================================
lclk          1      in              north  period 1.25 ns or longer
lrst_n        1      in   async      north  raw lane reset
cond          64     in   lclk       north  input 620 ps (560 ps at the top port and 60
                                            ps for the top's port buffer and wire)
clk_core      1      in              south
core_rst_n    1      in   clk_core   south  input 450 ps, already synchronized
lane_id       3      in   static     south  tied to the lane number
tb_gray       48     in   clk_core   south  Gray of now, max delay 400 ps to the first
                                            synchronizer stage
reg_sel       1      in   clk_core   south  input 450 ps, one-cycle pulse
reg_we        1      in   clk_core   south  input 450 ps
reg_addr      8      in   clk_core   south  input 450 ps, byte offset in the lane window
reg_wdata     32     in   clk_core   south  input 450 ps
reg_ack       1      out  clk_core   south  output 450 ps, exactly 2 cycles after reg_sel,
                                            ignored writes included
reg_rdata     32     out  clk_core   south  output 450 ps, 0 while reg_ack is 0
sync_toggle   1      in   clk_core   south  input 450 ps, max delay 400 ps into lclk,
                                            flips once per accepted marker
sync_id       32     in   clk_core   south  input 450 ps, stable from the flip on
sync_pending  1      out  clk_core   south  output 450 ps, rises one cycle after the
                                            flip, falls in the cycle after the SYNC
                                            event enters the link buffer
link_valid    1      out  clk_core   south  output 450 ps, register
link_event    128    out  clk_core   south  output 450 ps, register
link_ready    1      in   clk_core   south  input 450 ps, register at the receiver
link_bound    48     out  clk_core   south  output 450 ps, register
test_mode     1      in   static     south
scan_en       1      in   static     south
scan_in       2      in   shift      south  chain 0 on lclk, chain 1 on clk_core
scan_out      2      out  shift      south
============  =====  ===  =========  =====  ==============================================

The top drives each lane's reg_sel for one cycle per access to its window and
ORs the lanes' reg_rdata. A lane answers every access, including one to an
unmapped offset.
