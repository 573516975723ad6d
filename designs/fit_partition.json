{
 "top": "fit_partition",
 "files": [
  "rtl/sram_256x64.sv",
  "rtl/sram_512x64.sv",
  "rtl/candidate_buffer.sv",
  "rtl/constant_store.sv",
  "rtl/track_output.sv",
  "rtl/fit_lane.sv",
  "rtl/reciprocal_unit.sv",
  "rtl/pull_select.sv",
  "rtl/fit_engine.sv",
  "rtl/fit_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.3166,
   "target_ns": 8.3166
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "fit_partition_tb",
  "files": [
   "tb/fit_partition_checker.sv",
   "tb/fit_partition_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=latency",
   "+test=partition",
   "+test=cfg",
   "+test=reset",
   "+test=pull"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/gtf_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/fit_partition.tcl",
  "sdc": [
   "constraints/fit_partition.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
