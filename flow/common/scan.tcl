# Scan replacement, ahead of the power grid
source $::env(FLOW_DIR)/common/platform.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(TOP)

# Must run before pdngen, which it crashes after on this kit
scan_replace

# Every scan flop takes the scan enable now. The data inputs stay open
# until the chains are stitched by location after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    $enable connect $scan_enable
    incr scan_flops
  } elseif {![string match *gcp* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan flops: $scan_flops"
if {[llength $plain_flops]} {
  error "flops without a scan twin: [lrange $plain_flops 0 9]"
}

write_db $::env(BUILD)/2_1_scan.odb
