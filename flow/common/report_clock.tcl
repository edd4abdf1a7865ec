# Clock arrival at the registers, one corner a session
set_thread_count $::env(THREADS)
set corner $::env(CLOCK_CORNER)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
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
  estimate_parasitics -placement
}

# Earliest (min) or latest (max) rising arrival at a pin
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

# The derates are symmetric, so the midpoint of the early and late arrival
# is the insertion delay without them
sta::worst_slack_cmd max
set times {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set early [arrival $vertex min]
  set late [arrival $vertex max]
  if {$early eq "" || $late eq ""} continue
  set time [expr {[sta::time_sta_ui [expr {($early + $late) / 2}]]}]
  lappend times $time
}

set count [llength $times]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
puts [format "clock %s %s: %d registers, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
  $::env(CLOCK_STAGE) $corner $count $low $mean $high [expr {$high - $low}]]
