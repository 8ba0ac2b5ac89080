// Clock gate

module eet_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clock
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clock),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clock)
    );

endmodule
