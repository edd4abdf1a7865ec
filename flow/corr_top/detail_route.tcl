# Detailed routing of the top
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(BUILD)/5_2_global_route.odb
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set route_args [list \
  -output_drc $::env(BUILD)/5_route.drc.rpt \
  -output_maze $::env(BUILD)/5_route.maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -save_guide_updates \
  -verbose 1]
detailed_route {*}$route_args

source $::env(FLOW_DIR)/corr_top/antenna_rounds.tcl
antenna_rounds $::env(BUILD)/5_route.antenna.rpt $route_args antenna_buffer

if {![design_is_routed]} {
  error "nets remain unrouted"
}
report_design_area

write_db $::env(BUILD)/5_route.odb
