# Worst slack of each path group at the top, with the tiles as their Liberty
# views or flat, one corner and mode a session
source [file join [file dirname [info script]] view_timing.tcl]

# The tiles as views, or as their netlist read ahead of the top's
if {$view eq "models"} {
  puts "liberty $::env(COMPARE_TILE_LIB)"
  read_liberty $::env(COMPARE_TILE_LIB)
} elseif {$view eq "flat"} {
  puts "netlist $::env(COMPARE_TILE_NETLIST)"
  read_verilog $::env(COMPARE_TILE_NETLIST)
} else {
  error "unknown view $view"
}
read_verilog $::env(COMPARE_TOP_NETLIST)
link_design corr_top

set tiles [get_cells -filter "ref_name == corr_tile" *]
if {[llength $tiles] != 4} {
  error "[llength $tiles] corr_tile instances, not 4"
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

# Parasitics of the corner, the tile's once for each instance
puts "parasitics $::env(COMPARE_TOP_SPEF)"
read_spef $::env(COMPARE_TOP_SPEF)
if {$view eq "flat"} {
  puts "parasitics $::env(COMPARE_TILE_SPEF) for each tile"
  foreach tile $tile_names {
    read_spef -path $tile $::env(COMPARE_TILE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc constraints/corr_top.$mode.sdc
set_propagated_clock [all_clocks]

# The port budgets count from this mean, which differs between the views
puts [format "mean clock arrival clk %.3f hclk %.3f" [mean_clock_arrival clk] [mean_clock_arrival hclk]]

# Registers and SRAMs of the top itself, by clock
proc top_registers {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock] {
    if {[lindex [split [get_full_name $cell] /] 0] ni $::tile_names} {
      lappend cells $cell
    }
  }
  return $cells
}
set clk_registers [top_registers clk]
set hclk_registers [top_registers hclk]
set top_registers [concat $clk_registers $hclk_registers]

# Tile pins, without the clock
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -of_objects $tiles] {
  if {[regexp {/(clk|VDD|VSS)$} [get_full_name $pin]]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend tile_inputs $pin
  } else {
    lappend tile_outputs $pin
  }
}
set inputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^h?clk$}]]

# An input without set_input_delay (rst_n under set_max_delay) starts
# unclocked
proc clock_name {clock} {
  expr {$clock eq "NULL" ? "none" : [get_name $clock]}
}

# Worst slack of the paths that the options select and whose launch and
# capture clocks match, with its start and end. The options select by clock
# where they can, because only the worst paths of each path group are read.
proc worst {name check clocks args} {
  set delay [dict get {setup max hold min} $check]
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 {*}$args] {
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    if {![string match $clocks "$launch>$capture"]} {
      continue
    }
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$found eq ""} {
    puts "group $name $check none"
  } else {
    puts [format "group %s %s %.3f %s %s" $name $check {*}$found]
  }
}

# Path groups. With the tiles flat, a tile pin is passed through, and with
# views it is the start or the end.
foreach check {setup hold} {
  worst top_clk $check clk>clk -from $clk_registers -to $clk_registers
  if {$view eq "models"} {
    worst top_to_tile $check * -from $top_registers -to $tile_inputs
    worst tile_to_top $check * -from $tiles -to $top_registers
    worst tile_to_tile $check * -from $tiles -to $tile_inputs
  } else {
    worst top_to_tile $check * -from $top_registers -through $tile_inputs
    worst tile_to_top $check * -through $tile_outputs -to $top_registers
    worst tile_to_tile $check * -through $tile_outputs -through $tile_inputs
  }
  worst inputs $check * -from $inputs
  worst outputs $check * -to [all_outputs]
  worst top_hclk $check hclk>hclk -from $hclk_registers -to $hclk_registers
  worst clk_to_hclk $check clk>hclk -from $clk_registers -to $hclk_registers
  worst hclk_to_clk $check hclk>clk -from $hclk_registers -to $clk_registers
  worst all $check *
}

# Slack at each tile pin but the clock: the worst path through it, or with
# views the worst path to an input's own check
foreach tile $tile_names {
  foreach pin [concat $tile_inputs $tile_outputs] {
    set name [get_full_name $pin]
    if {![string match $tile/* $name]} {
      continue
    }
    set direction [get_property $pin direction]
    set kind [expr {$view eq "models" && $direction eq "input" ? "to" : "through"}]
    pin_line $name $direction $kind $pin $pin
  }
}
