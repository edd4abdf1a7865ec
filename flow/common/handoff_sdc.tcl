# Reference clock arrivals behind the port budgets of one level, mode and corner
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

set kit [lmap lib [get_libs -quiet sg13g2_stdcell_*] {get_name $lib}]
if {[llength $kit] != 1} {
  error "one kit library expected, found [llength $kit]"
}
set corner [string range [lindex $kit 0] [string length sg13g2_stdcell_] end]

# Record the reference pin of every port delay as OpenSTA receives it. The
# sign-off helper wraps set_input_delay_cmd again on top of this when the
# SDC sources it, so its own changes to the arguments are seen here too.
set references {}
proc record_delay {command pin rf clock clock_rf reference args} {
  if {$reference ne "NULL"} {
    dict set ::references [get_name $clock] [get_full_name $reference] $reference
  }
  ::sta::${command}_unrecorded $pin $rf $clock $clock_rf $reference {*}$args
}
foreach command {set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::${command}_unrecorded
  interp alias {} ::sta::$command {} record_delay $command
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# OpenSTA takes the late arrival of a rise at the reference pin into -max
# delays and the early one into -min, for inputs and outputs alike, and
# gives no reconvergence credit against either
set out [open $::env(HANDOFF_ARRIVALS) w]
puts $out [join [list corner $corner $::env(HANDOFF_SDC) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] \t]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "port delays on $clock refer to [dict size $pins] pins: [dict keys $pins]"
  }
  set pin [lindex [dict values $pins] 0]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    error "reference pin [get_full_name $pin] of $clock sees clocks {$clocks}"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out [join [list clock $clock [get_full_name $pin] $late $early] \t]
  puts "$corner $clock [get_full_name $pin] late $late early $early"
}
close $out
