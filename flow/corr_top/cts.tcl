# Clock tree and timing repair of the top
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/slack.tcl
source $::env(FLOW_DIR)/corr_top/macro_sides.tcl
source $::env(FLOW_DIR)/corr_top/clock_summary.tcl
read_db $::env(BUILD)/4_2_stitch.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/corr_top/scan_pins.tcl
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]

# Clock wires at the resistance of Metal4 and Metal5, where the trunks run,
# and a capacitance fitted to the extracted top (config.mk)
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)

# Clock gates among their registers. The placer puts a crossing's gate by
# its enable logic, and u_ctrl_cdc's held gate stood 700 um east of the
# registers it clocks, so its branch ran out and back. Every gate but the
# root gates, which are fixed over the clk pin, moves to the register
# nearest the centre of its loads before the tree is built. The centre
# itself can fall on an SRAM between a channel and the band.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match *gcp* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  set xs {}
  set ys {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest ""
  foreach load_x $xs load_y $ys {
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set spot [list [expr {int($load_x)}] [expr {int($load_y)}]]
    }
  }
  $inst setLocation {*}$spot
  incr gates_moved
}
puts "clock gates moved to their registers: $gates_moved"
move_off_macros
detailed_placement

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
source $::env(FLOW_DIR)/common/inner_sinks.tcl
buffer_inner_sinks $::env(CTS_BALANCE_CELL)

estimate_parasitics -placement
move_off_macros
detailed_placement

# Leaf buffers at their registers. The builder leaves the one buffer of a
# small gated tree beside its gate, up to 900 um from the registers it
# drives (the hclk gates at the east end). A buffer whose loads are all
# sinks moves to their centre when it stands further than LEAF_REACH away,
# and the trunks below then carry its input net.
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {$::env(LEAF_REACH) * $dbu}]
set tree_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc tree_node {inst} {
  set master [[$inst getMaster] getName]
  return [expr {$master in $::tree_masters || [string match *gcp* $master]}]
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tree_masters} continue
  set xs {}
  set ys {}
  set dummies {}
  set leaf 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {[tree_node $inst]} {
      set leaf 0
      break
    }
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} continue
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lassign [$driver getAvgXY] found x0 y0
  if {abs($x - $x0) + abs($y - $y0) <= $leaf_reach} continue
  # The builder's dummy loads go with their buffer
  foreach inst [concat [list [$driver getInst]] $dummies] {
    $inst setLocation $x $y
  }
  incr moved
}
puts "leaf buffers moved to their registers: $moved"

# Trunks, once the tree's cells are legal. Every clock net that runs further
# than TRUNK_LENGTH from its driver gets a repeater every
# TRUNK_BUFFER_DISTANCE on the way to each far load, and a clock gate
# (sg13g2_slgcp_1, which reaches the slew limit with about 65 fF) first gets
# a TRUNK_BUFFER beside it. The trunks are routed on Metal4 and Metal5 (global
# route stage), where 500 um of wire costs a buf_16 about 35 ps.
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
set reach [expr {$::env(TRUNK_LENGTH) * $dbu}]
set spacing [expr {$::env(TRUNK_BUFFER_DISTANCE) * $dbu}]

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_driver $net] ne ""} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  set driver [clock_driver $net]
  set inst [$driver getInst]
  if {![tree_node $inst]} continue
  lassign [$driver getAvgXY] found x0 y0
  set loads {}
  set far 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend loads [list $term $x $y $distance]
    set far [expr {max($far, $distance)}]
  }
  set feed_net $net
  if {[string match *gcp* [[$inst getMaster] getName]] && $far > $reach} {
    foreach load $loads {
      [lindex $load 0] disconnect
    }
    set feed_net [trunk_buffer $net $x0 $y0]
    foreach load $loads {
      [lindex $load 0] connect $feed_net
    }
  }
  if {$far <= min($reach, $spacing)} continue
  set chains 0
  foreach load $loads {
    lassign $load term x y distance
    set repeaters [expr {int($distance / $spacing)}]
    if {!$repeaters} continue
    incr chains
    $term disconnect
    set feed $feed_net
    for {set i 1} {$i <= $repeaters} {incr i} {
      set share [expr {double($i) / ($repeaters + 1)}]
      set feed [trunk_buffer $feed [expr {$x0 + ($x - $x0) * $share}] [expr {$y0 + ($y - $y0) * $share}]]
    }
    $term connect $feed
  }
  if {$feed_net eq $net && !$chains} continue
  puts [format "trunk of %s: %.0f um to its farthest load, %d loads" [$inst getName] [expr {$far / $dbu}] [llength $loads]]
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

# Branch balance on each clock. The builder's latency balancer puts chains of delay
# buffers ahead of groups of branches and overshoots: the free-running
# registers came 0.35 ns after the gated flops at slow, and the crossings'
# gates 0.2 to 0.4 ns. A branch leaves the root at a clock gate's CLK or at
# the free subtree's input. Each is brought towards the mean of all sinks: a
# delay buffer (the builder's or an earlier round's) goes when every branch
# below it is late by at least its delay, and an early branch gains buffers
# ahead of it. A tile pin counts with the middle of the tile's own insertion
# from its Liberty, and weighs as much as the rest of its branch (the window
# register). A tile branch gains no buffer that would take its pin past
# TILE_PIN_MAX, and one whose pin is already past it counts as late by that
# much.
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
      if {[string match delaybuf_* [$driver getName]] || [string match clock_balance_* [$driver getName]]} {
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
foreach clock {clk hclk} {
  set clock_net [[$block findBTerm $clock] getNet]
  for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set times {}
    set tiles {}
    set above {}
    foreach pin [sta::all_registers -clock $clock -clock_pins] {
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
      if {[dict exists $tiles $branch]} {
        set over [expr {[lindex [dict get $tiles $branch] 1] - $::env(TILE_PIN_MAX)}]
        dict set excess $branch [expr {max([dict get $excess $branch], $over)}]
      }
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
      puts [format "balance %s round %d: %-44s mean %.3f against %.3f ns, %.3f ns after %d removals, %d buffers ahead" \
        $clock $round $branch [dict get $means $branch] $target $left [llength $removals] [expr {max($count, 0)}]]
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
}
puts "balance: $removed delay buffers removed, $inserted buffers added"

# Tile pins level with each other. Their trunks run from 230 um to 1.3 mm,
# so the pins come up to 0.3 ns apart while their branches' means agree.
# Each early pin gets a buffer on its own net for each whole step that it
# lags the latest pin, up to TILE_PIN_MAX.
set target ""
for {set round 1} {$round <= 2} {incr round} {
  sta::worst_slack_cmd max
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_tile"} continue
    set pin [get_pins [$inst getName]/clk]
    dict set pins [get_full_name $pin] [late_arrival $pin]
  }
  if {$target eq ""} {
    set target [expr {min([tcl::mathfunc::max {*}[dict values $pins]], $::env(TILE_PIN_MAX))}]
  }
  set added 0
  dict for {name time} $pins {
    set count [expr {max(0, int(($target - $time) / $::env(CTS_BALANCE_STEP)))}]
    puts [format "tile pin round %d: %s at %.3f ns against %.3f ns, %d buffers" $round $name $time $target $count]
    for {set i 0} {$i < $count} {incr i} {
      incr inserted
      incr added
      insert_buffer -buffer_cell $::env(CTS_BALANCE_CELL) -load_pins [get_pins $name] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    }
  }
  if {!$added} break
  move_off_macros
  detailed_placement
  estimate_parasitics -placement
}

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
clock_summary "after the tree"

# Every net of the trees, the balance buffers' too, is a clock net, so that
# global routing keeps it to the clock layers
set marked 0
foreach port {clk hclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || ![tree_node [$term getInst]]} continue
      if {[string match *gcp* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] ne "CLK"} continue
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "tree nets marked as clock nets: $marked"

write_db $::env(BUILD)/5_1_cts.odb
