// Output framer

module eet_framer (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        in_valid,
    input  wire        in_line_start,
    input  wire        in_page_start,
    input  wire [15:0] in_code_c,
    input  wire [15:0] in_code_m,
    input  wire [15:0] in_code_y,
    input  wire [15:0] in_code_k,

    output reg         beam_valid,
    output reg         beam_line_start,
    output reg         beam_page_start,
    output reg  [15:0] beam_code_c,
    output reg  [15:0] beam_code_m,
    output reg  [15:0] beam_code_y,
    output reg  [15:0] beam_code_k
);

    // Zero the codes outside page rows
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            beam_valid <= 1'b0;
            beam_line_start <= 1'b0;
            beam_page_start <= 1'b0;
            beam_code_c <= 16'd0;
            beam_code_m <= 16'd0;
            beam_code_y <= 16'd0;
            beam_code_k <= 16'd0;
        end else begin
            beam_valid <= in_valid;
            beam_line_start <= in_valid && in_line_start;
            beam_page_start <= in_valid && in_page_start;
            beam_code_c <= in_valid ? in_code_c : 16'd0;
            beam_code_m <= in_valid ? in_code_m : 16'd0;
            beam_code_y <= in_valid ? in_code_y : 16'd0;
            beam_code_k <= in_valid ? in_code_k : 16'd0;
        end
    end

endmodule
