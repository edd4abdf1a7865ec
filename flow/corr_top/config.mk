# Top level settings, by stage

export TOP = corr_top
export DEFAULT_RTL_FILES = rtl/corr_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/cdc_handshake.sv rtl/smp_ingress.sv rtl/frame_ctrl.sv rtl/code_feeder.sv \
  rtl/sram_256x32.sv rtl/sram_256x64.sv rtl/result_collector.sv rtl/result_stream.sv \
  rtl/ahb_regs.sv rtl/lag_slice.sv rtl/corr_tile.sv rtl/corr_top.sv
export CLOCK_PERIOD = 7.52

# Hardened tile and SRAM macros
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TILE_VIEWS = build/corr_tile/views
export HARDENED_RTL = rtl/corr_tile.sv rtl/lag_slice.sv
export MACRO_LEFS = $(TILE_VIEWS)/corr_tile.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export MACRO_SLOW_LIBS = $(TILE_VIEWS)/corr_tile_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export MACRO_FAST_LIBS = $(TILE_VIEWS)/corr_tile_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export MACRO_TYP_LIBS = $(TILE_VIEWS)/corr_tile_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
MACRO_VIEWS = $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS)

# Floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT = 1.5
export CORE_MARGIN = 30.0
# Outline frozen with the RTL at 6a07ff4
export DIE_SIZE = 2656.80 1769.04
export PIN_LAYER = Metal4
export PIN_LAYER_SIDES = Metal3
export PIN_SIDES = west south east
export TILE_CHANNEL = 10.08
export SRAM_CHANNEL = 90.0
export SRAM_HALO = 40.0
export BAND_MIN = 100.0
export UTILIZATION_MIN = 0.47
export UTILIZATION_MAX = 0.57
export SIGNAL_TOP_LAYER = Metal5
export SUPPLY_PIN_LAYER = TopMetal2

# Floorplan check: the tiles form a row with narrow empty channels, the SRAMs
# stand in facing pairs with halos on their east and west sides
export HARDENED_MACROS = corr_tile
export ROW_CHANNEL_MAX = 25.0
export MACRO_ORIENTATIONS = R0 MX
export MACRO_STACKS = facing
export MACRO_HALO = $(SRAM_HALO)
export MACRO_HALO_SIDES = west east
export MACRO_CHANNEL = 80.0
export PIN_SIDE_RULES = rx*=west frame_sync=west res_*=east h*=east irq=east *=south

# Power grid
export PDN_STRAP_WIDTH = 6.0
export PDN_STRAP_PITCH = 100.8
export PDN_STRAP_OFFSET = 20.0

# Placement
export PLACE_DENSITY = 0.60

# Spare groups, each within SPARE_REACH (um) of every register it covers
export SPARE_REACH = 125
export SPARE_PREFIX = spare

# Root clock gates, placed by hand where the tree starts
export ROOT_CLOCK_GATES = u_top_gate.u_icg u_ingress_gate.u_icg \
  u_tile_gate0.u_icg u_tile_gate1.u_icg u_tile_gate2.u_icg u_tile_gate3.u_icg

# Scan chains
export SCAN_BAND_ROWS = 6

# Clock of each of the top's own chains (8 and 9). Chains 0 to 7 run through
# the tiles.
export SCAN_CLOCKS = clk hclk

# Clock tree. The kit's fanout limit of 8 sets the cluster size.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200

# Branch balance. No tile pin is delayed past 2.55 ns late at slow, against
# the plan's 2.6 ns (the derated arrival reads 5% over the flat check's).
export CTS_BALANCE_CELL = sg13g2_buf_2
export CTS_BALANCE_STEP = 0.15
export TILE_PIN_MAX = 2.55

# Trunks: a buffer beside each clock gate whose net runs further than
# TRUNK_LENGTH, and a repeater every TRUNK_BUFFER_DISTANCE on the way to each
# far load of any clock net. A leaf buffer further than LEAF_REACH from the
# centre of its registers is moved there.
export TRUNK_BUFFER = sg13g2_buf_16
export TRUNK_LENGTH = 200
export TRUNK_BUFFER_DISTANCE = 400
export LEAF_REACH = 60

# Clock nets that drive no register are routed on Metal4 and Metal5. The
# tree's estimates take a wire model fitted to the extracted top: with it the
# sinks' arrivals at slow came out 2 ps early on average, where the mean of
# the kit's values for the two layers read them 0.29 ns early (per um)
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
export CLOCK_WIRE_RES = 6.58E-04
export CLOCK_WIRE_CAP = 2.2E-04

# Hold is repaired once, after the tree, with margin for the routes, which
# took 0.12 ns of it. Setup is repaired after the tree and again at global
# route.
export SETUP_MARGIN = 0.5
export HOLD_MARGIN = 0.15
export ROUTE_SETUP_MARGIN = 0.3

# Electrical repair at global route, with margins (percent) for sign-off's
# slow corner, whose extraction takes 1.12 times the nominal capacitance
export ROUTE_SLEW_MARGIN = 50
export ROUTE_CAP_MARGIN = 30
LEVEL_CTS_VARS = TILE_PIN_MAX CLOCK_WIRE_RES CLOCK_WIRE_CAP TRUNK_BUFFER TRUNK_LENGTH TRUNK_BUFFER_DISTANCE LEAF_REACH
# Leaf balance at global route: the target quantile of the leaves' mean
# arrivals, and the delay of one sg13g2_buf_2 ahead of a leaf at slow
export LEAF_QUANTILE = 0.9
export LEAF_STEP = 0.11
LEVEL_GRT_VARS = ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN CLOCK_ROUTING_LAYERS LEAF_QUANTILE LEAF_STEP TILE_PIN_MAX \
  CTS_BALANCE_CELL

# Routing. Global routing leaves Metal1 to the detailed router. The tile's
# adjustments (0.65, 0.5 and 0.15) left 1,520 overflow in the SRAM channels,
# whose only ways out are the gaps between the stacks, and which carry the
# read data from block A to the stream at the east end. With 0.3, 0.15 and
# 0.1, two GCells in channel B still overflowed by one track each. With 0.1
# on Metal3 and above, the route after repair at global route overflowed by
# one track in five GCells at both ends of the channel between result
# memories 2 and 3, and the router asked for 0.06. Metal3 at 0.05 routes
# them. With Metal4 and Metal5 at 0.05 too, the detailed router stalled for
# over half an hour in its first guide-tiles iteration.
export GRT_BOTTOM_LAYER = Metal2
export GRT_ADJUST_METAL2 = 0.3
export GRT_ADJUST_METAL3 = 0.05
export GRT_ADJUST_ABOVE = 0.1
export ANTENNA_MARGIN = 30
export DROUTE_END_ITER = 64

# ECO on the routed top, timed on the corner extractions. It repairs data
# paths only and leaves the clock tree as routed. Up to seven rounds; a
# round whose input is clean passes it on unchanged.
export FINAL_SOURCE = 5_9_eco
export ECO_CLEAN_MARGIN = 0.05
export ECO_DRIVER_BUFFER = sg13g2_buf_8
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
export ECO_HOLD_MARGIN = 0.15
export ECO_SETUP_MARGIN = 0.1
ECO_VARS = ECO_CLEAN_MARGIN ECO_DRIVER_BUFFER ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN \
  DROUTE_END_ITER DONT_USE_CELLS CLOCK_ROUTING_LAYERS

# Fill, without decap cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Scan shift test: the tiles as their final netlists, the SRAMs as the kit's
# models. A tile chain k keeps the length of the tile's chain k mod 2.
SCAN_TB = tests/scan/scan_shift_top_tb.sv
SCAN_TB_TOP = scan_shift_top_tb
SCAN_CUT_CHAIN = 8
SCAN_DEFINES = +define+FUNCTIONAL
SCAN_MODELS = build/corr_tile/6_final.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
SCAN_LENGTHS = $$(awk 'FNR == 1 {file++} file == 1 {tile[$$1]++} file == 2 {top[$$1]++} \
  END {for (k = 0; k < 4; k++) for (c in tile) printf "+chain%d=%d ", 2 * k + c, tile[c]; \
  for (c in top) printf "+chain%s=%d ", c, top[c]}' build/corr_tile/4_2_stitch.chains $(BUILD)/4_2_stitch.chains)

# Clocks drawn by make clock-picture
CLOCK_PICTURE_PORTS = clk hclk

# Layout: the SRAMs' GDS from the kit, the tile's from its own flow
export MACRO_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export BLOCK_GDS = build/corr_tile/6_final.gds
# Cells that the stream leaves empty: the tile, filled from its own GDS
# afterwards, and the SRAMs' layout-less filler cells, as the kit's platform
# lists them
export STREAM_EMPTY_CELLS = ^corr_tile$$|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
