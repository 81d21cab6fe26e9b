# Layout flow stages

FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
OPEN_EXE ?= openroad
FLOW_CORES ?= 6

LANE_CONFIG := flow/tea_lane/config.mk
LANE_BUILD := build/tea_lane
LANE_RESULTS := $(LANE_BUILD)/results/asap7/tea_lane/base
LANE_REPORTS := $(LANE_BUILD)/reports/asap7/tea_lane/base
LANE_LOGS := $(LANE_BUILD)/logs/asap7/tea_lane/base
LANE_VARS := $(LANE_BUILD)/objects/asap7/tea_lane/base/vars.sh
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_SYNTH := $(LANE_BUILD)/synth

# The flow's variables, with its script folder as a full path, and failures kept through pipes
LANE_ENV = set -o pipefail && . ./$(LANE_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts &&

# Extra settings for a trial, such as VERILOG_FILES=... on the command line
LANE_FLOW_ARGS ?=

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_BUILD) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(LANE_SYNTH)/tea_lane.v $(LANE_FLOW_ARGS)

# Settings of config.mk up to the section that follows a stage
lane_settings = awk '/^\# $(1)$$/ { exit } { print }' $(LANE_CONFIG)

# Replace a stage's hash only when its content changes, and drop it when the stage's result is gone
define update_hash
	@mkdir -p $(@D)
	@{ $(2); } | sha256sum > $@.new
	@[ -f $(1) ] || rm -f $@
	@cmp -s $@.new $@ && rm -f $@.new || { mv $@.new $@; echo "$(@F) changed"; }
endef

FORCE:

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final \
	lane-abstract lane-eqcheck lane-check-floorplan lane-early lane-clean

# Flow variables, written afresh so that new source files count
$(LANE_VARS): FORCE
	@$(LANE_FLOW) vars > /dev/null

# Synthesis
$(LANE_STAMPS)/synth.hash: FORCE $(LANE_VARS)
	$(call update_hash,$(LANE_RESULTS)/1_synth.odb,\
	. ./$(LANE_VARS) && cat $$VERILOG_FILES constraints/tea_lane.*.sdc tools/synth.tcl; \
	$(call lane_settings,Floorplan); echo '$(LANE_FLOW_ARGS)')

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.hash
	@echo "Synthesis of tea_lane"
	@mkdir -p $(LANE_SYNTH)/stages $(LANE_RESULTS) $(LANE_LOGS)
	$(LANE_ENV) SYNTH_LIBS="$$SLOW_LIB_FILES" DONT_USE_CELLS="$$SYNTH_DONT_USE" \
		SYNTH_SOURCES="$$VERILOG_FILES" SYNTH_STAGES=$(LANE_SYNTH)/stages \
		SYNTH_REPORTS=$(LANE_SYNTH) SYNTH_NETLIST=$(LANE_SYNTH)/tea_lane.v NUM_CORES=$(FLOW_CORES) \
		$(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(LANE_SYNTH)/synth.log
	cp $(LANE_SYNTH)/tea_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/tea_lane.func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth
	@touch $@

lane-synth: $(LANE_STAMPS)/synth.done

# Floorplan, pins, scan flops and power grid
$(LANE_STAMPS)/floorplan.hash: FORCE $(LANE_STAMPS)/synth.done
	$(call update_hash,$(LANE_RESULTS)/2_floorplan.odb,\
	cat $(LANE_STAMPS)/synth.hash flow/tea_lane/floorplan.tcl flow/tea_lane/pins.tcl \
	flow/tea_lane/scan_swap.tcl flow/tea_lane/pdn.tcl flow/common/scan_swap.tcl; \
	$(call lane_settings,Placement))

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.hash
	@echo "Floorplan of tea_lane"
	$(LANE_FLOW) do-floorplan
	@touch $@

lane-floorplan: $(LANE_STAMPS)/floorplan.done

# Placement, scan stitching and timing repair
$(LANE_STAMPS)/place.hash: FORCE $(LANE_STAMPS)/floorplan.done
	$(call update_hash,$(LANE_BUILD)/tea_lane.place.def,\
	cat $(LANE_STAMPS)/floorplan.hash flow/tea_lane/scan_stitch.tcl flow/tea_lane/place_repair.tcl \
	flow/common/scan_stitch.tcl flow/common/stage_report.tcl; $(call lane_settings,Clock tree))

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.hash
	@echo "Placement of tea_lane"
	$(LANE_FLOW) do-place
	$(LANE_ENV) STAGE=3_place EXPORT=$(LANE_BUILD)/tea_lane.place \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/common/stage_report.tcl \
		2>&1 | tee $(LANE_LOGS)/3_report.log
	@touch $@

lane-place: $(LANE_STAMPS)/place.done

# Clock tree
$(LANE_STAMPS)/cts.hash: FORCE $(LANE_STAMPS)/place.done
	$(call update_hash,$(LANE_RESULTS)/4_cts.odb,\
	cat $(LANE_STAMPS)/place.hash; $(call lane_settings,Routing))

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.hash
	@echo "Clock tree of tea_lane"
	$(LANE_FLOW) do-cts
	@touch $@

lane-cts: $(LANE_STAMPS)/cts.done

# Routing
$(LANE_STAMPS)/route.hash: FORCE $(LANE_STAMPS)/cts.done
	$(call update_hash,$(LANE_RESULTS)/5_route.odb,\
	cat $(LANE_STAMPS)/cts.hash; $(call lane_settings,Finishing))

$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.hash
	@echo "Routing of tea_lane"
	$(LANE_FLOW) do-route
	@touch $@

lane-route: $(LANE_STAMPS)/route.done

# Fill, final report and GDS
$(LANE_STAMPS)/final.hash: FORCE $(LANE_STAMPS)/route.done
	$(call update_hash,$(LANE_RESULTS)/6_final.gds,\
	cat $(LANE_STAMPS)/route.hash $(LANE_CONFIG))

$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.hash
	@echo "Finishing tea_lane"
	$(LANE_FLOW) do-finish
	@touch $@

lane-final: $(LANE_STAMPS)/final.done

# Abstract and timing views
lane-abstract: $(LANE_STAMPS)/final.done
	$(LANE_FLOW) do-generate_abstract

# Equivalence of the placed netlist with the RTL
lane-eqcheck: $(LANE_STAMPS)/place.done
	@echo "Equivalence of the placed tea_lane netlist"
	tools/eqcheck_lane.sh $(LANE_BUILD) $(FLOW_CORES)

# Floorplan and scan targets on the placed design
lane-check-floorplan: $(LANE_STAMPS)/place.done
	$(LANE_ENV) CHECK_DEF=$(LANE_BUILD)/tea_lane.place.def \
		$(OPEN_EXE) -exit -no_init -no_splash scripts/check_floorplan.tcl

# Early sign-off on the placed design
lane-early: $(LANE_STAMPS)/place.done
	signoff run signoff/tea_lane.toml --early $(LANE_BUILD)/tea_lane.place.def

lane-clean:
	rm -rf $(LANE_BUILD)/results $(LANE_BUILD)/logs $(LANE_BUILD)/reports \
		$(LANE_BUILD)/objects $(LANE_BUILD)/synth $(LANE_STAMPS)
