# tumut_eet functional mode, 135 MHz grade (release 1.4)
#
# The 115 MHz constraints of releases 1.0 to 1.3 are constraints/tumut_eet/func.sdc,
# unchanged. This grade differs in the core clock's period and in the bound
# on the crossings and reset inputs.

# clk_core
create_clock -name clk_core -period 7.407 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_stream
create_clock -name clk_stream -period 7.518 [get_ports clk_stream]
set_clock_uncertainty -setup 0.226 [get_clocks clk_stream]
set_clock_uncertainty -hold 0.05 [get_clocks clk_stream]

# Every crossing between the clocks goes through the stream FIFO (Gray pointers
# behind two-flop synchronizers, storage read once its pointer has crossed) or a
# synchronizer. The clocks are asynchronous, so hold across them means nothing.
# The bound, 7.4 ns, lies below the faster clock's period (7.407 ns): at this
# grade the core's read pointer can advance every cycle, and a longer skew
# between its bits could put two successive Gray codes in flight at once.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_stream] -to [get_clocks clk_core]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_stream]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_stream]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode low, as in functional operation. It selects the reset
# synchronizer bypass, which is timed in shift mode.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, as in functional operation. Shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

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

# resets
set reset_inputs [get_ports {rst_core_n rst_stream_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_stream}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $stream_inputs $core_scan_inputs $stream_scan_inputs $reset_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode}]
set_load 0.015 [all_outputs]

# Budgets count from the mean clock arrival at the port registers, because the
# chip's tree balances the block's insertion delay (Clocks, scan and power).
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set stream_outside [at_mean_arrival clk_stream]

# stream interface on clk_stream
set_input_delay {*}$stream_outside -max 3.4 $stream_inputs
set_input_delay {*}$stream_outside -min 0.0 $stream_inputs
set_output_delay {*}$stream_outside -max 3.4 $stream_outputs
set_output_delay {*}$stream_outside -min 0.0 $stream_outputs

# beam and status outputs on clk_core
set_output_delay {*}$core_outside -max 3.5 [concat $beam_outputs $status_outputs]
set_output_delay {*}$core_outside -min 0.0 [concat $beam_outputs $status_outputs]

# scan ports of the clk_core chains
set_input_delay {*}$core_outside -max 3.4 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# scan ports of the clk_stream chain
set_input_delay {*}$stream_outside -max 3.4 $stream_scan_inputs
set_input_delay {*}$stream_outside -min 0.0 $stream_scan_inputs
set_output_delay {*}$stream_outside -max 3.5 $stream_scan_outputs
set_output_delay {*}$stream_outside -min 0.0 $stream_scan_outputs

# The resets are asserted asynchronously and released through two-flop
# synchronizers in both domains. Hold at their first stage is meaningless, and
# the bound, below the faster clock's period, keeps the release within one
# period of either clock.
set_max_delay 7.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
