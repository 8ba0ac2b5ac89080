# eet_plane functional mode, wide-format derivative (release 2.0)
#
# The base product's 115 MHz constraints (constraints/eet_plane/func.sdc) with
# the line store's two-cycle read path of release 1.4, on the derivative's
# two 1024x64 SRAMs (the specification, "Release 2.0: the wide-format
# derivative").

# clk_core
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
# scan_en and test_mode stay free in this mode, so that the layout flow, which
# reads this file alone, also repairs hold on the shift paths.
set pixel_inputs [get_ports {pixel_valid pixel_inside pixel_line_start pixel_page_start pixel_data[*]}]
set config_inputs [get_ports {config_write config_address[*] config_data[*]}]
set control_inputs [get_ports {rst_core_n scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set code_outputs [get_ports {out_valid out_line_start out_page_start out_code[*] out_summary[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [concat $pixel_inputs $config_inputs $control_inputs $scan_inputs]
set data_outputs [concat $code_outputs $scan_outputs]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 $data_outputs

# Budgets count from the mean clock arrival at the port registers, because the
# chip's tree balances the partition's insertion delay (Partition port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# inputs from the top's west column
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# outputs to the top's trapping registers in the east column
set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Line-store read data: the 1024x64's clock-to-output at the slow corner is
# 7.16 to 7.58 ns, 7.52 to 7.96 ns with the late derate, which leaves too
# little of one 8.695 ns cycle for the wire, the capture register and the
# margin kept for spare fixes. The line store captures each read two edges
# after the SRAM's read edge, and the SRAM is not accessed at the edge
# between: its A_DOUT holds while it is not accessed, and a write (A_REN low)
# leaves it unchanged. Every path through A_DOUT ends at the capture registers
# (make check-dout-endpoints-wide), so the exception names the SRAMs' outputs
# alone; hold stays on the edge of the read. The schedule is checked by the
# assertion bound beside the benches (tb/line_store_schedule.sv).
set_multicycle_path 2 -setup -through [get_pins {u_line_store.g_bank*.u_memory.u_macro/A_DOUT[*]}]
set_multicycle_path 1 -hold -through [get_pins {u_line_store.g_bank*.u_memory.u_macro/A_DOUT[*]}]
