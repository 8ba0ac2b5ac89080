# eet_plane scan shift mode

# clk_core, 25 MHz from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the reset inactive. The top passes its pin straight through in
# test_mode, and a reset in shift would clear the chains.
set_case_analysis 1 [get_ports rst_core_n]

# port groups
set pixel_inputs [get_ports {pixel_valid pixel_inside pixel_line_start pixel_page_start pixel_data[*]}]
set config_inputs [get_ports {config_write config_address[*] config_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set code_outputs [get_ports {out_valid out_line_start out_page_start out_code[*] out_summary[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [concat $pixel_inputs $config_inputs $scan_inputs]
set data_outputs [concat $code_outputs $scan_outputs]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $data_inputs [get_ports {scan_en test_mode rst_core_n}]]
set_load 0.010 $data_outputs

# tester budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# inputs, scan_in included
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# outputs, scan_out included
set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
