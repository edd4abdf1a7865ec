# One line of slack: setup at the slow corner, hold at the fast one
proc slack_summary {title} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%-20s setup WNS %7.3f TNS %8.3f (slow)  hold WNS %7.3f TNS %8.3f (fast)" $title \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

# Latest rising arrival at a pin over the loaded corners, which is the slow
# corner's, or empty where no path arrives
proc late_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    return ""
  }
  return [sta::time_sta_ui $found]
}
