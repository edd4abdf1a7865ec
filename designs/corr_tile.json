{
 "top": "corr_tile",
 "files": [
  "rtl/corr_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/lag_slice.sv",
  "rtl/corr_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.52,
   "target_ns": 7.52
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "corr_tb",
  "files": [
   "rtl/sync_2ff.sv",
   "rtl/reset_sync.sv",
   "rtl/sram_256x32.sv",
   "rtl/sram_256x64.sv",
   "rtl/cdc_handshake.sv",
   "rtl/smp_ingress.sv",
   "rtl/frame_ctrl.sv",
   "rtl/code_feeder.sv",
   "rtl/result_collector.sv",
   "rtl/result_stream.sv",
   "rtl/ahb_regs.sv",
   "rtl/corr_top.sv",
   "tb/corr_score_pkg.sv",
   "tb/corr_power_pkg.sv",
   "tb/corr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload",
   "+test=partial",
   "+test=idle",
   "+test=r1 +seed=1",
   "+test=r2",
   "+test=r3 +seed=3",
   "+test=r4",
   "+test=r5 +seed=5",
   "+test=gaps +seed=7",
   "+test=resets +seed=11",
   "+test=reset_sweep +seed=13",
   "+test=model_cases"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/corr_model.py",
 "macros": [],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/corr_tile/config.mk",
  "sdc": [
   "constraints/corr_tile.func.sdc"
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
