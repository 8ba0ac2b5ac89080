// Toner plane partition

module eet_plane #(
    parameter TEMPLATES = 64
) (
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
    output wire        out_valid,
    output wire        out_line_start,
    output wire        out_page_start,
    output wire [15:0] out_code,
    output wire [11:0] out_summary,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    reg                 valid_in;
    reg                 inside_in;
    reg                 line_start_in;
    reg                 page_start_in;
    reg  [1:0]          data_in;
    reg                 write_in;
    reg  [5:0]          address_in;
    reg  [31:0]         word_in;
    reg  [7:0]          frame_valid;
    reg  [7:0]          frame_line_start;
    reg  [7:0]          frame_page_start;

    wire                config_clock;
    wire [7:0]          stored_even;
    wire [7:0]          stored_odd;
    wire [7:0]          stored_rows;
    wire [89:0]         window;
    wire [TEMPLATES-1:0] template_enable;
    wire [1:0]          tolerance;
    wire [1:0]          edge_found;
    wire [11:0]         template_number;
    wire [1:0]          center;
    wire [7:0]          density;

    // register the inputs
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            valid_in <= 1'b0;
            inside_in <= 1'b0;
            line_start_in <= 1'b0;
            page_start_in <= 1'b0;
            data_in <= 2'b00;
            write_in <= 1'b0;
        end else begin
            valid_in <= pixel_valid;
            inside_in <= pixel_inside;
            line_start_in <= pixel_line_start;
            page_start_in <= pixel_page_start;
            data_in <= pixel_data;
            write_in <= config_write;
        end
    end

    eet_clock_gate u_config_gate (
        .clock       (clk_core),
        .enable      (config_write),
        .scan_en     (scan_en),
        .gated_clock (config_clock)
    );

    always @(posedge config_clock) begin
        address_in <= config_address;
        word_in <= config_data;
    end

    // decode the plane registers
    eet_plane_registers #(
        .TEMPLATES (TEMPLATES)
    ) u_registers (
        .clock           (clk_core),
        .reset_n         (rst_core_n),
        .scan_en         (scan_en),
        .config_write    (write_in),
        .config_address  (address_in),
        .config_data     (word_in),
        .template_enable (template_enable),
        .tolerance       (tolerance)
    );

    // store the last eight lines
    eet_line_store u_line_store (
        .clock               (clk_core),
        .reset_n             (rst_core_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .pixel_valid         (valid_in),
        .pixel_inside        (inside_in),
        .pixel_line_start    (line_start_in),
        .pixel_data          (data_in),
        .previous_line_valid (stored_rows[0]),
        .stored_even         (stored_even),
        .stored_odd          (stored_odd)
    );

    // build the 9 x 10 window
    eet_window u_window (
        .clock            (clk_core),
        .reset_n          (rst_core_n),
        .pixel_inside     (inside_in),
        .pixel_line_start (line_start_in),
        .pixel_page_start (page_start_in),
        .pixel_data       (data_in),
        .stored_even      (stored_even),
        .stored_odd       (stored_odd),
        .stored_rows      (stored_rows),
        .window           (window)
    );

    // match the templates
    eet_matcher #(
        .TEMPLATES (TEMPLATES)
    ) u_matcher (
        .clock           (clk_core),
        .window          (window),
        .template_enable (template_enable),
        .tolerance       (tolerance),
        .edge_found      (edge_found),
        .template_number (template_number),
        .center          (center),
        .density         (density)
    );

    // look up codes and summaries
    eet_pulse_generator #(
        .TEMPLATES (TEMPLATES)
    ) u_pulse_generator (
        .clock           (clk_core),
        .reset_n         (rst_core_n),
        .scan_en         (scan_en),
        .config_write    (write_in),
        .config_address  (address_in),
        .config_data     (word_in),
        .edge_found      (edge_found),
        .template_number (template_number),
        .center          (center),
        .density         (density),
        .code            (out_code),
        .summary         (out_summary)
    );

    // Delay the framing by the eight stages behind the input register. A
    // row is output once four lines of its page lie below it.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            frame_valid <= 8'd0;
            frame_line_start <= 8'd0;
            frame_page_start <= 8'd0;
        end else begin
            frame_valid <= {frame_valid[6:0], inside_in & stored_rows[3]};
            frame_line_start <= {frame_line_start[6:0], line_start_in & stored_rows[3]};
            frame_page_start <= {frame_page_start[6:0], line_start_in & stored_rows[3] & ~stored_rows[4]};
        end
    end

    assign out_valid = frame_valid[7];
    assign out_line_start = frame_line_start[7];
    assign out_page_start = frame_page_start[7];

    // tie off the scan outputs, which layout stitches
    assign scan_out = 4'b0000;

endmodule
