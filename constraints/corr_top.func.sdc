# Correlator top, functional mode

# clk
set clk_period 7.52
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# hclk
set hclk_period 20.0
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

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

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizer drives the resets
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Receivers
set receivers [get_ports {rx0_* rx1_* rx2_* rx3_*}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $receivers
set_input_delay {*}$clk_outside -min 0 $receivers

# Frame sync
set_input_delay {*}$clk_outside -max [expr {0.35 * $clk_period}] [get_ports frame_sync]
set_input_delay {*}$clk_outside -min 0 [get_ports frame_sync]

# Result stream
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set results [get_ports {res_data* res_valid res_last res_rx* res_period* res_frame*}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $results
set_output_delay {*}$clk_outside -min 0 $results

# AHB-Lite and interrupt, on hclk. The bus reset is released in step with
# hclk, so it is timed like the bus inputs.
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay {*}$hclk_outside -max [expr {0.45 * $hclk_period}] $bus_inputs
set_input_delay {*}$hclk_outside -min 0 $bus_inputs
set bus_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_output_delay {*}$hclk_outside -max [expr {0.45 * $hclk_period}] $bus_outputs
set_output_delay {*}$hclk_outside -min 0 $bus_outputs

# Test ports. Chain 9 runs through the hclk flops, so its pins are on hclk.
set test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_en test_mode}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $test_outputs
set_output_delay {*}$clk_outside -min 0 $test_outputs
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$hclk_outside -max [expr {0.45 * $hclk_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[9]}]

# Asynchronous reset
# rst_n comes from outside with no timing and reaches only the reset
# synchronizer, so its delay is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases the reset, so rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Levels, requests and acknowledges cross into two-flop synchronizers, and
# the data launched with their request or acknowledge are copied two hclk
# edges after the first stage takes it. One clk period on both therefore
# leaves the data at least 32 ns to spare at hclk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clk to hclk synchronizers take any arrival, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds with clk capturing. The data are copied two clk edges after
# the first stage takes their request, so they have at least one full clk
# period more than the request, and one clk period on both is enough. The
# clocks are asynchronous, so both bounds ignore their latencies.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The hclk to clk synchronizers take any arrival, so hold is not checked
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Tile profile bits
# The tile ties bit 0 of each bin field low, because every count is even,
# so its timing view has no arc to those pins
set_case_analysis 0 [get_pins {u_tile*/prof_data[0] u_tile*/prof_data[16] u_tile*/prof_data[32] u_tile*/prof_data[48]}]
