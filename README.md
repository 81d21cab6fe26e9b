# Knot-TEA

Knot-TEA is the cross-domain trigger event aligner of an emulator compute chip.
Eight lanes stamp every change on a 64-bit trigger-condition bus, each on its own
cluster clock, against one 48-bit core timebase. A seven-node merge tree orders
the events at one per core cycle, a coincidence unit drives eight trigger lines,
and a 2,048-event history in eight SRAMs feeds a 256-bit AXI4-Stream trace port.
The block is built in ASAP7 at a 1.0 GHz core clock as a 7:1 strip, 776.736 ×
110.97 µm: eight placements of the hardened lane `tea_lane` under the top
`knot_tea`.

![Routed top: eight lanes, the south band and the SRAM centre](doc/layout.png)

**Status: not signed off. The lane gives SIGNOFF PASS; the top gives SIGNOFF FAIL on one check, electrical (16 scan enable pins over their slew limit), with every other check passing. The four-state reset check fails on the netlists. Both misses are listed in `signoff/pending` and under Open items. This is the block's 1.0 candidate at commit f8ffe16, handed over from the best routed databases.**

## Results

Every figure below comes from one `make signoff` at commit f8ffe16 (lane run 08
and top run 09, runs/top-09-release-signoff.rst): the sign-off command `signoff`
at both levels, and the project's own reports and checks on the same databases.
`make signoff` first ran from a clean checkout with an empty `build/` at commit
2c379d0, and ran again in that checkout at f8ffe16 after the fixes that its top
needed. The second run rebuilt the top from synthesis, reused the lane's layout,
none of whose inputs had changed, and ran both sign-offs again.

| target | limit | measured |
|---|---|---|
| setup at SS, both modes | slack >= 0 | lane +36.0 ps; top +115.2 ps (func), +139.2 ps (shift) |
| hold at SS and FF, both modes | slack >= 0 | lane +12.7 ps; top +17.0 ps, both at FF |
| flat setup and hold across the hierarchy (own report) | slack >= 0 | worst endpoint +17.0 ps in func and shift mode, no failing endpoint |
| uncertainty | setup 3% of the period, hold 8 ps | in the constraints of both levels; sign-off's sdc check passes at both |
| condition inputs / register port / trace / triggers | 560 ps; 2.0 ns; 2.0 ns out, 1.8 ns in; 550 ps | sign-off's sdc check passes at both levels |
| merge events per core cycle | about 1.0 (goal 0.999) | 1.0000 (testbench workload) |
| trace events per clk_qtr cycle | about 2.0 (goal 1.998) | 2.0000 (testbench workload) |
| merge root register to trigger pin | <= 6 core cycles | 4 (testbench assertion) |
| lane utilization | 58% | 58% at the floorplan, 62.0% routed |
| channels between lanes | <= 10 um | 9.984 um |
| aspect ratio of the strip | 7:1 | 776.736 x 110.97 um, 7.00:1 |
| die area (outline goals) | lane <= 5,450 um2, top <= 88,000 um2 | lane 5,291 um2, top 86,194 um2 |
| SLVT share | <= 28% | lane 1.1%, top 7.4%, all 2.6% |
| skew within a lane / across the hierarchy | 80 / 100 ps | clk_core 6.8 / 30.7 ps at SS, lclk 6.4 ps |
| insertion clk_core / divided / lclk | 600 / 700 / 700 / 400 ps | 352.7 / 344.9 (clk_half) / 329.8 (clk_qtr) / 154.3 ps at SS |
| arrival spread, clk_core to each divided clock | <= 100 ps at SS and FF | 24.3 ps worst of 9,485 pairs (doc/arrival_spread.rst) |
| static IR drop per rail, lane + top | 0.5% + 1.5% = 2% | VDD 0.095% + 0.293% = 0.388%; VSS 0.093% + 0.321% = 0.414% (estimate: 3.5 mW per SRAM) |
| power, testbench workload at TT | none | lane 7.59 mW; top 119.0 mW with the eight lanes (estimate) |
| cells as placed | about 185,000 | 8 x 18,053 + 43,823 = 188,247 logic cells, 1.8% above |
| DRC and LVS | clean | pass at both levels |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | lane pass; top fails: 16 SE pins at 344 ps against 320 ps at SS |
| mutants caught, all / control | 85% / 70% | lane 90% / 95%; top 90% / 85% |
| coverage of lines and branches | 90% | lane 100% / 100%; top 99.9% / 99.5% |
| four-state reset check (own) | no unknown output after reset | passes on the RTL; fails on the lane and top netlists |
| scan shift through every chain (own) | every chain | 2 lane chains and 19 top chains pass |

The arrival spread at every crossing register pair is in
[doc/arrival_spread.rst](doc/arrival_spread.rst), which the report writes.
Figures that rest on the SRAM's typical-only views (timing through the SRAMs,
power and IR drop) are estimates.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Python 3 and tclsh. Synthesis, layout,
simulation and equivalence run on the team's tools, which are listed with their
versions and the steps they run in [tools/README.rst](tools/README.rst).
`make model` also needs the Debian package `rumur`. The integration notes for
chip integration are in [doc/integration.rst](doc/integration.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through sign-off at both levels, the lane through placement, floorplan, scan and equivalence checks, early sign-off of both levels, the four-state reset and FIFO power-up checks, and each check on its bad input |
| `make sim TEST=workload` | one testbench run in the simulator |
| `make lane-place`, `make lane-final`, `make lane-abstract` | the lane to placement, to GDS, and its LEF and timing views |
| `make top-place`, `make top-final` | the top to placement and to GDS |
| `make signoff` | every level from a clean checkout to GDS, both sign-offs, the project's reports and checks, and the hand-off views |
| `make views`, `make check-views` | the hand-off views of both levels in `build/handoff`, and the check that they agree |
| `make reports` | flat timing, clock trees, crossing spread, port registers, lane area and aspect, SLVT share, IR sum |
| `make model` | the Murphi models of the merge (outside CI) |

Stages keep their databases under `build/`, and a stage runs again only when
the content of its inputs changes. A run of `.ci/run` from a clean clone of
commit 2bf5c75 with an empty HOME, at the default 12 jobs on a lightly loaded
15-core machine, ended with "ci: 9 passed, 0 failed" in 19 minutes.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tea_lane.sv` and `lane_*.sv` are the lane, `knot_tea.sv` and `top_*.sv` the top |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for each level and mode (func, shift) |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and routed-repair hooks and settings for each level |
| `tools/` | make includes and scripts of the team's tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), arrival spread (`arrival_spread.rst`) |
| `model/` | Murphi models of the heartbeat merge |
| `scripts/` | CI steps, floorplan check, the project's own reports, the views check, layout picture |
| `tests/` | reset, scan and FIFO power-up checks, and the bad inputs that each check must fail on |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

- The top's electrical check fails on 16 SE pins of the west long link stage, which reach 344 ps at SS
  against 320 ps behind a BUFx4f at the end of 134 um of band wire. The routed repair reads 248 ps there on
  the flow's extraction and leaves them. The next step is an ECO stage on sign-off's own parasitics, or a
  stronger scan enable buffer for long nets at the clock tree (runs/top-09).
- The four-state reset check passes on the RTL and fails on the lane and top netlists, where LANE_STATUS
  bit 0 and the lanes' event, drop and late counters read unknown after reset. The cause was not traced.
- The fix of review finding C2 clears the lane configuration at once on a core reset, which reopens the
  window of review case S2 (two lclk edges in which the lclk side samples changing settings). A copy of
  the settings would close it at 1,097 flip-flops a lane, beyond the lane's die-area goal
  (doc/design_review.rst).
- Global routing of the top ends with 5 single-track M2 edges over their adjusted capacity, each with free
  tracks, which detailed routing clears (0 violations). Four attempts did not reach zero (runs/top-09).
- The condition buses carry about 1,240 hold buffers at the top, because the lane's insertion to its capture
  registers counts on the top's side. Clocking those registers early inside the lane was not tried (runs/top-08).
- `make signoff` ran from a clean checkout at 2c379d0 and, after the top's fixes, again in the same checkout
  at f8ffe16, where it reused the unchanged lane layout. `signoff run --release` was not run, because the
  top does not pass.
- The SRAM has typical views only, so timing through the SRAMs, power and IR drop are estimates, and the
  SRAM cells in the top's GDS are empty.
