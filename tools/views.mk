# Hand-off views of both levels

LAYOUT_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
VIEW_DIR := build/handoff
VIEW_CORES ?= 4
VIEW_CORNERS := slow fast typ
VIEW_MODES := func shift

.PHONY: views views-lane views-top check-views check-views-lane check-views-top check-views-fault

views: views-lane views-top

# Level settings: routed results, final GDS, flow variables and each corner's libraries
# The fault check times the lane, so it takes the lane's settings.
views-lane check-views-fault: VIEW_LEVEL := tea_lane
views-lane check-views-fault: VIEW_RESULTS := $(LANE_RESULTS)
views-lane check-views-fault: VIEW_FINAL := $(LANE_FINAL)
views-lane check-views-fault: VIEW_VARS := $(LANE_VARS)
views-lane check-views-fault: VIEW_NEEDS := lane-final
views-lane check-views-fault: VIEW_LIBS_slow = $$WC_NLDM_LIB_FILES
views-lane check-views-fault: VIEW_LIBS_fast = $$BC_NLDM_LIB_FILES
views-lane check-views-fault: VIEW_LIBS_typ = $$TC_NLDM_LIB_FILES
views-lane check-views-fault: VIEW_TYPICAL_ONLY :=

# The SRAM has a typical view alone, so the top's slow and fast models take it too.
views-top: VIEW_LEVEL := knot_tea
views-top: VIEW_RESULTS := $(TOP_RESULTS)
views-top: VIEW_FINAL := $(TOP_FINAL)
views-top: VIEW_VARS := $(TOP_VARS)
views-top: VIEW_NEEDS := top-final
views-top: VIEW_LIBS_slow = $$SLOW_LIB_FILES
views-top: VIEW_LIBS_fast = $$FAST_LIB_FILES
views-top: VIEW_LIBS_typ = $$TC_NLDM_LIB_FILES $(abspath $(LANE_VIEWS))/tea_lane_typ.lib $$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib
views-top: VIEW_TYPICAL_ONLY := fakeram_256x128

VIEW_OUT = $(VIEW_DIR)/$(VIEW_LEVEL)
VIEW_ENV = set -o pipefail && . ./$(VIEW_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	VIEW_NAME=$(VIEW_LEVEL) VIEW_DIR=$(VIEW_OUT) VIEW_WORK=$(VIEW_OUT)/work VIEW_DB=$(VIEW_RESULTS)/6_final.odb \
	VIEW_SPEF=$(VIEW_OUT)/$(VIEW_LEVEL).spef VIEW_TYPICAL_ONLY=$(VIEW_TYPICAL_ONLY) &&

# Run one session of the router into its log, show its progress lines, and stop on a failure:
# $(call view_session,SCRIPT,LOG)
view_session = $(LAYOUT_EXE) -exit -no_init -threads $(VIEW_CORES) flow/common/$(1) > $(2) 2>&1 \
	&& { grep -h '^Views:' $(2) | sed 's/^/  /'; true; } || { tail -n 20 $(2); echo "Failed: $(2)"; exit 1; }

# Every view of a level from its routed database, one session for each corner and mode
views-lane views-top:
	@echo "Hand-off views of $(VIEW_LEVEL)"
	@for need in $(VIEW_RESULTS)/6_final.odb $(VIEW_FINAL)/$(VIEW_LEVEL).gds; do \
	  test -f $$need || { echo "No $$need: make $(VIEW_NEEDS) first"; exit 1; }; \
	done
	@rm -rf $(VIEW_OUT) && mkdir -p $(VIEW_OUT)/logs $(VIEW_OUT)/work
	@echo "GDS of $(VIEW_LEVEL)"
	cp $(VIEW_FINAL)/$(VIEW_LEVEL).gds $(VIEW_OUT)/$(VIEW_LEVEL).gds
	@echo "Abstract, netlists and parasitics of $(VIEW_LEVEL)"
	@$(VIEW_ENV) VIEW_LIBS="$(VIEW_LIBS_slow)" $(call view_session,handoff_layout.tcl,$(VIEW_OUT)/logs/layout.log)
	@$(foreach corner,$(VIEW_CORNERS),echo "Timing model of $(VIEW_LEVEL) at the $(corner) corner"; \
	  $(VIEW_ENV) VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_CONSTRAINTS=constraints/$(VIEW_LEVEL).func.sdc VIEW_LIB=$(VIEW_OUT)/$(VIEW_LEVEL)_$(corner).lib \
	  $(call view_session,handoff_liberty.tcl,$(VIEW_OUT)/logs/liberty_$(corner).log);)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  echo "Constraints of $(VIEW_LEVEL) in mode $(mode) at the $(corner) corner"; \
	  $(VIEW_ENV) VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_CONSTRAINTS=constraints/$(VIEW_LEVEL).$(mode).sdc VIEW_SDC=$(VIEW_OUT)/$(VIEW_LEVEL).$(mode).$(corner).sdc \
	  $(call view_session,handoff_sdc.tcl,$(VIEW_OUT)/logs/sdc_$(mode)_$(corner).log); \
	  $(VIEW_ENV) VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_SDC=$(VIEW_OUT)/$(VIEW_LEVEL).$(mode).$(corner).sdc \
	  $(call view_session,handoff_sdc_check.tcl,$(VIEW_OUT)/logs/sdc_check_$(mode)_$(corner).log);))
	@echo "Views of $(VIEW_LEVEL) in $(VIEW_OUT)"
	@cd $(VIEW_OUT) && ls -l --block-size=K $(VIEW_LEVEL)*.* | awk '{ printf "  %-28s %8s\n", $$NF, $$5 }'

# Agreement of each level's views
check-views: check-views-lane check-views-top

check-views-lane:
	@echo "Agreement of the tea_lane views"
	@python3 scripts/check_views.py tea_lane $(VIEW_DIR)/tea_lane

check-views-top:
	@echo "Agreement of the knot_tea views"
	@python3 scripts/check_views.py knot_tea $(VIEW_DIR)/knot_tea \
		--macro-gds tea_lane=$(VIEW_DIR)/tea_lane/tea_lane.gds --no-layout fakeram_256x128

# The lane's views with one fault each, made by a sed script of tests/cases, which must fail on its own verdict
VIEW_FAULTS := views_lef_pin_layer:tea_lane.lef:pin_layers views_lib_bus_width:tea_lane_fast.lib:widths \
	views_netlist_direction:tea_lane.v:directions views_sdc_lost_port:tea_lane.shift.typ.sdc:ports

check-views-fault:
	@test -f $(VIEW_DIR)/tea_lane/tea_lane.lef || { echo "No lane views: make views-lane first"; exit 1; }
	@for fault in $(VIEW_FAULTS); do \
	  case=$${fault%%:*}; rest=$${fault#*:}; file=$${rest%%:*}; verdict=$${rest#*:}; \
	  folder=$(VIEW_DIR)/faults/$$case; \
	  echo "View check on a bad input: tests/cases/$$case.sed on $$file"; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  for view in $(abspath $(VIEW_DIR))/tea_lane/tea_lane*.*; do ln -s $$view $$folder/; done; \
	  rm $$folder/$$file; \
	  sed -f tests/cases/$$case.sed $(VIEW_DIR)/tea_lane/$$file > $$folder/$$file; \
	  if cmp -s $$folder/$$file $(VIEW_DIR)/tea_lane/$$file; then echo "The bad input $$case changed nothing"; exit 1; fi; \
	  if python3 scripts/check_views.py tea_lane $$folder > $$folder/check.log 2>&1; then \
	    tail -n 12 $$folder/check.log; echo "The view check passed on a bad input"; exit 1; \
	  fi; \
	  grep -A 2 "^FAIL  $$verdict:" $$folder/check.log || { tail -n 12 $$folder/check.log; echo "The check failed, but not on $$verdict"; exit 1; }; \
	  echo "Failed as expected"; \
	done
	@echo "Port slack check on a bad input: tests/cases/views_sdc_late_budget.sed on tea_lane.func.slow.sdc"
	@mkdir -p $(VIEW_DIR)/faults/views_sdc_late_budget
	@sed -f tests/cases/views_sdc_late_budget.sed $(VIEW_OUT)/tea_lane.func.slow.sdc > $(VIEW_DIR)/faults/views_sdc_late_budget/tea_lane.func.slow.sdc
	@if cmp -s $(VIEW_OUT)/tea_lane.func.slow.sdc $(VIEW_DIR)/faults/views_sdc_late_budget/tea_lane.func.slow.sdc; then \
	  echo "The bad input views_sdc_late_budget changed nothing"; exit 1; fi
	@if $(VIEW_ENV) VIEW_MODE=func VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" \
	  VIEW_SDC=$(VIEW_DIR)/faults/views_sdc_late_budget/tea_lane.func.slow.sdc \
	  $(LAYOUT_EXE) -exit -no_init -threads $(VIEW_CORES) flow/common/handoff_sdc_check.tcl \
	  > $(VIEW_DIR)/faults/views_sdc_late_budget/check.log 2>&1; then \
	  tail -n 6 $(VIEW_DIR)/faults/views_sdc_late_budget/check.log; echo "The port slack check passed on a bad input"; exit 1; fi
	@grep -A 1 '^Views: .* port slacks compared' $(VIEW_DIR)/faults/views_sdc_late_budget/check.log
	@grep '^FAIL: the written constraints' $(VIEW_DIR)/faults/views_sdc_late_budget/check.log \
	  || { tail -n 6 $(VIEW_DIR)/faults/views_sdc_late_budget/check.log; echo "The check failed, but not on port slack"; exit 1; }
	@echo "Failed as expected"
