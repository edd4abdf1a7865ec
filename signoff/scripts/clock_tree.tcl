# Clock insertion delay and skew of clk at the slow corner, for the tile
# alone (CLOCK_LEVEL=corr_tile) or across the hierarchy (CLOCK_LEVEL=flat)
set level $::env(CLOCK_LEVEL)
set corner slow_1p08V_125C
set limits [dict create insertion 4.6 skew 0.6 tile 1.8 top 2.6 {hclk port skew} 0.6]

# Release targets, across the hierarchy only
set targets {}
if {$level eq "flat"} {
  foreach {name setting} {insertion CLOCK_TARGET_INSERTION skew CLOCK_TARGET_SKEW {hclk port skew} CLOCK_TARGET_PORT_SKEW} {
    if {![info exists ::env($setting)] || ![string is double -strict $::env($setting)]} {
      puts "FAIL clock_tree: no release target $setting"
      exit 1
    }
    dict set targets $name $::env($setting)
  }
}

set loaded [catch {
  if {$level eq "corr_tile"} {
    read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
    read_verilog $::env(FLAT_TILE_NETLIST)
    link_design corr_tile
    source flow/common/rc_corners.tcl
    set spef [corner_spef $::env(FLAT_TILE_SPEF) $corner]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/corr_tile.func.sdc
    set session "func $corner, [file tail $spef]"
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

# Rising arrival of a clock at a pin, midway between early and late. The
# derates are symmetric, so this is the underated insertion delay.
proc arrival {pin {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock (?:prop|ideal)\\)" [$path tag]]} {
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

# Sinks: every register clock pin that clk reaches. Across the hierarchy
# these are the top's flops, the SRAMs' clock pins and the flops of each
# tile instance, so that no part of the block can show a larger skew.
sta::worst_slack_cmd max
set sinks {}
set hclk_sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $names]} {
    incr unclocked
  }
  if {"clk" in $names} {
    lappend sinks $pin
  }
  if {"hclk" in $names} {
    lappend hclk_sinks $pin
  }
}
if {$unclocked} {
  puts "FAIL clock_tree: $unclocked register clock pins have no clock"
  exit 1
}

set times {}
set groups {}
set missing 0
foreach pin $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    incr missing
    continue
  }
  set name [get_full_name $pin]
  dict set times $name $time
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    dict incr groups $tile
  } elseif {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    dict incr groups sram
  } else {
    dict incr groups top
  }
}
if {![dict size $times] || $missing} {
  puts "FAIL clock_tree: $missing of [llength $sinks] clk sinks have no clock arrival"
  exit 1
}
set values [dict values $times]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set early [lindex [dict keys [dict filter $times value $low]] 0]
set late [lindex [dict keys [dict filter $times value $high]] 0]
set span [format "from %s at %.3f to %s at %.3f" $early $low $late $high]

set problems {}
set missed {}

if {$level eq "corr_tile"} {
  set figure [format "tile insertion %.3f ns (limit %.1f), skew %.3f ns %s, %d sinks, %s" \
    $high [dict get $limits tile] [expr {$high - $low}] $span [dict size $times] $session]
  if {$high > [dict get $limits tile]} {
    lappend problems "tile insertion"
  }
} else {
  # Each tile instance must add its own flops, and as many as the others
  set found [lsort [lsearch -all -inline -glob [dict keys $groups] u_tile*]]
  set counts [lsort -unique [lmap tile $found {dict get $groups $tile}]]
  if {$found ne [lsort $tiles] || [llength $counts] != 1 || ![dict exists $groups sram] || ![dict exists $groups top]} {
    puts "FAIL clock_tree: clk sinks by part are $groups, not the top's flops, the SRAMs and equal tile instances"
    exit 1
  }
  set parts [format "%d top flops, %d SRAM clock pins, %d x %d tile flops" \
    [dict get $groups top] [dict get $groups sram] [llength $tiles] $counts]

  # The tile's part counts from the first cells on its clock pin's net
  set tile_worst 0.0
  set top_worst 0.0
  foreach tile $tiles {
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

  # hclk registers all sit on port paths, so each is held to the mean of them all
  set hclk_times {}
  foreach pin $hclk_sinks {
    set time [arrival $pin hclk]
    if {$time eq ""} {
      puts "FAIL clock_tree: no hclk arrival at [get_full_name $pin]"
      exit 1
    }
    dict set hclk_times [get_full_name $pin] $time
  }
  if {![dict size $hclk_times]} {
    puts "FAIL clock_tree: no register clock pin on hclk"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $hclk_times]] / [dict size $hclk_times]}]
  set port_skew 0.0
  dict for {name time} $hclk_times {
    if {abs($time - $mean) >= $port_skew} {
      set port_skew [expr {abs($time - $mean)}]
      set port_worst [format "%s at %.3f" $name $time]
    }
  }

  set skew [expr {$high - $low}]
  set figure [format "insertion %.3f ns (limit %.1f, target %g), skew %.3f ns (limit %.1f, target %g) %s,\
tile part %.3f ns (limit %.1f), top to the tile pins %.3f ns (limit %.1f), %d clk sinks (%s),\
hclk port skew %.3f ns (limit %.1f, target %g), %s, mean %.3f over %d hclk registers" \
    $high [dict get $limits insertion] [dict get $targets insertion] $skew [dict get $limits skew] \
    [dict get $targets skew] $span $tile_worst [dict get $limits tile] $top_worst [dict get $limits top] \
    [dict size $times] $parts $port_skew [dict get $limits {hclk port skew}] [dict get $targets {hclk port skew}] \
    $port_worst $mean [dict size $hclk_times]]
  foreach {name value} [list insertion $high skew $skew tile $tile_worst top $top_worst {hclk port skew} $port_skew] {
    if {$value > [dict get $limits $name]} {
      lappend problems $name
    } elseif {[dict exists $targets $name] && $value > [dict get $targets $name]} {
      lappend missed $name
    }
  }
  append figure ", $session"
}

# A figure over its limit is named once, under the limit
if {[llength $problems] || [llength $missed]} {
  set line "FAIL clock_tree: $figure"
  if {[llength $problems]} {
    append line "; over: [join $problems {, }]"
  }
  if {[llength $missed]} {
    append line "; over the release target: [join $missed {, }]"
  }
  puts $line
  exit 1
}
puts "PASS clock_tree: $figure"
