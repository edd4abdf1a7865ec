# Extraction of a routed database, in a session of its own, because
# extraction drops the router's patches from the database it reads
source $::env(FLOW_DIR)/common/rc_corners.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
write_corner_spefs $::env(EXTRACT_SPEF)
