Top run 11 and lane run 09: release 1.0
=======================================

``make signoff`` ran once from a fresh clone of commit de22cdd with an empty ``build/``. It built
the lane to GDS and its views, ran the lane's sign-off while the top was laid out, then the top's
sign-off, both with ``--record``, the project's reports and checks, and the hand-off views.
``make release`` then ran both sign-offs again with the release bars, in folders of their own.

Since top run 09 the flow repairs the scan enable and test mode nets with their case analysis
lifted (top run 10), and the testbench has sharper late, marker, late-count and clock-stop cases.
The lane's layout came out byte for byte as in lane run 08, and the top gained 6 buffers.

Verdicts
--------

::

   SIGNOFF PASS tea_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knot_tea: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make release``, with the release bars, against the figures that the run above recorded::

   SIGNOFF PASS tea_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS knot_tea: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  =========================  ==========================
figure                 lane (run 09)              top (run 11)
=====================  =========================  ==========================
verdict                SIGNOFF PASS, 27 passed    SIGNOFF PASS, 29 passed
setup, SS              +36.0 ps                   +115.2 ps
hold, FF               +12.7 ps                   +17.0 ps
electrical             pass                       pass
cells, placed          18,053 logic cells         43,829 logic cells
power, TT, workload    7.59 mW                    119.0 mW, lanes included
IR drop, worst rail    0.095%                     0.321%
mutants, all/control   28 of 30, 19 of 20         27 of 30, 20 of 20
coverage, lines        100%                       99.9%
=====================  =========================  ==========================

The mutant draw is the one of top run 09. Top mutants 90, 102 and 103 and lane mutant 29, which
survived it, now fail the testbench. Top 10 and lane 13 act only inside the window after a short
lane reset in which the interface lets a change form an event or not, top 17 and 25 need the
timebase past 2^27 and 2^43 cycles, lane 11 frees FIFO entries one edge sooner, and lane 109 is
hidden by the top's reset order.

The project's reports and checks
--------------------------------

=====================================  ===================================================  =======
report or check                        result                                               verdict
=====================================  ===================================================  =======
flat timing, func and shift            worst hold +17.0 ps at FF, no failing endpoint       pass
clock trees                            clk_core skew 30.7 ps across, insertion 352.7 ps SS  pass
port registers                         lane and flat                                        pass
crossing spread                        24.3 ps worst of 9,485 pairs                         pass
lane area and channels                 62.0% routed, 9.984 um                               pass
SLVT share                             2.6% of 188,253 cells                                pass
IR sum                                 VDD 0.388%, VSS 0.414%                               pass
scan shift                             2 lane chains, 19 top chains                         pass
four-state reset, RTL                  431 reads                                            pass
four-state reset, netlists             32 (lane) and 33 (top) of 431 reads unknown          fail
reset from random power-up, netlists   8 seeds, every read as the RTL's                     pass
views                                  check-views at both levels, 5 bad inputs fail        pass
=====================================  ===================================================  =======

Each check that ``make signoff`` also runs on a bad input (four-state reset, random power-up,
scan shift at both levels, views) failed on it as it must. ``make report-faults`` ran afterwards in the
same checkout, and each of the seven reports failed on its bad input. ``make signoff`` ends with an error,
from the two four-state netlist runs, which stay in as a listed miss (signoff/pending). The lane's
clear handshake is a toggle loop of two registers without reset, and a four-state gate run never
resolves it, where the RTL's branch forms do.

Hold buffers by class
---------------------

``make report-hold-buffers REPORT_HOLD_STAGE=final`` on this run's top gives 1,239 on the
condition bus pins, 1,330 on scan links, 810 on SRAM pins and 350 others, 3,729 in all, as in top
run 09.

Not run
-------

The handed-off views were checked against each other, not signed off on their own. Global routing
of the top still ends with 5 single-track M2 edges over their adjusted capacity after its repair.
