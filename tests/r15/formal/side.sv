// One side of the late enable proof

module late_side (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        pixel_valid,
    input  wire        pixel_inside,
    input  wire        pixel_line_start,
    input  wire        pixel_page_start,
    input  wire [1:0]  pixel_data,
    input  wire        config_write,
    input  wire [5:0]  config_address,
    input  wire [31:0] config_data,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire        out_valid,
    output wire        out_line_start,
    output wire        out_page_start,
    output wire [15:0] out_code,
    output wire [11:0] out_summary
);

    // start in reset; it may come again at any step
    always @(*)
        if ($initstate)
            assume (!rst_core_n);

    // scan held off, scan outputs left open
    eet_plane u_plane (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .pixel_valid      (pixel_valid),
        .pixel_inside     (pixel_inside),
        .pixel_line_start (pixel_line_start),
        .pixel_page_start (pixel_page_start),
        .pixel_data       (pixel_data),
        .config_write     (config_write),
        .config_address   (config_address),
        .config_data      (config_data),
        .out_valid        (out_valid),
        .out_line_start   (out_line_start),
        .out_page_start   (out_page_start),
        .out_code         (out_code),
        .out_summary      (out_summary),
        .scan_en          (1'b0),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         ()
    );

endmodule
