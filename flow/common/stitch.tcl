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

# Chains through hardened blocks are wired by the RTL. Such a scan_in reaches
# a block's scan input through its port buffer only, and the block's scan
# output of the same chain reaches scan_out the same way. Every other chain
# is the level's own and drives nothing yet.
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
set own_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[[[$block findBTerm "scan_in\[$chain\]"] getNet] getITermCount] == 0} {
    lappend own_chains $chain
    continue
  }
  set through ""
  foreach term [[port_buffer "scan_in\[$chain\]" in] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]
        && [regexp {^scan_in\[(\d+)\]$} [[$term getMTerm] getName] -> bit]} {
      set through [$term getInst]
    }
  }
  if {$through eq ""} {
    error "scan_in\[$chain\] reaches no block's scan input through its buffer"
  }
  set output [$through findITerm "scan_out\[$bit\]"]
  if {[$output getNet] ne [port_buffer "scan_out\[$chain\]" out]} {
    error "scan_out\[$chain\] is not reached from [$through getName]/scan_out\[$bit\] through its buffer"
  }
  puts "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through [$through getName] chain $bit"
}

# The own chains take the scan flops of the clocks in SCAN_CLOCKS, one clock
# a chain in port order
if {[llength $::env(SCAN_CLOCKS)] != [llength $own_chains]} {
  error "SCAN_CLOCKS names [llength $::env(SCAN_CLOCKS)] clocks for the own chains $own_chains"
}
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
  return [lsort -real -index 0 $flops]
}

# Synchronizers' second stages. A second stage is the flop whose D reads a
# first stage (sync_meta).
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

# Bands of a few rows, walked north or south, one way and back in turn
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]
proc serpentine {flops upward westward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 1] / $::band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set turn $westward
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

# The level's walk through the flops of one chain (chain_order)
source $::env(FLOW_DIR)/$::env(LEVEL)/scan_order.tcl

# Each second stage follows its first stage, so that a synchronizer pair sits
# whole inside a chain and no chain ends on a first stage
proc pair_synchronizers {order} {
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
    error "a synchronizer's stages are in different chains"
  }
  if {[string match *sync_meta* [[lindex $placed end 2] getName]]} {
    error "a chain ends on a synchronizer's first stage"
  }
  return $placed
}

# Chains that share a clock take equal slices of its flops from west to east
set report [open $::env(BUILD)/4_2_stitch.chains w]
set clock_flops {}
foreach chain $own_chains clock $::env(SCAN_CLOCKS) {
  if {![dict exists $clock_flops $clock]} {
    dict set clock_flops $clock [scan_flops $clock]
  }
  set flops [dict get $clock_flops $clock]
  set sharing [lsearch -all $::env(SCAN_CLOCKS) $clock]
  set share [lsearch $sharing [lsearch $own_chains $chain]]
  set count [llength $flops]
  set first [expr {$share * $count / [llength $sharing]}]
  set last [expr {($share + 1) * $count / [llength $sharing] - 1}]
  set order [pair_synchronizers [chain_order [lrange $flops $first $last]]]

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

  set line [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d %s flops, %.0f um between flops" \
    $chain $chain $chain [llength $order] $clock $length]
  if {[llength $pairs]} {
    append line ", synchronizers at [join $pairs ,]"
  }
  puts $line
}
close $report

# A buffer beside each own scan input, as at every other input
foreach chain $own_chains {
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
