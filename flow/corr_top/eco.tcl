# Routed top: electrical limits, hold and setup on the data paths, as an ECO
# round. The clock tree is left as the routing stage built it. A round's estimate of a new net misses its detour round the SRAM stacks
# (a sample bus net split by an sg13g2_buf_1 carried 381 fF at sign-off on
# its far half), so a second round repairs on the first one's extraction.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/slack.tcl
source $::env(FLOW_DIR)/common/rc_corners.tcl
source $::env(FLOW_DIR)/corr_top/macro_sides.tcl
source $::env(FLOW_DIR)/corr_top/antenna_rounds.tcl
read_db $::env(BUILD)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]

# Shift paths stay in view, as in the earlier stages, but chain 9's pins are
# timed on hclk from here on
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Extracted parasitics
read_corner_spefs $::env(BUILD)/$::env(ECO_INPUT).spef
slack_summary "routed"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A round whose input is clean leaves the database as it is: no pin over its
# limit, and setup and hold with ECO_CLEAN_MARGIN. Each round that edits
# reroutes its changes, whose slack only the next round's extraction shows
# (0.175 ns before a round's last repairs, 0.045 ns after).
set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "input: %d electrical violations, setup %.3f ns, hold %.3f ns" $electrical $setup_slack $hold_slack]
if {!$electrical && $setup_slack >= $::env(ECO_CLEAN_MARGIN) && $hold_slack >= $::env(ECO_CLEAN_MARGIN)} {
  puts "input is clean: database kept"
  write_db $::env(BUILD)/$::env(ECO_OUTPUT).odb
  foreach suffix {spef slow.spef fast.spef} {
    file copy -force $::env(BUILD)/$::env(ECO_INPUT).$suffix $::env(BUILD)/$::env(ECO_OUTPUT).$suffix
  }
  exit
}

# The clock trees stay as routed: repair may size or buffer the logic
# between registers, but no clock net, and it may not size a flop, since a
# resized flop had moved in legalization and taken its clock net with it.
# The clock nets' marks are taken off before the database is written.
set held_tree {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend held_tree $net
    $net setDoNotTouch 1
  }
}
set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_df*}]

# Connections before the edits, to find the nets whose wires must go
proc connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    dict set found [$net getName] [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
  }
  return $found
}
set before [connections]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The router reads some of the stored wires at SRAM pins and ports as
# diagonal (DRT-1010), and stops. It takes two short paths on one layer that
# meet at a corner, one of them ending in an extended point, as a single
# segment. Every such net loses its wires and is routed again from its
# guides, and any that the router still rejects goes the same way. Clock
# nets keep their wires, since the ECO leaves the tree as it was routed.
proc cornered_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set extended {}
    set layer ""
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op in [list $odb::dbWireDecoder_END_DECODE $odb::dbWireDecoder_PATH \
                  $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        if {[llength $points] >= 2} {
          set path [list $layer [lindex $points 0] [lindex $points end] $extended]
          if {[llength $previous]} {
            lassign $previous last_layer last_first last_end last_extended
            lassign $path - first end
            set shared [lmap point [list $first $end] {
              if {$point ni [list $last_first $last_end]} continue
              set point
            }]
            set across [expr {([lindex $last_first 1] == [lindex $last_end 1]) != ([lindex $first 1] == [lindex $end 1])}]
            if {$last_layer eq $layer && $across && [llength $shared] && [llength [concat $extended $last_extended]]} {
              dict set found [$net getName] 1
            }
          }
          set previous $path
        }
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set points {}
        set extended {}
        set layer [[$decoder getLayer] getName]
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lappend points [lrange [$decoder getPoint] 0 1]
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lappend extended [lrange [$decoder getPoint] 0 1]
        }
      }
    }
  }
  return [dict keys $found]
}
set cornered [cornered_nets]

global_route -start_incremental

# Electrical limits, with margin. Repair estimates a new net along its own
# straight wire and misses the detour round the SRAM stacks, so an
# sg13g2_buf_1 that it placed (0.3 pF limit) read 0.35 pF on the next
# extraction. Its buffers here drive 1.2 pF at least.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Drivers that repair leaves over their limit on the extraction, such as a
# hold delay cell (0.31 pF against 0.3) that it did not touch in three
# rounds, get a buffer beside them
proc load_limits {} {
  set limits {}
  foreach lib [concat [list $::env(SLOW_LIB)] $::env(MACRO_SLOW_LIBS)] {
    set in [open $lib]
    set cell ""
    set pin ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind pin]} {
      } elseif {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]
                && ![dict exists $limits default]} {
        dict set limits default $value
      } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value] && $cell ne "" && $pin ne ""} {
        dict set limits $cell/$pin $value
      }
    }
    close $in
  }
  return $limits
}
set limits [load_limits]
set scene [sta::find_scene slow]
set driver_buffers 0
set driver_buffer_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} continue
  set master [[$driver getInst] getMaster]
  set pin_name [[$driver getMTerm] getName]
  regsub {\[[0-9]+\]$} $pin_name {} bus_name
  set limit [dict get $limits default]
  foreach key [list [$master getName]/$bus_name [$master getName]/$pin_name] {
    if {[dict exists $limits $key]} {
      set limit [dict get $limits $key]
    }
  }
  set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
  if {$sta_net eq ""} continue
  set load [sta::capacitance_sta_ui [sta::Net_capacitance $sta_net $scene max]]
  if {$load <= $limit} continue
  lassign [$driver getAvgXY] found x y
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -net $sta_net \
    -buffer_name driver_eco_ -net_name driver_eco_net_]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend driver_buffer_insts $buffer
  incr driver_buffers
  puts [format "%s: %s/%s drove %.3f pF (limit %.3f)" [$buffer getName] [[$driver getInst] getName] $pin_name $load $limit]
}
puts "driver buffers: $driver_buffers"

# Slew that repair leaves on the extraction, which it times without wire
# estimates (EST-0027): a repair buffer in the band drove an SRAM data pin
# in the channel round the end of its stack at 0.61 ns against 0.60. A
# buffer that drives such a pin takes the next size up.
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set upsized 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists {sg13g2_buf_1 - sg13g2_buf_2 - sg13g2_buf_4 - sg13g2_buf_8 -} $master]} continue
  set bigger [expr {$master eq "sg13g2_buf_8" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} continue
  replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
  incr upsized
  puts "[$inst getName] drove $name over its slew limit: now $bigger"
}
puts "drivers sized up for slew: $upsized"

# Hold and setup, with the extraction still in place for every net that has
# not changed
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal

# Only new and resized cells move, since every other cell's wires are drawn
proc legalize_new {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # A driver buffer stays beside its driver, since moving it to the loads
  # would only move the long wire to its input
  foreach inst $::driver_buffer_insts {
    $inst setPlacementStatus LOCKED
  }
  move_off_macros
  foreach inst $::driver_buffer_insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
legalize_new

# Every net whose pins changed or moved is routed again
set after [connections]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set moved [[$term getNet] getName] 1
      }
    }
  }
}
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![dict exists $moved $name]} continue
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    error "the ECO changed the pins of clock net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental

set route_args [list \
  -output_drc $::env(BUILD)/$::env(ECO_OUTPUT).drc.rpt \
  -output_maze $::env(BUILD)/$::env(ECO_OUTPUT).maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -save_guide_updates \
  -verbose 1]

foreach name $cornered {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets with a corner the router misreads: [llength $cornered], routed again"

for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} break
  set matches [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $route_log]
  set broken [lsort -unique [lmap {match name} $matches {set name}]]
  if {$attempt > 3 || ![llength $broken]} {
    error $message
  }
  foreach name $broken {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route attempt $attempt: wires of [llength $broken] nets read as diagonal, routed again"
}
antenna_rounds $::env(BUILD)/$::env(ECO_OUTPUT).antenna.rpt $route_args eco_antenna

if {![design_is_routed]} {
  error "nets remain unrouted"
}
report_design_area
foreach object $held_tree {
  $object setDoNotTouch 0
}
write_db $::env(BUILD)/$::env(ECO_OUTPUT).odb

# Result on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/$::env(ECO_OUTPUT).spef
write_corner_spefs $::env(BUILD)/$::env(ECO_OUTPUT).spef
read_corner_spefs $::env(BUILD)/$::env(ECO_OUTPUT).spef
slack_summary "after the ECO"
report_check_types -max_slew -max_capacitance -violators
