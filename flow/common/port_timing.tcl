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
read_sdc $sdc
set_propagated_clock [all_clocks]

# A heavier drive and load than the constraints', for the view's slopes
if {[info exists ::env(COMPARE_INPUT_TRANSITION)]} {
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

# An input is read at the view's own check, or flat at its loads inside the
# top, and an output at its port
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "output"} {
    set loads [list $port]
  } elseif {$view eq "models"} {
    set loads [get_pins u_top/$name]
  } else {
    set loads [pin_loads [get_nets $name]]
  }
  pin_line $name $direction $loads [get_pins -quiet $top$name]
}
