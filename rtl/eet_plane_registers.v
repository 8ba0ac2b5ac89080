// Plane configuration registers

module eet_plane_registers #(
    parameter TEMPLATES = 64
) (
    input  wire                 clock,
    input  wire                 reset_n,
    input  wire                 scan_en,
    input  wire                 config_write,
    input  wire [5:0]           config_address,
    input  wire [31:0]          config_data,
    output wire [TEMPLATES-1:0] template_enable,
    output reg  [1:0]           tolerance
);

    localparam TEMPLATE_ENABLE_0 = 6'h00;
    localparam TEMPLATE_ENABLE_1 = 6'h01;
    localparam TOLERANCE = 6'h02;

    wire       low_clock;
    wire       tolerance_clock;
    reg [31:0] enable_low;

    // enable templates 0 to 31
    eet_clock_gate u_low_gate (
        .clock       (clock),
        .enable      (config_write && config_address == TEMPLATE_ENABLE_0),
        .scan_en     (scan_en),
        .gated_clock (low_clock)
    );

    always @(posedge low_clock or negedge reset_n) begin
        if (!reset_n)
            enable_low <= 32'd0;
        else
            enable_low <= config_data;
    end

    assign template_enable[31:0] = enable_low;

    // enable templates 32 and up
    generate
        if (TEMPLATES > 32) begin : g_high
            wire                    high_clock;
            reg  [TEMPLATES-33:0]   enable_high;

            eet_clock_gate u_high_gate (
                .clock       (clock),
                .enable      (config_write && config_address == TEMPLATE_ENABLE_1),
                .scan_en     (scan_en),
                .gated_clock (high_clock)
            );

            always @(posedge high_clock or negedge reset_n) begin
                if (!reset_n)
                    enable_high <= {(TEMPLATES-32){1'b0}};
                else
                    enable_high <= config_data[TEMPLATES-33:0];
            end

            assign template_enable[TEMPLATES-1:32] = enable_high;
        end
    endgenerate

    // hold the mismatch tolerance
    eet_clock_gate u_tolerance_gate (
        .clock       (clock),
        .enable      (config_write && config_address == TOLERANCE),
        .scan_en     (scan_en),
        .gated_clock (tolerance_clock)
    );

    always @(posedge tolerance_clock or negedge reset_n) begin
        if (!reset_n)
            tolerance <= 2'd0;
        else
            tolerance <= config_data[1:0];
    end

endmodule
