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
MACRO_VIEWS = $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS)

# Floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT = 1.5
export CORE_MARGIN = 30.0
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
