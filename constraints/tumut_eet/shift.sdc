# tumut_eet scan shift mode

# clk_core, 25 MHz from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_stream, 25 MHz from the tester
create_clock -name clk_stream -period 40.0 [get_ports clk_stream]
set_clock_uncertainty -setup 1.2 [get_clocks clk_stream]
set_clock_uncertainty -hold 0.05 [get_clocks clk_stream]

# Every chain stays inside one clock, and the tester gives the two clocks no
# fixed phase. The functional crossings keep the bound of functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_stream] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_stream]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_stream]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive. With test_mode high the reset synchronizers pass
# the pins straight through, and a reset in shift would clear the chains.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_stream_n]

# stream interface, west edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set stream_outputs [get_ports s_axis_tready]

# modulator interface, east edge
set beam_outputs [get_ports {beam_code_c[*] beam_code_m[*] beam_code_y[*] beam_code_k[*] beam_valid beam_line_start beam_page_start}]

# status, west edge
set status_outputs [get_ports status_*]

# scan chains 0 to 18 are clocked by clk_core, chain 19 by clk_stream
set core_scan_in_names {}
set core_scan_out_names {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in_names "scan_in\[$chain\]"
    lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in_names]
set core_scan_outputs [get_ports $core_scan_out_names]
set stream_scan_inputs [get_ports {scan_in[19]}]
set stream_scan_outputs [get_ports {scan_out[19]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_stream}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $stream_inputs $core_scan_inputs $stream_scan_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode rst_core_n rst_stream_n}]
set_load 0.015 [all_outputs]

# tester budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set stream_outside [at_mean_arrival clk_stream]

# clk_stream ports
set_input_delay {*}$stream_outside -max 10.0 [concat $stream_inputs $stream_scan_inputs]
set_input_delay {*}$stream_outside -min 0.0 [concat $stream_inputs $stream_scan_inputs]
set_output_delay {*}$stream_outside -max 10.0 [concat $stream_outputs $stream_scan_outputs]
set_output_delay {*}$stream_outside -min 0.0 [concat $stream_outputs $stream_scan_outputs]

# clk_core ports
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 [concat $beam_outputs $status_outputs $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [concat $beam_outputs $status_outputs $core_scan_outputs]
