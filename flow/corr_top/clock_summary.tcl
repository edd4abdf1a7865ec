# Clock figures at the slow corner on the parasitics loaded: each clock's
# earliest and latest sink, a tile pin standing for its flops through the
# tile's Liberty insertion, and the worst slew at a register clock pin and
# at any pin of the tree
proc tile_insertion {side} {
  set lib [lsearch -inline $::env(MACRO_SLOW_LIBS) *corr_tile_*]
  set in [open $lib]
  set text [read $in]
  close $in
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> time]} {
    error "$lib has no ${side}_clock_tree_path"
  }
  return $time
}

proc clock_summary {title} {
  sta::worst_slack_cmd max
  set early [tile_insertion min]
  set late [tile_insertion max]
  foreach clock {clk hclk} {
    set times {}
    set sink_slew 0.0
    foreach pin [sta::all_registers -clock $clock -clock_pins] {
      set time [late_arrival $pin]
      if {$time eq ""} {
        error "$clock sink [get_full_name $pin] has no arrival"
      }
      if {[get_property [$pin instance] ref_name] eq "corr_tile"} {
        lappend times [expr {$time + $early}] [expr {$time + $late}]
      } else {
        lappend times $time
        set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s %s: insertion %.3f ns, skew %.3f ns, worst sink slew %.3f ns (slow)" \
      $title $clock $high [expr {$high - $low}] $sink_slew]
  }
  set path_slew 0.0
  set worst ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
      set slew [get_property [sta::find_pin [$term getName]] slew_max]
      if {$slew > $path_slew} {
        set path_slew $slew
        set worst [$term getName]
      }
    }
  }
  puts [format "clock %s: worst clock-path slew %.3f ns at %s (slow)" $title $path_slew $worst]
}
