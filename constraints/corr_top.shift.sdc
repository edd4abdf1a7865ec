# Correlator top, scan shift at 25 MHz on both clocks

# clk
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# hclk
set hclk_period 40.0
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

# Shift mode selects the scan data inputs and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer, so rst_n drives the resets
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Bus ports, the bus reset and chain 9, on hclk
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[9]}]
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] $bus_inputs
set_input_delay {*}$hclk_outside -min 0 $bus_inputs
set bus_outputs [get_ports {hreadyout hrdata* hresp irq scan_out[9]}]
set_output_delay {*}$hclk_outside -max [expr {0.45 * $hclk_period}] $bus_outputs
set_output_delay {*}$hclk_outside -min 0 $bus_outputs

# Every other port, on clk. The tester drives rst_n in step with clk.
set chain_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}
set inputs [get_ports [list rst_n rx0_* rx1_* rx2_* rx3_* frame_sync res_ready scan_en test_mode {*}$chain_inputs]]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $inputs
set_input_delay {*}$clk_outside -min 0 $inputs
set chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
set outputs [get_ports [list res_data* res_valid res_last res_rx* res_period* res_frame* {*}$chain_outputs]]
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $outputs
set_output_delay {*}$clk_outside -min 0 $outputs

# Crossings between clk and hclk
# The chains stay within one clock, so only the functional crossings meet
# here, on the same wires. They keep the functional bound of one clk period,
# which covers the data behind the two-flop synchronizers in both directions.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clk to hclk synchronizers take any arrival, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Likewise from hclk to clk, where the data are copied two clk edges after
# the first stage takes their request
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The hclk to clk synchronizers take any arrival, so hold is not checked
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Tile profile bits
# The tile ties bit 0 of each bin field low, because every count is even,
# so its timing view has no arc to those pins
set_case_analysis 0 [get_pins {u_tile*/prof_data[0] u_tile*/prof_data[16] u_tile*/prof_data[32] u_tile*/prof_data[48]}]
