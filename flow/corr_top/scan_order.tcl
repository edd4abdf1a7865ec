# Regions between the SRAM stacks' edges, from west to east. Each has a lower
# part (the stack's channel, or the south half where no stack stands) and an
# upper part (the band, or the north half).
set edges {}
set stack_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $::env(HARDENED_MACROS)} {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    set stack_top [expr {max($stack_top, [$box yMax] / double($dbu))}]
  }
}
set edges [lsort -real -unique $edges]

proc region_of {x} {
  set region 0
  foreach edge $::edges {
    if {$x < $edge} break
    incr region
  }
  return $region
}

# A chain leaves the scan pins at the south-east corner westward through the
# lower parts and comes back eastward through the upper parts
proc chain_order {flops} {
  set lower {}
  set upper {}
  set regions {}
  foreach flop $flops {
    dict lappend regions [region_of [lindex $flop 0]] $flop
  }
  dict for {region members} $regions {
    set ys [lsort -real [lmap flop $members {lindex $flop 1}]]
    set split [expr {$region % 2 ? $::stack_top : [lindex $ys [expr {[llength $ys] / 2}]]}]
    foreach flop $members {
      if {[lindex $flop 1] < $split} {
        dict lappend lower $region $flop
      } else {
        dict lappend upper $region $flop
      }
    }
  }
  set order {}
  foreach region [lsort -integer -decreasing [dict keys $lower]] {
    lappend order {*}[serpentine [dict get $lower $region] 1 1]
  }
  foreach region [lsort -integer [dict keys $upper]] {
    lappend order {*}[serpentine [dict get $upper $region] 1 0]
  }
  return $order
}
