// Trapping

module eet_trapping (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        in_valid,
    input  wire        in_line_start,
    input  wire        in_page_start,
    input  wire [15:0] code_c,
    input  wire [15:0] code_m,
    input  wire [15:0] code_y,
    input  wire [15:0] code_k,
    // Center values, yellow's edges and black's densities are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] summary_c,
    input  wire [11:0] summary_m,
    input  wire [11:0] summary_y,
    input  wire [11:0] summary_k,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [3:0]  threshold_c,
    input  wire [4:0]  increment_c,
    input  wire [3:0]  threshold_m,
    input  wire [4:0]  increment_m,
    input  wire [3:0]  threshold_y,
    input  wire [4:0]  increment_y,

    output reg         out_valid,
    output reg         out_line_start,
    output reg         out_page_start,
    output reg  [15:0] out_code_c,
    output reg  [15:0] out_code_m,
    output reg  [15:0] out_code_y,
    output reg  [15:0] out_code_k
);

    // Widen a code's pulse, saturating the width at 31
    function [7:0] widen;
        input [7:0] code;
        input [4:0] increment;
        reg   [5:0] width;
        begin
            width = {1'b0, code[4:0]} + {1'b0, increment};
            widen = {code[7:5], width[5] ? 5'd31 : width[4:0]};
        end
    endfunction

    // Input register

    reg        valid_in;
    reg        line_start_in;
    reg        page_start_in;
    reg [15:0] code_c_in;
    reg [15:0] code_m_in;
    reg [15:0] code_y_in;
    reg [15:0] code_k_in;
    reg [1:0]  edge_c;
    reg [1:0]  edge_m;
    reg [1:0]  edge_k;
    reg [7:0]  density_c;
    reg [7:0]  density_m;
    reg [7:0]  density_y;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_in <= 1'b0;
            line_start_in <= 1'b0;
            page_start_in <= 1'b0;
        end else begin
            valid_in <= in_valid;
            line_start_in <= in_line_start;
            page_start_in <= in_page_start;
        end
    end

    always @(posedge clock) begin
        code_c_in <= code_c;
        code_m_in <= code_m;
        code_y_in <= code_y;
        code_k_in <= code_k;
        edge_c <= {summary_c[11], summary_c[5]};
        edge_m <= {summary_m[11], summary_m[5]};
        edge_k <= {summary_k[11], summary_k[5]};
        density_c <= {summary_c[9:6], summary_c[3:0]};
        density_m <= {summary_m[9:6], summary_m[3:0]};
        density_y <= {summary_y[9:6], summary_y[3:0]};
    end

    // Trap decision per pixel, darker planes' edges only

    wire [1:0] trap_c;
    wire [1:0] trap_m;
    wire [1:0] trap_y;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 2; pixel = pixel + 1) begin : gen_pixel
            assign trap_c[pixel] = (threshold_c != 4'd0)
                                && (density_c[4*pixel +: 4] >= threshold_c)
                                && edge_k[pixel];
            assign trap_m[pixel] = (threshold_m != 4'd0)
                                && (density_m[4*pixel +: 4] >= threshold_m)
                                && (edge_k[pixel] || edge_c[pixel]);
            assign trap_y[pixel] = (threshold_y != 4'd0)
                                && (density_y[4*pixel +: 4] >= threshold_y)
                                && (edge_k[pixel] || edge_c[pixel] || edge_m[pixel]);
        end
    endgenerate

    // Result register

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_line_start <= 1'b0;
            out_page_start <= 1'b0;
        end else begin
            out_valid <= valid_in;
            out_line_start <= line_start_in;
            out_page_start <= page_start_in;
        end
    end

    always @(posedge clock) begin
        out_code_c[7:0] <= trap_c[0] ? widen(code_c_in[7:0], increment_c) : code_c_in[7:0];
        out_code_c[15:8] <= trap_c[1] ? widen(code_c_in[15:8], increment_c) : code_c_in[15:8];
        out_code_m[7:0] <= trap_m[0] ? widen(code_m_in[7:0], increment_m) : code_m_in[7:0];
        out_code_m[15:8] <= trap_m[1] ? widen(code_m_in[15:8], increment_m) : code_m_in[15:8];
        out_code_y[7:0] <= trap_y[0] ? widen(code_y_in[7:0], increment_y) : code_y_in[7:0];
        out_code_y[15:8] <= trap_y[1] ? widen(code_y_in[15:8], increment_y) : code_y_in[15:8];
        out_code_k <= code_k_in;
    end

endmodule
