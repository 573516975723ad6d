{
 "top": "gafftopsail",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_512x64.sv",
  "rtl/candidate_buffer.sv",
  "rtl/constant_store.sv",
  "rtl/track_output.sv",
  "rtl/fit_lane.sv",
  "rtl/reciprocal_unit.sv",
  "rtl/pull_select.sv",
  "rtl/fit_engine.sv",
  "rtl/fit_partition.sv",
  "rtl/clock_control.sv",
  "rtl/cand_distributor.sv",
  "rtl/track_merger.sv",
  "rtl/track_buffer.sv",
  "rtl/apb_slave.sv",
  "rtl/config_regs.sv",
  "rtl/gafftopsail.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_fit",
   "period_ns": 8.3166,
   "target_ns": 8.3166
  },
  {
   "port": "clk_apb",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_fit_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_apb_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gafftopsail_tb",
  "files": [
   "tb/gafftopsail_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=one_partition",
   "+test=backpressure",
   "+test=missing",
   "+test=guard",
   "+test=apb",
   "+test=fit_reset",
   "+test=apb_reset",
   "+test=idle",
   "+test=test_mode"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/gtf_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "fit_partition"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/gafftopsail.tcl",
  "sdc": [
   "constraints/gafftopsail.sdc"
  ]
 },
 "goal": {
  "figure": "lane_cycles_per_candidate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
