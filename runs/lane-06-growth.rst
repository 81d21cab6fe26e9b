Lane run 06: growth at synthesis between runs 04 and 05
=======================================================

The lane grew from 15,368 cells at synthesis in run 04 (flow 1491c98, RTL
e5e267c) to 17,592 in run 05 (flow 2355425, RTL 12197bf). Both were rebuilt
with make lane-synth in checkouts of the two commits, and each gave its
recorded count exactly. The synthesis script, the synthesis settings of the
lane configuration and the lane constraints are the same at both commits, so
no setting caused the growth and none is to be restored.

About 440 cells come from the RTL. The marker fix of 6f2694d adds 50
registers to the reader (marker_time, marker_direct and marker_reached) and a
48-bit compare modulo 2\ :sup:`48`. A build of the same script that keeps each
unit apart puts 442 cells and 48 µm² on lane_reader (3,923 to 4,365 cells),
and no other unit moves by more than 6 cells.

The other 1,780 cells are a different mapping of the FIFO storage, with the
same function. At 1491c98 the hold multiplexer of each of the 1,708 entry bits
is one OAI22x1, which reads the entry's QN and the write word's QN. At 2355425
it is an AO32x1 behind an inverter on the entry's QN, and the write word gets
121 inverters as well. The RTL of 6f2694d alone, whose only lane change is the
reader, gives the same 17,592 cells, so a change of text in another unit
redrew the FIFO. Area moved only from 2,520.1 to 2,592.3 µm², because the
inverters are small and AO32x1 is smaller than OAI22x1.

The same mapping has moved the count before. The lane of flow d7a9a8d (16,880
cells) has 1,484 entry bits in the inverter form, and those of 684db34
(15,232) and 1491c98 have none. Four other seeds give 15,317 to 15,383 cells at
1491c98, while at 2355425 three give 17,571 to 17,621 and one gives 15,743,
with 5 ps of slack in synthesis's estimate of the layout. The build that keeps
each unit apart uses the inverter form at both commits (17,809 and 18,248
cells). An area goal (17,592), a higher effort (17,265) and four tries
(17,586) keep it at 2355425, and a lower effort gives 15,723. The lane at depth
14 should therefore be planned at the larger count, with about 1,800 cells of
spread.

Cells by unit in the flow's netlists come from scripts/report_cells_by_unit.tcl
on 1_synth.odb of each commit, with columns by name, by cone and in all. Cells
without a unit in their name go to the unit whose registers they feed, so the
FIFO's read multiplexer counts in u_reader::

   Cells by unit in tea_lane (tea_lane.1491c98.1_synth.odb)
     u_fifo                         1754     1920     3674
     u_reader                        941     3656     4597
   Cells by unit in tea_lane (tea_lane.2355425.1_synth.odb)
     u_fifo                         1754     3722     5476
     u_reader                        991     4055     5046
   Logic cells 17592: 4670 by name (26.5%), 12890 by cone, 0 added or remapped by the flow, 32 of no single unit (0.2%)

===============  ========  ========  ========
Unit             1491c98   2355425   Change
===============  ========  ========  ========
u_capture           1,016     1,013        −3
u_event_former      1,028     1,028         0
u_fifo              3,674     5,476    +1,802
u_reader            4,597     5,046      +449
u_registers         4,869     4,840       −29
u_write_control        57        60        +3
u_core_control         82        86        +4
u_lane_reset            7         7         0
other                  38        36        −2
total              15,368    17,592    +2,224
===============  ========  ========  ========

==========================  ========  ========  ========
Class                       1491c98   2355425   Change
==========================  ========  ========  ========
flip-flops                     4,616     4,666       +50
clock gates                        0         0         0
inverters                      2,780     4,676    +1,896
buffers                            2         2         0
AO and OA gates                6,407     6,626      +219
of which OAI22x1               1,898       128    −1,770
of which AO32x1                1,939     3,740    +1,801
AND, OR, NAND and NOR          1,209     1,257       +48
adders, XOR and majority         353       364       +11
tie cells                          1         1         0
area (µm²)                   2,520.1   2,592.3     +72.2
==========================  ========  ========  ========

Neither mapping was placed or routed in this run, and equivalence and
sign-off were not run on the trial netlists. The unit and class counts come
from the flow's own netlists, and the builds with units kept apart served
only to place the RTL growth.
