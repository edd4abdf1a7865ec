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
