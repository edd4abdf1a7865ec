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
from = ["ctrl_raw", "u_frame_ctrl.ctrl_swap", "u_frame_ctrl.ctrl_pending"]
reason = "held by u_ctrl_cdc while its request is up, and taken only while ctrl_arrival, from the request synchronizer, is high"

# code access, hclk to clk
[[crossing]]
scheme = "qualified"
from = ["code_access", "u_code_feeder.access_bank", "u_code_feeder.access_write"]
reason = "held by u_code_cdc while its request is up, and used by the feeder only once code_request, from the request synchronizer, starts an access. bank_wdata loads every cycle, but the SRAM takes it only with the write enable registered from that access"

# code answer, clk to hclk
[[crossing]]
scheme = "qualified"
from = ["code_resp"]
reason = "held by u_code_cdc until the request falls, and taken into hrdata, hresp and hreadyout only at code_done, from the acknowledge synchronizer"

# status snapshot, clk to hclk
[[crossing]]
scheme = "qualified"
from = ["status_raw"]
reason = "held by u_status_cdc while its request is up, and read only while status_arrival, from the request synchronizer, is high"
