# Layer and wire RC of the estimates: the kit's values, with each flow
# corner's capacitance scaled as its extraction is (RC_CORNER_SCALE). A
# session with one Liberty corner keeps the kit's values.
source $::env(KIT_SET_RC)

apply {{} {
  set in [open $::env(KIT_SET_RC)]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {![regexp {^\s*(set_(?:layer|wire)_rc\s.*)-capacitance\s+(\S+)(.*)$} $line -> head capacitance tail]} continue
    foreach {corner scale} $::env(RC_CORNER_SCALE) {
      if {[sta::find_scene $corner] eq "NULL"} continue
      uplevel #0 $head -capacitance [expr {$capacitance * $scale}] $tail -corner $corner
    }
  }
}}
