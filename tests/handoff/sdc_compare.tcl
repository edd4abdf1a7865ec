# Worst setup and hold slack of each path group with one SDC
foreach lib $::env(COMPARE_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
read_spef $::env(COMPARE_SPEF)

# A hand-off SDC must not touch any file, so these commands fail while it is
# read. read_sdc and its reader open the SDC itself through the same
# commands, and only those calls on that one path pass.
set sdc $::env(COMPARE_SDC)
set sealed {source open exec load glob file package}
proc refuse {command args} {
  set frame [info frame -1]
  set caller [expr {[info level] > 1 && [dict exists $frame proc] ? [dict get $frame proc] : ""}]
  if {$caller in {::sta::read_sdc ::sta::include_file} && $::sdc in $args} {
    return [uplevel 1 [list ::sealed::$command {*}$args]]
  }
  error "$command refused while the hand-off SDC is read: $command $args"
}
if {$::env(COMPARE_SEALED)} {
  namespace eval ::sealed {}
  foreach command $sealed {
    rename ::$command ::sealed::$command
    interp alias {} ::$command {} refuse $command
  }
}

set ::clock_tree_built 1
set failed [catch {read_sdc $sdc} message]
if {$::env(COMPARE_SEALED)} {
  foreach command $sealed {
    interp alias {} ::$command {}
    rename ::sealed::$command ::$command
  }
}
if {$failed} {
  puts "read_sdc failed: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# The worst paths of a group are mostly between registers, so the paths
# from the inputs and to the outputs are reported on their own as well
proc report {scope args} {
  puts "slack report $scope"
  report_checks -path_delay min_max -group_path_count 1 -format end -digits 6 {*}$args
}
report all
report inputs -from [all_inputs -no_clocks]
report outputs -to [all_outputs]
puts "slack report end"
