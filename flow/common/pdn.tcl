# Power grid
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(BUILD)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD)/3_pdn.odb
