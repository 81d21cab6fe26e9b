# Knot-TEA

Knot-TEA is the cross-domain trigger event aligner of an emulator compute chip.
Eight lanes stamp every change on a 64-bit trigger-condition bus, each on its own
cluster clock, against one 48-bit core timebase. A seven-node merge tree orders
the events at one per core cycle, a coincidence unit drives eight trigger lines,
and a 2,048-event history in eight SRAMs feeds a 256-bit AXI4-Stream trace port.
The block is built in ASAP7 as a 7:1 strip, 749.088 × 106.65 µm: eight
placements of the hardened lane `tea_lane` under the top `knot_tea`. One layout
ships in two speed bins, the requirements' 1.0 GHz core clock and the chip's
1.2 GHz grade, and its ID register reads 0x4B540005.

![Routed top of release 1.4: eight lanes, the south band and the SRAM centre](doc/layout.png)

**Release 1.4, the second base of the 1.2 GHz grade (ID 0x4B540005), gives
SIGNOFF PASS at both levels and both grades** in one `make signoff` from a
clean checkout of commit 3d1cffa (runs/top-29-second-grade-base.rst). It gives
the lane's link buffer a third entry, so that a marker's SYNC events leave a
saturated 800 MHz lane no change short, leaves a waiting overwrite out of
HIST_STATUS pairs held, bounds the shift mode's Gray timebase at the grade's
share, and holds every synchronizer to the resolution rule in the flat timing
report. The ECO of release 1.3 (eco/) is outside the build and CI and runs at
commit 0849691. Open beside it are the project's flat timing report in shift
mode, which fails on hold at each lane's lrst_n synchronizers because it does
not carry the lane's lrst_n hold exception into the flat design (every level's
sign-off, with its own constraints, passes hold), the top's global-route
overflow, and the four-state reset check on the netlists, a listed miss
(doc/releases.rst, Open items).

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.4 | 3d1cffa | three-entry lane link buffer, pairs held without a waiting overwrite, shift-mode Gray bound at the grade's share, ID 0x4B540005 | runs/top-29-second-grade-base.rst |
| 1.3 | 1f5e7e7 | the 1.2 GHz speed grade: both levels built at the grade and signed off at both, read sample register in the bridge, ID 0x4B540003 | runs/top-27-release-1-3.rst |
| 1.2 | 5435414 | spare cells in the base layers of both levels, and the first metal-only ECO of the top (ID 0x4B540002) | runs/top-19-release-1-2.rst |
| 1.1 | 3bba5b3 | clock gates in the lane, the lane's cond capture on an early clock branch, the top's scan chains ordered along the tree | runs/top-14-release-1-1.rst |
| 1.0 | de22cdd | first release | runs/top-11-release.rst |

Each release builds from its own commit with `make signoff` and `make release`.
Release 1.4's commits change the RTL of both levels, so its base builds from
3d1cffa and release 1.3's builds only from 1f5e7e7. `make release` has not been
run on release 1.4.
The comparisons between releases, the ECO's figures and the detail of every
open item are in [doc/releases.rst](doc/releases.rst).

## Results

Every figure below is release 1.4's, from the one run of `make signoff` at commit 3d1cffa
(runs/top-29-second-grade-base.rst): the sign-off command `signoff` on the lane and
the top at both grades with `--record`, then the project's own reports and
checks on the base top, once with the 1.0 GHz sign-offs and once with the
grade's.

| target | limit, 1.0 GHz | measured, 1.0 GHz | limit, 1.2 GHz grade | measured, 1.2 GHz grade |
|---|---|---|---|---|
| setup at SS, func mode | slack >= 0 | lane +107.5 ps, top +169.2 ps | slack >= 0 | lane +20.8 ps, top +72.5 ps |
| setup at SS, shift mode | slack >= 0 | lane +133.7 ps, top +180.1 ps | slack >= 0 | lane +67.0 ps, top +88.4 ps (the Gray bound at the grade's share) |
| hold at SS and FF, both modes | slack >= 0 | lane +15.1 ps, top +16.9 ps, both at FF | slack >= 0 | the same |
| flat setup and hold across the hierarchy (own report) | slack >= 0 | func mode: worst setup +151.3 ps, hold +16.9 ps, pass; shift mode: setup pass, hold FAIL at each lane's lrst_n synchronizers (clk_core 754 endpoints, worst -308.6 ps; lclk 3 a lane, worst -103.5 ps), a fault of the report (listed miss) | slack >= 0 | func mode pass (hold +16.9 ps); shift mode fails as at 1.0 GHz |
| uncertainty | setup 3% of the period, hold 8 ps | in the constraints of both levels; sign-off's sdc check passes | setup 3%, hold 8 ps | as at 1.0 GHz |
| condition inputs / register port / trace / triggers | 560 ps; 2.0 ns; 2.0 ns out, 1.8 ns in; 550 ps | sign-off's sdc check passes at both levels | 466.7 ps; 1.6667 ns; 1.6667 ns out, 1.5 ns in; 458.3 ps | as at 1.0 GHz |
| merge events per core cycle | about 1.0 (goal 0.999) | 1.0000 (testbench workload) | the same | 1.0000 |
| trace events per clk_qtr cycle | about 2.0 (goal 1.998) | 2.0000 (testbench workload) | the same | 2.0000 |
| merge root register to trigger pin | <= 6 core cycles | 4 (testbench assertion) | the same | 4 |
| lane utilization | 58% | 58% at the floorplan with the spare cells, 60.9% routed without them | the same | the same layout |
| channels between lanes | <= 10 um | 9.984 um | the same | the same layout |
| aspect ratio of the strip | 7:1 | 749.088 x 106.65 um, 7.02:1 | the same | the same layout |
| die area (outline goals) | lane <= 5,450 um2, top <= 88,000 um2 | lane 4,740 um2, top 79,890 um2 | the same | the same layout |
| SLVT share | <= 28% | lane 1.4%, top 8.8%, all 3.4% | the same | the same layout |
| skew within a lane / across the hierarchy | 80 / 100 ps | clk_core 18.5 / 52.4 ps at SS, lclk 21.0 ps | 66.7 / 83.3 ps | the same trees |
| insertion clk_core / divided / lclk | 600 / 700 / 700 / 400 ps | 383.2 / 358.6 (clk_half) / 344.1 (clk_qtr) / 175.9 ps at SS | 500 / 583.3 / 583.3 / 333.3 ps | the same trees |
| arrival spread, clk_core to each divided clock | <= 100 ps at SS and FF | 37.8 ps worst (doc/arrival_spread.rst) | <= 83.3 ps | the same trees |
| Gray timebase spread at each lane's first stage (own) | below 1.0 ns | latest bit 404.3 ps after its edge (lane 7) | below 833.3 ps | the same layout |
| synchronizer resolution per stage (own) | >= 60% of the capturing period | 10 synchronizers with 118 stage pairs a lane and the core reset, 945 in all: 79% least (clk_core), 81% (lclk) | the same share | 76% least (clk_core), 77% (lclk), pass |
| static IR drop per rail, lane + top | 0.5% + 1.5% = 2% | VDD 0.070% + 0.363% = 0.433%; VSS 0.073% + 0.309% = 0.383% (estimate) | the same | from the grade's sign-offs VDD 0.084% + 0.435% = 0.520% (estimate) |
| power, testbench workload at TT | none | lane 3.166 mW; top 83.78 mW with the eight lanes (estimate) | none | lane 3.777 mW; top 100.11 mW (estimate) |
| cells as placed | about 185,000 | 8 x 14,136 + 42,589 = 155,677 logic cells, 16% below; spare cells 8 x 360 + 1,320 apart | the same | the same layout |
| DRC and LVS | clean | pass at both levels | clean | pass |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | the same | pass |
| gate-level runs | every run from three random starts and all ones | synthesized and final netlists pass at both levels | the same | pass |
| mutants caught, all / control | 85% / 70% | lane 93% / 100%; top 90% / 90% | the same | the same |
| coverage of lines and branches | 90% | lane 100% / 100%; top 99.9% / 99.5% | the same | the same |
| four-state reset check (own) | no unknown output after reset | passes on the RTL; fails on the final netlists (listed miss) | | |
| reset from random power-up values (own) | reads as the RTL | 8 seeds, every flop of both final netlists at a seeded 0 or 1: all 431 reads as the RTL's | | |
| scan shift through every chain (own) | every chain | 2 lane chains and 19 top chains pass on the final netlists | | |

Figures that rest on the SRAM's typical-only views (timing through the SRAMs,
power and IR drop) are estimates. The arrival spread at every crossing register
pair is in [doc/arrival_spread.rst](doc/arrival_spread.rst).

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Python 3 and tclsh. Synthesis, layout,
simulation and equivalence run on the team's tools, which are listed with their
versions and the steps they run in [tools/README.rst](tools/README.rst).
`make model` also needs the Debian package `rumur`. The integration notes,
with the steps of a metal-only change, are in
[doc/integration.rst](doc/integration.rst), and the specification in
[doc/plan.rst](doc/plan.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, the testbench at the 1.2 GHz grade's clocks through sign-off, the lane through placement, floorplan, scan and equivalence checks, early sign-off, the four-state reset and FIFO power-up checks, and each check on its bad input |
| `make lane-final`, `make top-final` | the lane and the top to GDS, built at the 1.2 GHz grade, each in a make call of its own so that the top takes the routed lane's views |
| `make signoff` | every level from a clean checkout to GDS, the four sign-offs (lane and top at both grades), the project's reports and checks at both grades, and the hand-off views |
| `make release` | the four sign-offs again with the release bars, after `make signoff` (`RELEASE_LEVELS` chooses fewer) |
| `make views`, `make reports`, `make reports-1g2` | the hand-off views in `build/handoff`, and the project's reports at 1.0 GHz and at the grade |

Stages keep their databases under `build/`, and a stage runs again only when
the content of its inputs changes. For release 1.4, a run of `.ci/run` from a
clean clone of 3d1cffa with an empty HOME ended with "ci: 10 passed, 0 failed"
in 22.6 minutes, beside the release's sign-offs on the same machine, so it was
not timed on an idle machine. For release 1.3, a run of `.ci/run` from a
clean clone of ebe0177, the last commit that changes a script or a test, with
an empty HOME and the default 12 jobs, ended with "ci: 11 passed, 0 failed" in
17.7 minutes, 12.4 of them in the testbench, coverage and mutants of both
levels. The release sign-offs ran beside it (load average about 20 on 15
cores), so it was not timed on an idle machine. Release 1.2's run took 11.1
minutes on the idle machine.

## Contents

| folder | content |
|---|---|
| `rtl/`, `tb/` | SystemVerilog of both levels, one module per file, and the self-checking testbench |
| `eco/` | the metal-only ECO: RTL and testbench patches and the netlist edit |
| `constraints/`, `flow/` | SDC by level and mode, and the layout scripts and settings of each level |
| `tools/` | make includes and scripts of the team's tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items and design descriptions |
| `doc/` | specification, interface, design review, integration notes, releases, arrival spread |
| `scripts/`, `tests/` | CI steps, the project's own reports and checks, and their bad inputs |
| `model/`, `runs/` | Murphi models of the merge, and the table and records of the runs |
