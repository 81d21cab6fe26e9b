# Knot-TEA

Knot-TEA is the cross-domain trigger event aligner of an emulator compute chip.
Eight lanes stamp every change on a 64-bit trigger-condition bus, each on its own
cluster clock, against one 48-bit core timebase. A seven-node merge tree orders
the events at one per core cycle, a coincidence unit drives eight trigger lines,
and a 2,048-event history in eight SRAMs feeds a 256-bit AXI4-Stream trace port.
The block is built in ASAP7 at a 1.0 GHz core clock as a 7:1 strip, 742.176 ×
105.84 µm: eight placements of the hardened lane `tea_lane` under the top
`knot_tea`. Both levels carry spare cells, and the top that ships carries the
first metal-only change, which sets the ID register to 0x4B540002.

![Routed top of release 1.2: eight lanes, the south band and the SRAM centre](doc/layout.png)

**Release 1.2, built from commit 5435414: SIGNOFF PASS for the lane, the top's base and the top's ECO.**
The sign-offs passed 27, 29 and 30 checks, and the release bars passed on all
three. Every target of the requirements is met. Open are the lane's
global-route overflow (12 gcell edges against 8 in 1.1), spare groups in two
of the five SRAM gaps of the top's centre, the 1,200 hold buffers at the top
(2,605) and the four-state reset check on the netlists, a listed miss (doc/releases.rst, Open items).

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.2 | 5435414 | spare cells in the base layers of both levels, and the first metal-only ECO of the top (ID 0x4B540002) | runs/top-19-release-1-2.rst |
| 1.1 | 3bba5b3 | clock gates in the lane, the lane's cond capture on an early clock branch, the top's scan chains ordered along the tree | runs/top-14-release-1-1.rst |
| 1.0 | de22cdd | first release | runs/top-11-release.rst |

Each release builds from its own commit with `make signoff` and `make release`.
Commits after 5435414 change documents, run records and one comment in the
top's layout settings.
The comparisons between releases, the ECO's figures and the detail of every
open item are in [doc/releases.rst](doc/releases.rst).

## Results

Every figure below comes from the one run of `make signoff` at commit 5435414
(runs/top-19-release-1-2.rst): the sign-off command `signoff` on the lane, the
top's base and the top's ECO with `--record`, then the project's own reports and
checks, which read the ECO's top, the one that ships.

| target | limit | measured |
|---|---|---|
| setup at SS, both modes | slack >= 0 | lane +72.1 ps (func), +162.4 ps (shift); top +73.3 ps (func), +149.2 ps (shift) |
| hold at SS and FF, both modes | slack >= 0 | lane +16.7 ps; top +17.2 ps, both at FF |
| flat setup and hold across the hierarchy (own report) | slack >= 0 | worst setup +72.0 ps, worst hold +17.2 ps, no failing endpoint in func and shift mode |
| uncertainty | setup 3% of the period, hold 8 ps | in the constraints of both levels; sign-off's sdc check passes at both |
| condition inputs / register port / trace / triggers | 560 ps; 2.0 ns; 2.0 ns out, 1.8 ns in; 550 ps | sign-off's sdc check passes at both levels |
| merge events per core cycle | about 1.0 (goal 0.999) | 1.0000 (testbench workload) |
| trace events per clk_qtr cycle | about 2.0 (goal 1.998) | 2.0000 (testbench workload) |
| merge root register to trigger pin | <= 6 core cycles | 4 (testbench assertion) |
| lane utilization | 58% | 58% at the floorplan with the spare cells, 61.0% routed without them |
| channels between lanes | <= 10 um | 9.984 um |
| aspect ratio of the strip | 7:1 | 742.176 x 105.84 um, 7.01:1 |
| die area (outline goals) | lane <= 5,450 um2, top <= 88,000 um2 | lane 4,622 um2, top 78,552 um2 |
| SLVT share | <= 28% | lane 2.0%, top 5.4%, all 2.9% |
| skew within a lane / across the hierarchy | 80 / 100 ps | clk_core 24.2 / 43.8 ps at SS, lclk 27.8 ps |
| insertion clk_core / divided / lclk | 600 / 700 / 700 / 400 ps | 379.7 / 356.4 (clk_half) / 356.3 (clk_qtr) / 176.7 ps at SS |
| arrival spread, clk_core to each divided clock | <= 100 ps at SS and FF | 28.5 ps worst of 9,485 pairs (doc/arrival_spread.rst) |
| static IR drop per rail, lane + top | 0.5% + 1.5% = 2% | VDD 0.081% + 0.165% = 0.246%; VSS 0.082% + 0.165% = 0.247% (estimate: 3.5 mW per SRAM) |
| power, testbench workload at TT | none | lane 3.145 mW; top 83.43 mW with the eight lanes (estimate) |
| cells as placed | about 185,000 | 8 x 13,927 + 43,246 = 154,662 logic cells, 16% below (doc/releases.rst); spare cells 8 x 360 + 1,185 apart |
| DRC and LVS | clean | pass at both levels |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels |
| mutants caught, all / control | 85% / 70% | lane 93% / 100%; top 90% / 95% |
| coverage of lines and branches | 90% | lane 100% / 100%; top 99.9% / 99.5% |
| four-state reset check (own) | no unknown output after reset | passes on the RTL; fails on the final lane and top netlists (listed miss) |
| reset from random power-up values (own) | reads as the RTL | 8 seeds, every flop of both final netlists at a seeded 0 or 1: all 431 reads as the patched RTL's |
| scan shift through every chain (own) | every chain | 2 lane chains and 19 top chains pass on the final netlists |

The top's figures are those of the ECO's top. The base top gave +113.6 ps of
setup and the same hold, and its other figures differ by 0.14% or less.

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
| `make ci` | the test command: testbench, coverage and mutants of both levels and the testbench of the ECO's patched copy through sign-off, the lane through placement, floorplan, scan and equivalence checks, early sign-off, the four-state reset and FIFO power-up checks, and each check on its bad input |
| `make lane-final`, `make top-final`, `make top-eco` | the lane, the top's base and the top's ECO to GDS |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, the three sign-offs, the project's reports and checks, and the hand-off views |
| `make release` | the three sign-offs again with the release bars, after `make signoff` |
| `make views`, `make reports` | the hand-off views in `build/handoff`, and the project's reports |

Stages keep their databases under `build/`, and a stage runs again only when
the content of its inputs changes. For release 1.2, a run of `.ci/run` from a
clean clone of the release commit, with an empty HOME and the default 12 jobs
on an otherwise idle 15-core machine, ended with "ci: 10 passed, 0 failed" in
11.1 minutes, 7.5 of them in the testbench, coverage and mutants of both
levels and 1.0 in the testbench of the ECO's patched copy. The same script on
a61f226, on the machine that built the project before, took 19.9 minutes.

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
