# Top-level layout flow stages

TOP_CONFIG := flow/knot_tea/config.mk
TOP_BUILD := build/knot_tea
TOP_RESULTS := $(TOP_BUILD)/results/asap7/knot_tea/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/knot_tea/base
TOP_VARS := $(TOP_BUILD)/objects/asap7/knot_tea/base/vars.sh
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_CORES ?= 6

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

# Tree builder options of laypnr, which replace the flow's own: a skew limit, because the builder spends
# skew on timing without one, and a slew aim at the register clock pins, with the config's buffers
TOP_CTS_ARGS := -max_skew 40 -max_sink_slew 60 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_CORES) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_GDS=$(abspath $(LANE_FINAL)/tea_lane.gds) ROUTER_SETTINGS_TCL=$(abspath tools/top_route_settings.tcl) \
	"CTS_ARGS=$(TOP_CTS_ARGS)" \
	SYNTH_NETLIST_FILES=$(TOP_SYNTH)/knot_tea.v $(TOP_FLOW_ARGS)

# Settings of config.mk up to the section that follows a stage
top_settings = awk '/^\# $(1)$$/ { exit } { print }' $(TOP_CONFIG)

# Checks and timing of a stage, one session for each mode and corner, the first of which exports
# the layout and netlist; a stage fails on a failed check, not on slack
TOP_CORNERS := func:slow func:fast shift:slow shift:fast
define top_report
	@for check in $(3); do \
		mode=$${check%:*}; corner=$${check#*:}; \
		echo "Checks of knot_tea after $(1), $$mode mode, $$corner corner"; \
		$(TOP_ENV) MODE=$$mode REPORT_CORNER=$$corner STAGE=$(1) EXPORT=$(TOP_BUILD)/knot_tea.$(2) \
		$(LAYOUT_EXE) -exit -no_init -threads $(TOP_CORES) flow/knot_tea/report.tcl \
		> $(TOP_LOGS)/$(1)_report_$${mode}_$$corner.log 2>&1; status=$$?; \
		grep -A 12 '^Slack by clock' $(TOP_LOGS)/$(1)_report_$${mode}_$$corner.log; \
		grep -A 14 '^Clock arrival' $(TOP_LOGS)/$(1)_report_$${mode}_$$corner.log; \
		grep '^Cells\|^FAIL\|all checks pass' $(TOP_LOGS)/$(1)_report_$${mode}_$$corner.log; \
		[ $$status = 0 ] || exit 1; \
	done
endef

.PHONY: top-vars lane-place-views top-synth top-floorplan top-place top-cts top-grt top-route top-final \
	top-early top-clean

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
	. ./$(TOP_VARS) && cat $$VERILOG_FILES $$ADDITIONAL_LIBS constraints/knot_tea.*.sdc constraints/speed_grade.tcl tools/synth.tcl; \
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
	flow/knot_tea/pdn.tcl flow/knot_tea/pins.tcl flow/common/scan_swap.tcl flow/strip.mk flow/common/strip.tcl; \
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
	flow/knot_tea/place_repair.tcl flow/knot_tea/report.tcl flow/common/place_spares.tcl flow/common/spare_cells.tcl; \
	$(call top_settings,Clock tree))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	@echo "Placement of knot_tea"
	$(TOP_FLOW) do-place
	$(call top_report,3_place,place,func:slow shift:slow)
	@touch $@

top-place: $(TOP_STAMPS)/place.done

# Clock tree, its timing repair and its checks
$(TOP_STAMPS)/cts.hash: FORCE $(TOP_STAMPS)/place.done
	$(call update_hash,$(TOP_RESULTS)/4_cts.odb,\
	. ./$(TOP_VARS) && cat $(TOP_STAMPS)/place.hash $$FAST_LIB_FILES flow/knot_tea/cts.tcl flow/knot_tea/scan_order.tcl \
	flow/knot_tea/wire_rc.tcl flow/knot_tea/report.tcl; echo '$(TOP_CTS_ARGS)'; \
	$(call top_settings,Global routing))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash
	@echo "Clock tree of knot_tea"
	$(TOP_FLOW) do-cts
	$(call top_report,4_cts,cts,$(TOP_CORNERS))
	@touch $@

top-cts: $(TOP_STAMPS)/cts.done

# Global routing and its repair
$(TOP_STAMPS)/grt.hash: FORCE $(TOP_STAMPS)/cts.done
	$(call update_hash,$(TOP_RESULTS)/5_1_grt.odb,\
	cat $(TOP_STAMPS)/cts.hash flow/knot_tea/route_layers.tcl tools/top_route_settings.tcl; \
	$(call top_settings,Detailed routing))

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash
	@echo "Global routing of knot_tea"
	$(TOP_FLOW) do-5_1_grt
	@grep -h 'overflow\|Overflow' $(TOP_LOGS)/5_1_grt.log | tail -n 4
	$(call top_report,5_1_grt,grt,$(TOP_CORNERS))
	@touch $@

top-grt: $(TOP_STAMPS)/grt.done

# Detailed routing and fill cells
$(TOP_STAMPS)/route.hash: FORCE $(TOP_STAMPS)/grt.done
	$(call update_hash,$(TOP_RESULTS)/5_route.odb,\
	cat $(TOP_STAMPS)/grt.hash flow/knot_tea/route_repair.tcl; $(call top_settings,Finishing))

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash
	@echo "Detailed routing of knot_tea"
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_report,5_route,route,$(TOP_CORNERS))
	@touch $@

top-route: $(TOP_STAMPS)/route.done

# Final report and the GDS with the lanes and SRAMs, copied where sign-off reads them
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_STAMPS)/final.hash: FORCE $(TOP_STAMPS)/route.done
	$(call update_hash,$(TOP_FINAL)/knot_tea.gds,\
	cat $(TOP_STAMPS)/route.hash $(LANE_FINAL)/tea_lane.gds $(TOP_CONFIG))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash
	@echo "Finishing knot_tea"
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/knot_tea.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/knot_tea.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/knot_tea.gds
	$(call top_report,6_final,final,$(TOP_CORNERS))
	@touch $@

top-final: $(TOP_STAMPS)/final.done

# Early sign-off on the placed design
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/knot_tea.toml --early $(TOP_BUILD)/knot_tea.place.def

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports \
		$(TOP_BUILD)/objects $(TOP_BUILD)/synth $(TOP_STAMPS) $(TOP_FINAL)
