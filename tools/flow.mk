# Layout flow stages

export FLOW_HOME ?= /opt/orfs/flow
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
LANE_FINAL := $(LANE_BUILD)/final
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

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final \
	lane-abstract lane-eqcheck lane-check-floorplan lane-early lane-clean

# Flow variables, written afresh so that new source files count
$(LANE_VARS): FORCE
	@$(LANE_FLOW) vars > /dev/null

# Synthesis
$(LANE_STAMPS)/synth.hash: FORCE $(LANE_VARS)
	$(call update_hash,$(LANE_RESULTS)/1_synth.odb,\
	. ./$(LANE_VARS) && cat $$VERILOG_FILES constraints/tea_lane.*.sdc constraints/speed_grade.tcl tools/synth.tcl; \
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
	cat $(LANE_STAMPS)/synth.hash flow/tea_lane/floorplan.tcl flow/tea_lane/pins.tcl flow/strip.mk flow/common/strip.tcl \
	flow/tea_lane/scan_swap.tcl flow/tea_lane/pdn.tcl flow/common/scan_swap.tcl flow/common/spare_cells.tcl; \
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
	flow/common/scan_stitch.tcl flow/common/stage_report.tcl flow/common/place_spares.tcl flow/common/spare_cells.tcl; \
	$(call lane_settings,Clock tree))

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
	cat $(LANE_STAMPS)/place.hash flow/tea_lane/cts.tcl flow/tea_lane/wire_rc.tcl; \
	$(call lane_settings,Routing))

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.hash
	@echo "Clock tree of tea_lane"
	$(LANE_FLOW) do-cts
	$(LANE_ENV) STAGE=4_cts EXPORT=$(LANE_BUILD)/tea_lane.cts \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/common/stage_report.tcl \
		2>&1 | tee $(LANE_LOGS)/4_report.log
	@touch $@

lane-cts: $(LANE_STAMPS)/cts.done

# Global routing and its repair
$(LANE_STAMPS)/grt.hash: FORCE $(LANE_STAMPS)/cts.done
	$(call update_hash,$(LANE_RESULTS)/5_1_grt.odb,\
	cat $(LANE_STAMPS)/cts.hash flow/tea_lane/route_layers.tcl; $(call lane_settings,Finishing))

$(LANE_STAMPS)/grt.done: $(LANE_STAMPS)/grt.hash
	@echo "Global routing of tea_lane"
	$(LANE_FLOW) do-5_1_grt
	$(LANE_ENV) STAGE=5_1_grt EXPORT=$(LANE_BUILD)/tea_lane.grt \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/common/stage_report.tcl \
		2>&1 | tee $(LANE_LOGS)/5_1_report.log
	@touch $@

lane-grt: $(LANE_STAMPS)/grt.done

# Detailed routing and fill cells
$(LANE_STAMPS)/route.hash: FORCE $(LANE_STAMPS)/grt.done
	$(call update_hash,$(LANE_RESULTS)/5_route.odb,\
	cat $(LANE_STAMPS)/grt.hash)

$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.hash
	@echo "Detailed routing of tea_lane"
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(LANE_ENV) STAGE=5_route EXPORT=$(LANE_BUILD)/tea_lane.route \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/common/stage_report.tcl \
		2>&1 | tee $(LANE_LOGS)/5_report.log
	@touch $@

lane-route: $(LANE_STAMPS)/route.done

# Final report, extraction and GDS, copied where sign-off reads them
$(LANE_STAMPS)/final.hash: FORCE $(LANE_STAMPS)/route.done
	$(call update_hash,$(LANE_FINAL)/tea_lane.gds,\
	cat $(LANE_STAMPS)/route.hash)

$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.hash
	@echo "Finishing tea_lane"
	$(LANE_FLOW) do-finish
	$(LANE_FLOW) do-gds
	@mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/tea_lane.def
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/tea_lane.v
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL)/tea_lane.gds
	$(LANE_ENV) STAGE=6_final EXPORT=$(LANE_BUILD)/tea_lane.final \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/common/stage_report.tcl \
		2>&1 | tee $(LANE_LOGS)/6_stage_report.log
	@touch $@

lane-final: $(LANE_STAMPS)/final.done

# Abstract and one timing view for each corner, each written in a session of its own from
# constraints without the driving cell, which the view would otherwise count into every arc
$(LANE_STAMPS)/abstract.done: $(LANE_STAMPS)/final.done flow/tea_lane/abstract.tcl
	@echo "Abstract of tea_lane"
	grep -v '^set_driving_cell' $(LANE_RESULTS)/6_final.sdc > $(LANE_RESULTS)/6_abstract.sdc
	for corner in slow fast typ; do \
	  $(LANE_ENV) CORNERS=$$corner ABSTRACT_SDC=6_abstract.sdc \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/tea_lane/abstract.tcl \
		2>&1 | tee $(LANE_LOGS)/abstract_$$corner.log || exit 1; \
	done
	@touch $@

lane-abstract: $(LANE_STAMPS)/abstract.done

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
		$(LANE_BUILD)/objects $(LANE_BUILD)/synth $(LANE_STAMPS) $(LANE_FINAL)

# Equivalence under a name that names no tool
.PHONY: lane-equivalence
lane-equivalence: lane-eqcheck
