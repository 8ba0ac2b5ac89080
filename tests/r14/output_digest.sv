// Output digest

`timescale 1ns/1ps

module output_digest #(
    parameter WIDTH = 64
) (
    input wire             clock,
    input wire             reset_n,
    input wire [WIDTH-1:0] watched
);

    localparam [63:0] PRIME = 64'h0000_0100_0000_01b3;

    reg [127:0] word;
    reg [63:0]  digest = 64'hcbf2_9ce4_8422_2325;
    reg [63:0]  cycle = 64'd0;
    reg         started = 1'b0;

    // fold every cycle's outputs into the digest from the first reset on
    always @(posedge clock) begin
        if (!reset_n)
            started = 1'b1;
        if (started) begin
            word = 128'd0;
            word[WIDTH-1:0] = watched;
            digest = (digest ^ word[63:0]) * PRIME;
            digest = (digest ^ word[127:64]) * PRIME;
            cycle = cycle + 64'd1;
            if (cycle % 64'd8192 == 64'd0)
                $display("DIGEST %m cycle %0d %016h", cycle, digest);
        end
    end

    final
        $display("DIGEST %m cycle %0d %016h end", cycle, digest);

endmodule

bind eet_plane output_digest #(.WIDTH(31)) u_output_digest (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .watched ({out_valid, out_line_start, out_page_start, out_code, out_summary})
);

bind tumut_eet output_digest #(.WIDTH(73)) u_output_digest (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .watched ({s_axis_tready, beam_code_c, beam_code_m, beam_code_y, beam_code_k, beam_valid, beam_line_start,
               beam_page_start, status_underrun, status_framing_error, status_config_error, status_config_valid,
               status_busy})
);
