// Pulse generator

module eet_pulse_generator #(
    parameter TEMPLATES = 64
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        config_write,
    input  wire [5:0]  config_address,
    input  wire [31:0] config_data,
    input  wire [1:0]  edge_found,
    input  wire [11:0] template_number,
    input  wire [1:0]  center,
    input  wire [7:0]  density,
    output reg  [15:0] code,
    output reg  [11:0] summary
);

    localparam NO_MATCH_CODE = 6'h03;
    localparam PULSE_TABLE = 6'h20;

    // Only words that hold entries of existing templates are built.
    localparam QUADS = (TEMPLATES + 3) / 4;

    wire [1023:0] entries;
    wire          no_match_clock;
    reg  [15:0]   no_match_code;
    reg  [15:0]   table_code;
    reg  [1:0]    edge_read;
    reg  [1:0]    center_read;
    reg  [7:0]    density_read;

    // hold the pulse table, one gated word per address
    genvar level;
    genvar quad;
    generate
        for (level = 0; level < 2; level = level + 1) begin : g_level
            for (quad = 0; quad < 16; quad = quad + 1) begin : g_quad
                localparam [5:0] ADDRESS = PULSE_TABLE + 16 * level + quad;

                if (quad < QUADS) begin : g_word
                    wire        word_clock;
                    reg  [31:0] word;

                    eet_clock_gate u_word_gate (
                        .clock       (clock),
                        .enable      (config_write && config_address == ADDRESS),
                        .scan_en     (scan_en),
                        .gated_clock (word_clock)
                    );

                    always @(posedge word_clock or negedge reset_n) begin
                        if (!reset_n)
                            word <= 32'd0;
                        else
                            word <= config_data;
                    end

                    assign entries[512*level + 32*quad +: 32] = word;
                end else begin : g_absent
                    assign entries[512*level + 32*quad +: 32] = 32'd0;
                end
            end
        end
    endgenerate

    // hold the codes of unmatched white and black pixels
    eet_clock_gate u_no_match_gate (
        .clock       (clock),
        .enable      (config_write && config_address == NO_MATCH_CODE),
        .scan_en     (scan_en),
        .gated_clock (no_match_clock)
    );

    always @(posedge no_match_clock or negedge reset_n) begin
        if (!reset_n)
            no_match_code <= 16'h1000;
        else
            no_match_code <= config_data[15:0];
    end

    // read both entries
    always @(posedge clock) begin
        table_code[7:0] <= entries[{center[0], template_number[5:0], 3'b000} +: 8];
        table_code[15:8] <= entries[{center[1], template_number[11:6], 3'b000} +: 8];
        edge_read <= edge_found;
        center_read <= center;
        density_read <= density;
    end

    // choose the code
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            code <= 16'd0;
            summary <= 12'd0;
        end else begin
            code[7:0] <= edge_read[0] ? table_code[7:0] :
                         center_read[0] ? no_match_code[15:8] : no_match_code[7:0];
            code[15:8] <= edge_read[1] ? table_code[15:8] :
                          center_read[1] ? no_match_code[15:8] : no_match_code[7:0];
            summary[5:0] <= {edge_read[0], center_read[0], density_read[3:0]};
            summary[11:6] <= {edge_read[1], center_read[1], density_read[7:4]};
        end
    end

endmodule
