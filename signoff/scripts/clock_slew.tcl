# Clock-path slew at every pin of the clock trees, for the tile alone
# (CLOCK_LEVEL=corr_tile) or across the hierarchy (CLOCK_LEVEL=flat), one
# corner and mode a session
set level $::env(CLOCK_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Release targets, across the hierarchy only: every clock-tree pin at slow,
# and the register clock pins at typical
proc release_target {setting} {
  if {![info exists ::env($setting)] || ![string is double -strict $::env($setting)]} {
    puts "FAIL clock_slew: no release target $setting"
    exit 1
  }
  return $::env($setting)
}
set target ""
set sink_target ""
if {$level eq "flat" && [string match slow_* $corner]} {
  set target [release_target CLOCK_TARGET_SLEW]
}
if {$level eq "flat" && [string match typ_* $corner]} {
  set sink_target [release_target CLOCK_TARGET_SINK_SLEW]
}

if {[catch {
  if {$level eq "corr_tile"} {
    read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
    read_verilog $::env(FLAT_TILE_NETLIST)
    link_design corr_tile
    source flow/common/rc_corners.tcl
    set spef [corner_spef $::env(FLAT_TILE_SPEF) $corner]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/corr_tile.$mode.sdc
    set session "corr_tile $mode $corner, [file tail $spef]"
  } else {
    source [file dirname [info script]]/flat_design.tcl
    if {$clocks ne "propagated"} {
      error "the flat design needs the parasitics of both levels"
    }
    set session "flat $session"
  }
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
    source $::env(CLOCK_EXTRA_SDC)
  }
} message]} {
  puts "FAIL clock_slew: cannot load the design ($message)"
  exit 1
}

proc fail {text} {
  puts "FAIL clock_slew: $::session, $text"
  exit 1
}

# Limits as loaded
# OpenSTA has no query for set_max_transition -clock_path, so the limits are
# read back from the constraints as the timer writes them out.
set channel [file tempfile written .sdc]
close $channel
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
file delete $written
set limits {}
foreach line $lines {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition (?:-(rise|fall) )?-clock_path (?:-(rise|fall) )?([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} \
      $line -> edge_before edge_after value names]} {
    fail "unparsed line in the constraints as written: $line"
  }
  set edges [expr {"$edge_before$edge_after" eq "" ? {rise fall} : "$edge_before$edge_after"}]
  foreach name $names {
    foreach edge $edges {
      dict set limits $name $edge $value
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    if {![dict exists $limits $name $edge]} {
      fail "the constraints set no clock-path slew limit ($edge) for $name"
    }
  }
}

# Walk each clock from its source through buffers, inverters, gates and
# muxes to the sinks. An edge that the mode's case analysis turns off is not
# followed, and neither is a pin that no clock reaches.
sta::worst_slack_cmd max
set queue {}
set tree {}
set drivers {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {![dict exists $tree $source]} {
      dict set tree $source port
      lappend queue $source
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue pin]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set tree $pin sink
        continue
      }
      if {$role ni {wire combinational} || [$edge is_disabled_constant]} {
        continue
      }
      if {$role eq "wire"} {
        dict set drivers $pin 1
      }
      set next [$edge to_pin]
      if {[dict exists $tree $next] || ![sta::is_clock $next]} {
        continue
      }
      dict set tree $next [expr {$role eq "wire" ? "input" : "output"}]
      lappend queue $next
    }
    $edges finish
  }
}

# Every register clock pin that a clock reaches must be on the walk
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  if {![dict exists $tree $pin] || [dict get $tree $pin] ne "sink"} {
    fail "the walk missed the clock pin [get_full_name $pin]"
  }
}

# Parasitics on every clock net with loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    fail "unparsed line of the parasitics report: $line"
  }
  dict set unannotated $name 1
}
foreach pin [dict keys $drivers] {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    fail "the clock net of [get_full_name $pin] has no parasitics"
  }
}

# Slew at each pin, rise and fall, against the tightest limit of its clocks
# and against the release target
set rows {}
set over 0
set missed 0
set worst_sink {0.0 ""}
set counts [dict create port 0 input 0 output 0 sink 0]
dict for {pin kind} $tree {
  set slews {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      lappend slews $edge [sta::time_sta_ui [$vertex slew $edge max]]
    }
  }
  set name [get_full_name $pin]
  set worst 0.0
  set excess -1e9
  set limit ""
  foreach {edge slew} $slews {
    if {$slew <= 0.0 && $kind ne "port"} {
      fail "no slew at $name"
    }
    foreach clock [get_property $pin clocks] {
      set bound [dict get $limits [get_name $clock] $edge]
      if {$slew - $bound > $excess} {
        set excess [expr {$slew - $bound}]
        set limit $bound
      }
    }
    set worst [expr {max($worst, $slew)}]
  }
  if {$limit eq ""} {
    fail "no clock at $name"
  }
  set cell [expr {$kind eq "port" ? "port" : [get_property [$pin instance] ref_name]}]
  set bar [expr {$kind eq "sink" && $sink_target ne "" ? $sink_target : $target}]
  lappend rows [list $excess $worst $limit $name $cell $kind $bar]
  dict incr counts $kind
  if {$excess > 0} {
    incr over
  } elseif {$bar ne "" && $worst > $bar} {
    incr missed
  }
  if {$kind eq "sink" && $worst > [lindex $worst_sink 0]} {
    set worst_sink [list $worst $name]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

if {[info exists ::env(CLOCK_SLEW_REPORT)]} {
  set report [open $::env(CLOCK_SLEW_REPORT) w]
  puts $report "# $session\n# slew_ns limit_ns pin cell kind target_ns"
  foreach row $rows {
    lassign $row excess worst limit name cell kind bar
    puts $report [format "%.4f %g %s %s %s %s" $worst $limit $name $cell $kind [expr {$bar eq "" ? "-" : $bar}]]
  }
  close $report
}

lassign [lindex $rows 0] excess worst limit name cell
set bound [format "limit %g" $limit]
if {$target ne ""} {
  append bound [format ", target %g" $target]
}
set figure [format "%s, worst %.3f ns (%s) at %s (%s)" $session $worst $bound $name $cell]
if {$sink_target ne ""} {
  append figure [format ", worst clock pin %.3f ns (target %g) at %s" [lindex $worst_sink 0] $sink_target \
    [lindex $worst_sink 1]]
}
append figure [format ", %d of %d clock-tree pins over (%d cell inputs, %d cell outputs, %d sinks, %d sources)" \
  $over [llength $rows] [dict get $counts input] [dict get $counts output] [dict get $counts sink] [dict get $counts port]]
if {$target ne "" || $sink_target ne ""} {
  append figure ", $missed more over the release target"
}

# A pin over its limit is counted once, under the limit
if {$over || $missed} {
  set line "FAIL clock_slew: $figure"
  if {$over} {
    append line "; over: clock-path slew"
  }
  if {$missed} {
    append line "; over the release target: [expr {$sink_target ne "" ? "clock-pin slew" : "clock-path slew"}]"
  }
  puts $line
  exit 1
}
puts "PASS clock_slew: $figure"
