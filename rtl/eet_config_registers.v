// Configuration registers and status flags

module eet_config_registers (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        global_write,
    input  wire [2:0]  write_address,
    input  wire [15:0] write_data,

    input  wire        underrun_event,
    input  wire        framing_event,
    input  wire        config_error_event,

    output reg  [13:0] line_width,
    output reg  [15:0] line_period,
    output reg  [15:0] page_lines,
    output reg  [3:0]  trap_threshold_c,
    output reg  [4:0]  trap_increment_c,
    output reg  [3:0]  trap_threshold_m,
    output reg  [4:0]  trap_increment_m,
    output reg  [3:0]  trap_threshold_y,
    output reg  [4:0]  trap_increment_y,

    output reg         status_underrun,
    output reg         status_framing_error,
    output reg         status_config_error
);

    localparam ADDRESS_LINE_WIDTH   = 3'd0;
    localparam ADDRESS_LINE_PERIOD  = 3'd1;
    localparam ADDRESS_PAGE_LINES   = 3'd2;
    localparam ADDRESS_STATUS_CLEAR = 3'd3;
    localparam ADDRESS_TRAP_CYAN    = 3'd4;
    localparam ADDRESS_TRAP_MAGENTA = 3'd5;
    localparam ADDRESS_TRAP_YELLOW  = 3'd6;

    wire width_clock;
    wire period_clock;
    wire lines_clock;
    wire trap_c_clock;
    wire trap_m_clock;
    wire trap_y_clock;

    // Gate each word on its own write

    eet_clock_gate u_width_gate (
        .clock       (clock),
        .enable      (global_write && (write_address == ADDRESS_LINE_WIDTH)),
        .scan_en     (scan_en),
        .gated_clock (width_clock)
    );

    eet_clock_gate u_period_gate (
        .clock       (clock),
        .enable      (global_write && (write_address == ADDRESS_LINE_PERIOD)),
        .scan_en     (scan_en),
        .gated_clock (period_clock)
    );

    eet_clock_gate u_lines_gate (
        .clock       (clock),
        .enable      (global_write && (write_address == ADDRESS_PAGE_LINES)),
        .scan_en     (scan_en),
        .gated_clock (lines_clock)
    );

    eet_clock_gate u_trap_c_gate (
        .clock       (clock),
        .enable      (global_write && (write_address == ADDRESS_TRAP_CYAN)),
        .scan_en     (scan_en),
        .gated_clock (trap_c_clock)
    );

    eet_clock_gate u_trap_m_gate (
        .clock       (clock),
        .enable      (global_write && (write_address == ADDRESS_TRAP_MAGENTA)),
        .scan_en     (scan_en),
        .gated_clock (trap_m_clock)
    );

    eet_clock_gate u_trap_y_gate (
        .clock       (clock),
        .enable      (global_write && (write_address == ADDRESS_TRAP_YELLOW)),
        .scan_en     (scan_en),
        .gated_clock (trap_y_clock)
    );

    // Global words

    always @(posedge width_clock or negedge reset_n) begin
        if (!reset_n)
            line_width <= 14'd10240;
        else
            line_width <= write_data[13:0];
    end

    always @(posedge period_clock or negedge reset_n) begin
        if (!reset_n)
            line_period <= 16'd5136;
        else
            line_period <= write_data[15:0];
    end

    always @(posedge lines_clock or negedge reset_n) begin
        if (!reset_n)
            page_lines <= 16'd13200;
        else
            page_lines <= write_data[15:0];
    end

    // Trapping words

    always @(posedge trap_c_clock or negedge reset_n) begin
        if (!reset_n) begin
            trap_threshold_c <= 4'd0;
            trap_increment_c <= 5'd0;
        end else begin
            trap_threshold_c <= write_data[3:0];
            trap_increment_c <= write_data[12:8];
        end
    end

    always @(posedge trap_m_clock or negedge reset_n) begin
        if (!reset_n) begin
            trap_threshold_m <= 4'd0;
            trap_increment_m <= 5'd0;
        end else begin
            trap_threshold_m <= write_data[3:0];
            trap_increment_m <= write_data[12:8];
        end
    end

    always @(posedge trap_y_clock or negedge reset_n) begin
        if (!reset_n) begin
            trap_threshold_y <= 4'd0;
            trap_increment_y <= 5'd0;
        end else begin
            trap_threshold_y <= write_data[3:0];
            trap_increment_y <= write_data[12:8];
        end
    end

    // Sticky status, a set wins over its clear

    wire status_clear = global_write && (write_address == ADDRESS_STATUS_CLEAR);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            status_underrun <= 1'b0;
            status_framing_error <= 1'b0;
            status_config_error <= 1'b0;
        end else begin
            status_underrun <= underrun_event
                            || (status_underrun && !(status_clear && write_data[0]));
            status_framing_error <= framing_event
                                 || (status_framing_error && !(status_clear && write_data[1]));
            status_config_error <= config_error_event
                                || (status_config_error && !(status_clear && write_data[2]));
        end
    end

endmodule
