# The whole block in one sta session: the top's and the tile's netlists, the
# SRAMs by their Liberty, one corner, one mode, and each level's parasitics
# of that corner (the tile's once for each of its four instances)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set sram_corner {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C typ_1p20V_25C typ_1p20V_25C}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner($corner).lib
}

# The tile's netlist first, so the top links to it and not to a view
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design corr_top

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach tile $tiles {
  if {[get_property [get_cells $tile] ref_name] ne "corr_tile"} {
    error "$tile is not a corr_tile"
  }
}

# Each SPEF path names the nominal extraction, and the corner's own file
# beside it is read. Without parasitics the run only proves the script, with
# ideal clocks.
source flow/common/rc_corners.tcl
set parasitics {}
set spef_files {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set spef [corner_spef $::env(FLAT_TOP_SPEF) $corner]
  read_spef $spef
  lappend parasitics top
  lappend spef_files [file tail $spef]
}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  set spef [corner_spef $::env(FLAT_TILE_SPEF) $corner]
  foreach tile $tiles {
    read_spef -path $tile $spef
  }
  lappend parasitics tile
  lappend spef_files [file tail $spef]
}
if {[llength $parasitics] == 2} {
  set ::clock_tree_built 1
}
read_sdc constraints/corr_top.$mode.sdc
set clocks ideal
if {[llength $parasitics] == 2} {
  set_propagated_clock [all_clocks]
  set clocks propagated
}
set session "$mode $corner, [dict get {0 {no parasitics} 1 {parasitics of the} 2 {parasitics of both levels}} [llength $parasitics]]"
if {[llength $parasitics] == 1} {
  append session " $parasitics only"
}
if {[llength $parasitics]} {
  append session " ([join [lsort -unique $spef_files] {, }])"
}
