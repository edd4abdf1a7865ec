# Spare groups for metal-only changes, placed over the level's registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set prefix $::env(SPARE_PREFIX)

# Registers with their clock nets. Clock gates belong to the tree.
proc clock_pin {inst} {
  foreach name {CLK GATE GATE_N} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  error "[$inst getName] has no clock pin"
}
proc driven_by_gate {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match *gcp* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set registers {}
set gated {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *gcp* [$master getName]]} continue
  set net [[clock_pin $inst] getNet]
  if {$net eq "NULL"} {
    error "register [$inst getName] has no clock net"
  }
  if {![dict exists $gated [$net getName]]} {
    dict set gated [$net getName] [driven_by_gate $net]
  }
  lassign [[clock_pin $inst] getAvgXY] found x y
  lappend registers [list $x $y $inst $net [dict get $gated [$net getName]]]
}
if {![llength $registers]} {
  error "no registers to place spares by"
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Greedy cover of the registers. The westmost register still out of reach
# seeds a group, which stands on the register within reach of the seed that
# covers the most registers still open.
set open [lsort -integer -index 0 $registers]
set spots {}
while {[llength $open]} {
  set seed [lindex $open 0]
  set local {}
  foreach register $open {
    if {[distance $register $seed] <= 2 * $reach} {
      lappend local $register
    }
  }
  set best ""
  foreach candidate $local {
    if {[distance $candidate $seed] > $reach} continue
    set count 0
    foreach register $local {
      if {[distance $register $candidate] <= $reach} {
        incr count
      }
    }
    if {$best eq "" || $count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend spots $best
  set rest {}
  foreach register $open {
    if {[distance $register $best] > $reach} {
      lappend rest $register
    }
  }
  set open $rest
}

# The flops of a group take the clock of the nearest gated register within
# reach, or of the nearest register where none is gated, and the scan enable
# of that register
set groups {}
foreach spot $spots {
  set nearest ""
  foreach register $registers {
    set away [distance $register $spot]
    if {[lindex $register 4] && $away > $reach} continue
    set rank [list [expr {![lindex $register 4]}] $away]
    if {$nearest eq "" || [lindex $rank 0] < [lindex $nearest_rank 0]
        || ([lindex $rank 0] == [lindex $nearest_rank 0] && $away < [lindex $nearest_rank 1])} {
      set nearest $register
      set nearest_rank $rank
    }
  }
  set anchor [lindex $nearest 2]
  if {[$anchor findITerm SCE] eq "NULL"} {
    error "spare clock taken from [$anchor getName], which has no scan enable"
  }
  lappend groups [list {*}[lrange $spot 0 1] [lindex $nearest 3] [[$anchor findITerm SCE] getNet]]
}

# A gated area left without a group takes over the group that reaches most
# of its registers, as long as the group's own clock keeps another one
proc area_count {name} {
  set count 0
  foreach group $::groups {
    if {[[lindex $group 2] getName] eq $name} {
      incr count
    }
  }
  return $count
}
set sizes {}
foreach register $registers {
  if {[lindex $register 4]} {
    dict incr sizes [[lindex $register 3] getName]
  }
}
foreach {name size} [lsort -integer -decreasing -stride 2 -index 1 $sizes] {
  if {[area_count $name]} continue
  set best ""
  set index 0
  foreach group $groups {
    if {[area_count [[lindex $group 2] getName]] > 1} {
      set count 0
      foreach register $registers {
        if {[[lindex $register 3] getName] eq $name && [distance $register $group] <= $reach} {
          incr count
        }
      }
      if {$count && ($best eq "" || $count > $best_count)} {
        set best $index
        set best_count $count
      }
    }
    incr index
  }
  if {$best eq ""} {
    puts "spares: no group for the $size registers on $name"
    continue
  }
  set nearest ""
  foreach register $registers {
    if {[[lindex $register 3] getName] ne $name} continue
    set away [distance $register [lindex $groups $best]]
    if {$nearest eq "" || $away < $nearest_away} {
      set nearest $register
      set nearest_away $away
    }
  }
  set group [lindex $groups $best]
  lset groups $best [list {*}[lrange $group 0 1] [lindex $nearest 3] [[[lindex $nearest 2] findITerm SCE] getNet]]
}

# Cells of a group with their tie connections. Each tie drives 8 pins at
# most, the kit's fanout limit.
set members {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  mux0 sg13g2_mux2_1 xnor0 sg13g2_xnor2_1 buf0 sg13g2_buf_4
  tiehi0 sg13g2_tiehi tielo0 sg13g2_tielo tielo1 sg13g2_tielo
}
set ties {
  tiehi0 L_HI {flop0/RESET_B flop1/RESET_B nand0/A nand0/B nand1/A nand1/B}
  tielo0 L_LO {flop0/D flop1/D inv0/A inv1/A nor0/A nor0/B nor1/A nor1/B}
  tielo1 L_LO {mux0/A0 mux0/A1 mux0/S xnor0/A xnor0/B buf0/A}
}

set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_length [expr {32 * $dbu}]
set logic {}
set tie_nets {}
set flops 0
set cells 0
foreach group_spot $groups {
  lassign $group_spot x y clock sce
  set group [format "x%d_y%d" [expr {round($x / $dbu)}] [expr {round($y / $dbu)}]]
  set names {}
  foreach {kind master} $members {
    set name ${prefix}_${group}_$kind
    if {[$block findInst $name] ne "NULL"} {
      error "two spare groups at $group"
    }
    dict set names $kind [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  }

  # Two rows of cells centred on the spot
  set start [expr {int($x - $row_length / 2)}]
  set cursor $start
  set row_y [expr {int($y - $row_height)}]
  dict for {kind inst} $names {
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    if {$cursor - $start >= $row_length} {
      set cursor $start
      incr row_y $row_height
    }
  }

  foreach {tie port pins} $ties {
    set net [odb::dbNet_create $block ${prefix}_${group}_${tie}_net]
    [[dict get $names $tie] findITerm $port] connect $net
    foreach pin $pins {
      lassign [split $pin /] kind term
      [[dict get $names $kind] findITerm $term] connect $net
    }
    lappend tie_nets [$net getName]
  }

  # Scan data stays open for the stitch stage
  foreach kind {flop0 flop1} {
    set flop [dict get $names $kind]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $sce
    incr flops
  }
  dict for {kind inst} $names {
    if {![string match flop* $kind]} {
      lappend logic [$inst getName]
    }
    incr cells
  }
  puts [format "spare group %s: clock %s" $group [$clock getName]]
}
global_connect

# Repair and buffer removal leave the spare logic and its ties alone. The
# flops are left free, because the tree builder stops on a dont_touch sink
# (ODB-0370).
set_dont_touch [get_cells $logic]
set_dont_touch [get_nets $tie_nets]
puts "spares: [llength $groups] groups, $flops flops, $cells cells"
