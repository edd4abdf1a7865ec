# Scan chains of the top's own flops, stitched by location after placement
source $::env(FLOW_DIR)/corr_top/platform.tcl
read_db $::env(BUILD)/4_place.odb
read_sdc $::env(FUNC_SDC)

# Scan pins stay free in the flow, so that repair sees the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_max_fanout 8 [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tile chains, wired by the RTL: scan_in[2k+j] and scan_out[2k+j] reach
# u_tile<k> through their port buffers only
proc port_buffer {port direction} {
  set net [[$::block findBTerm $port] getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm [expr {$direction eq "in" ? "X" : "A"}]] getNet]
    }
  }
  error "$port has no port buffer"
}
for {set tile 0} {$tile < 4} {incr tile} {
  foreach bit {0 1} {
    set chain [expr {2 * $tile + $bit}]
    set inst [$block findInst u_tile$tile]
    foreach {port pin direction} [list scan_in\[$chain\] scan_in\[$bit\] in scan_out\[$chain\] scan_out\[$bit\] out] {
      set net [port_buffer $port $direction]
      if {[[$inst findITerm $pin] getNet] ne $net} {
        error "$port does not reach u_tile$tile/$pin through its buffer"
      }
    }
    puts "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through u_tile$tile chain $bit"
  }
}

# Scan flops of each clock, and the synchronizers' second stages. A second
# stage is the flop whose D reads a first stage (sync_meta).
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops [list {*}[center $inst] $inst]
    }
  }
  return $flops
}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match *sync_meta* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
  set next ""
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "D" && [[$term getInst] findITerm SCD] ne "NULL"} {
      set next [$term getInst]
    }
  }
  if {$next eq ""} {
    error "[$inst getName] feeds no second stage"
  }
  dict set second_stage [$inst getName] $next
}

# Regions between the SRAM stacks' edges, from west to east. Each has a lower
# part (the stack's channel, or the south half where no stack stands) and an
# upper part (the band, or the north half).
set edges {}
set stack_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "corr_tile"} {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    set stack_top [expr {max($stack_top, [$box yMax] / double($dbu))}]
  }
}
set edges [lsort -real -unique $edges]

proc region_of {x} {
  set region 0
  foreach edge $::edges {
    if {$x < $edge} break
    incr region
  }
  return $region
}

# Bands of a few rows, walked one way and back in turn
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]
proc serpentine {flops westward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 1] / $::band)}] $flop
  }
  set order {}
  set turn $westward
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {$turn} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set turn [expr {!$turn}]
  }
  return $order
}

# The chain leaves the scan pins at the south-east corner westward through
# the lower parts and comes back eastward through the upper parts. Each
# second stage then follows its first stage, so a synchronizer pair sits
# whole inside a chain, and no chain ends on a first stage.
proc chain_order {flops} {
  set lower {}
  set upper {}
  set regions {}
  foreach flop $flops {
    dict lappend regions [region_of [lindex $flop 0]] $flop
  }
  dict for {region members} $regions {
    set ys [lsort -real [lmap flop $members {lindex $flop 1}]]
    set split [expr {$region % 2 ? $::stack_top : [lindex $ys [expr {[llength $ys] / 2}]]}]
    foreach flop $members {
      if {[lindex $flop 1] < $split} {
        dict lappend lower $region $flop
      } else {
        dict lappend upper $region $flop
      }
    }
  }
  set order {}
  foreach region [lsort -integer -decreasing [dict keys $lower]] {
    lappend order {*}[serpentine [dict get $lower $region] 1]
  }
  foreach region [lsort -integer [dict keys $upper]] {
    lappend order {*}[serpentine [dict get $upper $region] 0]
  }

  set seconds {}
  dict for {first second} $::second_stage {
    lappend seconds [$second getName]
  }
  set placed {}
  foreach flop $order {
    set name [[lindex $flop 2] getName]
    if {$name in $seconds} continue
    lappend placed $flop
    if {[dict exists $::second_stage $name]} {
      set second [dict get $::second_stage $name]
      lappend placed [list {*}[center $second] $second]
    }
  }
  if {[llength $placed] != [llength $order]} {
    error "a synchronizer's stages are on different clocks"
  }
  return $placed
}

set report [open $::env(BUILD)/4_2_stitch.chains w]
foreach {chain clock} {8 clk 9 hclk} {
  set order [chain_order [scan_flops $clock]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0.0
  set x_previous ""
  set position 0
  set pairs {}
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
    if {[dict exists $second_stage [$inst getName]]} {
      lappend pairs $position
    }
    incr position
    puts $report "$chain [$inst getName]"
  }
  if {[string match *sync_meta* [[lindex $order end 2] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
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

  puts [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %s flops, %d flops, %.0f um between flops, synchronizers at %s" \
    $chain $chain $chain $clock [llength $order] $length [join $pairs ,]]

  # A buffer beside the scan input, as at every other input
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]] \
    -buffer_name scan_in_${chain}_port_buffer
}
close $report

# Long links get buffers, then everything is legalized again
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/4_2_stitch.odb
