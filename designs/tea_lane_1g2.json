{
 "top": "tea_lane",
 "files": [
  "rtl/tea_pkg.sv",
  "rtl/tea_sync.sv",
  "rtl/tea_reset_sync.sv",
  "rtl/tea_bank_gate.sv",
  "rtl/tea_gated_bank.sv",
  "rtl/lane_capture.sv",
  "rtl/lane_core_control.sv",
  "rtl/lane_event_former.sv",
  "rtl/lane_fifo.sv",
  "rtl/lane_gray_decode.sv",
  "rtl/lane_qualifier.sv",
  "rtl/lane_reader.sv",
  "rtl/lane_registers.sv",
  "rtl/lane_write_control.sv",
  "rtl/tea_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  },
  {
   "port": "lclk",
   "period_ns": 1.0417,
   "target_ns": 1.0417
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "lrst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "knot_tea_tb",
  "files": [
   "rtl/tea_clock_gate.sv",
   "rtl/tea_sram_256x128.sv",
   "rtl/top_clock_divider.sv",
   "rtl/top_coincidence.sv",
   "rtl/top_global_regs.sv",
   "rtl/top_history.sv",
   "rtl/top_link_stage.sv",
   "rtl/top_merge_node.sv",
   "rtl/top_merge_root.sv",
   "rtl/top_merge_select.sv",
   "rtl/top_merge_tree.sv",
   "rtl/top_reg_band.sv",
   "rtl/top_reg_bridge.sv",
   "rtl/top_timebase.sv",
   "rtl/top_trace_drain.sv",
   "rtl/knot_tea.sv",
   "tb/tea_tb_pkg.sv",
   "tb/tea_ref_model.sv",
   "tb/tea_lane_driver.sv",
   "tb/tea_cfg_master.sv",
   "tb/knot_tea_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +lclk_period_ns=1.0417",
   "+test=merge_order +lclk_period_ns=1.0417",
   "+test=core_reset +lclk_period_ns=1.0417",
   "+test=lane_reset +lclk_period_ns=1.0417",
   "+test=clock_stop +lclk_period_ns=1.0417",
   "+test=overload +lclk_period_ns=1.0417",
   "+test=sync +lclk_period_ns=1.0417",
   "+test=triggers +lclk_period_ns=1.0417",
   "+test=history +lclk_period_ns=1.0417",
   "+test=registers +lclk_period_ns=1.0417",
   "+test=fifo_wrap +lclk_period_ns=1.0417",
   "+test=depth_rule +lclk_period_ns=1.0417"
  ],
  "instance": "dut.u_lane0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/tea_ref_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tea_lane/config.mk",
  "sdc": [
   "constraints/tea_lane.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
