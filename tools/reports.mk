# Project reports on the routed levels, in the router's timer

LAYOUT_EXE ?= /usr/local/bin/laypnr
REPORT_CORES ?= 2
REPORT_DIR ?= build/reports
REPORT_FAULTS := $(REPORT_DIR)/faults

# Netlists and parasitics as sign-off exports and extracts them, DEFs and the lane abstract as the flow writes them
REPORT_LANE_SIGNOFF ?= build/signoff/tea_lane
REPORT_TOP_SIGNOFF ?= build/signoff/knot_tea
REPORT_LANE_NETLIST ?= $(REPORT_LANE_SIGNOFF)/layout/final.v
REPORT_LANE_SPEF ?= $(REPORT_LANE_SIGNOFF)/parasitics/SS.spef
REPORT_TOP_NETLIST ?= $(REPORT_TOP_SIGNOFF)/layout/final.v
REPORT_TOP_SPEF ?= $(REPORT_TOP_SIGNOFF)/parasitics/SS.spef
REPORT_LANE_DEF ?= build/tea_lane/final/tea_lane.def
REPORT_TOP_DEF ?= build/knot_tea/final/knot_tea.def
REPORT_LANE_LEF ?= build/tea_lane/results/asap7/tea_lane/base/tea_lane.lef
export REPORT_DIR REPORT_LANE_NETLIST REPORT_LANE_SPEF REPORT_TOP_NETLIST REPORT_TOP_SPEF \
	REPORT_LANE_DEF REPORT_TOP_DEF REPORT_LANE_LEF

# Run a report script with its settings, keep the whole log and show it without the library lines:
# $(call report_run,LOG,SETTINGS,SCRIPT)
report_run = set -o pipefail; mkdir -p $(REPORT_DIR); \
	$(2) $(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) $(3) 2>&1 \
	| tee $(REPORT_DIR)/$(1).log | grep -v -e '^read ' -e '^generated-by' -e 'ORD-0030' -e 'INFO ODB-'

# Run a report on a bad input, which must miss its limit rather than pass or stop:
# $(call report_miss,LOG,TEXT,COMMAND)
report_miss = mkdir -p $(REPORT_FAULTS); \
	REPORT_DIR=$(REPORT_FAULTS) $(3) > $(REPORT_FAULTS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "The report passed on a bad input"; exit 1; fi; \
	if [ $$status -ne 1 ]; then grep -h 'CANNOT RUN' $(REPORT_FAULTS)/$(1).log; echo "The report did not run on the bad input"; exit 1; fi; \
	if grep -q -E '$(2)' $(REPORT_FAULTS)/$(1).log; then grep -E '$(2)' $(REPORT_FAULTS)/$(1).log | head -3; echo "Failed as expected"; \
	else tail -5 $(REPORT_FAULTS)/$(1).log; echo "Failed, but without: $(2)"; exit 1; fi

# Stop when an input of a bad case is missing: $(call report_need,FILE,MESSAGE)
report_need = test -f $(1) || { echo "$(2): $(1)"; exit 1; }

# Slow one register's clock pin by a high wire resistance: $(call slow_clock_pin,SPEF,REGISTER,OUTPUT)
slow_clock_pin = mkdir -p $(REPORT_FAULTS); \
	awk -v register='$(2)' -v pin=CLK -v ohms=400000 -f tests/cases/slow_clock_pin.awk $(1) $(1) > $(3)

# The lane's cond capture register 5 and the drain's read pair register 0 (clk_half) get the slow pin.
REPORT_SLOW_LANE_SPEF := $(REPORT_FAULTS)/lane_slow_clock_pin.spef
REPORT_SLOW_TOP_SPEF := $(REPORT_FAULTS)/top_slow_clock_pin.spef
REPORT_SLOW_LANE_REGISTER := u_capture.captured[5]$$_DFF_P_
REPORT_SLOW_TOP_REGISTER := u_drain.read_pair[0]$$_SDFF_PP0_

.PHONY: report-lane-area report-slvt-share report-clock-trees report-clock-trees-lane report-clock-trees-flat \
	report-port-registers report-port-registers-lane report-port-registers-flat \
	report-flat-timing report-flat-timing-func report-flat-timing-shift report-crossing-spread \
	report-lane-area-fault report-slvt-share-fault report-clock-trees-fault report-port-registers-fault \
	report-flat-timing-fault report-flat-timing-synchronizers-fault report-crossing-spread-fault \
	report-hold-buffers report-hold-buffers-fault \
	report-power-groups report-power-groups-fault

# Lane utilization and channels
report-lane-area:
	@echo "Lane utilization and channels"
	@$(call report_run,lane_area,,scripts/report_lane_area.tcl)

# SLVT share of cells
report-slvt-share:
	@echo "SLVT share of cells"
	@$(call report_run,slvt_share,,scripts/report_slvt_share.tcl)

# Skew and insertion delay, in the lane alone and through the hierarchy
report-clock-trees: report-clock-trees-lane report-clock-trees-flat

report-clock-trees-lane report-clock-trees-flat: report-clock-trees-%:
	@echo "Clock trees, $* level"
	@$(call report_run,clock_tree_$*,REPORT_LEVEL=$* REPORT_MODE=func,scripts/report_clock_tree.tcl)

# Port register offsets from the mean clock arrival
report-port-registers: report-port-registers-lane report-port-registers-flat

report-port-registers-lane report-port-registers-flat: report-port-registers-%:
	@echo "Port registers, $* level"
	@$(call report_run,port_registers_$*,REPORT_LEVEL=$* REPORT_MODE=func,scripts/report_port_registers.tcl)

# Flat timing in both modes
report-flat-timing: report-flat-timing-func report-flat-timing-shift

report-flat-timing-func report-flat-timing-shift: report-flat-timing-%:
	@echo "Flat timing, $* mode"
	@$(call report_run,flat_timing_$*,REPORT_LEVEL=flat REPORT_MODE=$*,scripts/report_flat_timing.tcl)

# Arrival spread at the crossings between clk_core and the divided clocks, and its hand-off document
# The script writes the document only when every pair passes.
REPORT_SPREAD_DOC := doc/arrival_spread.rst

report-crossing-spread:
	@echo "Arrival spread at the crossings"
	@$(call report_run,crossing_spread,REPORT_LEVEL=flat REPORT_MODE=func REPORT_SPREAD_DOC=$(REPORT_SPREAD_DOC),scripts/report_crossing_spread.tcl)

# Reports that must fail on bad inputs
report-lane-area-fault:
	@echo "Lane utilization on a bad input: tests/cases/lane_decap_as_logic.sed"
	@$(call report_need,$(REPORT_LANE_DEF),no routed lane yet)
	@mkdir -p $(REPORT_FAULTS) && sed -f tests/cases/lane_decap_as_logic.sed $(REPORT_LANE_DEF) > $(REPORT_FAULTS)/lane_decap_as_logic.def
	@$(call report_miss,lane_area,within 5 points: FAIL,REPORT_LANE_DEF=$(REPORT_FAULTS)/lane_decap_as_logic.def \
		$(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_lane_area.tcl)

report-slvt-share-fault:
	@echo "SLVT share on a bad input: tests/cases/lane_all_slvt.sed"
	@$(call report_need,$(REPORT_LANE_DEF),no routed lane yet)
	@mkdir -p $(REPORT_FAULTS) && sed -f tests/cases/lane_all_slvt.sed $(REPORT_LANE_DEF) > $(REPORT_FAULTS)/lane_all_slvt.def
	@$(call report_miss,slvt_share,^  lane .*FAIL$$,REPORT_LANE_DEF=$(REPORT_FAULTS)/lane_all_slvt.def \
		$(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_slvt_share.tcl)

report-clock-trees-fault:
	@echo "Clock trees on a bad input: tests/cases/slow_clock_pin.awk"
	@$(call report_need,$(REPORT_LANE_SPEF),no extracted lane yet)
	@$(call slow_clock_pin,$(REPORT_LANE_SPEF),$(REPORT_SLOW_LANE_REGISTER),$(REPORT_SLOW_LANE_SPEF))
	@$(call report_miss,clock_tree_lane,FAIL clock trees,REPORT_LANE_SPEF=$(REPORT_SLOW_LANE_SPEF) \
		REPORT_LEVEL=lane REPORT_MODE=func $(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_clock_tree.tcl)

report-port-registers-fault:
	@echo "Port registers on a bad input: tests/cases/slow_clock_pin.awk"
	@$(call report_need,$(REPORT_LANE_SPEF),no extracted lane yet)
	@$(call slow_clock_pin,$(REPORT_LANE_SPEF),$(REPORT_SLOW_LANE_REGISTER),$(REPORT_SLOW_LANE_SPEF))
	@$(call report_miss,port_registers_lane,FAIL port registers,REPORT_LANE_SPEF=$(REPORT_SLOW_LANE_SPEF) \
		REPORT_LEVEL=lane REPORT_MODE=func $(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_port_registers.tcl)

report-flat-timing-fault:
	@echo "Flat timing on a bad input: tests/cases/slow_clock_pin.awk"
	@$(call report_need,$(REPORT_LANE_SPEF),no extracted lane yet)
	@$(call slow_clock_pin,$(REPORT_LANE_SPEF),$(REPORT_SLOW_LANE_REGISTER),$(REPORT_SLOW_LANE_SPEF))
	@$(call report_miss,flat_timing_func,FAIL flat timing,REPORT_LANE_SPEF=$(REPORT_SLOW_LANE_SPEF) \
		REPORT_LEVEL=flat REPORT_MODE=func $(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_flat_timing.tcl)

# The lane's reset synchronizer into lclk with its second stage renamed, in the netlist and the SPEF
REPORT_RENAMED_LANE_NETLIST := $(REPORT_FAULTS)/lane_reset_stage_renamed.v
REPORT_RENAMED_LANE_SPEF := $(REPORT_FAULTS)/lane_reset_stage_renamed.spef

report-flat-timing-synchronizers-fault:
	@echo "Flat timing synchronizer count on a bad input: tests/cases/lane_reset_stage_renamed.sed"
	@$(call report_need,$(REPORT_LANE_NETLIST),no routed lane yet)
	@$(call report_need,$(REPORT_LANE_SPEF),no extracted lane yet)
	@mkdir -p $(REPORT_FAULTS) && sed -f tests/cases/lane_reset_stage_renamed.sed $(REPORT_LANE_NETLIST) > $(REPORT_RENAMED_LANE_NETLIST) \
		&& sed -f tests/cases/lane_reset_stage_renamed.sed $(REPORT_LANE_SPEF) > $(REPORT_RENAMED_LANE_SPEF)
	@if cmp -s $(REPORT_RENAMED_LANE_NETLIST) $(REPORT_LANE_NETLIST); then echo "The bad input changed nothing"; exit 1; fi
	@$(call report_miss,flat_timing_synchronizers,u_lane_reset has 0 of 1 stage pairs,REPORT_LANE_NETLIST=$(REPORT_RENAMED_LANE_NETLIST) \
		REPORT_LANE_SPEF=$(REPORT_RENAMED_LANE_SPEF) REPORT_LEVEL=flat REPORT_MODE=func \
		$(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_flat_timing.tcl)

report-crossing-spread-fault:
	@echo "Crossing spread on a bad input: tests/cases/slow_clock_pin.awk"
	@$(call report_need,$(REPORT_TOP_SPEF),no extracted top yet)
	@$(call slow_clock_pin,$(REPORT_TOP_SPEF),$(REPORT_SLOW_TOP_REGISTER),$(REPORT_SLOW_TOP_SPEF))
	@$(call report_miss,crossing_spread,FAIL crossing spread,REPORT_TOP_SPEF=$(REPORT_SLOW_TOP_SPEF) REPORT_SPREAD_DOC= \
		REPORT_LEVEL=flat REPORT_MODE=func $(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_crossing_spread.tcl)

# Hold buffers of the top by endpoint group and clocks, at one stage of the flow against the one before
REPORT_HOLD_STAGE ?= grt
REPORT_HOLD_BEFORE ?= cts
REPORT_LANE_FAST_LIB ?= build/tea_lane/results/asap7/tea_lane/base/tea_lane_fast.lib
REPORT_HOLD_INPUTS = REPORT_MODE=func REPORT_LANE_FAST_LIB=$(REPORT_LANE_FAST_LIB)

report-hold-buffers:
	@echo "Hold buffers of knot_tea after $(REPORT_HOLD_STAGE)"
	@$(call report_run,hold_buffers_$(REPORT_HOLD_STAGE),$(REPORT_HOLD_INPUTS) \
		REPORT_HOLD_DEF=build/knot_tea/knot_tea.$(REPORT_HOLD_STAGE).def \
		REPORT_HOLD_BEFORE_DEF=$(if $(REPORT_HOLD_BEFORE),build/knot_tea/knot_tea.$(REPORT_HOLD_BEFORE).def),\
		scripts/report_hold_buffers.tcl)

report-hold-buffers-fault:
	@echo "Hold buffers on a bad input: tests/cases/hold_buffers_renamed.sed"
	@$(call report_need,build/knot_tea/knot_tea.cts.def,no top clock tree yet)
	@mkdir -p $(REPORT_FAULTS) && sed -f tests/cases/hold_buffers_renamed.sed build/knot_tea/knot_tea.cts.def \
		> $(REPORT_FAULTS)/hold_buffers_renamed.def
	@$(call report_miss,hold_buffers,FAIL hold buffers,$(REPORT_HOLD_INPUTS) \
		REPORT_HOLD_DEF=$(REPORT_FAULTS)/hold_buffers_renamed.def \
		$(LAYOUT_EXE) -exit -no_init -threads $(REPORT_CORES) scripts/report_hold_buffers.tcl)

# Power of both levels by group, and the enable rate of each clock gate, from sign-off's power check
report-power-groups:
	@echo "Power by group of tea_lane and knot_tea"
	@mkdir -p $(REPORT_DIR)
	@set -o pipefail; python3 scripts/report_power_groups.py $(REPORT_LANE_SIGNOFF)/power/instances.tsv --banks 40 \
		--activity $(REPORT_LANE_SIGNOFF)/activity/activity.tcl | tee $(REPORT_DIR)/power_groups_lane.txt
	@set -o pipefail; python3 scripts/report_power_groups.py $(REPORT_TOP_SIGNOFF)/power/instances.tsv --depth 2 --banks 40 \
		--activity $(REPORT_TOP_SIGNOFF)/activity/activity.tcl | tee $(REPORT_DIR)/power_groups_top.txt

report-power-groups-fault:
	@echo "Power by group on a bad input: tests/cases/power_groups_short_row.tsv"
	@$(call report_miss,power_groups,FAIL: .*fields,python3 scripts/report_power_groups.py tests/cases/power_groups_short_row.tsv)
