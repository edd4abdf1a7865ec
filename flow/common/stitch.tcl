# Scan chains, stitched by location after placement
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(BUILD)/4_place.odb
read_sdc $::env(FUNC_SDC)

# Scan pins stay free in the flow, so that repair sees the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_max_fanout 8 [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [llength [get_ports scan_in*]]
if {$chains != [llength [get_ports scan_out*]]} {
  error "scan_in and scan_out differ in width"
}

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $x $y $inst]
}
set flops [lsort -real -index 0 $flops]

# Bands of a few rows, walked west to east and back in turn
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]
proc serpentine {flops band upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set turn 0
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {$turn} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set turn [expr {!$turn}]
  }
  return $order
}

# Each chain takes an equal slice of the tile from west to east. It runs
# north up the west half of its slice and back south down the east half, so
# that it starts and ends near the south edge, where the scan pins are.
set report [open $::env(BUILD)/4_2_stitch.chains w]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set slice [lrange $flops $first $last]
  set middle [expr {[llength $slice] / 2}]
  set order [concat [serpentine [lrange $slice 0 [expr {$middle - 1}]] $band 1] \
    [serpentine [lrange $slice $middle end] $band 0]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0.0
  set x_previous ""
  foreach flop $order {
    lassign $flop x y inst
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    if {$x_previous ne ""} {
      set length [expr {$length + abs($x - $x_previous) + abs($y - $y_previous)}]
    }
    set x_previous $x
    set y_previous $y
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low through its port buffer. The buffer now takes
  # the last flop, and the tie cell goes if nothing else reads it.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  set readers 0
  set ties {}
  foreach term [$tie_net getITerms] {
    if {[$term isOutputSignal]} {
      lappend ties [$term getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  puts [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %.0f um between flops" \
    $chain $chain $chain [llength $order] $length]
}
close $report

# A buffer beside each scan input, as at every other input
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
    -buffer_name scan_in_${chain}_port_buffer
}

# Long links get buffers, then everything is legalized again
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/4_2_stitch.odb
