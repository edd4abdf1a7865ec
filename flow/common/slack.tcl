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
