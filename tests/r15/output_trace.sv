// Output trace

`timescale 1ns/1ps

module output_trace #(
    parameter WIDTH = 64
) (
    input wire             clock,
    input wire             reset_n,
    input wire [WIDTH-1:0] watched
);

    localparam [63:0] PRIME = 64'h0000_0100_0000_01b3;
    localparam [63:0] INTERVAL = 64'd1024;

    localparam [63:0] SETTLE = 64'd16;

    reg [127:0] word;
    reg [63:0]  digest = 64'hcbf2_9ce4_8422_2325;
    reg [63:0]  cycle = 64'd0;
    reg         started = 1'b0;
    reg         random_start = 1'b0;
    reg         counted = 1'b0;
    reg [63:0]  released = 64'd0;
    reg [63:0]  trace_from = 64'd0;
    reg [63:0]  trace_to = 64'd0;

    // print every cycle in (trace_from, trace_to], then stop
    initial begin
        if (!$value$plusargs("trace_from=%d", trace_from))
            trace_from = 64'd0;
        if (!$value$plusargs("trace_to=%d", trace_to))
            trace_to = 64'd0;
        random_start = $test$plusargs("verilator+rand+reset+2");
    end

    // Sample at the falling edge. At the rising edge a register on a gated
    // clock may be read before or after it loads, as the simulator orders
    // the two clocks' processes, and the releases gate different registers.
    //
    // From a random start, leave out the first reset and the SETTLE cycles
    // after it. Each build draws its own random values, and a reset net
    // that starts low resets a flop only at its first clock edge, so the
    // release 1.5 gate enables miss an edge there that they would not miss
    // in silicon. The partitions' codes and summaries then differ for a few
    // cycles while out_valid is low.
    always @(negedge clock) begin
        if (!reset_n)
            started = 1'b1;
        if (started) begin
            cycle = cycle + 64'd1;
            if (reset_n || released != 64'd0)
                released = released + 64'd1;
            if (!counted && (!random_start || released > SETTLE)) begin
                counted = 1'b1;
                $display("DIGEST %m from cycle %0d", cycle);
            end
            if (counted) begin
                word = 128'd0;
                word[WIDTH-1:0] = watched;
                digest = (digest ^ word[63:0]) * PRIME;
                digest = (digest ^ word[127:64]) * PRIME;
            end
            if (cycle % INTERVAL == 64'd0)
                $display("DIGEST %m cycle %0d %016h", cycle, digest);
            if (counted && cycle > trace_from && cycle <= trace_to)
                $display("TRACE %m cycle %0d at %0.3f ns %h", cycle, $realtime, watched);
            if (trace_to != 64'd0 && cycle == trace_to)
                $finish;
        end
    end

    final
        $display("DIGEST %m cycle %0d %016h end", cycle, digest);

endmodule

bind eet_plane output_trace #(.WIDTH(35)) u_output_trace (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .watched ({out_valid, out_line_start, out_page_start, out_code, out_summary, scan_out})
);

bind tumut_eet output_trace #(.WIDTH(93)) u_output_trace (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .watched ({s_axis_tready, beam_code_c, beam_code_m, beam_code_y, beam_code_k, beam_valid, beam_line_start,
               beam_page_start, status_underrun, status_framing_error, status_config_error, status_config_valid,
               status_busy, scan_out})
);
