# Electrical repair and detailed placement
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(BUILD)/4_1_global_place.odb
read_sdc $::env(FUNC_SDC)

# Scan pins stay free in the flow, so that repair builds the scan enable tree
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The kit's fanout limit of 8 holds for every net
set_max_fanout 8 [current_design]

# Spare groups go in ahead of repair, so that repair builds the scan enable
# tree over their flops too
source $::env(FLOW_DIR)/common/spares.tcl

estimate_parasitics -placement
report_design_area
repair_design
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/4_place.odb
