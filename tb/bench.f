--timescale 1ns/1ps
rtl/tea_pkg.sv
rtl/knot_tea.sv
rtl/lane_capture.sv
rtl/lane_core_control.sv
rtl/lane_event_former.sv
rtl/lane_fifo.sv
rtl/lane_gray_decode.sv
rtl/lane_qualifier.sv
rtl/lane_reader.sv
rtl/lane_registers.sv
rtl/lane_write_control.sv
rtl/tea_clock_gate.sv
rtl/tea_bank_gate.sv
rtl/tea_gated_bank.sv
rtl/tea_lane.sv
rtl/tea_reset_sync.sv
rtl/tea_sram_256x128.sv
rtl/tea_sync.sv
rtl/top_clock_divider.sv
rtl/top_coincidence.sv
rtl/top_global_regs.sv
rtl/top_history.sv
rtl/top_link_stage.sv
rtl/top_merge_node.sv
rtl/top_merge_root.sv
rtl/top_merge_select.sv
rtl/top_merge_tree.sv
rtl/top_reg_band.sv
rtl/top_reg_bridge.sv
rtl/top_timebase.sv
rtl/top_trace_drain.sv
tb/kit_cell_models.sv
tb/fakeram_256x128.sv
tb/tea_tb_pkg.sv
tb/tea_lane_driver.sv
tb/tea_cfg_master.sv
tb/tea_ref_model.sv
tb/knot_tea_tb.sv
