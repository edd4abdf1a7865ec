# Fill, supplies and the hand-off files
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/rc_corners.tcl
read_db $::env(BUILD)/$::env(FINAL_SOURCE).odb

# Plain fill only, because the kit's decap cells break M1.b
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

# The database and the DEF go out before extraction, which drops the
# router's patches
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD)/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/6_final.spef
write_corner_spefs $::env(BUILD)/6_final.spef
