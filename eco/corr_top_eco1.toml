# Redstart-CORR top level, version 0x02: a metal-only change on release 1.2
include = "signoff/corr_top.limits.toml"
name = "corr_top-eco1"
design = "designs/corr_top_eco1.json"

# clock-pin slew at the release target, under the specification's 150 ps
[limits]
clock_slew_ps = 135

# Metal only: every cell in its place, fill included, and every wire and via
# of Metal1 to TopMetal2 as release 1.2 routed it, but for the nets that the
# change rewired. The netlist and the logic change by design, so neither is
# kept.
[frozen]
start = "build/corr_top/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["_0806_", "_0807_", "_0931_", "_0937_", "_2065_", "eco1_hrdata9_data", "eco1_id_select_n", "spare_x2017_y163_tiehi0_net", "spare_x2017_y163_tielo1_net", "u_ahb.bank_active", "u_ahb.frame_busy"]
reason = "the nets that the change rewired to spare gates and tie cells, routed again"

# The patched RTL, synthesized with release 1.2's script and settings
[files]
synth = "build/corr_top_eco1/1_synth.v"
odb = "build/corr_top_eco1/6_final.odb"
gds = "build/corr_top_eco1/6_final.gds"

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
lib = { slow = "build/corr_tile/views/bounded/corr_tile_slow_1p08V_125C.lib", typical = "build/corr_tile/views/bounded/corr_tile_typ_1p20V_25C.lib", fast = "build/corr_tile/views/bounded/corr_tile_fast_1p32V_m40C.lib" }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the RTL ties scan_out low"

# unused AHB input
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] matters, because NONSEQ and SEQ are told from IDLE and BUSY by that bit alone"

# handshake and level synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_cdc.src_req", "u_ctrl_cdc.dst_ack", "u_code_cdc.src_req", "u_code_cdc.dst_ack", "u_status_cdc.src_req", "u_status_cdc.dst_ack"]
reason = "request and acknowledge of the three four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ready"]
to = ["u_ready_sync.*"]
reason = "the correlator's out-of-reset level, taken into hclk by a two-flop synchronizer"

# correlator reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.*"]
modes = ["func"]
reason = "asserts asynchronously and is released through the two-flop reset synchronizer"

# Test mode bypasses the synchronizer, so rst_n drives the resets directly.
# The tester changes it in step with clk, which the shift constraints time.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypass of the reset synchronizer, with rst_n driven by the tester against clk"

# control snapshot, hclk to clk
[[crossing]]
scheme = "qualified"
from = ["u_ctrl_cdc.dst_data"]
reason = "held by u_ctrl_cdc while its request is up, and copied into ctrl_held on a clock gate that only ctrl_arrival, from the request synchronizer, opens. frame_ctrl reads the copy alone"

# code access, hclk to clk
[[crossing]]
scheme = "qualified"
from = ["code_access", "u_code_feeder.access_bank", "u_code_feeder.access_write"]
reason = "held by u_code_cdc while its request is up, and copied into the feeder's take registers and bank_wdata with a load enable from code_request, from the request synchronizer. The access logic, bank select and read mux use the copies alone"

# code answer, clk to hclk
[[crossing]]
scheme = "qualified"
from = ["code_resp"]
reason = "held by u_code_cdc until the request falls, and copied into u_ahb.code_reply on a clock gate opened by code_done, from the acknowledge synchronizer. hrdata, hresp and hreadyout load from the copy a cycle later"

# status snapshot, clk to hclk
[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.dst_data"]
reason = "held by u_status_cdc while its request is up, and copied into status_held on a clock gate that only status_arrival, from the request synchronizer, opens. STATUS and the BANK levels read the copy alone"

# The power behaviour's enables are checked from inside the design, which
# the main bench may not reach, so a second build of the same bench binds
# the checks in
[[extra_bench]]
top = "corr_tb"
files = ["build/corr_top_eco1/src/tb/corr_score_pkg.sv", "build/corr_top_eco1/src/tb/corr_power_pkg.sv", "build/corr_top_eco1/src/tb/corr_power_binds.sv", "build/corr_top_eco1/src/tb/corr_tb.sv"]
plusargs = ["+test=r1 +seed=1", "+test=r5 +seed=5"]

# port skew at the release target, under sign-off's 0.6 ns for hclk
[[goal]]
figure = "port_skew_ns"
max = 0.50
