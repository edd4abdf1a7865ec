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
# inputs of the level's own chains drive nothing until they are stitched.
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

# Root clock gates of a level that names them (ROOT_CLOCK_GATES) go side by
# side on the first whole row above the SRAMs, centred over the clk pin, where
# the tree will start
set block [ord::get_db_block]
set hardened [expr {[info exists ::env(HARDENED_MACROS)] ? $::env(HARDENED_MACROS) : ""}]
if {[info exists ::env(ROOT_CLOCK_GATES)] && $::env(ROOT_CLOCK_GATES) ne ""} {
  set clk_box [[$block findBTerm clk] getBBox]
  set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
  set stack_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $hardened} {
      set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
    }
  }
  set root_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $stack_top && [$box xMin] <= $clk_x && $clk_x <= [$box xMax]
        && ($root_row eq "" || [$box yMin] < [[$root_row getBBox] yMin])} {
      set root_row $row
    }
  }
  set site_width [[$root_row getSite] getWidth]
  set width 0
  foreach name $::env(ROOT_CLOCK_GATES) {
    set width [expr {$width + [[[$block findInst $name] getMaster] getWidth]}]
  }
  set x [expr {($clk_x - $width / 2) / $site_width * $site_width}]
  foreach name $::env(ROOT_CLOCK_GATES) {
    set inst [$block findInst $name]
    $inst setOrient [$root_row getOrient]
    $inst setLocation $x [[$root_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Utilization as the plan counts it: cells and SRAMs over the core outside
# the hardened blocks
set own 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] in $hardened} {
    set blocks [expr {$blocks + $area}]
  } else {
    set own [expr {$own + $area}]
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "own area %.0f um2, core outside the hardened blocks %.0f um2, utilization %.3f" \
  [expr {$own / $dbu / $dbu}] [expr {([$core area] - $blocks) / $dbu / $dbu}] \
  [expr {$own / ([$core area] - $blocks)}]]

write_db $::env(BUILD)/4_1_global_place.odb
