# Metal-only ECO of the top: patched copy, its synthesis, the routing round and its final stages

# The ECO is a variant of the top's own build, with the same config, lane views and lane GDS. The
# round writes the variant's 6_1_fill.odb, and the flow's final report and GDS merge take it from there.
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_BUILD)/results/asap7/knot_tea/$(ECO_VARIANT)
ECO_LOGS := $(TOP_BUILD)/logs/asap7/knot_tea/$(ECO_VARIANT)
ECO_VARS := $(TOP_BUILD)/objects/asap7/knot_tea/$(ECO_VARIANT)/vars.sh
ECO_FINAL := $(TOP_BUILD)/final_$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_ENV = set -o pipefail && . ./$(ECO_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts &&

# Routed database that the ECO starts from, and the connection edit
ECO_BASE_DB ?= $(TOP_RESULTS)/6_final.odb
ECO_EDIT ?= eco/edit.tcl

# Checks of the ECO's final stage, as for the base
define eco_report
	@for check in $(TOP_CORNERS); do \
		mode=$${check%:*}; corner=$${check#*:}; \
		echo "Checks of the knot_tea ECO, $$mode mode, $$corner corner"; \
		$(ECO_ENV) MODE=$$mode REPORT_CORNER=$$corner STAGE=6_final \
		$(LAYOUT_EXE) -exit -no_init -threads $(TOP_CORES) flow/knot_tea/report.tcl \
		> $(ECO_LOGS)/6_final_report_$${mode}_$$corner.log 2>&1; status=$$?; \
		grep -A 12 '^Slack by clock' $(ECO_LOGS)/6_final_report_$${mode}_$$corner.log; \
		grep '^Cells\|^FAIL\|all checks pass' $(ECO_LOGS)/6_final_report_$${mode}_$$corner.log; \
		[ $$status = 0 ] || exit 1; \
	done
endef

.PHONY: top-eco-route top-eco

# Reconnection and routing round on the routed top, with the start DEF kept for the frozen check
$(TOP_STAMPS)/eco_route.done: $(TOP_STAMPS)/final.done flow/knot_tea/eco_route.tcl $(ECO_EDIT)
	@echo "ECO routing round of knot_tea: $(ECO_EDIT) on $(ECO_BASE_DB)"
	@$(ECO_FLOW) vars > /dev/null
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_FINAL)
	mkdir -p $(ECO_BUILD)/start
	cp $(basename $(ECO_BASE_DB)).def $(ECO_BUILD)/start/knot_tea.def
	$(ECO_ENV) ECO_BASE_DB=$(abspath $(ECO_BASE_DB)) ECO_EDIT_TCL=$(abspath $(ECO_EDIT)) \
		ECO_OUT_DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
		$(LAYOUT_EXE) -exit -no_init -threads $(TOP_CORES) flow/knot_tea/eco_route.tcl \
		2>&1 | tee $(ECO_LOGS)/6_0_eco_route.log
	cp $(basename $(ECO_BASE_DB)).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(basename $(ECO_BASE_DB)).sdc $(ECO_RESULTS)/6_final.sdc
	@touch $@

top-eco-route: $(TOP_STAMPS)/eco_route.done

# Final report, extraction and GDS of the variant, copied where its sign-off reads them
$(TOP_STAMPS)/eco_final.done: $(TOP_STAMPS)/eco_route.done
	@echo "Finishing the knot_tea ECO"
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/knot_tea.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/knot_tea.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/knot_tea.gds
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/knot_tea.spef
	python3 scripts/compare_routing.py $(ECO_BUILD)/start/knot_tea.def $(ECO_FINAL)/knot_tea.def \
		--nets-file $(ECO_FINAL)/rerouted_nets.txt
	$(call eco_report)
	@touch $@

top-eco: $(TOP_STAMPS)/eco_final.done


ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCHES ?= eco/id_revision_rtl.patch eco/id_revision_tb.patch

.PHONY: eco-source eco-synth

# Patched copy of the RTL and the testbench, and its design description
# The copy is made afresh when the RTL, the testbench or a patch changes.
$(ECO_BUILD)/source.hash: FORCE
	@mkdir -p $(@D)
	@{ cat rtl/*.sv tb/*.sv $(ECO_PATCHES) designs/knot_tea_1g2.json; echo '$(ECO_PATCHES)'; } | sha256sum > $@.new
	@[ -f $(ECO_BUILD)/knot_tea.json ] || rm -f $@
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_BUILD)/knot_tea.json: $(ECO_BUILD)/source.hash
	@echo "Patched copy of the RTL and the testbench in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "  $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  move = lambda path: sys.argv[2] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=1)' \
	  designs/knot_tea_1g2.json $(ECO_SOURCE) $@

eco-source: $(ECO_BUILD)/knot_tea.json

# Synthesis of the patched copy with the frozen script, whose netlist shows what the ECO must build
$(ECO_SYNTH)/knot_tea.v: $(ECO_BUILD)/knot_tea.json $(TOP_STAMPS)/synth.done
	@echo "Synthesis of the patched knot_tea"
	@mkdir -p $(ECO_SYNTH)/stages
	$(TOP_ENV) SYNTH_LIBS="$$LIB_FILES" DONT_USE_CELLS="$$SYNTH_DONT_USE" \
		SYNTH_SOURCES="$$(for file in $$VERILOG_FILES; do echo $(ECO_SOURCE)/rtl/$$(basename $$file); done)" \
		SYNTH_STAGES=$(ECO_SYNTH)/stages SYNTH_REPORTS=$(ECO_SYNTH) SYNTH_NETLIST=$@.new NUM_CORES=$(TOP_CORES) \
		$(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(ECO_SYNTH)/synth.log
	mv $@.new $@

eco-synth: $(ECO_SYNTH)/knot_tea.v
