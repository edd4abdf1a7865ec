# Global placement
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(BUILD)/3_pdn.odb
source $::env(FLOW_DIR)/common/check_constraints.tcl
read_sdc_checked $::env(FUNC_SDC)
check_endpoints

# Scan pins stay free in the flow, so that repair builds the scan enable tree
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# One tie cell for each constant pin
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout $tie
}

# A buffer at every switching port. buffer_ports leaves out the inputs under
# case analysis (scan_en, test_mode), so those get one by hand. The scan
# inputs drive nothing until the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port [all_inputs -no_clocks] {
  set net [[sta::sta_to_db_port $port] getNet]
  if {[$net getITermCount] == 0} continue
  if {[$net getITermCount] == 1} {
    set load [lindex [$net getITerms] 0]
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -buffer_name [$net getName]_port_buffer
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(BUILD)/4_1_global_place.odb
