# Clock tree and timing repair
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/slack.tcl
read_db $::env(BUILD)/4_2_stitch.odb
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most, and the root gets a buffer every CTS_BUF_DISTANCE
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets

source $::env(FLOW_DIR)/common/inner_sinks.tcl
buffer_inner_sinks $::env(CTS_BALANCE_CELL)
estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it
# stands. The scan pins stay free, so that hold repair covers shift paths.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch balance. The tree builder balances the gated branches against each
# other and against the free registers only coarsely (up to 0.17 ns apart at
# slow), so early branches get buffers ahead of their gate, or ahead of the
# free registers' subtree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The pin where a register's branch leaves the root: its clock gate's input,
# or the free subtree's input on the clock net
proc branch_pin {term} {
  global clock_net
  while {1} {
    set net [$term getNet]
    if {[$net getId] == [$clock_net getId]} {
      return $term
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver below the clock root"
    }
    if {[string match *gcp* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    set term [$driver findITerm A]
  }
}

set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set term [branch_pin [sta::sta_to_db_pin $pin]]
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  dict lappend registers $name $pin
}

# One buffer ahead of a gate delays its branch by about CTS_BALANCE_STEP at
# slow. A branch gets as many as its mean lags the latest branch's mean, in
# whole steps, but never so many that its own latest register passes the
# latest register of the tile, so the insertion delay does not grow.
set step $::env(CTS_BALANCE_STEP)
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set means {}
  set latest {}
  dict for {branch pins} $registers {
    set times {}
    foreach pin $pins {
      lappend times [late_arrival $pin]
    }
    dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set latest $branch [tcl::mathfunc::max {*}$times]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set limit [tcl::mathfunc::max {*}[dict values $latest]]
  set buffers {}
  dict for {branch mean} $means {
    set count [expr {min(int(round(($target - $mean) / $step)),
                         int(floor(($limit - [dict get $latest $branch]) / $step)))}]
    puts [format "balance round %d: %-36s %4d registers, mean %.3f latest %.3f ns, %d buffers" \
      $round $branch [llength [dict get $registers $branch]] $mean [dict get $latest $branch] $count]
    if {$count > 0} {
      dict set buffers $branch $count
    }
  }
  if {![dict size $buffers] || $round == 3} break
  dict for {branch count} $buffers {
    for {set i 0} {$i < $count} {incr i} {
      incr inserted
      insert_buffer -buffer_cell $::env(CTS_BALANCE_CELL) -load_pins [get_pins $branch] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "balance: $inserted buffers"

slack_summary "after the tree"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3

# The tree builder moves each clock gate towards its registers, which took
# the lag groups' shared enable net to 0.32 pF at slow against its limit of
# 0.30 pF, so load and slew are repaired again before timing
report_design_area
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
slack_summary "after repair"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/5_1_cts.odb
