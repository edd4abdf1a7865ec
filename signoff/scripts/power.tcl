# Standard-cell and SRAM power of the whole block at the typical corner, with
# the activity of one bench run read from SAIF
set ::env(FLAT_CORNER) typ_1p20V_25C
set ::env(FLAT_MODE) func
source [file dirname [info script]]/flat_design.tcl

read_saif -scope corr_tb/dut $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_power > $::env(POWER_REPORT)

# SRAMs apart: the macros' own power is taken out of the standard cells'
set srams [get_cells -hierarchical *u_macro]
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set macros 0.0
foreach sram $srams {
  set macros [expr {$macros + [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]}]
}
set report [open $::env(POWER_REPORT) a]
puts $report [format "standard_cells_mw %.4f" [expr {($total - $macros) * 1e3}]]
puts $report [format "srams_mw %.4f (%d macros)" [expr {$macros * 1e3}] [llength $srams]]
puts $report "session $session, $clocks clocks"
close $report
