# FIFO pointers at power-up

FIFO_POWERUP_BUILD := build/checks/fifo_powerup

.PHONY: check-fifo-powerup check-fifo-powerup-fault

# Lane sources from the lane's design description, after the bench's models of the kit cells
$(FIFO_POWERUP_BUILD)/lane.f: designs/tea_lane.json tb/kit_cell_models.sv
	@mkdir -p $(@D)
	@python3 -c 'import json,sys; print("\n".join(sys.argv[2:] + json.load(open(sys.argv[1]))["files"]))' $^ > $@

# Lanes whose pointers start on unused codes and unknown values must send no event of their own
check-fifo-powerup: $(FIFO_POWERUP_BUILD)/lane.f
	@echo "FIFO power-up check on the lane RTL"
	@$(call check_pass,$(call fifo_powerup_sim,$<),$(FIFO_POWERUP_BUILD)/fifo_powerup.log,FIFO-POWERUP PASS)

# The same check on a copy of the lane RTL whose write pointer has lost its correction to the first code
check-fifo-powerup-fault: $(FIFO_POWERUP_BUILD)/lane.f
	@echo "FIFO power-up check on a bad input: tests/cases/fifo_powerup_no_correction.patch"
	@rm -rf $(FIFO_POWERUP_BUILD)/no_correction && mkdir -p $(FIFO_POWERUP_BUILD)/no_correction
	@cp -r rtl $(FIFO_POWERUP_BUILD)/no_correction/
	@patch -s -p1 -d $(FIFO_POWERUP_BUILD)/no_correction < tests/cases/fifo_powerup_no_correction.patch
	@sed 's|^rtl/|$(FIFO_POWERUP_BUILD)/no_correction/rtl/|' $< > $(FIFO_POWERUP_BUILD)/no_correction/lane.f
	@$(call check_fail,$(call fifo_powerup_sim,$(FIFO_POWERUP_BUILD)/no_correction/lane.f),$(FIFO_POWERUP_BUILD)/no_correction/fifo_powerup.log,FIFO-POWERUP FAIL)
