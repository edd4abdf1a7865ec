{
 "top": "corr_top",
 "files": [
  "build/corr_top_eco1/src/rtl/corr_pkg.sv",
  "build/corr_top_eco1/src/rtl/clock_gate.sv",
  "build/corr_top_eco1/src/rtl/sync_2ff.sv",
  "build/corr_top_eco1/src/rtl/reset_sync.sv",
  "build/corr_top_eco1/src/rtl/lag_slice.sv",
  "build/corr_top_eco1/src/rtl/corr_tile.sv",
  "build/corr_top_eco1/src/rtl/sram_256x32.sv",
  "build/corr_top_eco1/src/rtl/sram_256x64.sv",
  "build/corr_top_eco1/src/rtl/cdc_handshake.sv",
  "build/corr_top_eco1/src/rtl/smp_ingress.sv",
  "build/corr_top_eco1/src/rtl/frame_ctrl.sv",
  "build/corr_top_eco1/src/rtl/code_feeder.sv",
  "build/corr_top_eco1/src/rtl/result_collector.sv",
  "build/corr_top_eco1/src/rtl/result_stream.sv",
  "build/corr_top_eco1/src/rtl/ahb_regs.sv",
  "build/corr_top_eco1/src/rtl/corr_top.sv"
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
   "build/corr_top_eco1/src/tb/corr_score_pkg.sv",
   "build/corr_top_eco1/src/tb/corr_power_pkg.sv",
   "build/corr_top_eco1/src/tb/corr_tb.sv"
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
   "+test=resets +seed=11",
   "+test=reset_sweep +seed=13",
   "+test=reset_race +seed=17",
   "+test=model_cases"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/corr_top_eco1/src/model/corr_model.py",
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
