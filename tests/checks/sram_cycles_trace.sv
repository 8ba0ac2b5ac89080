// SRAM monitor on a hand-made trace

`timescale 1ns/1ps

module sram_cycles_trace;

    localparam int EDGES = 20;

    logic        clock = 1'b0;
    logic        enable = 1'b0;
    logic        write = 1'b0;
    logic        read = 1'b0;
    logic [8:0]  address = '0;
    logic [63:0] data = '0;
    logic [63:0] mask = '0;

    sram_cycles #(.REPORT(`TRACE_REPORT)) u_cycles (
        .A_CLK  (clock),
        .A_MEN  (enable),
        .A_WEN  (write),
        .A_REN  (read),
        .A_ADDR (address),
        .A_DIN  (data),
        .A_BM   (mask),
        .A_DOUT (64'd0)
    );

    always #5 clock = ~clock;

    // set the inputs that rising edge NUMBER sees, 1 ns after the edge before
    task automatic drive(int number);
        case (number)
            5:  begin enable = 1; write = 1; read = 0; address = 9'h003; data = 64'h0f; mask = '1; end
            6:  begin address = 9'h001; data = 64'hf0; end
            8:  begin write = 0; read = 1; address = 9'h002; end
            11: begin enable = 0; address = '0; data = '0; mask = '0; end
            13: begin enable = 1; write = 1; end
            14: begin enable = 0; read = 0; end
            15: begin read = 1; end
            16: begin write = 0; read = 0; end
            default: ;
        endcase
    endtask

    initial begin
        for (int number = 2; number <= EDGES; number++) begin
            @(posedge clock);
            #1;
            drive(number);
        end
        @(posedge clock);
        #3;
        $display("trace: %0d rising edges driven", EDGES);
        $finish;
    end

endmodule
