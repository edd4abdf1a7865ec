# Flat setup and hold of the whole block, one mode and corner a session
if {[catch {source [file dirname [info script]]/flat_design.tcl} message]} {
  puts "FAIL flat_timing: cannot load the design ($message)"
  exit 1
}

set figures {}
set worst 0.0
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend figures [format "%s WNS %.3f TNS %.3f ns" $check $wns $tns]
  set worst [expr {min($worst, $wns)}]
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -fields {slew cap} -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -fields {slew cap} -digits 3 >> $::env(FLAT_REPORT)

set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
puts "$verdict flat_timing: $session, $clocks clocks: [join $figures {, }]"
exit [expr {$worst < 0}]
