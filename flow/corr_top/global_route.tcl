# Antenna diodes at the tiles, global routing and antenna repair of the top
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/slack.tcl
source $::env(FLOW_DIR)/corr_top/macro_sides.tcl
source $::env(FLOW_DIR)/corr_top/clock_summary.tcl
read_db $::env(BUILD)/5_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/corr_top/scan_pins.tcl
set_propagated_clock [all_clocks]
source $::env(SET_RC)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]

# The tile's abstract has no antenna values, so check_antennas can't see the
# metal that a net gathers on either side of the tile's edge. Each tile input
# gets a diode beside its pin, and each gate that a tile drives gets one
# beside its input.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  incr diodes
  set inst [odb::dbInst_create $block $diode tile_antenna_$diodes]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "corr_tile"} continue
  set edge [[$tile getBBox] yMin]
  foreach term [$tile getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$term getAvgXY] found x y
    if {[$term isInputSignal]} {
      add_diode $net $x [expr {$edge - 2 * $row_height}]
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getName] eq [$tile getName]} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "tile antenna diodes: $diodes"
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Metal1 holds the cells' pins and rails and is left to the detailed router.
# Metal2 and Metal3 are kept light, because crowding them slows detailed
# routing most. Over the SRAMs only Metal5 is free, by their obstructions.
# Clock nets take Metal4 and Metal5, with a quarter of Metal2's resistance per
# um, since on Metal2 and Metal3 the long leaf nets reached 0.42 ns of slew.
set_routing_layers -signal $::env(GRT_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_ABOVE)

global_route -congestion_report_file $::env(BUILD)/5_2_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
slack_summary "global route"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

# Setup and the electrical limits are repaired again on the routes'
# parasitics, which see the detours round the SRAM stacks that placement's
# estimate misses (the res_ready paths lost 0.9 ns). Without margins, the
# extracted top at sign-off's slow corner still had slews of 4 ns against
# 2.5 and loads of 410 fF against 300, and missed setup by 0.02 ns. Hold was
# repaired after the tree with margin, because after a hold repair here (108
# endpoints) the incremental router ran for over 25 minutes.
#
# Every net is routed again after each repair, and that route stops the
# stage if any overflow remains. The incremental router left a few gcells
# one track over in the band under the tiles, and on the next incremental
# route either stopped with GRT-0232 or ran for over 15 minutes, where a
# full route takes 12 seconds.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
move_off_macros
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BUILD)/5_2_global_route.repair.congestion.rpt
estimate_parasitics -global_routing
slack_summary "after repair"

# Repair estimates a new net along its own straight wire, which misses the
# detours round the SRAM stacks, so the limits are read again on the new
# nets' global routes and repaired while that helps
set previous ""
for {set round 1} {$round <= 3} {incr round} {
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "electrical round $round: $slews slew and $loads capacitance violations on the global routes"
  if {$slews + $loads == 0 || ($previous ne "" && $slews + $loads >= $previous)} break
  set previous [expr {$slews + $loads}]
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  move_off_macros
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(BUILD)/5_2_global_route.repair.congestion.rpt
  estimate_parasitics -global_routing
}
slack_summary "after electrical rounds"

# Leaf balance on clk, on the global routes' parasitics, which see the
# detours round the SRAM stacks that the tree stage's estimate misses (the
# groups in result block B's channel came 0.25 ns after the rest once
# routed). A leaf is a buffer that drives registers or SRAM clock pins, or
# a tile pin with the middle of its tile's insertion. The target is fixed in
# the first round at the LEAF_QUANTILE of the leaves' mean arrivals, and a
# leaf gets a buffer ahead of its driver for each whole LEAF_STEP that it
# lags, a tile pin no later than the latest tile pin or TILE_PIN_MAX. Only the new buffers move in legalization.
set tile_middle [expr {([tile_insertion min] + [tile_insertion max]) / 2}]
set leaf_target ""
set leaf_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  sta::worst_slack_cmd max
  set leaves {}
  set tile_pins {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
    set time [late_arrival $pin]
    if {[[[$term getInst] getMaster] getName] eq "corr_tile"} {
      dict set tile_pins [$driver getName] $time
      set time [expr {$time + $tile_middle}]
    }
    dict lappend leaves [$driver getName] $time
  }
  set means {}
  dict for {name times} $leaves {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set sorted [lsort -real [dict values $means]]
  if {$round == 1} {
    set latest_pin [expr {min([tcl::mathfunc::max {*}[dict values $tile_pins]], $::env(TILE_PIN_MAX))}]
  }
  if {$leaf_target eq ""} {
    set leaf_target [lindex $sorted [expr {int($::env(LEAF_QUANTILE) * ([llength $sorted] - 1))}]]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  set added 0
  dict for {name mean} $means {
    set inst [$block findInst $name]
    set count [expr {int(($leaf_target - $mean) / $::env(LEAF_STEP))}]
    if {[dict exists $tile_pins $name]} {
      set count [expr {min($count, int(($latest_pin - [dict get $tile_pins $name]) / $::env(LEAF_STEP)))}]
    }
    if {$count <= 0} continue
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      incr leaf_buffers
      incr added
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_BALANCE_CELL) \
        -load_pins [sta::find_pin [[$inst findITerm A] getName]] \
        -buffer_name leaf_balance_$leaf_buffers -net_name leaf_balance_net_$leaf_buffers]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts [format "leaf round %d: %d leaves from %.3f to %.3f ns, target %.3f ns, %d buffers" $round \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $leaf_target $added]
  if {!$added} break
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  move_off_macros
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -congestion_report_file $::env(BUILD)/5_2_global_route.repair.congestion.rpt
  estimate_parasitics -global_routing
}
puts "leaf balance: $leaf_buffers buffers"
clock_summary "after the leaf balance"
slack_summary "after the leaf balance"

# Diodes where a gate sees too much metal, with margin, since the detailed
# router's wires differ from the global ones
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(BUILD)/5_2_global_route.antenna.rpt

estimate_parasitics -global_routing
slack_summary "after antennas"
clock_summary "global route"
report_design_area

write_db $::env(BUILD)/5_2_global_route.odb
