# Registers on inner nets of a clock tree. The tree builder sometimes hangs
# a lone register on a net that also drives the next level's buffers, where
# it arrives a stage early (35 ps before the rest in the tile, the lag
# group's valid flop). The registers of each such net get one buffer of
# their own, which puts them a stage down with the others.
proc buffer_inner_sinks {cell} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set nodes 0
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkload* [$inst getName]]} continue
      if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match *gcp* $master] && [[$term getMTerm] getName] eq "CLK")} {
        incr nodes
      } else {
        lappend sinks [sta::find_pin [$term getName]]
      }
    }
    if {$nodes && [llength $sinks]} {
      lappend nets [$net getName] $sinks
    }
  }
  set count 0
  foreach {name sinks} $nets {
    incr count
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $sinks \
      -buffer_name clock_inner_$count -net_name clock_inner_net_$count]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts "inner net $name: [llength $sinks] registers behind [$buffer getName]"
  }
  puts "inner sinks: $count nets"
}
