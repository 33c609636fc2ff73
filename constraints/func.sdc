# Functional mode

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# West dwell stream
set dwell_inputs [get_ports -filter "direction == input" dwell_*]
set dwell_outputs [get_ports -filter "direction == output" dwell_*]
set_input_delay {*}$clk_outside -max 4.9 $dwell_inputs
set_input_delay {*}$clk_outside -min 0.0 $dwell_inputs
set_output_delay {*}$clk_outside -max 4.9 $dwell_outputs
set_output_delay {*}$clk_outside -min 0.0 $dwell_outputs

# East moments
set_output_delay {*}$clk_outside -max 3.4 [get_ports mom_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports mom_*]

# North APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# South reset of the clk domain, test controls and interrupt
set south_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set south_outputs [get_ports {irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.0 $south_inputs
set_input_delay {*}$clk_outside -min 0.0 $south_inputs
set_output_delay {*}$clk_outside -max 3.0 $south_outputs
set_output_delay {*}$clk_outside -min 0.0 $south_outputs

# presetn releases the pclk reset synchronizer, so it is timed against pclk,
# which keeps its removal check at that synchronizer
set_input_delay {*}$pclk_outside -max 3.0 [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports presetn]

# Scan chain 7 holds the pclk registers, so its ports are timed against pclk
set_input_delay {*}$pclk_outside -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# The resets are asserted asynchronously and released through reset_sync, so
# bound each by one period of the clock it releases and keep its hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]

# Settings cross from pclk to clk as held data behind a two-stage synchronized
# request level, so bound them by one clk period and drop the hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status and counters return to pclk the same way, held until the
# synchronized acknowledge, so they take the same bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
