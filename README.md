# Knot-TEA

Knot-TEA is the cross-domain trigger event aligner of an emulator compute chip.
Eight lanes stamp every change on a 64-bit trigger-condition bus, each on its own
cluster clock, against one 48-bit core timebase. A seven-node merge tree orders
the events at one per core cycle, a coincidence unit drives eight trigger lines,
and a 2,048-event history in eight SRAMs feeds a 256-bit AXI4-Stream trace port.
The block is built in ASAP7 at a 1.0 GHz core clock as a 7:1 strip, 738.72 ×
105.3 µm: eight placements of the hardened lane `tea_lane` under the top
`knot_tea`.

![Routed top: eight lanes, the south band and the SRAM centre](doc/layout.png)

**Release 1.1, built from commit 3bba5b3: SIGNOFF PASS at both levels.** `make signoff` ran once from a clean checkout of 3bba5b3 with an empty `build/` and gave SIGNOFF PASS for the lane (27 checks) and for the top (29 checks). `make release` then ran both sign-offs again with the release bars (`signoff run --release`) and gave SIGNOFF PASS for the lane (28 checks) and the top (30 checks), the record check included. The project's own reports and checks pass on the same databases, except the four-state reset check on the netlists, which stays a listed miss (see Open items). Release 1.1 clocks the lane's holding registers through clock gates, which takes the lane's workload power from 7.59 to 3.11 mW (59% less) and the block's from 119.0 to 83.1 mW (30% less). Later commits change documents and records, and the CI floorplan check's count of the clock gates' test enables.

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.1 | 3bba5b3 | clock gates in the lane, the lane's cond capture on an early clock branch, the top's scan chains ordered along the tree, the scan and reset checks on the final netlists | runs/top-14-release-1-1.rst |
| 1.0 | de22cdd | first release | runs/top-11-release.rst |

Each release builds from its own commit with `make signoff` and `make release`.

### Release 1.0 against 1.1

Each figure comes from the one `make signoff` run of its release: top run 11
and lane run 09 for 1.0, top run 14 and lane run 11 for 1.1.

| figure | 1.0 (de22cdd) | 1.1 (3bba5b3) |
|---|---|---|
| power, workload at TT, lane | 7.59 mW | 3.11 mW (-59%) |
| power, workload at TT, top with eight lanes (SRAMs estimated) | 119.0 mW | 83.1 mW (-30%) |
| of which the top's own registers, clock tree and logic | 10.4, 4.8 and 2.8 mW | 10.4, 5.0 and 2.8 mW |
| cells as placed, logic | 8 x 18,053 + 43,829 = 188,253 | 8 x 13,979 + 43,054 = 154,886 |
| cells at synthesis | 8 x 15,665 + 31,983 = 157,303 | 8 x 12,040 + 32,011 = 128,331 |
| hold buffers at the top: condition bus, scan links, SRAM pins, other | 1,239, 1,330, 810, 350 = 3,729 | 1,160, 171, 630, 645 = 2,606 |
| global-route overflow after repair, lane / top | 0 / 5 gcell edges | 8 / 2 gcell edges, each one track with free tracks beside it |
| detailed-route violations, lane / top | 0 / 0 | 0 / 0 |
| setup at SS, func mode, lane / top | +36.0 / +115.2 ps | +48.8 / +103.9 ps |
| hold at FF, lane / top | +12.7 / +17.0 ps | +14.2 / +17.4 ps |
| static IR drop, worst rail, lane + top | 0.095% + 0.321% (sum 0.414%) | 0.062% + 0.267% (sum 0.329%) |
| area, lane / strip | 58.32 x 90.72 = 5,291 µm2 / 776.736 x 110.97 = 86,194 µm2 | 53.568 x 85.05 = 4,556 µm2 / 738.72 x 105.3 = 77,787 µm2 |

The power by group and bank of both releases, and each gate's enable rate on
the workload, are in runs/power-01-groups.rst, runs/power-02-clock-gating.rst
and the release record.

Closed in 1.1:

- Clock gating: the lane's workload power falls by 59% and the block's by 30%,
  against targets of 40% and 25%. The plan was reviewed before the RTL (findings
  G1 to G8 in doc/design_review.rst), and equivalence, crossings, scan shift and
  the four-state reset check on the RTL pass with the gates.
- The scan shift, four-state reset and random power-up checks read the final
  netlists, and each still fails on its bad input.
- `tools/flow.mk` exports FLOW_HOME: the lane builds through its floorplan from
  a clean clone with nothing but PATH in the environment.

Open in 1.1 (details under Open items): at most 1,200 hold buffers at the top
(2,606, and the class of other endpoints grew), zero global-route overflow at
both levels (8 and 2 edges), clock gates at the top (tried and dropped), and
the four-state reset check on the netlists (listed miss).

## Results

Every figure below comes from the one run of `make signoff` at commit 3bba5b3
(lane run 11 and top run 14, runs/top-14-release-1-1.rst): the sign-off
command `signoff` at both levels with `--record`, then the project's own
reports and checks on the same databases.

| target | limit | measured |
|---|---|---|
| setup at SS, both modes | slack >= 0 | lane +48.8 ps (func), +116.8 ps (shift); top +103.9 ps (func), +125.8 ps (shift) |
| hold at SS and FF, both modes | slack >= 0 | lane +14.2 ps; top +17.4 ps, both at FF |
| flat setup and hold across the hierarchy (own report) | slack >= 0 | worst setup +48.8 ps, worst hold +17.5 ps, no failing endpoint in func and shift mode |
| uncertainty | setup 3% of the period, hold 8 ps | in the constraints of both levels; sign-off's sdc check passes at both |
| condition inputs / register port / trace / triggers | 560 ps; 2.0 ns; 2.0 ns out, 1.8 ns in; 550 ps | sign-off's sdc check passes at both levels |
| merge events per core cycle | about 1.0 (goal 0.999) | 1.0000 (testbench workload) |
| trace events per clk_qtr cycle | about 2.0 (goal 1.998) | 2.0000 (testbench workload) |
| merge root register to trigger pin | <= 6 core cycles | 4 (testbench assertion) |
| lane utilization | 58% | 58% at the floorplan, 61.5% routed |
| channels between lanes | <= 10 um | 9.984 um |
| aspect ratio of the strip | 7:1 | 738.72 x 105.3 um, 7.02:1 |
| die area (outline goals) | lane <= 5,450 um2, top <= 88,000 um2 | lane 4,556 um2, top 77,787 um2 |
| SLVT share | <= 28% | lane 1.4%, top 5.7%, all 2.6% |
| skew within a lane / across the hierarchy | 80 / 100 ps | clk_core 20.9 / 48.1 ps at SS, lclk 33.9 ps |
| insertion clk_core / divided / lclk | 600 / 700 / 700 / 400 ps | 383.0 / 364.5 (clk_half) / 349.3 (clk_qtr) / 205.8 ps at SS |
| arrival spread, clk_core to each divided clock | <= 100 ps at SS and FF | 33.9 ps worst of 9,485 pairs (doc/arrival_spread.rst) |
| static IR drop per rail, lane + top | 0.5% + 1.5% = 2% | VDD 0.062% + 0.267% = 0.329%; VSS 0.060% + 0.257% = 0.317% (estimate: 3.5 mW per SRAM) |
| power, testbench workload at TT | none | lane 3.11 mW; top 83.1 mW with the eight lanes (estimate) |
| cells as placed | about 185,000 | 8 x 13,979 + 43,054 = 154,886 logic cells, 16% below (see Open items) |
| DRC and LVS | clean | pass at both levels |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels |
| mutants caught, all / control | 85% / 70% | lane 93% / 100%; top 90% / 95% |
| coverage of lines and branches | 90% | lane 100% / 100%; top 99.9% / 99.5% |
| four-state reset check (own) | no unknown output after reset | passes on the RTL; fails on the final lane and top netlists (listed miss) |
| reset from random power-up values (own) | reads as the RTL | 8 seeds, every flop of both final netlists at a seeded 0 or 1: all 431 reads as the RTL's |
| scan shift through every chain (own) | every chain | 2 lane chains and 19 top chains pass on the final netlists |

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
| `make release` | both sign-offs again with the release bars, after `make signoff` |
| `make views`, `make check-views` | the hand-off views of both levels in `build/handoff`, and the check that they agree |
| `make reports` | flat timing, clock trees, crossing spread, port registers, lane area and aspect, SLVT share, IR sum, power by group |
| `make model` | the Murphi models of the merge (outside CI) |

Stages keep their databases under `build/`, and a stage runs again only when
the content of its inputs changes. For release 1.0, a run of `.ci/run` from a
clean clone with an empty HOME, at the default 12 jobs on an otherwise idle
15-core machine, ended with "ci: 9 passed, 0 failed" in 17.5 minutes, 12.8 of
them in the testbench, coverage and mutants of both levels. For release 1.1 the
whole script was not run on an idle machine: beside the release build, its
eight steps after the testbench step passed with 3 jobs from a clean clone,
once the floorplan check counted the clock gates' test enables (commit
6dfce5e), and the testbench, coverage and mutants of both levels passed inside
`make signoff`.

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

- Hold buffers at the top: 2,606 in release 1.1 against 3,729 in 1.0, short of the target of 1,200,
  and the class of other endpoints grew from 350 to 645. The condition bus class (1,160) comes from the
  lane's clock insertion to its capture registers against the cond ports' 0 ps minimum input delay.
  The capture registers now hang on an early branch of lclk, but the port register rule lets them lead
  the lane's mean arrival by 62.5 ps at most, and the gated lane's trees are about 40 ps deeper, so
  the lane's view still asks 55 to 68 ps of hold at FF at those pins. The others are the register
  bridge and register port paths on clk_qtr (314) and the lanes' link outputs into the merge stages
  and history registers (271), which grew as the top's tree came to balance the deeper lanes
  (runs/top-14-release-1-1.rst).
- Global routing ends with 8 gcell edges in the lane and 2 in the top one track over their adjusted
  capacity, each with free tracks, which detailed routing clears (0 violations at both levels). The
  gated lane is 14% smaller for the same wiring, and the lower strip leaves the top's centre fewer
  horizontal tracks. Lowering the routers' reserve took them from 396 and 27 to these figures, but not
  to zero.
- Cells as placed are 154,886, 16% below the requirements' about 185,000, because the gated banks need
  no hold multiplexers. No logic was added to reach a size.
- The top has no clock gates of its own. A trial with gates on its link stages, trigger settings, pulse
  counts and stored times spread its clk_core tree to 92 ps against the 100 ps limit and doubled its
  hold buffers (runs/top-13-top-gating.rst), and the block's power target is met without them.
- The four-state reset check passes on the RTL and fails on the final lane and top netlists, where
  LANE_STATUS bit 0 and the lanes' counters read unknown after reset (32 and 33 of 431 reads). The
  lane's clear handshake is a toggle loop between two registers without reset, and the FIFO pointers
  and the follow hold have no reset either, all by design (doc/plan.rst). The RTL's branch forms
  resolve them in a four-state start, and a four-state gate run never does. The check stays in as a
  listed miss (`signoff/pending`). Beside it, `make check-reset-random-netlist` starts every flop of
  both netlists at a seeded 0 or 1 and compares all 431 reads with the RTL's. It passes on eight seeds,
  and fails on its bad input. Eight seeds sample the power-up states and prove nothing for all of them.
- Mutants that survive the sign-off draw of release 1.1, which the locked testbench keeps as they
  are: lane 13 (a synchronizer's stage count) and lane 16 (the lclk side's write reset held off the
  clear request), top 10 (the lane's start-up count after a lane reset), top 19 and 27 (high bits of the
  decoded and counted timebase, which the testbench's runs, each well under 2^20 cycles, never reach) and top control mutant 108 (the global
  registers' time read never taken). Lane 16 and top 108 were not analysed further.
- The fix of review finding C2 clears the lane configuration at once on a core reset, which reopens the
  window of review case S2 (two lclk edges in which the lclk side samples changing settings). A copy of
  the settings would close it at 1,097 flip-flops a lane. In release 1.0 that would have broken the
  lane's die-area goal. The gated lane is 4,556 µm2, so the copy would now fit under 5,450 µm2, but it
  was not added in this release.
- The SRAM has typical views only, so timing through the SRAMs, power and IR drop are estimates, and the
  SRAM cells in the top's GDS are empty.
