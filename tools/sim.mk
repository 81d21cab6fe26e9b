# Testbench runs in the simulator

SIM_EXE ?= poppy
SIM_BUILD := build/sim
TEST ?= workload
SEED ?= 1

# Sources from the design description, then the bench's own cell and SRAM models
$(SIM_BUILD)/files.f: designs/knot_tea.json tb/kit_cell_models.sv tb/fakeram_256x128.sv
	@mkdir -p $(@D)
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(sys.argv[2:] + d["files"] + d["bench"]["files"]))' \
		designs/knot_tea.json tb/kit_cell_models.sv tb/fakeram_256x128.sv > $@

.PHONY: sim sim-all

sim: $(SIM_BUILD)/files.f
	@echo "Simulator run $(TEST), seed $(SEED)"
	$(SIM_EXE) sim -f $< --top knot_tea_tb --seed $(SEED) --timescale 1ns/1ps +test=$(TEST)

sim-all: $(SIM_BUILD)/files.f
	@for test in workload merge_order core_reset lane_reset clock_stop overload sync triggers history registers fifo_wrap depth_rule; do \
	  echo "Simulator run $$test"; \
	  $(SIM_EXE) sim -f $< --top knot_tea_tb --seed $(SEED) --timescale 1ns/1ps +test=$$test > $(SIM_BUILD)/$$test.log 2>&1; \
	  tail -1 $(SIM_BUILD)/$$test.log; \
	done
