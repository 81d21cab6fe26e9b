Power run 01: power by group in release 1.0
===========================================

Sign-off's power check at TT on the workload run of the testbench (20,298.5
ns, mode func) writes one row per instance into power/instances.tsv.
scripts/report_power_groups.py sums those rows by group: flip-flops by unit
and by register bank (instance names without bit and array indices), clock
gates, clock tree cells (the tree builder's clkbuf cells) and the rest as
logic. The tables come from the release run of commit de22cdd (lane run 09,
top run 11). At the top, the instance table holds the top's own cells and the
SRAMs' Liberty power. Sign-off adds 3.5 mW for each SRAM from the limits and
7.595 mW for each lane, which makes its 119.0 mW.

Lane
----

=====================  ======  ========  ==============================================
Group                  Cells   mW        Register banks, mW
=====================  ======  ========  ==============================================
clock tree             158     2.132     lclk and clk_core trees, no gates
u_fifo registers       1,754   1.639     entry 1.587 (1,708 flops)
u_registers registers  1,285   1.551     qualifier match 0.619, mask 0.619, capture
                                         mask 0.077, the three counts 0.114
u_reader registers     991     1.202     head 0.154, spare 0.153, stage0_word 0.148,
                                         stage 1 and 2 0.381, sync_value and
                                         marker_time 0.097, held 0.065
u_event_former         386     0.394     timebase synchronizer 0.142, write_word 0.135
u_capture registers    203     0.255     captured, previous and value 0.245
other registers        48      0.061     controls and reset
logic                  34,125  0.361     incl. tap, fill and decap cells at 0
total                  38,950  7.595
=====================  ======  ========  ==============================================

Flip-flops take 5.10 mW and the clock tree 2.13 mW, so 93% of the lane's power
is clock. A clocked flip-flop costs about 0.93 µW whatever its data do. The
FIFO's 1,708 storage bits are clocked at every lclk edge, although an event
writes one of 14 entries, and the 1,024 qualifier bits at every clk_core edge,
although they change only on a register write.

Top
---

=======================  =======  ========  ==============================================
Group                    Cells    mW        Register banks, mW
=======================  =======  ========  ==============================================
eight lanes (sign-off)   8        60.76     7.595 each
SRAMs (sign-off)         8        40.13     12.13 Liberty and 8 x 3.5 from the limits
u_merge registers        4,961    6.110     16 link stages: head_data 2.537, tail_data
                                            2.378, bound 0.954; root 0.183
clock tree               425      4.812
logic                    138,384  2.843     incl. tap, fill and decap cells at 0
u_coincidence registers  1,609    1.964     stored times 0.769, pulse counts 0.312,
                                            settings about 0.27, settings delay 0.233
u_history registers      835      1.133     delay line 0.548, bank_wdata 0.325, slot 0.162
u_drain registers        827      0.460
other registers          761      0.780     globals, bridge, timebase, band, trig
total                             118.99
=======================  =======  ========  ==============================================

The top's own registers take 10.4 mW, its clock tree 4.8 mW and its logic 2.8
mW. Every link stage's second entry (tail_data, 2,016 flops, 2.38 mW) is
clocked at every edge, although it loads only when the stage backs up.

Enable rates
------------

Release 1.0 has no enable signals to count. The rate of each gate's enable on
the workload is the toggle rate of its gated clock against that of its free
clock, read from the activity of the first gated build (power run 02).

The groups were read from the reports of the release run in its build folder.
Glitch power is left out, because the activity comes from a run without cell
delays.
