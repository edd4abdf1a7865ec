# Slack at the top's ports, with the top as its Liberty view in a wrapper or
# flat with the tiles flat inside, one corner and mode a session
source [file join [file dirname [info script]] view_timing.tcl]

# Flat, the top itself is the design, so that its SPEF's port nodes are the
# ports and their loads reach the parasitic networks. Behind a wrapper the
# SPEF's ports become hierarchical pins, and OpenSTA then leaves the
# wrapper's port loads out of the output delays.
if {$view eq "models"} {
  puts "liberty $::env(COMPARE_TOP_LIB)"
  read_liberty $::env(COMPARE_TOP_LIB)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design corr_top_wrapper
  set top u_top/
} elseif {$view eq "flat"} {
  puts "netlist $::env(COMPARE_TILE_NETLIST) $::env(COMPARE_TOP_NETLIST)"
  read_verilog $::env(COMPARE_TILE_NETLIST)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design corr_top
  set top ""
} else {
  error "unknown view $view"
}

# The port budgets of the top's own hand-off constraints, which name the
# top's ports and, in their case analysis, pins inside the tiles. Those lines
# are left out: with views the pins do not exist, and flat they are tied.
puts "constraints $::env(COMPARE_SDC)"
set in [open $::env(COMPARE_SDC)]
set text [read $in]
close $in
set sdc [file join $::env(COMPARE_DIR) wrapper.$view.$::env(COMPARE_RUN).$corner.sdc]
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {u_tile}] \n]
close $out

# In a run with its own drive the data inputs must see the set transition.
# OpenSTA gives a driving cell precedence over set_input_transition and cannot
# remove one, so while the SDC is read its driving cells go to the clock ports
# only. Their drive is the SDC's, and the view's clock arrival depends on it.
set loaded [info exists ::env(COMPARE_INPUT_TRANSITION)]
if {$loaded} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set data [all_inputs -no_clocks]
    set clocks {}
    foreach port [get_ports [lindex $args end]] {
      if {$port ni $data} {
        lappend clocks $port
      }
    }
    if {$clocks ne {}} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $clocks
    }
  }
}
read_sdc $sdc
if {$loaded} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

# A heavier drive and load than the constraints', for the view's tables
if {$loaded} {
  set_input_transition $::env(COMPARE_INPUT_TRANSITION) [all_inputs -no_clocks]
  set_load $::env(COMPARE_OUTPUT_LOAD) [all_outputs]
}

# Parasitics after the loads, which OpenSTA takes in only when it reads them
if {$view eq "flat"} {
  puts "parasitics $::env(COMPARE_TOP_SPEF), $::env(COMPARE_TILE_SPEF) for each tile"
  read_spef $::env(COMPARE_TOP_SPEF)
  set tiles [get_cells -hierarchical -filter "ref_name == corr_tile" *]
  if {[llength $tiles] != 4} {
    error "[llength $tiles] corr_tile instances, not 4"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(COMPARE_TILE_SPEF)
  }
}

# The drive as the session holds it. The constraints written back name the
# ports that keep a driving cell, and the others' transition is read at the
# port once the delays are found.
if {$loaded} {
  set written [file join $::env(COMPARE_DIR) drive.$view.$::env(COMPARE_RUN).$corner.sdc]
  write_sdc $written
  set in [open $written]
  set driven {}
  foreach {line name} [regexp -all -inline -line {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} [read $in]] {
    lappend driven $name
  }
  close $in
  set slews {}
  foreach port [all_inputs -no_clocks] {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend slews [get_property $port $property]
    }
  }
  puts [format "drive %s ns, load %s pF, driving cell on %s, %.4f to %.4f ns at the other %d inputs" \
    $::env(COMPARE_INPUT_TRANSITION) $::env(COMPARE_OUTPUT_LOAD) [join [lsort -unique $driven]] \
    [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [llength [all_inputs -no_clocks]]]
}

# An input is read at the paths from its port, which with the view end at
# the view's own check, and an output at the paths to its port
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} {
    continue
  }
  set direction [get_property $port direction]
  set kind [expr {$direction eq "output" ? "to" : "from"}]
  pin_line $name $direction $kind $port [get_pins -quiet $top$name]
}
