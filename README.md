# Knot-TEA

Knot-TEA is the cross-domain trigger event aligner of an emulator compute chip.
Eight lanes stamp every change on a 64-bit trigger-condition bus, each on its own
cluster clock, against one 48-bit core timebase. A seven-node merge tree orders
the events at one per core cycle, a coincidence unit drives eight trigger lines,
and a 2,048-event history in eight SRAMs feeds a 256-bit AXI4-Stream trace port.
The block is built in ASAP7 at a 1.0 GHz core clock as a 7:1 strip: eight
placements of the hardened lane `tea_lane` under the top `knot_tea`.

![Routed top: eight lanes, the south band and the SRAM centre](doc/layout.png)

**Status: not signed off.** Both levels are routed to GDS and have been
through the sign-off command in full; the open items are listed under Open
items below. The RTL is frozen at commit 12197bf for this pass.

## Results

Figures come from the sign-off command (`signoff`) and from the project's own
reports (`make reports`). Each names its run in `runs/` and the commit of the
layout it measured. The lane was routed at commit 2355425 on the frozen RTL
(lane run 05), and the top at b889ca3 on the frozen RTL and that lane's views
(top run 06).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, both modes | slack >= 0 | lane +39.2 ps; top +88.6 ps | lane-05, 2355425; top-06, b889ca3 |
| hold at SS and FF, both modes | slack >= 0 | lane +18.0 ps; top +11.9 ps at FF | lane-05, 2355425; top-06, b889ca3 |
| flat setup and hold across the hierarchy | slack >= 0 | clk_core +41.1 ps, hold FF +14.0 ps | reports P1, top 7bbb097 |
| merge events per core cycle | >= 0.999 | 1.0000 | testbench workload, 6f2694d |
| trace events per clk_qtr cycle | >= 1.998 | 2.0000 | testbench workload, 6f2694d |
| merge root register to trigger pin | <= 6 cycles | 4 (RTL assertion) | testbench, 6f2694d |
| lane utilization | 58% | 58% at the floorplan, 61.5% routed | lane-05, 2355425 |
| channels between lanes | <= 10 um | 9.984 um | reports P1, top 7bbb097 |
| SLVT share | <= 28% | lane 0.6%, top 5.8%, all 1.8% | reports P1, top 7bbb097 |
| skew within a lane / across | 80 / 100 ps | 3.9 / 24.8 ps at SS | reports P1, top 7bbb097 |
| insertion clk_core / divided / lclk | 600 / 700 / 400 ps | 365.7 / 355.6 / 152 ps at SS | reports P1, top 7bbb097 |
| arrival spread clk_core to divided clocks | <= 100 ps at SS and FF | 21.9 ps worst of 9,647 pairs | reports P1, top 7bbb097 |
| port registers from the mean arrival | 5% of period or 30 ps | lane 3.6 ps, flat 12.6 ps (trig[5]) | reports P1, top 7bbb097 |
| static IR drop per rail, lane + top | 0.5% + 1.5% = 2% | lane 0.101% VDD, 0.102% VSS; top 0.363% VDD, 0.349% VSS; sum 0.46% | lane-05; top-05 |
| cells as placed | about 185,000 | 8 x 17,831 + 45,491 = 188,139 (lane of run 04); 8 x 19,758 + 45,491 = 203,555 with the lane of run 05 | lane-04, lane-05, top-05 |
| DRC and LVS | clean | lane pass; top pass | lane-05; top-06 |
| mutants caught, all / control | 85% / 70% | top 27 of 30 / 17 of 20, lane 27 of 30 / 19 of 20 | testbench run of 63bd698; lane-05 |
| coverage of lines and branches | 90% | pass at both levels | CI run of 2d0eb5d; lane-05 |

Reports P1 ran on the flow's own extraction of the lane of 07:34 and the top
of 07:39 (commit 7bbb097), before the reader fix; the full table is in
`doc/design_review.rst`. The open items of each level, with their figures,
are in `signoff/pending`.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Python 3 and tclsh. Synthesis, layout,
simulation and equivalence run on the team's tools, which are listed with their
versions and the steps they run in [tools/README.rst](tools/README.rst).
`make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench through sign-off at both levels, the lane through placement, floorplan, scan and equivalence checks, early sign-off of both levels, the four-state reset check |
| `make sim TEST=workload` | one testbench run in the simulator |
| `make lane-place`, `make lane-final`, `make lane-abstract` | the lane to placement, to GDS, and its LEF and timing views |
| `make top-place`, `make top-final` | the top to placement and to GDS |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own reports |
| `make reports` | flat timing, clock trees, crossing spread, port registers, utilization, SLVT share, IR sum |
| `make model` | the Murphi models of the merge (outside CI) |

Stages keep their databases under `build/`, and a stage runs again only when
the content of its inputs changes.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tea_lane.sv` and `lane_*.sv` are the lane, `knot_tea.sv` and `top_*.sv` the top |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for each level and mode (func, shift) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing hooks and settings for each level |
| `tools/` | make includes and scripts of the team's tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `model/` | Murphi models of the heartbeat merge |
| `scripts/` | CI steps, floorplan check, the project's own reports, layout picture |
| `tests/` | reset and scan checks, and the bad inputs that each check must fail on |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

- Neither level has a clean SIGNOFF PASS yet. Lane run 05 and top run 06 passed
  every check but read FAIL for pending rows under which nothing failed any
  more; those rows are removed and neither run has been repeated. The top's
  check `levels` then needs the lane's own run to pass on the same GDS and RTL,
  and the top needs a run with `--record`. The IR drop of the top is taken from
  top run 05.
- With seven 500 MHz neighbours whose changes all fall on one lclk edge, a
  saturated 800 MHz lane loses changes although the neighbours stay under the
  interface's 0.2 events per cycle in all. The no-loss rule of the interface
  needs a limit on such bursts, or the lane more room. The testbench no longer
  drives identical streams into every lane, so no run shows this now.
- The coincidence unit keeps one time per trigger and lane instead of one per
  lane and qualifier. This change of the architecture has not had its own
  review yet.
- By synthesis the design has about 155,000 cells, 16% short of 185,000 with
  FIFO_DEPTH at its largest accepted value of 14; as placed it has about 188,000
  with the lane of run 04 and about 205,000 with the lane of run 05, whose
  growth of about 2,200 cells at synthesis is only partly traced.
- Global routing of the top ends with 72 single-track overflows from hold
  buffers in the band, which detailed routing clears.
- The block's own LEF and Liberty for chip integration have not been written,
  and `make signoff` has not yet been run from a clean checkout in one pass.
