# Timing of a stage: setup at the slow corner, hold at the fast one
source $::env(FLOW_DIR)/common/platform.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_place"}]
read_db $::env(BUILD)/$stage.odb

# Once the tree stands, clocks are propagated and the port budgets count
# from the registers' mean arrival
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
}
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(REPORT_SPEF)]} {
  source $::env(FLOW_DIR)/common/rc_corners.tcl
  read_corner_spefs $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set report $::env(BUILD)/$stage.timing.rpt
set details $::env(BUILD)/$stage.paths.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placed location of a path's pin, in um
proc location {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Logic depth, and the path's delay split into cells and wires
proc path_figures {path} {
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  # The launching register's clock-to-output counts as a cell, not a level
  return [list [expr {max($cells - 1, 0)}] $cell_delay $wire_delay]
}

proc path_rows {out paths} {
  puts $out [format "%-50s %-50s %8s %5s %7s %7s %17s %17s" startpoint endpoint slack depth cells \
    wires "from (um)" "to (um)"]
  foreach path $paths {
    lassign [path_figures $path] depth cell_delay wire_delay
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [format "%-50s %-50s %8.3f %5d %7.3f %7.3f %17s %17s" \
      [get_full_name $start] [get_full_name $end] [get_property $path slack] $depth $cell_delay \
      $wire_delay [format "%.0f,%.0f" {*}[location $start]] [format "%.0f,%.0f" {*}[location $end]]]
  }
}

# Utilization as the plan counts it: cells and SRAMs over the core outside
# the hardened blocks
set hardened [expr {[info exists ::env(HARDENED_MACROS)] ? $::env(HARDENED_MACROS) : ""}]
set own 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] in $hardened} {
    set blocks [expr {$blocks + $area}]
  } else {
    set own [expr {$own + $area}]
  }
}
set core [$block getCoreArea]

set out [open $report w]
puts $out "Summary"
puts $out [format "setup WNS (slow)  %8.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $out [format "setup TNS (slow)  %8.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $out [format "hold WNS (fast)   %8.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $out [format "hold TNS (fast)   %8.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]
puts $out [format "cell area         %8.0f um2" [expr {$own / $dbu / $dbu}]]
puts $out [format "utilization       %8.3f" [expr {$own / ([$core area] - $blocks)}]]
puts $out ""
puts $out "Worst setup paths (slow corner)"
path_rows $out [find_timing_paths -path_delay max -corner slow -group_path_count 10 -sort_by_slack]
puts $out ""
puts $out "Worst hold paths (fast corner)"
path_rows $out [find_timing_paths -path_delay min -corner fast -group_path_count 10 -sort_by_slack]
puts $out ""
close $out

# Full paths for reading
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 3 > $details
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 3 >> $details
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $details
