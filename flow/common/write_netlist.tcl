# Netlist of a routed database, written as the final stage writes its own
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
