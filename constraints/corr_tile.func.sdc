# Correlator tile, functional mode

# clk
set clk_period 7.52
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock slew
# Every pin of the clock trees stays within 0.4 ns, the slow-corner output
# transition of the kit's sg13g2_buf_8 at a fifth of its load limit, so that
# no weak cell on a trunk sets the insertion delay
set_max_transition -clock_path 0.4 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is off in functional mode, which holds the clock gates' test enables low
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample, window and control inputs, captured at the south edge
set edge_inputs [get_ports {smp_data* smp_valid win* ctl_active ctl_load ctl_copy scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs

# The reset gets a smaller budget, because its tree inside the tile needs
# most of the cycle
set_input_delay {*}$outside -max [expr {0.30 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Profile stream
set profile [get_ports {prof_data* prof_valid}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $profile
set_output_delay {*}$outside -min 0 $profile

# Scan outputs
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
