Top run 14 and lane run 11: release 1.1
=======================================

``make signoff`` ran once from a fresh clone of commit 3bba5b3 with an empty ``build/``, then
``make release`` and ``make report-faults`` in the same checkout, as for release 1.0 (top run 11).
A first such run from 74de55b was stopped after the lane's sign-off had passed its first checks,
because the lane's global route ended with 396 gcell edges over their adjusted capacity (the
platform keeps about a quarter of every layer in reserve, and the gated lane is 14% smaller). The
lane's routing layers now keep 10% (commit 0869b2b), and 3bba5b3 is the release.

What changed since release 1.0
------------------------------

- The lane clocks its FIFO entries, qualifier and capture mask words, counts and four reader banks
  through 106 clock gates, in parts of at most 32 flops (power runs 01 and 02, the design
  specification under Clock gating, review findings G1 to G8). The top keeps its free clock (top
  run 13).
- The lane's cond capture registers hang on an early branch of lclk (lane run 10), about 27 to 40
  ps ahead of the tree's mean at SS, which takes the lane's 161 delay cells off its cond inputs.
- The top's scan chains are stitched again along the built tree, and the SRAM write data registers
  are clocked later (top run 12). Setup is repaired before hold at the tree.
- The lane's scan enable tree is repaired with its ports free, the top puts back port buffers that
  placement removed, and both global routes keep less capacity in reserve.
- The scan shift, four-state and random power-up checks read the final netlists.

Verdicts
--------

::

   SIGNOFF PASS tea_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knot_tea: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make release``, with the release bars, against the figures that the run above recorded::

   SIGNOFF PASS tea_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS knot_tea: 30 passed; not applicable: frozen, antenna, rebuilt, faults


=====================  =========================  ==========================
figure                 lane (run 11)              top (run 14)
=====================  =========================  ==========================
verdict                SIGNOFF PASS, 27 passed    SIGNOFF PASS, 29 passed
setup, SS, func        +48.8 ps                   +103.9 ps
setup, SS, shift       +116.8 ps                  +125.8 ps
hold, FF               +14.2 ps                   +17.4 ps
electrical             pass                       pass
cells, placed          13,979 logic cells         43,054 logic cells
power, TT, workload    3.109 mW                   83.13 mW, lanes included
IR drop, worst rail    0.062%                     0.267%
clock skew             34.4 ps                    38.9 ps
mutants, all/control   28 of 30, 20 of 20         27 of 30, 19 of 20
coverage, lines        100%                       99.9%
die                    53.568 x 85.05 um          738.72 x 105.3 um
=====================  =========================  ==========================

The mutant draw differs from that of release 1.0 because the RTL changed. Lane survivors: 13 (a
synchronizer's stage count) and 16 (the lclk side's write reset held off the clear request). Top
survivors: 10 (the lane's start-up count after a lane reset), 19 and 27 (high timebase bits that the
runs never reach) and control mutant 108 (the global registers' time read never taken). The
testbench is locked for this release, so they stay, and lane 16 and top 108 were not analysed
further.

The project's reports and checks
--------------------------------

=====================================  ===================================================  =======
report or check                        result                                               verdict
=====================================  ===================================================  =======
flat timing, func and shift            worst setup +48.8 ps, hold +17.5 ps at FF            pass
clock trees                            clk_core skew 48.1 ps across, insertion 383.0 ps SS  pass
port registers                         lane and flat, cond capture 26.7 ps ahead at SS      pass
crossing spread                        33.9 ps worst of 9,485 pairs                         pass
lane area and channels                 61.5% routed, 9.984 um                               pass
SLVT share                             2.6% of 154,886 cells                                pass
IR sum                                 VDD 0.329%, VSS 0.317%                               pass
power by group                         lane 3.109 mW, top's own cells 18.1 mW               pass
scan shift, final netlists             2 lane chains, 19 top chains                         pass
four-state reset, RTL                  431 reads                                            pass
four-state reset, final netlists       32 (lane) and 33 (top) of 431 reads unknown          fail
reset from random power-up, netlists   8 seeds, every read as the RTL's                     pass
views                                  check-views at both levels, 5 bad inputs fail        pass
=====================================  ===================================================  =======

Each check that ``make signoff`` also runs on a bad input (four-state reset, random power-up, scan
shift at both levels, views) failed on it as it must. ``make report-faults`` ran afterwards in the
same checkout, and each of the eight reports, the power by group included, failed on its bad input.
``make signoff`` ends with an
error from the two four-state netlist runs, which stay a listed miss (signoff/pending).

Power by group
--------------

The lane falls from 7.595 to 3.109 mW at TT on the workload, by 59%, and the block from 119.0 to
83.13 mW, by 30%. Sign-off counts each lane at its own figure and each SRAM at 3.5 mW beside its
Liberty power, so the macros take 65.00 mW (8 x 3.109 + 40.13).

=====================  ===========  ===========
lane group             1.0, mW      1.1, mW
=====================  ===========  ===========
clock tree             2.132        0.978
u_reader registers     1.202        0.785
u_event_former         0.394        0.394
u_capture registers    0.255        0.258
u_fifo registers       1.639        0.155
u_registers registers  1.551        0.130
clock gates            0            0.044
other registers        0.061        0.061
logic                  0.361        0.304
total                  7.595        3.109
=====================  ===========  ===========

=====================================  ===========  ===========
top group                              1.0, mW      1.1, mW
=====================================  ===========  ===========
eight lanes                            60.76        24.87
SRAMs                                  40.13        40.13
own registers                          10.44        10.39
own clock tree                         4.82         4.97
own logic                              2.84         2.77
total                                  118.99       83.13
=====================================  ===========  ===========

The enable rates on the workload are those of power run 02: FIFO entries 0.98% each, qualifier and
capture mask words 0.22%, event count 10.12%, drop count 1.26%, late count 0.22%, reader stage0_word
and spare 10.94%, and the two marker banks 0, since the workload sends no marker.

Hold buffers by class
---------------------

``make report-hold-buffers REPORT_HOLD_STAGE=final REPORT_HOLD_BEFORE=grt`` on this run's top:

===========================  ======  ======  ==========================================
class                        1.0     1.1     cause in 1.1
===========================  ======  ======  ==========================================
condition bus pins           1,239   1,160   the lane's capture clock against the 0 ps minimum
                                             input delay at the cond ports; the early branch
                                             may lead the mean by 62.5 ps at most
scan links                   1,330   171     links between leaves that the tree walk cannot
                                             avoid, and SDFH clock-to-output close to SI hold
SRAM pins                    810     630     the SRAM's 50 ps input hold against the write data
                                             registers' clock-to-output on the same tree
other                        350     645     bridge and register port paths on clk_qtr (314),
                                             lane link outputs into the merge stages and
                                             history registers (271)
total                        3,729   2,606
===========================  ======  ======  ==========================================

The target of at most 1,200 is not met, and the class of other endpoints is larger than in 1.0.

Overflow and cells
------------------

Global routing ends with 8 gcell edges of the lane and 2 of the top one track over their adjusted
capacity, all with free tracks beside them, and detailed routing has 0 violations at both levels.
In release 1.0 the lane reached 0 and the top 5. Zero is not reached at either level.

Cells as placed are 8 x 13,979 + 43,054 = 154,886 (1.0: 188,253), and at synthesis 8 x 12,040 +
32,011 = 128,331. The design specification gives them by unit under Cell counts and FIFO depth.

Not run
-------

The handed-off views were checked against each other, not signed off on their own. The CI script was
not run whole on an idle machine for this release (README, Using the repository).
