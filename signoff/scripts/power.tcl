# Power of the whole block at one corner, from the activity of one run of the
# testbench on the final netlists
set corner $::env(FLAT_CORNER)
set ::env(FLAT_MODE) func
source [file dirname [info script]]/flat_design.tcl

read_saif -scope corr_tb/dut $::env(POWER_SAIF)

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set levels [concat $tiles top]

proc level_of {name} {
  if {[regexp {^(u_tile[0-3])/} $name -> tile]} {
    return $tile
  }
  return top
}

# Pins and nets left without activity
set unannotated_file $::env(POWER_UNANNOTATED)
report_activity_annotation -report_unannotated > $unannotated_file
set handle [open $unannotated_file]
set listing [split [read $handle] \n]
close $handle
set list_started 0
foreach level [concat $levels all] {
  dict set missing_pins $level 0
  dict set missing_nets $level {}
}
foreach line $listing {
  if {$line eq "Unannotated pins:"} {
    set list_started 1
    continue
  }
  if {!$list_started || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set level [level_of $name]
  dict incr missing_pins $level
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  }

  # An unconnected pin has no net to count
  foreach item [lsearch -all -inline -not -exact $net NULL] {
    dict set missing_nets $level [get_full_name $item] 1
  }
}
if {!$list_started} {
  error "report_activity_annotation gave no list of unannotated pins"
}

# Pins and nets of each level. The top's ports count as its pins, as the
# reader counts them.
foreach level [concat $levels all] {
  dict set pin_count $level 0
  dict set net_count $level 0
  foreach group {clock_tree registers combinational leakage srams} {
    dict set power $level $group 0.0
  }
}
dict set pin_count top [llength [get_ports *]]
foreach tile $tiles {
  dict set net_count $tile [llength [get_nets $tile/*]]
}
dict set net_count top [llength [get_nets *]]

# Power by instance class. A cell whose every output carries a clock belongs
# to the clock tree (buffers, inverters and gates). The switching power of a
# net is the power of its driver, so the clock nets count with the tree.
set scene [sta::cmd_scene]
set sram_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set level [level_of [get_full_name $cell]]
  set outputs 0
  set clock_outputs 0
  set register 0
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction in {internal power ground}} {
      continue
    }
    dict incr pin_count $level
    if {$direction eq "output"} {
      incr outputs
      incr clock_outputs [sta::is_clock $pin]
    } elseif {[get_property $pin is_register_clock]} {
      set register 1
    }
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  if {[get_property $cell is_memory]} {
    set group srams
    set dynamic $total
    set leakage 0.0
    incr sram_count
  } elseif {$outputs > 0 && $clock_outputs == $outputs} {
    set group clock_tree
  } elseif {$register} {
    set group registers
  } else {
    set group combinational
  }
  if {$group ne "srams"} {
    set dynamic [expr {$internal + $switching}]
  }
  dict set power $level $group [expr {[dict get $power $level $group] + $dynamic}]
  dict set power $level leakage [expr {[dict get $power $level leakage] + $leakage}]
}

# Sums over the levels, checked against the tool's own total
foreach level $levels {
  dict incr pin_count all [dict get $pin_count $level]
  dict incr net_count all [dict get $net_count $level]
  dict incr missing_pins all [dict get $missing_pins $level]
  dict set missing_nets all [dict merge [dict get $missing_nets all] [dict get $missing_nets $level]]
  foreach group {clock_tree registers combinational leakage srams} {
    dict set power all $group [expr {[dict get $power all $group] + [dict get $power $level $group]}]
  }
}
set sum 0.0
foreach group {clock_tree registers combinational leakage srams} {
  set sum [expr {$sum + [dict get $power all $group]}]
}
set design_total [lindex [sta::design_power $scene] 3]
if {abs($sum - $design_total) > 1e-4 * $design_total} {
  error "instance powers add up to $sum W, the design to $design_total W"
}

set report [open $::env(POWER_REPORT) w]
puts $report "Power of corr_top, run $::env(POWER_RUN), window [join $::env(POWER_WINDOW) { to }] ns"
puts $report "corner $corner"
puts $report "session $session, $clocks clocks"
puts $report "activity $::env(POWER_SAIF), simulation of the final netlists"
puts $report ""
puts $report "Pins and nets annotated from the activity file"
puts $report [format "%-10s %-8s %8s %9s %7s %8s %9s %7s" annotation level pins annotated share nets annotated share]
foreach level [concat $levels all] {
  set pins [dict get $pin_count $level]
  set pins_done [expr {$pins - [dict get $missing_pins $level]}]
  set nets [dict get $net_count $level]
  set nets_done [expr {$nets - [dict size [dict get $missing_nets $level]]}]
  puts $report [format "%-10s %-8s %8d %9d %6.2f%% %8d %9d %6.2f%%" annotation $level $pins $pins_done \
    [expr {100.0 * $pins_done / max($pins, 1)}] $nets $nets_done [expr {100.0 * $nets_done / max($nets, 1)}]]
}
puts $report ""
puts $report "Power in mW, dynamic by group, leakage of all standard cells apart, SRAMs ($sram_count macros) apart"
puts $report [format "%-6s %-8s %11s %11s %14s %10s %15s %9s" power level clock_tree registers combinational leakage \
  standard_cells srams]
foreach level [concat $levels all] {
  set values {}
  foreach group {clock_tree registers combinational leakage} {
    lappend values [expr {[dict get $power $level $group] * 1e3}]
  }
  set cells [expr {[tcl::mathop::+ {*}$values]}]
  puts $report [format "%-6s %-8s %11.4f %11.4f %14.4f %10.4f %15.4f %9.4f" power $level {*}$values $cells \
    [expr {[dict get $power $level srams] * 1e3}]]
}
puts $report ""
puts $report "The tool's own groups, all levels"
close $report
report_power -digits 4 >> $::env(POWER_REPORT)
