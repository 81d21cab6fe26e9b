# Top-level layout flow stages

TOP_CONFIG := flow/knot_tea/config.mk
TOP_BUILD := build/knot_tea
TOP_RESULTS := $(TOP_BUILD)/results/asap7/knot_tea/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/knot_tea/base
TOP_VARS := $(TOP_BUILD)/objects/asap7/knot_tea/base/vars.sh
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_CORES ?= 4

# Lane views: the routed lane's abstract once it exists, else views of the placed lane
LANE_PLACE_VIEWS := $(LANE_BUILD)/place_views
ifneq ($(wildcard $(LANE_RESULTS)/tea_lane.lef),)
LANE_VIEWS ?= $(LANE_RESULTS)
else
LANE_VIEWS ?= $(LANE_PLACE_VIEWS)
endif
ifeq ($(LANE_VIEWS),$(LANE_PLACE_VIEWS))
TOP_NEEDS_VIEWS := $(LANE_PLACE_VIEWS)/tea_lane_slow.lib
endif

# The flow's variables, with its script folder as a full path
TOP_ENV = set -o pipefail && . ./$(TOP_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts &&

# Extra settings for a trial, such as LANE_VIEWS=... on the command line
TOP_FLOW_ARGS ?=

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_CORES) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	SYNTH_NETLIST_FILES=$(TOP_SYNTH)/knot_tea.v $(TOP_FLOW_ARGS)

# Settings of config.mk up to the section that follows a stage
top_settings = awk '/^\# $(1)$$/ { exit } { print }' $(TOP_CONFIG)

.PHONY: top-vars lane-place-views top-synth top-floorplan top-place top-early top-clean

# Flow variables
top-vars:
	@$(TOP_FLOW) vars > /dev/null

$(TOP_VARS): $(TOP_CONFIG)
	@$(TOP_FLOW) vars > /dev/null

# Views of the placed lane, one corner a session
$(LANE_PLACE_VIEWS)/tea_lane_slow.lib: $(LANE_STAMPS)/place.done flow/common/write_views.tcl
	@echo "Views of the placed tea_lane"
	@mkdir -p $(LANE_PLACE_VIEWS)
	$(LANE_ENV) VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=constraints/tea_lane.func.sdc \
		VIEW_LIBS="$$WC_NLDM_LIB_FILES" VIEW_LIB=$(LANE_PLACE_VIEWS)/tea_lane_slow.lib \
		VIEW_LEF=$(LANE_PLACE_VIEWS)/tea_lane.lef \
		$(LAYOUT_EXE) -exit -no_init -threads $(TOP_CORES) flow/common/write_views.tcl > $(LANE_PLACE_VIEWS)/slow.log 2>&1
	$(LANE_ENV) VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=constraints/tea_lane.func.sdc \
		VIEW_LIBS="$$TC_NLDM_LIB_FILES" VIEW_LIB=$(LANE_PLACE_VIEWS)/tea_lane_typ.lib \
		$(LAYOUT_EXE) -exit -no_init -threads $(TOP_CORES) flow/common/write_views.tcl > $(LANE_PLACE_VIEWS)/typ.log 2>&1
	$(LANE_ENV) VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=constraints/tea_lane.func.sdc \
		VIEW_LIBS="$$BC_NLDM_LIB_FILES" VIEW_LIB=$(LANE_PLACE_VIEWS)/tea_lane_fast.lib \
		$(LAYOUT_EXE) -exit -no_init -threads $(TOP_CORES) flow/common/write_views.tcl > $(LANE_PLACE_VIEWS)/fast.log 2>&1
	@grep -h "^Views:" $(LANE_PLACE_VIEWS)/slow.log $(LANE_PLACE_VIEWS)/typ.log $(LANE_PLACE_VIEWS)/fast.log

lane-place-views: $(LANE_PLACE_VIEWS)/tea_lane_slow.lib

# Synthesis, with the lane and the SRAMs as cells of their views
$(TOP_STAMPS)/synth.hash: FORCE $(TOP_NEEDS_VIEWS)
	@echo "Lane views for knot_tea: $(LANE_VIEWS)"
	@$(TOP_FLOW) vars > /dev/null
	$(call update_hash,$(TOP_RESULTS)/1_synth.odb,\
	. ./$(TOP_VARS) && cat $$VERILOG_FILES $$ADDITIONAL_LIBS constraints/knot_tea.*.sdc tools/synth.tcl; \
	$(call top_settings,Floorplan); echo '$(TOP_FLOW_ARGS)')

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	@echo "Synthesis of knot_tea"
	@mkdir -p $(TOP_SYNTH)/stages $(TOP_RESULTS) $(TOP_LOGS)
	$(TOP_ENV) SYNTH_LIBS="$$LIB_FILES" DONT_USE_CELLS="$$SYNTH_DONT_USE" \
		SYNTH_SOURCES="$$VERILOG_FILES" SYNTH_STAGES=$(TOP_SYNTH)/stages \
		SYNTH_REPORTS=$(TOP_SYNTH) SYNTH_NETLIST=$(TOP_SYNTH)/knot_tea.v NUM_CORES=$(TOP_CORES) \
		$(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(TOP_SYNTH)/synth.log
	cp $(TOP_SYNTH)/knot_tea.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/knot_tea.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	@touch $@

top-synth: $(TOP_STAMPS)/synth.done

# Outline, scan flops, lanes, SRAMs, rows, power grid and pins
$(TOP_STAMPS)/floorplan.hash: FORCE $(TOP_STAMPS)/synth.done
	$(call update_hash,$(TOP_RESULTS)/2_floorplan.odb,\
	. ./$(TOP_VARS) && cat $(TOP_STAMPS)/synth.hash $$ADDITIONAL_LEFS flow/knot_tea/outline.tcl \
	flow/knot_tea/scan_swap.tcl flow/knot_tea/floorplan.tcl flow/knot_tea/tapcell.tcl \
	flow/knot_tea/pdn.tcl flow/knot_tea/pins.tcl flow/common/scan_swap.tcl; \
	$(call top_settings,Placement))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	@echo "Floorplan of knot_tea"
	$(TOP_FLOW) do-floorplan
	@touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

# Placement, scan stitching, timing repair and the placement checks
$(TOP_STAMPS)/place.hash: FORCE $(TOP_STAMPS)/floorplan.done
	$(call update_hash,$(TOP_BUILD)/knot_tea.place.def,\
	cat $(TOP_STAMPS)/floorplan.hash flow/knot_tea/scan_stitch.tcl flow/common/scan_stitch.tcl \
	flow/knot_tea/report.tcl; $(call top_settings,Clock tree))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	@echo "Placement of knot_tea"
	$(TOP_FLOW) do-place do-3_6_place_repair_timing
	@for mode in func shift; do \
		echo "Placement checks of knot_tea, $$mode mode"; \
		$(TOP_ENV) MODE=$$mode STAGE=3_6_place_repair_timing EXPORT=$(TOP_BUILD)/knot_tea.place \
		$(LAYOUT_EXE) -exit -no_init -threads $(TOP_CORES) flow/knot_tea/report.tcl \
		> $(TOP_LOGS)/3_report_$$mode.log 2>&1; status=$$?; \
		grep -A 12 '^Slack by clock' $(TOP_LOGS)/3_report_$$mode.log; grep '^FAIL\|all checks pass' $(TOP_LOGS)/3_report_$$mode.log; \
		[ $$status = 0 ] || exit 1; \
	done
	@touch $@

top-place: $(TOP_STAMPS)/place.done

# Early sign-off on the placed design
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/knot_tea.toml --early $(TOP_BUILD)/knot_tea.place.def

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports \
		$(TOP_BUILD)/objects $(TOP_BUILD)/synth $(TOP_STAMPS)
