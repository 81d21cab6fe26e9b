# Knot-TEA build

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 12

# Build folder: a real folder in a clean checkout
$(shell mkdir -p build)

# The top that ships is the base, signed off at both speed grades, and the ECO is the proof of the
# next metal revision. The project's reports read the 1.0 GHz sign-offs, and again the grade's.
REPORT_TOP_SIGNOFF ?= build/signoff/knot_tea

# Tool-specific stages: synthesis, layout, equivalence, simulator
include tools/flow.mk
include tools/top.mk
include tools/eco.mk
include tools/sim.mk
include tools/checks.mk
include tools/reports.mk
include tools/views.mk
include tools/powerup.mk
include tests/fifo_powerup/rules.mk

LEVELS := tea_lane knot_tea

.PHONY: help bench bench-1g2 early ci model signoff release reports-1g2 eco-bench clean

help:
	@echo "make bench       testbench, coverage and mutants at both levels through sign-off"
	@echo "make bench-1g2   testbench at the 1.2 GHz grade's clocks through sign-off"
	@echo "make sim TEST=x  one testbench run in the simulator"
	@echo "make lane-place  lane through placement; lane-route, lane-final, lane-abstract follow"
	@echo "make top-place   top through placement"
	@echo "make early       early sign-off of both levels on their placed designs"
	@echo "make ci          what continuous integration runs"
	@echo "make model       protocol models (outside CI)"
	@echo "make top-eco     release 1.3's metal-only ECO, which runs at commit 0849691 (eco/)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"
	@echo "make release     sign-off of every level with the release bars, after make signoff"
	@echo "make views       hand-off views of both levels into build/handoff, then make check-views"

# Testbench, coverage and mutants through sign-off, both levels side by side
BENCH_LANE_JOBS ?= 6
BENCH_TOP_JOBS ?= 8

bench:
	@mkdir -p build/signoff; \
	echo "Testbench, coverage and mutants of tea_lane, in the background: build/signoff/tea_lane.bench.log"; \
	{ signoff run signoff/tea_lane.toml -j $(BENCH_LANE_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/tea_lane.bench > build/signoff/tea_lane.bench.log 2>&1; \
	  echo $$? > build/signoff/tea_lane.bench.status; } & \
	echo "Testbench, coverage and mutants of knot_tea"; \
	signoff run signoff/knot_tea.toml -j $(BENCH_TOP_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/knot_tea.bench; status=$$?; \
	wait; \
	echo "tea_lane:"; grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" build/signoff/tea_lane.bench.log; \
	[ "$$(cat build/signoff/tea_lane.bench.status)" = 0 ] || status=1; \
	exit $$status

# Early sign-off: the lane on its placed design, the top on its synthesized netlist
early: lane-place top-synth
	signoff run signoff/tea_lane.toml -j $(JOBS) --early build/tea_lane/tea_lane.place.def --out build/signoff/tea_lane.early
	signoff run signoff/knot_tea.toml -j $(JOBS) -D lane_views=$(LANE_VIEWS) --early build/knot_tea/synth/knot_tea.v --out build/signoff/knot_tea.early

# Floorplan check on bad inputs, each of which must fail on its own verdict
FLOORPLAN_FAULTS := floorplan_cond_pin_south:pin_sides floorplan_lane_tall:aspect

.PHONY: lane-check-floorplan-fault
lane-check-floorplan-fault: $(LANE_STAMPS)/place.done
	@mkdir -p build/checks/faults
	@for fault in $(FLOORPLAN_FAULTS); do \
	  case=$${fault%:*}; verdict=$${fault#*:}; \
	  echo "Floorplan check on a bad input: tests/cases/$$case.sed"; \
	  sed -f tests/cases/$$case.sed $(LANE_BUILD)/tea_lane.place.def > build/checks/faults/$$case.def; \
	  if cmp -s build/checks/faults/$$case.def $(LANE_BUILD)/tea_lane.place.def; then \
	    echo "The bad input $$case changed nothing"; exit 1; \
	  fi; \
	  if $(LANE_ENV) CHECK_DEF=build/checks/faults/$$case.def \
		$(OPEN_EXE) -exit -no_init -no_splash scripts/check_floorplan.tcl > build/checks/faults/$$case.log 2>&1; then \
	    tail -5 build/checks/faults/$$case.log; echo "The floorplan check passed on a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL  $$verdict:" build/checks/faults/$$case.log || { echo "The check failed, but not on $$verdict"; exit 1; }; \
	  echo "Failed as expected"; \
	done

# Continuous integration
ci:
	bash scripts/ci_steps.sh

# Protocol models, outside CI
model:
	bash model/run.sh

# Every level to GDS, then sign-off and the project's own reports and checks
# The lane's two sign-offs, one a speed grade, run while the top is laid out on the lane's views.
# The top's two start together once both lane sign-offs have ended, because their levels check
# reads the lane's verdict at the same grade. Each run locks the record file while it writes.
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 7

# Start a sign-off in the background: $(call signoff_start,NAME,JOBS,LOG_SUFFIX,OPTIONS)
signoff_start = echo "Sign-off of $(1), in the background: build/signoff/$(1)$(3).log"; \
	{ signoff run signoff/$(1).toml -j $(2) $(4) > build/signoff/$(1)$(3).log 2>&1; \
	  echo $$? > build/signoff/$(1)$(3).status; } &

# Show a background sign-off's verdicts and fold its status in: $(call signoff_end,NAME,SUFFIX)
signoff_end = grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" build/signoff/$(1)$(2).log; \
	[ "$$(cat build/signoff/$(1)$(2).status)" = 0 ] || status=1;

signoff: lane-final lane-abstract
	@status=0; mkdir -p build/signoff; \
	$(call signoff_start,tea_lane,$(SIGNOFF_LANE_JOBS),,--record) \
	$(call signoff_start,tea_lane_1g2,$(SIGNOFF_LANE_JOBS),,--record) \
	$(MAKE) --no-print-directory top-final; top=$$?; \
	wait; \
	$(call signoff_end,tea_lane,) \
	$(call signoff_end,tea_lane_1g2,) \
	[ $$top = 0 ] || { echo "The top was not laid out, so it is not signed off"; exit 1; }; \
	$(call signoff_start,knot_tea,$(SIGNOFF_TOP_JOBS),,--record) \
	$(call signoff_start,knot_tea_1g2,$(SIGNOFF_TOP_JOBS),,--record) \
	wait; \
	$(call signoff_end,knot_tea,) \
	$(call signoff_end,knot_tea_1g2,) \
	$(MAKE) -k reports checks || status=1; \
	$(MAKE) -k reports-1g2 || status=1; \
	$(MAKE) --no-print-directory views check-views check-views-fault || status=1; \
	exit $$status

# Release: every level again with the release bars, which compare the figures with the record that
# make signoff wrote, so it runs in a sign-off of its own
RELEASE_LANE_JOBS ?= 2
RELEASE_TOP_JOBS ?= 4
RELEASE_LEVELS ?= tea_lane tea_lane_1g2 knot_tea knot_tea_1g2

release:
	@status=0; mkdir -p build/signoff; \
	$(foreach level,$(RELEASE_LEVELS),$(call signoff_start,$(level),$(if $(findstring lane,$(level)),$(RELEASE_LANE_JOBS),$(RELEASE_TOP_JOBS)),.release,--release --out build/signoff/$(level).release)) \
	wait; \
	$(foreach level,$(RELEASE_LEVELS),$(call signoff_end,$(level),.release)) \
	exit $$status

# The project's reports at the 1.2 GHz grade, on the grade's sign-offs of the same layout
reports-1g2:
	@$(MAKE) --no-print-directory -k reports SPEED_GRADE=1g2 REPORT_DIR=build/reports/1g2 \
		REPORT_LANE_SIGNOFF=build/signoff/tea_lane_1g2 REPORT_TOP_SIGNOFF=build/signoff/knot_tea_1g2 \
		REPORT_SPREAD_DOC=

# Testbench at the 1.2 GHz grade's clocks, as continuous integration runs it
bench-1g2:
	signoff run signoff/knot_tea_1g2.toml -j $(JOBS) --only lock,design,bench --out build/signoff/knot_tea_1g2.bench

# Testbench of release 1.3's ECO copy, which applies to the RTL at commit 0849691
eco-bench: eco-source
	signoff run signoff/knot_tea_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/knot_tea_eco.bench

# Project reports on the routed levels
REPORTS := report-lane-area report-slvt-share report-clock-trees report-port-registers \
	report-flat-timing report-crossing-spread report-ir-drop report-power-groups

.PHONY: reports report-faults report-ir-drop report-ir-drop-fault

# Every report, each one run even when another fails
reports:
	@$(MAKE) --no-print-directory -k $(REPORTS)

# The reports on their bad inputs, each of which must fail
report-faults:
	@$(MAKE) --no-print-directory -k $(addsuffix -fault,$(REPORTS)) report-flat-timing-synchronizers-fault

# Static IR drop summed over the levels
report-ir-drop:
	@echo "Static IR drop over the levels"
	@set -o pipefail; mkdir -p $(REPORT_DIR); REPORT_IR_LANE=$(notdir $(REPORT_LANE_SIGNOFF)) REPORT_IR_TOP=$(notdir $(REPORT_TOP_SIGNOFF)) \
		tclsh scripts/report_ir_share.tcl \
		| tee $(REPORT_DIR)/ir_share.log

report-ir-drop-fault:
	@echo "Static IR drop on a bad input: tests/cases/ir_over"
	@$(call report_miss,ir_share,FAIL IR drop,REPORT_SIGNOFF_DIR=tests/cases/ir_over REPORT_IR_TOP=knot_tea tclsh scripts/report_ir_share.tcl)

clean:
	rm -rf build/*
