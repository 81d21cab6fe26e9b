# Reset and scan checks in the simulator

SIM_EXE ?= poppy
FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
CHECK_BUILD := build/checks
CHECK_SIM = $(SIM_EXE) sim --threads 2 --build-threads 2 --seed 1 --timescale 1ns/1ps
GATE_SIM = $(CHECK_SIM) -nospecify

LANE_NETLIST ?= build/tea_lane/final/tea_lane.v
TOP_NETLIST ?= build/knot_tea/final/knot_tea.v

# Kit cell models, read where they lie
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)) $(KIT_CELL_DIR)/empty.v

.PHONY: checks check-reset-x check-reset-x-fault check-reset-x-netlist check-reset-x-lane-netlist \
	check-reset-x-top-netlist check-reset-random-netlist check-reset-random-netlist-fault check-scan-lane check-scan-lane-fault check-scan-top check-scan-top-fault

checks: check-reset-x check-reset-x-fault check-reset-x-netlist check-reset-random-netlist \
	check-reset-random-netlist-fault check-scan-lane check-scan-lane-fault check-scan-top \
	check-scan-top-fault

# Run a simulation into a log and pass only on its closing line: $(call check_pass,COMMAND,LOG,LINE)
check_pass = $(1) 2>&1 | tee $(2) | grep --line-buffered -v ': warning'; status=$${PIPESTATUS[0]}; \
	test $$status -eq 0 && grep -q '^$(3)' $(2)

# Run a simulation that must fail, and fail if it does not: $(call check_fail,COMMAND,LOG,PATTERN)
check_fail = if $(1) > $(2) 2>&1; then echo "The check passed on a bad input"; exit 1; fi; \
	grep -v ': warning' $(2) | tail -8; \
	if grep -q '$(3)' $(2); then echo "Failed as expected: $(3)"; \
	else echo "Failed, but without: $(3)"; exit 1; fi

# Stop when a netlist is missing: $(call check_need,FILE,TARGET)
check_need = test -f $(1) || { echo "No netlist $(1): make $(2) first"; exit 1; }

# The kit models only the R cells. The L and SL cells get thin wrappers around them,
# written here at run time so that the kit files stay where they are.
$(CHECK_BUILD)/cells/threshold_variants.v: $(KIT_CELLS)
	@echo "Cell wrappers for the L and SL threshold variants"
	@mkdir -p $(@D)
	@awk 'BEGIN { print "`timescale 1ns/10ps" } \
	     function emit(vt) { \
	       head = header; sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt, head); \
	       printf "%s\n%s", head, declarations; \
	       if (declarations != "") { \
	         list = header; sub(/^[^(]*\(/, "", list); sub(/\).*/, "", list); gsub(/ /, "", list); \
	         count = split(list, port, ","); connections = ""; \
	         for (i = 1; i <= count; i++) connections = connections (i > 1 ? ", " : "") "." port[i] "(" port[i] ")"; \
	         printf "  %s base (%s);\n", name, connections } \
	       print "endmodule" } \
	     /^module [A-Za-z0-9_]+_ASAP7_75t_R *[(;]/ { \
	       name = $$2; sub(/[(;].*/, "", name); header = $$0; declarations = ""; open = 1; next } \
	     open && /^[ \t]*(input|output)/ { declarations = declarations $$0 "\n"; next } \
	     open { emit("L"); emit("SL"); open = 0 }' $(KIT_CELLS) > $@

# Source lists: RTL with the bench's own models, and the top RTL around a lane netlist
$(CHECK_BUILD)/rtl.f: designs/knot_tea.json tb/kit_cell_models.sv tb/fakeram_256x128.sv
	@mkdir -p $(@D)
	@python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(sys.argv[2:] + d["files"]))' \
		designs/knot_tea.json tb/kit_cell_models.sv tb/fakeram_256x128.sv > $@

$(CHECK_BUILD)/cells.f: $(CHECK_BUILD)/cells/threshold_variants.v
	@printf '%s\n' $(KIT_CELLS) $< > $@

# RTL of the reference reads in the random power-up check: the RTL that the top netlist implements,
# which for the ECO's netlist is the patched copy
RESET_REFERENCE_DESIGN ?= designs/knot_tea.json

$(CHECK_BUILD)/reference_rtl.f: $(RESET_REFERENCE_DESIGN) tb/kit_cell_models.sv tb/fakeram_256x128.sv
	@mkdir -p $(@D)
	@python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(sys.argv[2:] + d["files"]))' \
		$(RESET_REFERENCE_DESIGN) tb/kit_cell_models.sv tb/fakeram_256x128.sv > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(CHECK_BUILD)/top_rtl.f: $(CHECK_BUILD)/rtl.f
	@grep -v -e '^tb/kit_cell_models.sv$$' -e '^rtl/tea_lane.sv$$' -e '^rtl/lane_' $< > $@

# Four-state reset on the RTL
check-reset-x: $(CHECK_BUILD)/rtl.f
	@echo "Four-state reset check on the RTL"
	@$(call check_pass,$(CHECK_SIM) -f $< tests/reset_x/reset_x_tb.sv --top reset_x_tb,$(CHECK_BUILD)/reset_x.log,RESET-X PASS)

# The same check on an RTL copy whose register bridge has lost the reset of its busy flag
check-reset-x-fault: $(CHECK_BUILD)/rtl.f
	@echo "Four-state reset check on a bad input: tests/cases/reset_x_bridge_busy.patch"
	@rm -rf $(CHECK_BUILD)/bridge_busy && mkdir -p $(CHECK_BUILD)/bridge_busy
	@cp -r rtl $(CHECK_BUILD)/bridge_busy/
	@patch -s -p1 -d $(CHECK_BUILD)/bridge_busy < tests/cases/reset_x_bridge_busy.patch
	@sed 's|^rtl/|$(CHECK_BUILD)/bridge_busy/rtl/|' $< > $(CHECK_BUILD)/bridge_busy/files.f
	@$(call check_fail,$(CHECK_SIM) -f $(CHECK_BUILD)/bridge_busy/files.f tests/reset_x/reset_x_tb.sv \
		--top reset_x_tb,$(CHECK_BUILD)/bridge_busy/reset_x.log,cfg_ack unknown)

# Four-state reset with the placed lane in the top RTL, and with both netlists
check-reset-x-lane-netlist: $(CHECK_BUILD)/cells.f $(CHECK_BUILD)/top_rtl.f
	@echo "Four-state reset check on the top RTL with the lane netlist $(LANE_NETLIST)"
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_pass,$(GATE_SIM) -f $(CHECK_BUILD)/cells.f -f $(CHECK_BUILD)/top_rtl.f $(LANE_NETLIST) \
		tests/reset_x/reset_x_tb.sv --top reset_x_tb,$(CHECK_BUILD)/reset_x_lane_netlist.log,RESET-X PASS)

check-reset-x-top-netlist: $(CHECK_BUILD)/cells.f
	@echo "Four-state reset check on the top netlist $(TOP_NETLIST)"
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_need,$(TOP_NETLIST),top-final)
	@$(call check_pass,$(GATE_SIM) -f $(CHECK_BUILD)/cells.f tb/fakeram_256x128.sv $(LANE_NETLIST) $(TOP_NETLIST) \
		tests/reset_x/reset_x_tb.sv --top reset_x_tb,$(CHECK_BUILD)/reset_x_top_netlist.log,RESET-X PASS)

check-reset-x-netlist: check-reset-x-lane-netlist check-reset-x-top-netlist

# Reset from random power-up values on both netlists, compared read for read with the RTL.
# The clear handshake, the FIFO pointers and the follow hold have no reset by design, and a
# four-state gate run never resolves them, where the RTL's branch forms do. Every netlist
# flop starts here at a seeded 0 or 1 instead, as in silicon, and the rest stays four-state.
RESET_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_RANDOM_BUILD := $(CHECK_BUILD)/reset_random

# Run every seed on a lane netlist and compare its reads: $(call reset_random_runs,LANE NETLIST,FOLDER)
reset_random_runs = for seed in $(RESET_RANDOM_SEEDS); do \
	  echo "Random power-up seed $$seed"; \
	  rm -f $(2)/reads_$$seed.txt; \
	  $(GATE_SIM) -initreg random:$$seed -f $(CHECK_BUILD)/cells.f tb/fakeram_256x128.sv $(1) $(TOP_NETLIST) \
	    tests/reset_x/reset_x_tb.sv --top reset_x_tb +reads=$(2)/reads_$$seed.txt > $(2)/seed_$$seed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET-X PASS' $(2)/seed_$$seed.log; then \
	    grep -v ': warning' $(2)/seed_$$seed.log | tail -6; echo "reset_random: seed $$seed FAIL"; failed=1; \
	  elif ! cmp -s $(RESET_RANDOM_BUILD)/rtl_reads.txt $(2)/reads_$$seed.txt; then \
	    diff $(RESET_RANDOM_BUILD)/rtl_reads.txt $(2)/reads_$$seed.txt | grep '^[<>]' | head -8; \
	    echo "reset_random: seed $$seed reads differ from the RTL"; failed=1; \
	  fi; \
	done

# Record the reads of the four-state RTL run as the reference
reset_random_reference = mkdir -p $(RESET_RANDOM_BUILD); rm -f $(RESET_RANDOM_BUILD)/rtl_reads.txt; \
	echo "Reference reads from the four-state RTL run of $(RESET_REFERENCE_DESIGN)"; \
	$(CHECK_SIM) -f $(CHECK_BUILD)/reference_rtl.f tests/reset_x/reset_x_tb.sv --top reset_x_tb \
	  +reads=$(RESET_RANDOM_BUILD)/rtl_reads.txt > $(RESET_RANDOM_BUILD)/rtl.log 2>&1 && \
	grep -q '^RESET-X PASS' $(RESET_RANDOM_BUILD)/rtl.log && test -s $(RESET_RANDOM_BUILD)/rtl_reads.txt || \
	{ grep -v ': warning' $(RESET_RANDOM_BUILD)/rtl.log | tail -6; echo "The RTL run gave no reference"; exit 1; }

check-reset-random-netlist: $(CHECK_BUILD)/cells.f $(CHECK_BUILD)/reference_rtl.f
	@echo "Reset from random power-up values on the netlists $(LANE_NETLIST) and $(TOP_NETLIST)"
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_need,$(TOP_NETLIST),top-final)
	@$(reset_random_reference)
	@failed=0; $(call reset_random_runs,$(LANE_NETLIST),$(RESET_RANDOM_BUILD)); \
	if [ $$failed -ne 0 ]; then echo "RESET-RANDOM FAIL"; exit 1; fi; \
	echo "$(words $(RESET_RANDOM_SEEDS)) seeds read as the RTL does"; echo "RESET-RANDOM PASS"

# The same runs on a lane netlist whose event counter bit 0 keeps its power-up value
check-reset-random-netlist-fault: $(CHECK_BUILD)/cells.f $(CHECK_BUILD)/reference_rtl.f
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_need,$(TOP_NETLIST),top-final)
	@$(reset_random_reference)
	@echo "Random power-up check on a bad input: tests/cases/reset_random_count_frozen.sed"
	@mkdir -p $(RESET_RANDOM_BUILD)/count_frozen
	@sed -f tests/cases/reset_random_count_frozen.sed $(LANE_NETLIST) > $(RESET_RANDOM_BUILD)/count_frozen/lane.v
	@if cmp -s $(RESET_RANDOM_BUILD)/count_frozen/lane.v $(LANE_NETLIST); then \
		echo "The bad input changed nothing: no event counter flop found"; exit 1; fi
	@failed=0; $(call reset_random_runs,$(RESET_RANDOM_BUILD)/count_frozen/lane.v,$(RESET_RANDOM_BUILD)/count_frozen) \
		> $(RESET_RANDOM_BUILD)/count_frozen/check.log; \
	tail -8 $(RESET_RANDOM_BUILD)/count_frozen/check.log; \
	if [ $$failed -eq 0 ]; then echo "The check passed on a bad input"; exit 1; fi; \
	if grep -q 'reads differ from the RTL' $(RESET_RANDOM_BUILD)/count_frozen/check.log; then \
		echo "Failed as expected: reads differ from the RTL"; \
	else echo "Failed, but without: reads differ from the RTL"; exit 1; fi

# Scan chains traced from a netlist: $(call check_chains,TOP MODULE,NETLISTS,OUTPUT)
check_chains = tclsh tests/scan_shift/scan_chains.tcl $(1) $(2) > $(3)

# Scan shift through both lane chains
check-scan-lane: $(CHECK_BUILD)/cells.f
	@echo "Scan shift check on the lane netlist $(LANE_NETLIST)"
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_chains,tea_lane,$(LANE_NETLIST),$(CHECK_BUILD)/lane_chains.f)
	@$(call check_pass,$(GATE_SIM) -f $(CHECK_BUILD)/cells.f $(LANE_NETLIST) -f $(CHECK_BUILD)/lane_chains.f \
		tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb,$(CHECK_BUILD)/scan_lane.log,SCAN-SHIFT PASS)

# Two bad lane netlists, each made from the good one by a sed script of tests/cases.
# A cut scan enable leaves the traced chain intact, so the shift itself must fail.
# A moved scan input fails the trace, and the shift against the good chain table.
check-scan-lane-fault: $(CHECK_BUILD)/cells.f
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@mkdir -p $(CHECK_BUILD)/scan_faults
	@$(call check_chains,tea_lane,$(LANE_NETLIST),$(CHECK_BUILD)/scan_faults/good_chains.f) 2> /dev/null
	@echo "Scan shift check on a bad input: tests/cases/scan_enable_cut.sed"
	@sed -f tests/cases/scan_enable_cut.sed $(LANE_NETLIST) > $(CHECK_BUILD)/scan_faults/enable_cut.v
	@$(call check_fail,$(GATE_SIM) -f $(CHECK_BUILD)/cells.f $(CHECK_BUILD)/scan_faults/enable_cut.v \
		-f $(CHECK_BUILD)/scan_faults/good_chains.f tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb,\
		$(CHECK_BUILD)/scan_faults/enable_cut.log,scan_shift: FAIL)
	@echo "Scan shift check on a bad input: tests/cases/scan_link_cut.sed"
	@sed -f tests/cases/scan_link_cut.sed $(LANE_NETLIST) > $(CHECK_BUILD)/scan_faults/link_cut.v
	@if $(call check_chains,tea_lane,$(CHECK_BUILD)/scan_faults/link_cut.v,/dev/null); then \
		echo "The chain trace passed on a bad input"; exit 1; fi
	@$(call check_fail,$(GATE_SIM) -f $(CHECK_BUILD)/cells.f $(CHECK_BUILD)/scan_faults/link_cut.v \
		-f $(CHECK_BUILD)/scan_faults/good_chains.f tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb,\
		$(CHECK_BUILD)/scan_faults/link_cut.log,scan_shift: FAIL)

# Scan shift through all 19 chains of the top, lanes included
check-scan-top: $(CHECK_BUILD)/cells.f
	@echo "Scan shift check on the top netlist $(TOP_NETLIST)"
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_need,$(TOP_NETLIST),top-final)
	@$(call check_chains,knot_tea,$(TOP_NETLIST) $(LANE_NETLIST),$(CHECK_BUILD)/top_chains.f)
	@$(call check_pass,$(GATE_SIM) +define+SCAN_TOP -f $(CHECK_BUILD)/cells.f tb/fakeram_256x128.sv $(LANE_NETLIST) \
		$(TOP_NETLIST) -f $(CHECK_BUILD)/top_chains.f tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb,\
		$(CHECK_BUILD)/scan_top.log,SCAN-SHIFT PASS)

# The top netlist with its lock-up latches open while the clock is high, which pass a new bit on at
# once and are no lock-up latches, so the chain trace must stop at them
check-scan-top-fault:
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_need,$(TOP_NETLIST),top-final)
	@mkdir -p $(CHECK_BUILD)/scan_faults
	@echo "Scan chain trace on a bad input: tests/cases/scan_lockup_high.sed"
	@sed -f tests/cases/scan_lockup_high.sed $(TOP_NETLIST) > $(CHECK_BUILD)/scan_faults/lockup_high.v
	@if cmp -s $(CHECK_BUILD)/scan_faults/lockup_high.v $(TOP_NETLIST); then \
		echo "The bad input changed nothing: the netlist has no lock-up latch"; exit 1; fi
	@if $(call check_chains,knot_tea,$(CHECK_BUILD)/scan_faults/lockup_high.v $(LANE_NETLIST),/dev/null) \
		2> $(CHECK_BUILD)/scan_faults/lockup_high.log; then \
		echo "The chain trace passed on a bad input"; exit 1; fi
	@grep 'stops at' $(CHECK_BUILD)/scan_faults/lockup_high.log
	@echo "Failed as expected: the chains stop at the latches"

# The testbench of the base on the ECO's netlist, which must fail at the ID reads and nowhere else.
# Every flop starts at a seeded value, as in the random power-up check, because a four-state start
# never resolves the registers that have no reset by design.
ECO_NETLIST ?= build/knot_tea/final_eco/knot_tea.v
BASE_TOP_NETLIST ?= build/knot_tea/final/knot_tea.v
ECO_BENCH_FILES := tb/tea_tb_pkg.sv tb/tea_ref_model.sv tb/tea_lane_driver.sv tb/tea_cfg_master.sv tb/knot_tea_tb.sv
ECO_ID_MISS := register port: [^:]*ID[^:]* at 000[0-3] reads 4b540004, expected 4b540003

# Run the base testbench's register test on a top netlist: $(call eco_bench_run,NETLIST,LOG)
eco_bench_run = $(GATE_SIM) -initreg random:1 -f $(CHECK_BUILD)/cells.f tb/fakeram_256x128.sv $(LANE_NETLIST) $(1) \
	$(ECO_BENCH_FILES) --top knot_tea_tb +test=registers > $(2) 2>&1

# Pass when the run failed, some error line is an ID read, every error line is one, and the
# testbench's own count of errors agrees
eco_bench_verdict = if ! grep -q 'BENCH FAIL' $(1); then grep -v ': warning' $(1) | tail -4; \
	  echo "ECO-BENCH FAIL: the base testbench passed on $(2)"; exit 1; fi; \
	errors=$$(grep -c -i -E '^(%|[*][*] )?error' $(1)); ids=$$(grep -c -E '$(ECO_ID_MISS)' $(1)); \
	counted=$$(grep -o -E '[0-9]+ errors' $(1) | tail -1 | cut -d' ' -f1); \
	grep -i -E '^(%|[*][*] )?error' $(1) | head -6; \
	if [ $$ids -eq 0 ] || [ $$ids -ne $$errors ] || [ "$$counted" != "$$ids" ]; then \
	  echo "ECO-BENCH FAIL: $$ids of $$errors error lines are ID reads, the testbench counted $${counted:-no} errors"; exit 1; fi; \
	echo "$$ids error lines, all ID reads"; echo "ECO-BENCH PASS"

.PHONY: check-eco-bench check-eco-bench-fault

check-eco-bench: $(CHECK_BUILD)/cells.f
	@echo "Base testbench on the ECO's netlist $(ECO_NETLIST): only the ID reads may fail"
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_need,$(ECO_NETLIST),top-eco)
	@mkdir -p $(CHECK_BUILD)/eco
	@$(call eco_bench_run,$(ECO_NETLIST),$(CHECK_BUILD)/eco/bench.log); \
	$(call eco_bench_verdict,$(CHECK_BUILD)/eco/bench.log,$(ECO_NETLIST))

# The same check on the base netlist, whose ID is unchanged, so the base testbench passes there
check-eco-bench-fault: $(CHECK_BUILD)/cells.f
	@echo "ECO testbench check on a bad input: the base netlist $(BASE_TOP_NETLIST)"
	@$(call check_need,$(LANE_NETLIST),lane-final)
	@$(call check_need,$(BASE_TOP_NETLIST),top-final)
	@mkdir -p $(CHECK_BUILD)/eco
	@$(call eco_bench_run,$(BASE_TOP_NETLIST),$(CHECK_BUILD)/eco/bench_base.log); \
	if ( $(call eco_bench_verdict,$(CHECK_BUILD)/eco/bench_base.log,$(BASE_TOP_NETLIST)) ) \
	  > $(CHECK_BUILD)/eco/bench_base.verdict; then \
	  cat $(CHECK_BUILD)/eco/bench_base.verdict; echo "The check passed on a bad input"; exit 1; fi; \
	cat $(CHECK_BUILD)/eco/bench_base.verdict; \
	grep -q 'the base testbench passed' $(CHECK_BUILD)/eco/bench_base.verdict && echo "Failed as expected: the base testbench passed"
