# Correlator tile settings, by stage

export TOP = corr_tile
export DEFAULT_RTL_FILES = rtl/corr_pkg.sv rtl/clock_gate.sv rtl/lag_slice.sv rtl/corr_tile.sv
export CLOCK_PERIOD = 7.52

# Floorplan
export CORE_UTILIZATION = 0.50
export CORE_ASPECT = 2.0
export CORE_MARGIN = 10.0
export PIN_LAYER = Metal4
export PIN_SIDES = south
export SIGNAL_TOP_LAYER = Metal5
export SUPPLY_PIN_LAYER = Metal5
export UTILIZATION_MIN = 0.45
export UTILIZATION_MAX = 0.55

# Power grid
export PDN_STRAP_WIDTH = 3.0
export PDN_STRAP_PITCH = 50.4
export PDN_STRAP_OFFSET = 15.0

# Placement
export PLACE_DENSITY = 0.60

# Spare groups, each within SPARE_REACH (um) of every register it covers
export SPARE_REACH = 125
export SPARE_PREFIX = spare

# Scan chains
export SCAN_BAND_ROWS = 6

# Clock of each chain. Both take the clk flops, in two slices.
export SCAN_CLOCKS = clk clk

# Clock tree. The kit's fanout limit of 8 sets the cluster size.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export CTS_BALANCE_CELL = sg13g2_buf_2
export CTS_BALANCE_STEP = 0.085
export SETUP_MARGIN = 0.1
# Hold at sign-off read 0.06 ns under the tree stage's estimate at the fast
# corner (a scan link, 0.037 ns left of a 0.1 ns margin)
export HOLD_MARGIN = 0.15

# Final stage straight after routing
export FINAL_SOURCE = 5_route

# Routing. Global routing leaves Metal1 to the detailed router.
export GRT_BOTTOM_LAYER = Metal2
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_ABOVE = 0.15
export ANTENNA_MARGIN = 30
export DROUTE_END_ITER = 64

# Fill, without decap cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
