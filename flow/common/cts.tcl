# Clock tree and timing repair
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(BUILD)/4_2_stitch.odb
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most, and the root gets a buffer every CTS_BUF_DISTANCE
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -balance_levels \
  -repair_clock_nets
report_clock_skew

estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it
# stands. The scan pins stay free, so that hold repair covers shift paths.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc summary {title} {
  puts [format "%-22s setup WNS %.3f TNS %.3f (slow), hold WNS %.3f TNS %.3f (fast)" $title \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]
}
summary "after the tree"

report_design_area
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
summary "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/5_1_cts.odb
