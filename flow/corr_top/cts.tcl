# Clock tree and timing repair of the top
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/slack.tcl
source $::env(FLOW_DIR)/corr_top/macro_sides.tcl
read_db $::env(BUILD)/4_2_stitch.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/corr_top/scan_pins.tcl
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]

# The kit's clock wire estimate put the routed tile pins up to 0.4 ns later
# than extraction did, since the long clock nets run on Metal4 and Metal5.
# Halfway between that estimate and Metal5 matched the extracted arrivals at
# the tile pins and SRAMs within 0.05 ns.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)

# The builder reads each tile's insertion delay from its Liberty (the clock
# tree path of its clk pin), hangs the tile pin on a tree of its own under the
# tile's root gate, and delays the register tree beside it to match. The SRAMs
# are put on a macro tree too, which its latency balancer brings level with
# the flops. The root gates are FIRM in the band and are not moved.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets

# Fanout of 8 on every clock net. Where a small register tree comes out with
# a wider net (16 leaf buffers under one driver), the loads are split by
# place into groups of 8 at most, and each group after the first gets a copy
# of the driver on the same input net, so that no load gains a level.
set block [ord::get_db_block]
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend loads [list $x $y $term]
    } elseif {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {[llength $loads] <= 8} continue
  if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}} {
    error "clock net [$net getName] has [llength $loads] loads and no buffer to copy"
  }
  set input [[$driver findITerm A] getNet]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 1} {$group < $groups} {incr group} {
    incr copies
    set copy [odb::dbInst_create $block [$driver getMaster] clock_copy_$copies]
    set copy_net [odb::dbNet_create $block clock_copy_net_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach load $members {
      set term [lindex $load 2]
      $term disconnect
      $term connect $copy_net
    }
    set xs [lmap load $members {lindex $load 0}]
    set ys [lmap load $members {lindex $load 1}]
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
  }
  puts "clock net [$net getName]: [llength $loads] loads split into $groups groups"
}

global_connect

estimate_parasitics -placement
move_off_macros
detailed_placement

# Gated trunks, once the tree's cells are legal. A clock gate
# (sg13g2_slgcp_1) reaches the clock-path slew limit at slow with about 65 fF,
# some 300 um of wire, and the builder puts the root of a gated tree at its
# sinks, up to 1.3 mm from the gate. Each gate
# whose output runs further than TRUNK_LENGTH gets a TRUNK_BUFFER beside it,
# and each far load a repeater every TRUNK_BUFFER_DISTANCE on its way there.
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_buffers 0
proc trunk_buffer {net x y} {
  global block trunk_master trunk_buffers
  incr trunk_buffers
  set buffer [odb::dbInst_create $block $trunk_master trunk_buffer_$trunk_buffers]
  set output [odb::dbNet_create $block trunk_net_$trunk_buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TRUNK_LENGTH) * $dbu}]
set spacing [expr {$::env(TRUNK_BUFFER_DISTANCE) * $dbu}]
foreach gate [$block getInsts] {
  if {![string match *gcp* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  lassign [[$gate findITerm GCLK] getAvgXY] found x0 y0
  set loads {}
  set far 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend loads [list $term $x $y $distance]
    set far [expr {max($far, $distance)}]
  }
  if {$far <= $reach} continue
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set trunk [trunk_buffer $net $x0 $y0]
  foreach load $loads {
    lassign $load term x y distance
    set feed $trunk
    set repeaters [expr {int($distance / $spacing)}]
    for {set i 1} {$i <= $repeaters} {incr i} {
      set share [expr {double($i) / ($repeaters + 1)}]
      set feed [trunk_buffer $feed [expr {$x0 + ($x - $x0) * $share}] [expr {$y0 + ($y - $y0) * $share}]]
    }
    $term connect $feed
  }
  puts [format "trunk of %s: %.0f um to its farthest load, %d loads" [$gate getName] [expr {$far / $dbu}] [llength $loads]]
}
puts "trunk buffers: $trunk_buffers"
global_connect
estimate_parasitics -placement
move_off_macros
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it
# stands
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/corr_top/scan_pins.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch balance on clk. The builder's latency balancer puts chains of delay
# buffers ahead of groups of branches and overshoots: the free-running
# registers came 0.35 ns after the gated flops at slow, and the crossings'
# gates 0.2 to 0.4 ns. A branch leaves the root at a clock gate's CLK or at
# the free subtree's input. Each is brought towards the mean of all sinks: a
# delay buffer goes when every branch below it is late by at least its delay,
# and an early branch gains buffers ahead of it. A tile pin counts with the
# middle of the tile's own insertion from its Liberty, and weighs as much as
# the rest of its branch (the window register). A tile branch gains no buffer
# that would take its pin past TILE_PIN_MAX.
set clock_net [[$block findBTerm clk] getNet]
set tile_lib [lsearch -inline $::env(MACRO_SLOW_LIBS) *corr_tile_*]
set in [open $tile_lib]
set text [read $in]
close $in
set tile_insertion 0.0
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> time]} {
    error "$tile_lib has no ${side}_clock_tree_path"
  }
  set tile_insertion [expr {$tile_insertion + $time / 2}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "[$net getName] has no driver below the clock root"
}

# The branch of a clock pin, and the delay buffers between it and the root
proc trace {term} {
  set branch ""
  set delays {}
  while {[[$term getNet] getId] != [$::clock_net getId]} {
    set driver [driver_of [$term getNet]]
    set master [[$driver getMaster] getName]
    if {[string match *gcp* $master]} {
      if {$branch eq ""} {
        set branch "[$driver getName]/CLK"
      }
      set term [$driver findITerm CLK]
    } else {
      if {[string match delaybuf_* [$driver getName]]} {
        lappend delays $driver
      }
      set term [$driver findITerm A]
    }
  }
  if {$branch eq ""} {
    set branch "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [list $branch $delays]
}

set inserted 0
set removed 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set times {}
  set tiles {}
  set above {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    lassign [trace [sta::sta_to_db_pin $pin]] branch delays
    set time [late_arrival $pin]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "corr_tile"} {
      dict set tiles $branch [list [get_full_name $pin] $time]
    } else {
      dict lappend times $branch $time
    }
    foreach buffer $delays {
      dict set above [$buffer getName] $branch 1
    }
  }
  set means {}
  set all {}
  dict for {branch list} $times {
    if {[dict exists $tiles $branch]} {
      set tile [expr {[lindex [dict get $tiles $branch] 1] + $tile_insertion}]
      set list [concat $list [lrepeat [llength $list] $tile]]
    }
    dict set means $branch [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    lappend all {*}$list
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set excess {}
  dict for {branch mean} $means {
    dict set excess $branch [expr {$mean - $target}]
  }

  # Delay buffers from the root down, timed before any edit, since the timer
  # can't follow odb edits
  set candidates {}
  dict for {name branches} $above {
    lappend candidates [list [late_arrival [get_pins $name/A]] $name]
  }
  set removals {}
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set delay [expr {[late_arrival [get_pins $name/X]] - [late_arrival [get_pins $name/A]]}]
    set below [dict keys [dict get $above $name]]
    set least [tcl::mathfunc::min {*}[lmap branch $below {dict get $excess $branch}]]
    if {$least < $delay - $::env(CTS_BALANCE_STEP) / 2} continue
    set buffer [$block findInst $name]
    set loads [llength [[[$buffer findITerm X] getNet] getITerms]]
    set fanout [llength [[[$buffer findITerm A] getNet] getITerms]]
    if {$fanout + $loads - 3 > 8} continue
    lappend removals $buffer
    foreach branch $below {
      dict set excess $branch [expr {[dict get $excess $branch] - $delay}]
    }
  }

  set additions {}
  dict for {branch left} $excess {
    set count [expr {int(round(-$left / $::env(CTS_BALANCE_STEP)))}]
    if {[dict exists $tiles $branch]} {
      set pin_time [lindex [dict get $tiles $branch] 1]
      set count [expr {min($count, int(($::env(TILE_PIN_MAX) - $pin_time) / $::env(CTS_BALANCE_STEP)))}]
    }
    if {$count > 0} {
      dict set additions $branch $count
    }
    puts [format "balance round %d: %-44s mean %.3f against %.3f ns, %.3f ns after %d removals, %d buffers ahead" \
      $round $branch [dict get $means $branch] $target $left [llength $removals] [expr {max($count, 0)}]]
  }
  if {![llength $removals] && ![dict size $additions]} break

  foreach buffer $removals {
    set output [[$buffer findITerm X] getNet]
    set input [[$buffer findITerm A] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  estimate_parasitics -placement
  dict for {branch count} $additions {
    for {set i 0} {$i < $count} {incr i} {
      incr inserted
      insert_buffer -buffer_cell $::env(CTS_BALANCE_CELL) -load_pins [get_pins $branch] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    }
  }
  move_off_macros
  detailed_placement
  estimate_parasitics -placement
}
puts "balance: $removed delay buffers removed, $inserted buffers added"

slack_summary "after the tree"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

# In shift mode rst_n reaches the reset synchronizer's own reset pins as an
# input on clk with no hold exception, while the functional constraints leave
# it free for hold, so repair never sees it. The synchronizer sits on the
# late free-running branch, and removal missed by 0.04 ns at fast: a delay
# cell goes ahead of its two reset pins.
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
  -load_pins [get_pins {u_rst_sync.sync_meta$_DFF_PN0_/RESET_B u_rst_sync.sync_q$_DFF_PN0_/RESET_B}] \
  -buffer_name reset_sync_delay -net_name reset_sync_delay_net

report_design_area
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_design_area

move_off_macros
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
slack_summary "after repair"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/5_1_cts.odb
