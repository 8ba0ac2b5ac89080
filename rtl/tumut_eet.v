// Tumut-EET top level

module tumut_eet (
    input  wire        clk_core,
    input  wire        clk_stream,
    input  wire        rst_core_n,
    input  wire        rst_stream_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire [1:0]  s_axis_tuser,
    output wire        s_axis_tready,

    output wire [15:0] beam_code_c,
    output wire [15:0] beam_code_m,
    output wire [15:0] beam_code_y,
    output wire [15:0] beam_code_k,
    output wire        beam_valid,
    output wire        beam_line_start,
    output wire        beam_page_start,

    output wire        status_underrun,
    output wire        status_framing_error,
    output wire        status_config_error,
    output wire        status_config_valid,
    output wire        status_busy,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0] scan_out
);

    wire        core_reset_n;
    wire        stream_reset_n;

    wire [31:0] head_data;
    wire [1:0]  head_user;
    wire        head_last;
    wire        fifo_empty;
    wire        fifo_pop;

    wire        page_start;
    wire        page_active;
    wire        config_usable;
    wire        line_first;
    wire        line_end;
    wire        slot_valid;
    wire        slot_inside;
    wire        beat_first;
    wire        beat_last;
    wire        beats_due;
    wire        last_line;

    wire        header_pop;
    wire        data_pop;
    wire        packet_cut;
    wire        packet_fault;
    wire        decoder_busy;
    wire        config_error;
    wire        underrun;
    wire        framing_error;

    wire        global_write;
    wire [3:0]  plane_write;
    wire [5:0]  write_address;
    wire [31:0] write_data;

    wire [13:0] line_width;
    wire [15:0] line_period;
    wire [15:0] page_lines;
    wire [3:0]  trap_threshold_c;
    wire [4:0]  trap_increment_c;
    wire [3:0]  trap_threshold_m;
    wire [4:0]  trap_increment_m;
    wire [3:0]  trap_threshold_y;
    wire [4:0]  trap_increment_y;

    wire        pixel_valid;
    wire        pixel_inside;
    wire        pixel_line_start;
    wire        pixel_page_start;
    wire [1:0]  pixel_data_c;
    wire [1:0]  pixel_data_m;
    wire [1:0]  pixel_data_y;
    wire [1:0]  pixel_data_k;

    wire        plane_valid;
    wire        plane_line_start;
    wire        plane_page_start;
    wire [15:0] plane_code_c;
    wire [15:0] plane_code_m;
    wire [15:0] plane_code_y;
    wire [15:0] plane_code_k;
    wire [11:0] plane_summary_c;
    wire [11:0] plane_summary_m;
    wire [11:0] plane_summary_y;
    wire [11:0] plane_summary_k;

    // Trapping takes its framing from the cyan plane alone
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  framing_m;
    wire [2:0]  framing_y;
    wire [2:0]  framing_k;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        trapped_valid;
    wire        trapped_line_start;
    wire        trapped_page_start;
    wire [15:0] trapped_code_c;
    wire [15:0] trapped_code_m;
    wire [15:0] trapped_code_y;
    wire [15:0] trapped_code_k;

    // Resets, either pin resets both domains

    wire reset_pins_n = rst_core_n & rst_stream_n;

    eet_reset_synchronizer u_core_reset (
        .clock       (clk_core),
        .reset_in_n  (reset_pins_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    eet_reset_synchronizer u_stream_reset (
        .clock       (clk_stream),
        .reset_in_n  (reset_pins_n),
        .test_mode   (test_mode),
        .reset_out_n (stream_reset_n)
    );

    // Stream interface

    eet_stream_fifo u_fifo (
        .stream_clock   (clk_stream),
        .stream_reset_n (stream_reset_n),
        .core_clock     (clk_core),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tready  (s_axis_tready),
        .head_data      (head_data),
        .head_user      (head_user),
        .head_last      (head_last),
        .empty          (fifo_empty),
        .pop            (fifo_pop)
    );

    eet_unpacker u_unpacker (
        .clock            (clk_core),
        .reset_n          (core_reset_n),
        .fifo_empty       (fifo_empty),
        .head_user        (head_user),
        .head_last        (head_last),
        .head_data        (head_data),
        .fifo_pop         (fifo_pop),
        .page_active      (page_active),
        .line_first       (line_first),
        .line_end         (line_end),
        .slot_valid       (slot_valid),
        .slot_inside      (slot_inside),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beats_due        (beats_due),
        .last_line        (last_line),
        .page_start       (page_start),
        .config_valid     (config_usable),
        .decoder_busy     (decoder_busy),
        .header_pop       (header_pop),
        .data_pop         (data_pop),
        .packet_cut       (packet_cut),
        .packet_fault     (packet_fault),
        .underrun         (underrun),
        .framing_error    (framing_error),
        .pixel_valid      (pixel_valid),
        .pixel_inside     (pixel_inside),
        .pixel_line_start (pixel_line_start),
        .pixel_page_start (pixel_page_start),
        .pixel_data_c     (pixel_data_c),
        .pixel_data_m     (pixel_data_m),
        .pixel_data_y     (pixel_data_y),
        .pixel_data_k     (pixel_data_k)
    );

    eet_packet_decoder u_decoder (
        .clock         (clk_core),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .head_data     (head_data),
        .head_last     (head_last),
        .header_pop    (header_pop),
        .data_pop      (data_pop),
        .packet_cut    (packet_cut),
        .packet_fault  (packet_fault),
        .page_active   (page_active),
        .line_width    (line_width),
        .line_period   (line_period),
        .page_lines    (page_lines),
        .busy          (decoder_busy),
        .config_valid  (status_config_valid),
        .config_usable (config_usable),
        .config_error  (config_error),
        .global_write  (global_write),
        .plane_write   (plane_write),
        .write_address (write_address),
        .write_data    (write_data)
    );

    eet_config_registers u_registers (
        .clock                (clk_core),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .global_write         (global_write),
        .write_address        (write_address[2:0]),
        .write_data           (write_data[15:0]),
        .underrun_event       (underrun),
        .framing_event        (framing_error),
        .config_error_event   (config_error),
        .line_width           (line_width),
        .line_period          (line_period),
        .page_lines           (page_lines),
        .trap_threshold_c     (trap_threshold_c),
        .trap_increment_c     (trap_increment_c),
        .trap_threshold_m     (trap_threshold_m),
        .trap_increment_m     (trap_increment_m),
        .trap_threshold_y     (trap_threshold_y),
        .trap_increment_y     (trap_increment_y),
        .status_underrun      (status_underrun),
        .status_framing_error (status_framing_error),
        .status_config_error  (status_config_error)
    );

    eet_line_timer u_line_timer (
        .clock       (clk_core),
        .reset_n     (core_reset_n),
        .page_start  (page_start),
        .line_pairs  (line_width[13:1]),
        .line_period (line_period),
        .page_lines  (page_lines),
        .page_active (page_active),
        .page_busy   (status_busy),
        .line_first  (line_first),
        .line_end    (line_end),
        .slot_valid  (slot_valid),
        .slot_inside (slot_inside),
        .beat_first  (beat_first),
        .beat_last   (beat_last),
        .beats_due   (beats_due),
        .last_line   (last_line)
    );

    // Planes

    eet_plane u_plane_c (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_n),
        .pixel_valid      (pixel_valid),
        .pixel_inside     (pixel_inside),
        .pixel_line_start (pixel_line_start),
        .pixel_page_start (pixel_page_start),
        .pixel_data       (pixel_data_c),
        .config_write     (plane_write[0]),
        .config_address   (write_address),
        .config_data      (write_data),
        .out_valid        (plane_valid),
        .out_line_start   (plane_line_start),
        .out_page_start   (plane_page_start),
        .out_code         (plane_code_c),
        .out_summary      (plane_summary_c),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    eet_plane u_plane_m (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_n),
        .pixel_valid      (pixel_valid),
        .pixel_inside     (pixel_inside),
        .pixel_line_start (pixel_line_start),
        .pixel_page_start (pixel_page_start),
        .pixel_data       (pixel_data_m),
        .config_write     (plane_write[1]),
        .config_address   (write_address),
        .config_data      (write_data),
        .out_valid        (framing_m[0]),
        .out_line_start   (framing_m[1]),
        .out_page_start   (framing_m[2]),
        .out_code         (plane_code_m),
        .out_summary      (plane_summary_m),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    eet_plane u_plane_y (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_n),
        .pixel_valid      (pixel_valid),
        .pixel_inside     (pixel_inside),
        .pixel_line_start (pixel_line_start),
        .pixel_page_start (pixel_page_start),
        .pixel_data       (pixel_data_y),
        .config_write     (plane_write[2]),
        .config_address   (write_address),
        .config_data      (write_data),
        .out_valid        (framing_y[0]),
        .out_line_start   (framing_y[1]),
        .out_page_start   (framing_y[2]),
        .out_code         (plane_code_y),
        .out_summary      (plane_summary_y),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    eet_plane u_plane_k (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_n),
        .pixel_valid      (pixel_valid),
        .pixel_inside     (pixel_inside),
        .pixel_line_start (pixel_line_start),
        .pixel_page_start (pixel_page_start),
        .pixel_data       (pixel_data_k),
        .config_write     (plane_write[3]),
        .config_address   (write_address),
        .config_data      (write_data),
        .out_valid        (framing_k[0]),
        .out_line_start   (framing_k[1]),
        .out_page_start   (framing_k[2]),
        .out_code         (plane_code_k),
        .out_summary      (plane_summary_k),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    // Trapping and framing

    eet_trapping u_trapping (
        .clock          (clk_core),
        .reset_n        (core_reset_n),
        .in_valid       (plane_valid),
        .in_line_start  (plane_line_start),
        .in_page_start  (plane_page_start),
        .code_c         (plane_code_c),
        .code_m         (plane_code_m),
        .code_y         (plane_code_y),
        .code_k         (plane_code_k),
        .summary_c      (plane_summary_c),
        .summary_m      (plane_summary_m),
        .summary_y      (plane_summary_y),
        .summary_k      (plane_summary_k),
        .threshold_c    (trap_threshold_c),
        .increment_c    (trap_increment_c),
        .threshold_m    (trap_threshold_m),
        .increment_m    (trap_increment_m),
        .threshold_y    (trap_threshold_y),
        .increment_y    (trap_increment_y),
        .out_valid      (trapped_valid),
        .out_line_start (trapped_line_start),
        .out_page_start (trapped_page_start),
        .out_code_c     (trapped_code_c),
        .out_code_m     (trapped_code_m),
        .out_code_y     (trapped_code_y),
        .out_code_k     (trapped_code_k)
    );

    eet_framer u_framer (
        .clock           (clk_core),
        .reset_n         (core_reset_n),
        .in_valid        (trapped_valid),
        .in_line_start   (trapped_line_start),
        .in_page_start   (trapped_page_start),
        .in_code_c       (trapped_code_c),
        .in_code_m       (trapped_code_m),
        .in_code_y       (trapped_code_y),
        .in_code_k       (trapped_code_k),
        .beam_valid      (beam_valid),
        .beam_line_start (beam_line_start),
        .beam_page_start (beam_page_start),
        .beam_code_c     (beam_code_c),
        .beam_code_m     (beam_code_m),
        .beam_code_y     (beam_code_y),
        .beam_code_k     (beam_code_k)
    );

    assign scan_out[19:16] = 4'd0;

endmodule
