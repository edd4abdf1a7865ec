# Cells that the tree builder or a repair put over a macro are moved out on
# the side of their nets' other pins before legalization. Legalization alone
# takes such a cell to the nearest free row, which for an SRAM often lies on
# the far side from its loads (the band instead of the stack's channel), and
# its nets then have to go round the whole stack. A driver that already sits
# on the far side of a macro from every one of its loads is moved to them.
proc move_off_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]
          || [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
      set xs {}
      set ys {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [$other getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} break
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {$y < [$macro yMin]} {
        $inst setLocation [$box xMin] [expr {[$macro yMin] - [$box getDY]}]
      } elseif {$y > [$macro yMax]} {
        $inst setLocation [$box xMin] [$macro yMax]
      } elseif {$x < [$macro xMin]} {
        $inst setLocation [expr {[$macro xMin] - [$box getDX]}] [$box yMin]
      } elseif {$x > [$macro xMax]} {
        $inst setLocation [$macro xMax] [$box yMin]
      } else {
        # Pins on both sides: the nearest edge to their centre
        set sides [list \
          [list [expr {$y - [$macro yMin]}] [$box xMin] [expr {[$macro yMin] - [$box getDY]}]] \
          [list [expr {[$macro yMax] - $y}] [$box xMin] [$macro yMax]] \
          [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - [$box getDX]}] [$box yMin]] \
          [list [expr {[$macro xMax] - $x}] [$macro xMax] [$box yMin]]]
        lassign [lindex [lsort -real -index 0 $sides] 0] distance side_x side_y
        $inst setLocation $side_x $side_y
      }
      incr moved
      break
    }
  }

  set drivers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [lrange [$term getAvgXY] 1 2]
      }
    }
    if {![llength $loads] || [llength [[$output getNet] getBTerms]]} continue

    # An SRAM's capture flops stay at its pins, because its output comes
    # late and has a small load limit
    set captures 0
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      foreach other [[$term getNet] getITerms] {
        set master [[$other getInst] getMaster]
        if {[$other isOutputSignal] && [$master isBlock] && [$master getName] ni $::env(HARDENED_MACROS)} {
          set captures 1
        }
      }
    }
    if {$captures} continue

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      set across 1
      foreach load [concat [list [list $x $y]] $loads] {
        if {[lindex $load 0] <= [$macro xMin] || [lindex $load 0] >= [$macro xMax]} {
          set across 0
        }
      }
      foreach load $loads {
        set load_y [lindex $load 1]
        if {!(($y >= [$macro yMax] && $load_y <= [$macro yMin]) || ($y <= [$macro yMin] && $load_y >= [$macro yMax]))} {
          set across 0
        }
      }
      if {!$across} continue
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2}]
      incr drivers
      break
    }
  }
  puts "move_off_macros: $moved cells moved off macros, $drivers drivers moved to their loads"
}
