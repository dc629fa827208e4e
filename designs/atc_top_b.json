{
 "top": "atc_top",
 "files": [
  "build/eco/rtl/atc_ahb_slave.v",
  "build/eco/rtl/atc_clock_gate.v",
  "build/eco/rtl/atc_ctx_copy.v",
  "build/eco/rtl/atc_ctx_encode.v",
  "build/eco/rtl/atc_ctx_match.v",
  "build/eco/rtl/atc_event_counter.v",
  "build/eco/rtl/atc_hold_buffer.v",
  "build/eco/rtl/atc_lrs_arbiter.v",
  "build/eco/rtl/atc_port_in.v",
  "build/eco/rtl/atc_reg_bridge.v",
  "build/eco/rtl/atc_regfile_64x64.v",
  "build/eco/rtl/atc_regs.v",
  "build/eco/rtl/atc_rsp_arbiter.v",
  "build/eco/rtl/atc_rsp_lane.v",
  "build/eco/rtl/atc_skid_buffer.v",
  "build/eco/rtl/atc_slice.v",
  "build/eco/rtl/atc_slice_fill.v",
  "build/eco/rtl/atc_slice_input.v",
  "build/eco/rtl/atc_slice_invalidate.v",
  "build/eco/rtl/atc_slice_miss_table.v",
  "build/eco/rtl/atc_slice_output.v",
  "build/eco/rtl/atc_slice_park.v",
  "build/eco/rtl/atc_slice_way_compare.v",
  "build/eco/rtl/atc_slice_way_state.v",
  "build/eco/rtl/atc_sram_256x128.v",
  "build/eco/rtl/atc_sram_32x46.v",
  "build/eco/rtl/atc_sync.v",
  "build/eco/rtl/atc_tl_format.v",
  "build/eco/rtl/atc_tl_parse.v",
  "build/eco/rtl/atc_top.v",
  "build/eco/rtl/atc_tracker.v",
  "build/eco/rtl/atc_tracker_control.v",
  "build/eco/rtl/atc_tracker_drain.v",
  "build/eco/rtl/atc_tracker_first.v",
  "build/eco/rtl/atc_tracker_log.v",
  "build/eco/rtl/atc_tracker_pool.v",
  "build/eco/rtl/atc_tracker_queue.v",
  "build/eco/rtl/atc_xbar.v"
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
   "build/eco/tb/atc_tb_pkg.sv",
   "build/eco/tb/atc_dma_engine.sv",
   "build/eco/tb/atc_tl_model.sv",
   "build/eco/tb/atc_ahb_master.sv",
   "build/eco/tb/atc_tb.sv"
  ],
  "inc": [
   "build/eco/tb"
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
   "+test=directed_retire,directed_flush_queue,directed_bound,long_retire,directed_all_contexts,directed_drain,directed_no_context",
   "+test=directed_link,directed_write",
   "+test=directed_context,directed_input_flush,directed_hits,directed_write_refill_race"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/tb/atc_tb_pkg.sv",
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
