{"top": "corr_tile",
 "files": ["rtl/corr_pkg.sv", "rtl/clock_gate.sv", "rtl/lag_slice.sv", "rtl/corr_tile.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 7.52, "target_ns": 7.52}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "bench": null, "spec": null, "model": null, "macros": [], "platform": "ihp-sg13g2",
 "flow": {"config": "flow/corr_tile/config.mk", "sdc": ["constraints/corr_tile.func.sdc"]},
 "goal": {"figure": null, "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
