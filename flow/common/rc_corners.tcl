# Corner parasitics from one extraction. The kit has a single set of RCX
# rules, and sign-off's corners take max RC at slow and min RC at fast by
# scaling the extracted capacitance (its SPEF differs only in *C_UNIT), so
# the flow writes the same files and times each corner on its own.
proc write_corner_spefs {spef} {
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} $::env(RC_CORNER_SCALE) {
    if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no *C_UNIT 1 PF line in $spef"
    }
    set out [open [file rootname $spef].$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
}

proc read_corner_spefs {spef} {
  foreach {corner scale} $::env(RC_CORNER_SCALE) {
    read_spef -corner $corner [file rootname $spef].$corner.spef
  }
}

# The file for a Liberty corner name such as slow_1p08V_125C. The typical
# corner takes the nominal extraction.
proc corner_spef {spef corner} {
  foreach {name scale} $::env(RC_CORNER_SCALE) {
    if {[string match "${name}*" $corner]} {
      return [file rootname $spef].$name.spef
    }
  }
  return $spef
}
