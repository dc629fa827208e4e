{
 "top": "atc_top",
 "files": [
  "rtl/atc_ahb_slave.v",
  "rtl/atc_clock_gate.v",
  "rtl/atc_ctx_copy.v",
  "rtl/atc_ctx_encode.v",
  "rtl/atc_ctx_match.v",
  "rtl/atc_event_counter.v",
  "rtl/atc_hold_buffer.v",
  "rtl/atc_lrs_arbiter.v",
  "rtl/atc_port_in.v",
  "rtl/atc_reg_bridge.v",
  "rtl/atc_regfile_64x64.v",
  "rtl/atc_regs.v",
  "rtl/atc_rsp_arbiter.v",
  "rtl/atc_rsp_lane.v",
  "rtl/atc_skid_buffer.v",
  "rtl/atc_slice.v",
  "rtl/atc_slice_fill.v",
  "rtl/atc_slice_input.v",
  "rtl/atc_slice_invalidate.v",
  "rtl/atc_slice_miss_table.v",
  "rtl/atc_slice_output.v",
  "rtl/atc_slice_park.v",
  "rtl/atc_slice_way_compare.v",
  "rtl/atc_slice_way_state.v",
  "rtl/atc_sram_256x128.v",
  "rtl/atc_sram_32x46.v",
  "rtl/atc_sync.v",
  "rtl/atc_tl_format.v",
  "rtl/atc_tl_parse.v",
  "rtl/atc_top.v",
  "rtl/atc_tracker.v",
  "rtl/atc_tracker_control.v",
  "rtl/atc_tracker_drain.v",
  "rtl/atc_tracker_first.v",
  "rtl/atc_tracker_log.v",
  "rtl/atc_tracker_pool.v",
  "rtl/atc_tracker_queue.v",
  "rtl/atc_xbar.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "atc_tb",
  "files": [
   "tb/atc_tb_pkg.sv",
   "tb/atc_dma_engine.sv",
   "tb/atc_tl_model.sv",
   "tb/atc_ahb_master.sv",
   "tb/atc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 8,
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=stress",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=registers",
   "+test=directed_fill",
   "+test=directed_storm",
   "+test=directed_completion",
   "+test=directed_retire,directed_flush_queue,directed_bound,long_retire,directed_all_contexts,directed_drain",
   "+test=directed_link",
   "+test=directed_context,directed_input_flush,directed_hits"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/atc_tb_pkg.sv",
 "macros": [
  "atc_slice",
  "atc_tracker",
  "fakeram_256x128",
  "fakeregfile_64x64",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "tools/flow.mk",
  "sdc": [
   "constraints/atc_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
