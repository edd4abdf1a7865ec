# Clock arrival across the hierarchy, one corner a session: the top's flops,
# the SRAM clock pins, the tile pins and the tile flops behind them
set_thread_count $::env(THREADS)
set corner $::env(CLOCK_CORNER)
set kind [lindex [split $corner _] 0]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach lib $::env(MACRO_[string toupper $kind]_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD)/$::env(CLOCK_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_SPEF)]} {
  source $::env(FLOW_DIR)/common/rc_corners.tcl
  read_spef [corner_spef $::env(CLOCK_SPEF) $::env(CLOCK_CORNER)]
} else {
  set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
  estimate_parasitics -placement
}

# The tile's own insertion, as its Liberty gives it (rising edge)
set lib [lsearch -inline $::env(MACRO_[string toupper $kind]_LIBS) *corr_tile_*]
set in [open $lib]
set text [read $in]
close $in
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> tile_$side]} {
    error "$lib has no ${side}_clock_tree_path"
  }
}

# Latest rising arrival at a pin, early or late
proc arrival {vertex side} {
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc figures {times} {
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%d, min %.3f mean %.3f max %.3f ns" $count $low \
    [expr {[tcl::mathop::+ {*}$times] / $count}] $high]
}

# The derates are symmetric, so the midpoint of the early and late arrival
# is the underated insertion delay
sta::worst_slack_cmd max
foreach clock {clk hclk} {
  set flops {}
  set srams {}
  set tile_pins {}
  set tile_flops {}
  foreach pin [sta::all_registers -clock $clock -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set early [arrival $vertex min]
    set late [arrival $vertex max]
    if {$early eq "" || $late eq ""} continue
    set time [sta::time_sta_ui [expr {($early + $late) / 2}]]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getName] eq "corr_tile"} {
      lappend tile_pins [format "%s %.3f" [get_full_name $pin] $time]
      lappend tile_flops [expr {$time + $tile_min}] [expr {$time + ($tile_min + $tile_max) / 2}] \
        [expr {$time + $tile_max}]
    } elseif {[$master isBlock]} {
      lappend srams $time
    } else {
      lappend flops $time
    }
  }
  set all [concat $flops $srams $tile_flops]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "clock %s %s %s: top flops %s" $::env(CLOCK_STAGE) $corner $clock [figures $flops]]
  if {[llength $srams]} {
    puts [format "clock %s %s %s: SRAM pins %s" $::env(CLOCK_STAGE) $corner $clock [figures $srams]]
  }
  if {[llength $tile_pins]} {
    puts [format "clock %s %s %s: tile pins %s" $::env(CLOCK_STAGE) $corner $clock [join $tile_pins ", "]]
    puts [format "clock %s %s %s: tile flops (pin and Liberty %.3f to %.3f) min %.3f max %.3f ns" \
      $::env(CLOCK_STAGE) $corner $clock $tile_min $tile_max \
      [tcl::mathfunc::min {*}$tile_flops] [tcl::mathfunc::max {*}$tile_flops]]
  }
  puts [format "clock %s %s %s: all levels insertion %.3f ns, skew %.3f ns" \
    $::env(CLOCK_STAGE) $corner $clock $high [expr {$high - $low}]]
}
