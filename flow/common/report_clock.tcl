# Clock arrival at the registers, one corner a session. At the top this takes
# in the SRAM clock pins, the tile pins and the tile flops behind them.
set_thread_count $::env(THREADS)
set corner $::env(CLOCK_CORNER)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
set setting MACRO_[string toupper [lindex [split $corner _] 0]]_LIBS
set macro_libs [expr {[info exists ::env($setting)] ? $::env($setting) : ""}]
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(BUILD)/$::env(CLOCK_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_SPEF)]} {
  source $::env(FLOW_DIR)/common/rc_corners.tcl
  read_spef [corner_spef $::env(CLOCK_SPEF) $::env(CLOCK_CORNER)]
} else {
  if {[info exists ::env(CLOCK_WIRE_RES)]} {
    set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
  }
  estimate_parasitics -placement
}

# A hardened block's own insertion, as its Liberty gives it (rising edge)
set hardened [expr {[info exists ::env(HARDENED_MACROS)] ? $::env(HARDENED_MACROS) : ""}]
foreach block $hardened {
  set lib [lsearch -inline $macro_libs *${block}_*]
  set in [open $lib]
  set text [read $in]
  close $in
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> insertion]} {
      error "$lib has no ${side}_clock_tree_path"
    }
    dict set block_insertion $block $side $insertion
  }
}

# Earliest (min) or latest (max) rising arrival at a pin
proc arrival {vertex side} {
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc figures {times} {
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%d, min %.3f mean %.3f max %.3f ns" $count $low \
    [expr {[tcl::mathop::+ {*}$times] / $count}] $high]
}

# The derates are symmetric, so the midpoint of the early and late arrival
# is the insertion delay without them
sta::worst_slack_cmd max
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  set label "clock $::env(CLOCK_STAGE) $corner $clock"
  set flops {}
  set srams {}
  set block_pins {}
  set block_flops {}
  foreach pin [sta::all_registers -clock $clock -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set early [arrival $vertex min]
    set late [arrival $vertex max]
    if {$early eq "" || $late eq ""} continue
    set time [sta::time_sta_ui [expr {($early + $late) / 2}]]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set name [$master getName]
    if {$name in $hardened} {
      set block_min [dict get $block_insertion $name min]
      set block_max [dict get $block_insertion $name max]
      dict lappend block_pins $name [format "%s %.3f" [get_full_name $pin] $time]
      dict lappend block_flops $name [expr {$time + $block_min}] [expr {$time + ($block_min + $block_max) / 2}] \
        [expr {$time + $block_max}]
    } elseif {[$master isBlock]} {
      lappend srams $time
    } else {
      lappend flops $time
    }
  }
  set all [concat $flops $srams {*}[dict values $block_flops]]
  if {![llength $all]} continue

  if {[llength $flops]} {
    puts "$label: flops [figures $flops]"
  }
  if {[llength $srams]} {
    puts "$label: SRAM pins [figures $srams]"
  }
  dict for {name pins} $block_pins {
    set times [dict get $block_flops $name]
    puts "$label: $name pins [join $pins {, }]"
    puts [format "%s: %s flops (pin and Liberty %.3f to %.3f) min %.3f max %.3f ns" $label $name \
      [dict get $block_insertion $name min] [dict get $block_insertion $name max] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "%s: all levels insertion %.3f ns, skew %.3f ns" $label $high [expr {$high - $low}]]
}
