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

**Release 1.0, built from commit de22cdd: SIGNOFF PASS at both levels.** `make signoff` ran once from a clean checkout of de22cdd with an empty `build/` and gave SIGNOFF PASS for the lane (27 checks) and for the top (29 checks). `make release` then ran both sign-offs again with the release bars (`signoff run --release`) and gave SIGNOFF PASS for the lane (28 checks) and the top (30 checks), the record check included. The project's own reports and checks pass on the same databases, except the four-state reset check on the netlists, which is a listed miss (see Open items). Later commits change documents and records only.

## Results

Every figure below comes from that one run of `make signoff` at commit de22cdd
(lane run 09 and top run 11, runs/top-11-release.rst): the sign-off command
`signoff` at both levels with `--record`, then the project's own reports and
checks on the same databases.

| target | limit | measured |
|---|---|---|
| setup at SS, both modes | slack >= 0 | lane +36.0 ps (func), +181.9 ps (shift); top +115.2 ps (func), +139.2 ps (shift) |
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
| cells as placed | about 185,000 | 8 x 18,053 + 43,829 = 188,253 logic cells, 1.8% above |
| DRC and LVS | clean | pass at both levels |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels |
| mutants caught, all / control | 85% / 70% | lane 93% / 95%; top 90% / 100% |
| coverage of lines and branches | 90% | lane 100% / 100%; top 99.9% / 99.5% |
| four-state reset check (own) | no unknown output after reset | passes on the RTL; fails on the lane and top netlists (listed miss) |
| reset from random power-up values (own) | reads as the RTL | 8 seeds, every flop of both netlists at a seeded 0 or 1: all 431 reads as the RTL's |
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
| `make release` | both sign-offs again with the release bars, after `make signoff` |
| `make views`, `make check-views` | the hand-off views of both levels in `build/handoff`, and the check that they agree |
| `make reports` | flat timing, clock trees, crossing spread, port registers, lane area and aspect, SLVT share, IR sum |
| `make model` | the Murphi models of the merge (outside CI) |

Stages keep their databases under `build/`, and a stage runs again only when
the content of its inputs changes. A run of `.ci/run` from a clean clone of
commit 3bfd24a with an empty HOME, at the default 12 jobs on an otherwise idle
15-core machine, ended with "ci: 9 passed, 0 failed" in 17.5 minutes, 12.8 of
them in the testbench, coverage and mutants of both levels.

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

- The four-state reset check passes on the RTL and fails on the lane and top netlists, where LANE_STATUS
  bit 0 and the lanes' counters read unknown after reset (32 and 33 of 431 reads). The lane's clear
  handshake is a toggle loop between two registers without reset, and the FIFO pointers and the follow
  hold have no reset either, all by design (doc/plan.rst). The RTL's branch forms resolve them in a
  four-state start, and a four-state gate run never does. The check stays in as a listed miss
  (`signoff/pending`). Beside it, `make check-reset-random-netlist` starts every flop of both netlists at
  a seeded 0 or 1 and compares all 431 reads with the RTL's. It passes on eight seeds, and fails on its
  bad input. Eight seeds sample the power-up states and prove nothing for all of them.
- Mutants that survive the sign-off draw: top 10 and lane 13 change only which changes form events in the
  lclk edges 6 to 12 after a short lane reset, where the interface allows either, so no test against the
  specification can catch them without narrowing that window. Top 17 and 25 need the timebase past 2^27
  and 2^43 cycles. Lane 11 (a synchronizer stage count) only frees FIFO entries an edge sooner, and lane
  109 is hidden by the top's reset order, which clears the register select a cycle before the lane's copy
  of the reset falls.
- The fix of review finding C2 clears the lane configuration at once on a core reset, which reopens the
  window of review case S2 (two lclk edges in which the lclk side samples changing settings). A copy of
  the settings would close it at 1,097 flip-flops a lane, beyond the lane's die-area goal
  (doc/design_review.rst).
- Global routing of the top ends with 5 single-track M2 edges over their adjusted capacity after its
  repair, each with free tracks, near the centre of the band, which detailed routing clears (0
  violations). Four attempts did not reach zero (runs/top-09).
- The condition buses carry about 1,240 hold buffers at the top, because the lane's insertion to its capture
  registers counts on the top's side. Clocking those registers early inside the lane was not tried (runs/top-08).
- The lane's flow keeps scan_en and test_mode under case analysis in its repairs. The top's electrical
  miss came from that (runs/top-10), and the lane's worst slew is 178 ps against 320 ps, so the lane's
  flow was left as it is.
- The SRAM has typical views only, so timing through the SRAMs, power and IR drop are estimates, and the
  SRAM cells in the top's GDS are empty.
