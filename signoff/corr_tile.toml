# Redstart-CORR correlator tile
include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

# clock-pin slew at the release target, under the specification's 150 ps
[limits]
clock_slew_ps = 135

[files]
synth = "build/corr_tile/1_synth.v"
odb = "build/corr_tile/6_final.odb"
gds = "build/corr_tile/6_final.gds"

# the SRAMs of the top, which the top's bench instantiates around the tile
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile.shift.sdc"]

# port budgets, derived from the top's timing in the specification (Tile port budgets)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the RTL ties scan_out low"

# bit 0 of every bin is constant
[[allow]]
what = "constant_output"
names = ["prof_data[0]", "prof_data[16]", "prof_data[32]", "prof_data[48]"]
reason = "each count is 2 * matches - 8, which is even, so bit 0 of every accumulator and shadow stays 0 and synthesis ties the four profile bits that carry it"

# port skew at the top's release target
[[goal]]
figure = "port_skew_ns"
max = 0.50
