// SRAM cycle and pin edge counts

`timescale 1ns/1ps

module sram_cycles #(
    parameter string REPORT = ""
) (
    input wire        A_CLK,
    input wire        A_MEN,
    input wire        A_WEN,
    input wire        A_REN,
    input wire [8:0]  A_ADDR,
    input wire [63:0] A_DIN,
    input wire [63:0] A_BM,
    input wire [63:0] A_DOUT
);

    localparam int PINS = 7;

    wire [63:0] value [PINS];
    logic [63:0] held [PINS];
    logic [2:0]  state = '0;
    bit          sampled = 1'b0;
    longint      clock_rises = 0;
    longint      state_rises [8];
    longint      rises [PINS][8];
    longint      falls [PINS][8];
    realtime     first_rise = -1.0;
    realtime     last_rise = -1.0;
    string       where;
    integer      file;

    assign value[0] = {55'd0, A_ADDR};
    assign value[1] = A_DIN;
    assign value[2] = A_BM;
    assign value[3] = {63'd0, A_MEN};
    assign value[4] = {63'd0, A_WEN};
    assign value[5] = {63'd0, A_REN};
    assign value[6] = A_DOUT;

    function automatic string pin_name(int pin);
        case (pin)
            0: return "A_ADDR";
            1: return "A_DIN";
            2: return "A_BM";
            3: return "A_MEN";
            4: return "A_WEN";
            5: return "A_REN";
            default: return "A_DOUT";
        endcase
    endfunction

    function automatic int pin_width(int pin);
        case (pin)
            0: return 9;
            1, 2, 6: return 64;
            default: return 1;
        endcase
    endfunction

    // Take the inputs that the next rising edge sees. The SRAM's inputs come
    // from registers on A_CLK, so nothing moves between a falling edge and
    // the next rising edge. An edge counts in the state of the cycle that it
    // starts.
    task automatic take_sample();
        state = {A_MEN, A_WEN, A_REN};
        for (int pin = 0; pin < PINS; pin++) begin
            if (sampled) begin
                rises[pin][state] += $countones(value[pin] & ~held[pin]);
                falls[pin][state] += $countones(~value[pin] & held[pin]);
            end
            held[pin] = value[pin];
        end
        sampled = 1'b1;
    endtask

    initial begin
        where = $sformatf("%m");
        for (int index = 0; index < 8; index++) begin
            state_rises[index] = 0;
            for (int pin = 0; pin < PINS; pin++) begin
                rises[pin][index] = 0;
                falls[pin][index] = 0;
            end
        end
        #1ps;
        take_sample();
    end

    always @(negedge A_CLK)
        take_sample();

    // count each rising edge in the state sampled before it
    always @(posedge A_CLK) if (sampled) begin
        clock_rises++;
        state_rises[state]++;
        if (first_rise < 0)
            first_rise = $realtime;
        last_rise = $realtime;
    end

    final begin
        if (REPORT == "") begin
            $display("sram_cycles: ERROR %s has no report file", where);
        end else begin
            file = $fopen(REPORT, "a");
            $fwrite(file, "SRAM_CYCLES SRAM %s time_ns=%0.3f clock_rises=%0d first_rise_ns=%0.3f last_rise_ns=%0.3f\n",
                    where, $realtime, clock_rises, first_rise, last_rise);
            for (int index = 0; index < 8; index++)
                $fwrite(file, "SRAM_CYCLES CLOCK %s state=%03b rises=%0d\n", where, index[2:0], state_rises[index]);
            for (int pin = 0; pin < PINS; pin++)
                for (int index = 0; index < 8; index++)
                    $fwrite(file, "SRAM_CYCLES PIN %s %s width=%0d state=%03b rises=%0d falls=%0d\n", where,
                            pin_name(pin), pin_width(pin), index[2:0], rises[pin][index], falls[pin][index]);
            $fwrite(file, "SRAM_CYCLES END %s\n", where);
            $fclose(file);
        end
    end

endmodule
