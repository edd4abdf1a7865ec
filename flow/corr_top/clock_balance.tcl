# Clock balance on the routed top, for the ECO rounds. Placement's estimate
# of the tree missed the routed arrivals by up to 0.45 ns (the balance
# buffers ahead of a tile gate came out 0.14 ns each against 0.085), and the
# ECO's clock sink buffers come after the tree was balanced. A balance round
# reads the late arrivals on the extraction and removes delay buffers ahead
# of late branches, or adds buffers ahead of early ones.

# The tile's own insertion delay, earliest and latest flop, from its Liberty
proc tile_insertion {} {
  set tile_lib [lsearch -inline $::env(MACRO_SLOW_LIBS) *corr_tile_*]
  set in [open $tile_lib]
  set text [read $in]
  close $in
  set times {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> time]} {
      error "$tile_lib has no ${side}_clock_tree_path"
    }
    lappend times $time
  }
  return $times
}

proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *gcp* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [$inst findITerm X]
  }
  return ""
}

# Sinks below a clock net, each with the tree cells from the root down
proc tree_sinks {net path} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [tree_output $inst]
    if {$output eq ""} {
      lappend found [list $term $path]
    } elseif {[$output getNet] ne "NULL"} {
      lappend found {*}[tree_sinks [$output getNet] [concat $path [list [$inst getName]]]]
    }
  }
  return $found
}

proc net_load {net} {
  set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
  if {$sta_net eq ""} {
    return 1.0
  }
  return [sta::capacitance_sta_ui [sta::Net_capacitance $sta_net [sta::find_scene slow] max]]
}

# A chain buffer can go when it drives one pin over a short wire and a buffer
# drives it over another, so that the merged net stays within what a tree
# buffer drives with a sharp edge
proc removable {inst} {
  if {![regexp {^(delaybuf_|clock_balance_|clock_eco_|clock_skew_)} [$inst getName]]
      || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {[llength [lsearch -all -inline -not [lmap term [$output getITerms] {$term isInputSignal}] 0]] != 1} {
    return 0
  }
  set driver ""
  foreach term [$input getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return 0
  }
  return 1
}

# Plan and edit one clock. Mode "window" holds every sink within the target
# (clk, across the tiles), mode "mean" holds every register within half the
# target of their mean (hclk, whose registers all sit on port paths).
# Returns the number of edits planned, and makes them if apply is set.
proc balance_clock {clock mode target apply} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  lassign [tile_insertion] tile_min tile_max
  set derate 1.05

  # Sink entries: a tile pin stands for its earliest and latest flop
  set times {}
  set paths {}
  set tile_pins {}
  foreach sink [tree_sinks $root {}] {
    lassign $sink term path
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq "" || ![dict exists $registers [get_full_name $pin]]} continue
    set time [late_arrival $pin]
    if {$time eq ""} continue
    if {[[[$term getInst] getMaster] getName] eq "corr_tile"} {
      foreach inside [list $tile_min $tile_max] {
        lappend times [expr {$time + $inside * $derate}]
        lappend paths [concat $path [list $name]]
        lappend tile_pins $time
      }
    } else {
      lappend times $time
      lappend paths [concat $path [list $name]]
      lappend tile_pins ""
    }
  }
  if {![llength $times]} {
    error "no sinks of $clock with an arrival"
  }

  # Sinks below each tree cell, and its delay
  set below {}
  for {set i 0} {$i < [llength $paths]} {incr i} {
    foreach node [lrange [lindex $paths $i] 0 end-1] {
      dict lappend below $node $i
    }
  }
  set delays {}
  set loads {}
  dict for {node members} $below {
    set inst [$block findInst $node]
    set output [tree_output $inst]
    set in_pin [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set arrive [late_arrival [get_pins [string map {\\ {}} $node]/$in_pin]]
    set leave [late_arrival [get_pins [string map {\\ {}} $node]/[[$output getMTerm] getName]]]
    dict set delays $node [expr {$leave - $arrive}]
    dict set loads $node [net_load [$output getNet]]
  }

  set step $::env(ECO_BALANCE_STEP)
  set removals {}
  set raises {}
  set start [balance_figure $times $mode]
  for {set edit 1} {$edit <= $::env(ECO_BALANCE_EDITS)} {incr edit} {
    lassign [balance_figure $times $mode] span low high mean
    if {$span <= $target} break
    set late [lsearch -exact -real $times $high]
    set early [lsearch -exact -real $times $low]
    set done 0

    # Late side: the chain buffer nearest the latest sink that keeps every
    # sink below it from becoming the earliest
    if {$mode eq "window" || $high - $mean >= $mean - $low} {
      foreach node [lreverse [lrange [lindex $paths $late] 0 end-1]] {
        if {$node in $removals} continue
        set inst [$block findInst $node]
        if {![removable $inst]} continue
        set merged [expr {[dict get $loads $node] + [net_load [[$inst findITerm A] getNet]]}]
        if {[dict get $loads $node] > $::env(ECO_MERGE_LOAD) || $merged > 2 * $::env(ECO_MERGE_LOAD)} continue
        set delay [dict get $delays $node]
        set members [dict get $below $node]
        set lowest [tcl::mathfunc::min {*}[lmap i $members {lindex $times $i}]]
        if {$lowest - $delay < $low} continue
        lappend removals $node
        foreach i $members {
          lset times $i [expr {[lindex $times $i] - $delay}]
        }
        # The buffer above takes over its wire
        set upstream [lindex [lindex $paths $late] [expr {[lsearch -exact [lindex $paths $late] $node] - 1}]]
        if {[dict exists $loads $upstream]} {
          dict set loads $upstream [expr {[dict get $loads $upstream] + [dict get $loads $node]}]
        }
        puts [format "balance %s: remove %s (%.3f ns) above %d sinks" $clock $node $delay [llength $members]]
        set done 1
        break
      }
    }
    if {$done} continue

    # Early side: a buffer ahead of the highest subtree of the earliest sink
    # that stays below the latest sink and the tile pin budget
    foreach node [lindex $paths $early] {
      if {[dict exists $below $node]} {
        set members [dict get $below $node]
        set inst [$block findInst $node]
        set pin_name "$node/[expr {[string match *gcp* [[$inst getMaster] getName]] ? {CLK} : {A}}]"
      } else {
        set members [list $early]
        set pin_name $node
      }
      if {[tcl::mathfunc::max {*}[lmap i $members {lindex $times $i}]] + $step > $high} continue
      set pins [lmap i $members {lindex $tile_pins $i}]
      set pins [lsearch -all -inline -not $pins {}]
      if {[llength $pins] && [tcl::mathfunc::max {*}$pins] + $step > $::env(ECO_TILE_PIN_MAX)} continue
      dict incr raises $pin_name
      foreach i $members {
        lset times $i [expr {[lindex $times $i] + $step}]
      }
      puts [format "balance %s: buffer ahead of %s, %d sinks" $clock $pin_name [llength $members]]
      set done 1
      break
    }
    if {!$done} {
      puts "balance $clock: no edit left"
      break
    }
  }
  lassign $start span_before
  lassign [balance_figure $times $mode] span_after low high mean
  set edits [expr {[llength $removals] + [tcl::mathop::+ 0 {*}[dict values $raises]]}]
  puts [format "balance %s (%s): %.3f ns before, %.3f ns expected after (%.3f to %.3f, mean %.3f), %d removed, %d added" \
    $clock $mode $span_before $span_after $low $high $mean [llength $removals] [expr {$edits - [llength $removals]}]]
  if {!$apply} {
    return $edits
  }

  # Edits: a removed buffer's loads join its input net
  foreach node $removals {
    set inst [$block findInst $node]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set terms [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
    foreach term $terms {
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {pin_name count} $raises {
    for {set i 0} {$i < $count} {incr i} {
      set pin [get_pins [string map {\\ {}} $pin_name]]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_BALANCE_CELL) -load_pins $pin \
        -buffer_name clock_skew_ -net_name clock_skew_net_]]
      set term [sta::sta_to_db_pin $pin]
      lassign [$term getAvgXY] found x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      [[$buffer findITerm X] getNet] setSigType CLOCK
    }
  }
  return $edits
}

# Span of a set of arrivals: the window, or twice the furthest from the mean
proc balance_figure {times mode} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$mode eq "window"} {
    set span [expr {$high - $low}]
  } else {
    set span [expr {2 * max($high - $mean, $mean - $low)}]
  }
  return [list $span $low $high $mean]
}
