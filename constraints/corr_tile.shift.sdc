# Correlator tile, scan shift

# clk
set clk_period 40.0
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

# Shift mode selects the scan data inputs and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on throughout scan
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
