# Faulty clock arrivals for the selftest of the release targets
set late_clock $::env(LATE_CLOCK)
set late_by $::env(LATE_BY)
set late_count $::env(LATE_COUNT)

proc middle_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated $clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

sta::worst_slack_cmd max
set late_sinks [all_registers -clock $late_clock -clock_pins]
set late_times [lmap pin $late_sinks {middle_arrival $pin $late_clock}]
set late_pins {}
set others 0.0
foreach pin $late_sinks time $late_times {
  if {[llength $late_pins] < $late_count && ![string match u_tile* [get_full_name $pin]]} {
    lappend late_pins $pin
  } else {
    set others [expr {$others + $time}]
  }
}

# The moved registers arrive LATE_BY after the earliest sink, or after the
# mean of all the registers with them included, through the delay of the
# wire into each clock pin
set total [llength $late_sinks]
if {$::env(LATE_FROM) eq "earliest"} {
  set late_arrival [expr {[tcl::mathfunc::min {*}$late_times] + $late_by}]
} else {
  set late_arrival [expr {($late_by + $others / $total) / (1.0 - double($late_count) / $total)}]
}

foreach pin $late_pins {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  if {$driver eq ""} {
    error "no driver of [get_full_name $pin]"
  }
  set_assigned_delay -net -from $driver -to $pin [expr {$late_arrival - [middle_arrival $driver $late_clock]}]
  puts [format "late %s at %.3f ns" [get_full_name $pin] $late_arrival]
}
