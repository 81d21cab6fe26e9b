Top runs 27 and 28 and lane runs 17 and 18: release 1.3
=======================================================

``make signoff`` ran once from a fresh clone of commit 1f5e7e7 with an empty
``build/``. It built the lane, the top's base and the top's ECO at the
1.2 GHz grade, and signed off five configurations with ``--record``: the lane
at 1.0 GHz (lane run 17) and at the grade (lane run 18), the top's base at
1.0 GHz and at the grade (top run 27), and the ECO at the grade (top run 28).
``make release`` then ran on the four configurations of the lane and the base
in the same checkout (``RELEASE_LEVELS`` without the ECO, whose sign-off had
failed).

An earlier start, from e3d3275, was stopped after its lane sign-offs: the
top's exception check at the grade had found no path under the Gray
timebase's bound (top run 25's record), which 1f5e7e7 mends. Its lane
sign-offs had passed every check but mutants and gate-level runs, which were
still running.

Verdicts
--------

::

   SIGNOFF PASS tea_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tea_lane_1g2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knot_tea: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS knot_tea_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL knot_tea_eco (not signed off): 27 passed; failed: gatesim, equiv, rtl; not applicable: antenna, rebuilt, faults, record

``make release`` on the four::

   SIGNOFF PASS tea_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tea_lane_1g2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS knot_tea: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS knot_tea_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ==================  ==================  ==================  ==================
figure                 lane, 1.0 GHz       lane, 1.2 GHz       top, 1.0 GHz        top, 1.2 GHz
=====================  ==================  ==================  ==================  ==================
setup, SS, func        +119.0 ps           +28.4 ps            +169.4 ps           +78.6 ps
setup, SS, shift       +137.8 ps           +137.8 ps           +220.3 ps           +220.3 ps
hold, FF               +16.4 ps            +16.4 ps            +17.6 ps            +17.6 ps
power, TT, workload    3.159 mW            3.790 mW            83.69 mW            100.07 mW
IR drop, worst rail    0.084%              0.100%              0.328%              0.393%
clock skew             35.6 ps             35.6 ps             34.4 ps             34.4 ps
mutants, all/control   28 of 30, 20 of 20  28 of 30, 20 of 20  27 of 30, 19 of 20  27 of 30, 19 of 20
coverage, lines        100%                100%                99.9%               99.9%
=====================  ==================  ==================  ==================  ==================

The top's power includes the eight lanes at the same grade and the SRAMs'
estimate (3.5 mW each at 1.0 GHz, 4.2 mW at the grade). The layout is the
same in both columns of each level, so the shift mode and hold figures agree.

The project's reports and checks on the base top, from the same run:

=========================================  =====================================  =====================================
report or check                            with the 1.0 GHz sign-offs             with the grade's sign-offs
=========================================  =====================================  =====================================
flat timing, func and shift                PASS, worst setup +25.8 ps (the        FAIL, -65.9 ps on the Gray bound
                                           into lane 0 (see below)
                                           lane's timebase bound), hold +16.4 ps
clock trees, lane and flat                 PASS, skew 15.1 ps in a lane, 41.2 ps  PASS, the same trees against 66.7,
                                           83.3 and 500 ps
                                           across, insertion 385.8 ps clk_core
port registers, lane and flat              PASS                                   PASS
arrival spread at the crossings            PASS, 27.2 ps worst                    PASS, 27.2 ps against 83.3 ps
Gray spread at each lane's first stage     442.0 ps at most, against 1.0 ns       442.0 ps, against 833.3 ps
synchronizer resolution per stage          77% least, against 60%                 73% least, against 60%
static IR drop over the levels             PASS, 0.399% worst rail                PASS, 0.462% (see below)
SLVT share                                 PASS, 2.0% lane, 10.2% top, 4.3% all   the same layout
lane utilization and channels              PASS, 61.2%, 9.984 um                  the same layout
four-state reset check, RTL                RESET-X PASS
four-state reset check, netlists           fails, 32 and 33 of 431 reads unknown
                                           (listed miss)
reset from random power-up, 8 seeds        RESET-RANDOM PASS
scan shift through every chain             2 lane chains and 19 top chains pass
base testbench on the ECO's netlist        ECO-BENCH FAIL: its pattern still named
                                           1.2's IDs; see below
hand-off views and their agreement         VIEWS PASS at both levels, and each
                                           view fault failed as it must
=========================================  =====================================  =====================================

The static IR drop report at the grade in this run took the lane's 1.0 GHz
sign-off, because its lane folder was fixed to ``tea_lane`` (mended in
2bf30ec). Summed from the grade's two sign-offs, the worst rail is
0.100% + 0.393% = 0.493%, within the 2% limit.

The flat timing report at the grade failed on the bound of the Gray
timebase into lanes 0, 1, 6 and 7, worst -65.9 ps. Since 1f5e7e7 the top's
bound starts at its source registers, which makes it more specific in flat
timing than the lane's bound from its port, so the report held the whole path
from the centre register to the lane's first stage to the top's 458.3 ps
share instead of the sum of both shares, 791.7 ps. Each level's sign-off holds
its own share. The report now starts the lane's bound at the same registers
(ebe0177), and run on this release's files it passed, with the worst setup
+28.1 ps (clk_core, lane 2's time_less_delay) and hold +16.4 ps.

Every bad-input case of the checks failed as it must. The base testbench
check on the ECO's netlist looked for the ID reads of release 1.2 (0x4B540002
against 0x4B540001) and so counted none of the five failing reads, which read
0x4B540004 against 0x4B540003, as ID reads. Its pattern was mended in a later
commit, and run from ebe0177 on this release's netlists it passed: the
base testbench failed on the ECO's netlist at the five ID reads alone.

The ECO
-------

See doc/releases.rst, Release 1.3, The ECO. The edit of 1f5e7e7 changed the
held registers, and equivalence compares register by register with the
patched RTL, which changes the sample registers. The ECO passed its frozen
check (0 cells added, removed, resized or moved, 25 nets rerouted and 12 new)
and its timing at the grade (+59.8 ps), and failed equivalence, the RTL check
and two gate-level runs at seed 2.

Not run
-------

The release bars of the ECO, whose sign-off had failed. CI is timed in
doc/releases.rst on the commit that ends this work.
