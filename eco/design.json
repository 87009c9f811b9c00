{
 "top": "pic_top",
 "files": [
  "build/eco/src/rtl/pic_sync.sv",
  "build/eco/src/rtl/pic_icg.sv",
  "build/eco/src/rtl/pic_sram_512x64.sv",
  "build/eco/src/rtl/pic_sram_256x64.sv",
  "build/eco/src/rtl/pic_sram_256x48.sv",
  "build/eco/src/rtl/pic_sram_512x32.sv",
  "build/eco/src/rtl/pic_ingest.sv",
  "build/eco/src/rtl/pic_ring.sv",
  "build/eco/src/rtl/pic_pnref.sv",
  "build/eco/src/rtl/pic_seq.sv",
  "build/eco/src/rtl/pic_lane.sv",
  "build/eco/src/rtl/pic_fht.sv",
  "build/eco/src/rtl/pic_detect.sv",
  "build/eco/src/rtl/pic_cancel.sv",
  "build/eco/src/rtl/pic_out.sv",
  "build/eco/src/rtl/pic_apb.sv",
  "build/eco/src/rtl/pic_top.sv"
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
   "build/eco/src/tb/pic_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/eco/src/tests/cases/workload",
   "+test=users10 +cases=build/eco/src/tests/cases/users10",
   "+test=idle +cases=build/eco/src/tests/cases/idle",
   "+test=stage1 +cases=build/eco/src/tests/cases/stage1",
   "+test=backoff +cases=build/eco/src/tests/cases/backoff",
   "+test=apb +cases=build/eco/src/tests/cases/apb",
   "+test=core_reset +cases=build/eco/src/tests/cases/core_reset",
   "+test=apb_reset +cases=build/eco/src/tests/cases/apb_reset",
   "+test=backpressure +cases=build/eco/src/tests/cases/backpressure",
   "+test=pnroll +cases=build/eco/src/tests/cases/pnroll",
   "+test=table_update +cases=build/eco/src/tests/cases/table_update",
   "+test=overrun +cases=build/eco/src/tests/cases/overrun"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/src/model/pic_model.py",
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
