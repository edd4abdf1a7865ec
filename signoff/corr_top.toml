# Redstart-CORR top level
include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"

[files]
synth = "build/corr_top/1_synth.v"
odb = "build/corr_top/6_final.odb"
gds = "build/corr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "corr_tile"
lef = "build/corr_tile/views/corr_tile.lef"
gds = "build/corr_tile/6_final.gds"
lib = { slow = "build/corr_tile/views/corr_tile_slow_1p08V_125C.lib", typical = "build/corr_tile/views/corr_tile_typ_1p20V_25C.lib", fast = "build/corr_tile/views/corr_tile_fast_1p32V_m40C.lib" }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the RTL ties scan_out low"
