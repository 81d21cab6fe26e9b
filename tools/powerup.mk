# FIFO power-up check in the simulator

# Run the lane-level power-up bench on a source list: $(call fifo_powerup_sim,LIST)
fifo_powerup_sim = $(CHECK_SIM) -f $(1) tests/fifo_powerup/fifo_powerup_tb.sv --top fifo_powerup_tb
