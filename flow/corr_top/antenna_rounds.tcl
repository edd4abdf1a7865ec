# Antennas on the real wires. Diodes did not mend the last few here: the
# router joined them to the net only above the layer at fault (Metal3 at a
# ratio of 240 against 200). A gate that still sees too much metal gets an
# sg13g2_buf_8 beside it instead, so that the long wire ends at the buffer's
# input, whose gate is three times a flop's D. Its nets are routed again. A
# clock pin gets a diode beside it instead, since a buffer there would change
# the tree, and its net is routed again, which can also move the wire up a
# layer.
proc violating_pins {report} {
  set in [open $report]
  set pins {}
  set pin ""
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $in
  return $pins
}

proc antenna_rounds {report route_args prefix} {
  set buffers 0
  set diodes 0
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $report
    set pins [violating_pins $report]
    puts "antenna round $round: [llength $pins] gates over the ratio"
    if {![llength $pins]} break
    global_route -start_incremental
    set block [ord::get_db_block]
    foreach name $pins {
      set pin [get_pins $name]
      set term [sta::sta_to_db_pin $pin]
      set net [$term getNet]
      if {[$net getSigType] eq "CLOCK"} {
        incr diodes
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${prefix}_diode_$diodes]
        [$diode findITerm A] connect $net
        set box [[$term getInst] getBBox]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        continue
      }
      incr buffers
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -buffer_name ${prefix}_buffer_$buffers -net_name ${prefix}_net_$buffers
      foreach changed [list $net [[sta::sta_to_db_pin $pin] getNet]] {
        if {[$changed getWire] ne "NULL"} {
          odb::dbWire_destroy [$changed getWire]
        }
      }
    }

    # Only the new buffers move in legalization, since every other cell's
    # wires are already drawn
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_buffer_* [$inst getName]]
          && ![string match ${prefix}_diode_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  puts "antenna buffers: $buffers, diodes on clock nets: $diodes"
}
