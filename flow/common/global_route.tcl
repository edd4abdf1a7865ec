# Global routing and antenna repair
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/slack.tcl
read_db $::env(BUILD)/5_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $::env(SET_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Metal1 holds the cells' pins and rails and is left to the detailed router.
# Metal2 and Metal3 are kept light, because crowding them slows detailed
# routing most.
set_routing_layers -signal $::env(GRT_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_ABOVE)

global_route -congestion_report_file $::env(BUILD)/5_2_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
slack_summary "global route"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

# The routes' parasitics take most of the hold margin left after the tree,
# so hold is repaired again on them
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD)/5_2_global_route.repair.congestion.rpt
estimate_parasitics -global_routing
slack_summary "after repair"

# Diodes where a gate sees too much metal, with margin, since the detailed
# router's wires differ from the global ones
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(BUILD)/5_2_global_route.antenna.rpt

estimate_parasitics -global_routing
slack_summary "after antennas"
report_design_area

write_db $::env(BUILD)/5_2_global_route.odb
