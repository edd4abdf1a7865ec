# Detailed routing of the top
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(BUILD)/5_2_global_route.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list \
  -output_drc $::env(BUILD)/5_route.drc.rpt \
  -output_maze $::env(BUILD)/5_route.maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -save_guide_updates \
  -verbose 1]
detailed_route {*}$route_args

# Antennas once more on the real wires, each repair with another route.
# repair_antennas is asked first, since in the session of the route the
# antenna check reported violations and still let the repair loop end.
set rounds 0
while {$rounds < 3 && [repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)] > 0} {
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(BUILD)/5_route.antenna.rpt
puts "antenna rounds after detailed routing: $rounds"

if {![design_is_routed]} {
  error "nets remain unrouted"
}
report_design_area

write_db $::env(BUILD)/5_route.odb
