# Clock insertion delay and skew of clk at the slow corner, for the tile
# alone (CLOCK_LEVEL=corr_tile) or across the hierarchy (CLOCK_LEVEL=flat)
set level $::env(CLOCK_LEVEL)
set corner slow_1p08V_125C
set limits [dict create insertion 4.6 skew 0.6 tile 1.8 top 2.6]

set loaded [catch {
  if {$level eq "corr_tile"} {
    read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
    read_verilog $::env(FLAT_TILE_NETLIST)
    link_design corr_tile
    read_spef $::env(FLAT_TILE_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/corr_tile.func.sdc
  } else {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) func
    source [file dirname [info script]]/flat_design.tcl
  }
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
    source $::env(CLOCK_EXTRA_SDC)
  }
} message]
if {$loaded} {
  puts "FAIL clock_tree: cannot load the design ($message)"
  exit 1
}

# Rising arrival at a pin, midway between early and late. The derates are
# symmetric, so this is the underated insertion delay.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Sinks: every register clock pin on clk, and the SRAMs' clock pins
sta::worst_slack_cmd max
set sinks [all_registers -clock clk -clock_pins]
if {$level ne "corr_tile"} {
  set sinks [concat $sinks [get_pins -hierarchical *u_macro/A_CLK]]
}
set times {}
set missing 0
foreach pin $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    incr missing
    continue
  }
  dict set times [get_full_name $pin] $time
}
if {![dict size $times] || $missing} {
  puts "FAIL clock_tree: $missing of [llength $sinks] clk sinks have no clock arrival"
  exit 1
}
set values [dict values $times]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set late [lindex [dict keys [dict filter $times value $high]] 0]
set problems {}

if {$level eq "corr_tile"} {
  set figure [format "tile insertion %.3f ns (limit %.1f) at %s, skew %.3f ns, %d sinks" \
    $high [dict get $limits tile] $late [expr {$high - $low}] [dict size $times]]
  if {$high > [dict get $limits tile]} {
    lappend problems "tile insertion"
  }
} else {
  # The tile's part counts from the first cells on its clock pin's net
  set tile_worst 0.0
  set top_worst 0.0
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    set entry ""
    foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        set time [arrival $pin]
        if {$time ne "" && ($entry eq "" || $time < $entry)} {
          set entry $time
        }
      }
    }
    if {$entry eq ""} {
      puts "FAIL clock_tree: no clock arrival at the pin of $tile"
      exit 1
    }
    set inside [dict values [dict filter $times key $tile/*]]
    set tile_worst [expr {max($tile_worst, [tcl::mathfunc::max {*}$inside] - $entry)}]
    set top_worst [expr {max($top_worst, $entry)}]
  }
  set figure [format "insertion %.3f ns (limit %.1f) at %s, skew %.3f ns (limit %.1f),\
tile part %.3f ns (limit %.1f), top to the tile pins %.3f ns (limit %.1f), %d sinks" \
    $high [dict get $limits insertion] $late [expr {$high - $low}] [dict get $limits skew] \
    $tile_worst [dict get $limits tile] $top_worst [dict get $limits top] [dict size $times]]
  foreach {name value} [list insertion $high skew [expr {$high - $low}] tile $tile_worst top $top_worst] {
    if {$value > [dict get $limits $name]} {
      lappend problems $name
    }
  }
  append figure ", $session"
}

if {[llength $problems]} {
  puts "FAIL clock_tree: $figure; over: [join $problems {, }]"
  exit 1
}
puts "PASS clock_tree: $figure"
