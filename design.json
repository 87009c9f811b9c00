{
 "top": "pic_top",
 "files": [
  "rtl/pic_sync.sv",
  "rtl/pic_icg.sv",
  "rtl/pic_mux.sv",
  "rtl/pic_sram_512x64.sv",
  "rtl/pic_sram_256x64.sv",
  "rtl/pic_sram_256x48.sv",
  "rtl/pic_sram_512x32.sv",
  "rtl/pic_ingest.sv",
  "rtl/pic_ring.sv",
  "rtl/pic_pnref.sv",
  "rtl/pic_seq.sv",
  "rtl/pic_lane.sv",
  "rtl/pic_fht.sv",
  "rtl/pic_detect.sv",
  "rtl/pic_cancel.sv",
  "rtl/pic_out.sv",
  "rtl/pic_id.sv",
  "rtl/pic_apb.sv",
  "rtl/pic_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "apb_pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pic_tb",
  "files": [
   "tb/pic_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=users10",
   "+test=idle",
   "+test=stage1",
   "+test=backoff",
   "+test=apb",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=backpressure",
   "+test=pnroll",
   "+test=table_update",
   "+test=overrun"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/pic_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/pic_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_window_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "An FPGA-Based Multiuser Receiver Employing Parallel Interference Cancellation"
  ]
 }
}