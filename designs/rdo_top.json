{
 "top": "rdo_top",
 "files": [
  "rtl/rdo_pkg.sv",
  "rtl/rdo_sram_256x32.sv",
  "rtl/rdo_sram_64x64.sv",
  "rtl/rdo_clock_gate.sv",
  "rtl/rdo_clock_mux.sv",
  "rtl/rdo_sync_bit.sv",
  "rtl/rdo_reset_sync.sv",
  "rtl/rdo_lane_capture.sv",
  "rtl/rdo_lane_fifo.sv",
  "rtl/rdo_shot_control.sv",
  "rtl/rdo_nco.sv",
  "rtl/rdo_mixer.sv",
  "rtl/rdo_integrator.sv",
  "rtl/rdo_table_buffer.sv",
  "rtl/rdo_timebase_copy.sv",
  "rtl/rdo_channel_config.sv",
  "rtl/rdo_channel_result.sv",
  "rtl/rdo_decision_tail.sv",
  "rtl/rdo_decision_products.sv",
  "rtl/rdo_decision.sv",
  "rtl/rdo_histogram.sv",
  "rtl/rdo_channel.sv",
  "rtl/rdo_sram_256x64.sv",
  "rtl/rdo_input_stage.sv",
  "rtl/rdo_command_decoder.sv",
  "rtl/rdo_shot_scheduler.sv",
  "rtl/rdo_result_merge.sv",
  "rtl/rdo_result_buffer.sv",
  "rtl/rdo_timebase.sv",
  "rtl/rdo_top.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.1428,
   "target_ns": 7.1428
  },
  {
   "port": "lane_clk0",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "lane_clk1",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "lane_clk2",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "lane_clk3",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst3_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rdo_top_tb",
  "files": [
   "tb/rdo_top_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=throughput",
   "+test=latency",
   "+test=update_order",
   "+test=r1_full_scale",
   "+test=reset_core",
   "+test=reset_lane",
   "+test=reset_all",
   "+test=r2_centroid_load",
   "+test=r5_bank_collision",
   "+test=r6_table_write",
   "+test=commands"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rdo_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "rdo_channel"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/rdo_top/setup.tcl",
  "sdc": [
   "constraints/rdo_top.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}