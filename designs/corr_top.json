{
 "top": "corr_top",
 "files": [
  "rtl/corr_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/lag_slice.sv",
  "rtl/corr_tile.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/cdc_handshake.sv",
  "rtl/smp_ingress.sv",
  "rtl/frame_ctrl.sv",
  "rtl/code_feeder.sv",
  "rtl/result_collector.sv",
  "rtl/result_stream.sv",
  "rtl/ahb_regs.sv",
  "rtl/corr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.52,
   "target_ns": 7.52
  },
  {
   "port": "hclk",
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
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "corr_tb",
  "files": [
   "tb/corr_score_pkg.sv",
   "tb/corr_power_pkg.sv",
   "tb/corr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=r1 +seed=1",
   "+test=r2",
   "+test=r3,bank_commit +seed=3",
   "+test=r4",
   "+test=r5 +seed=5",
   "+test=gaps +seed=7",
   "+test=resets,hreset_snapshot +seed=11",
   "+test=reset_sweep +seed=13",
   "+test=reset_race +seed=17",
   "+test=model_cases"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/corr_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "corr_tile"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/corr_top/config.mk",
  "sdc": [
   "constraints/corr_top.func.sdc"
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
