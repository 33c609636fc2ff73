# Scan shift mode

# Clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift with the resets in the tester's hands
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive every input and load every output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# North APB against pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 3.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 3.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Scan chain 7 against pclk, whose registers it holds
set pclk_scan_input [get_ports {scan_in[7]}]
set pclk_scan_output [get_ports {scan_out[7]}]
set_input_delay {*}$pclk_outside -max 3.0 $pclk_scan_input
set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_input
set_output_delay {*}$pclk_outside -max 3.0 $pclk_scan_output
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_output

# Every other port against clk
set other_inputs [get_ports -filter "direction == input" {dwell_* rst_n presetn scan_en test_mode \
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set other_outputs [get_ports -filter "direction == output" {dwell_* mom_* irq \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.0 $other_inputs
set_input_delay {*}$clk_outside -min 0.0 $other_inputs
set_output_delay {*}$clk_outside -max 3.0 $other_outputs
set_output_delay {*}$clk_outside -min 0.0 $other_outputs

# No chain crosses between clk and pclk, and scan_en deselects the functional
# inputs that do, so the crossings keep the functional scheme: a bound of one
# shift period and no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
