// Line store read schedule

`timescale 1ns/1ps

module line_store_schedule (
    input wire       clock,
    input wire       reset_n,
    input wire       scan_en,
    input wire       test_mode,
    input wire [2:0] memory_enable,
    input wire [2:0] memory_write,
    input wire [8:0] memory_address,
    input wire [10:0] line_groups,
    input wire [2:0] capture_clock
);

    reg [2:0] read_now;
    reg [2:0] access_now;
    reg       quiet_now;
    reg [10:0] group_now;
    reg [10:0] groups_now;
    reg [2:0] read_one_back;
    reg [2:0] read_two_back;
    reg [2:0] captured;
    reg [1:0] quiet_edges;
    reg       reset_seen = 1'b0;
    reg       announced = 1'b0;
    integer   bank;

    // sample the SRAM pins as the SRAM samples them
    always @(posedge clock) begin
        read_now = memory_enable & ~memory_write;
        access_now = memory_enable;
        group_now = {memory_enable[2], memory_enable[1], memory_address};
        groups_now = line_groups;
        quiet_now = reset_n && !scan_en && !test_mode;
        if (!reset_n)
            reset_seen = 1'b1;
    end

    // note each capture edge
    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_capture
            always @(posedge capture_clock[index])
                captured[index] = 1'b1;
        end
    endgenerate

    // Judge each edge half a cycle after it, when its capture clocks and
    // sampled pins have settled. Nothing is judged before the first reset,
    // because a random start leaves the enables unknown, nor within two
    // edges of a reset, scan or test mode.
    always @(negedge clock or negedge reset_n) begin
        if (!reset_n || !reset_seen || !quiet_now) begin
            read_one_back = 3'b000;
            read_two_back = 3'b000;
            quiet_edges = 2'd0;
            if (!reset_n)
                reset_seen = 1'b1;
        end else begin
            if (quiet_edges != 2'd3)
                quiet_edges = quiet_edges + 2'd1;
            for (bank = 0; bank < 3; bank = bank + 1) begin
                if (captured[bank] && quiet_edges == 2'd3 && !read_two_back[bank])
                    $error("%m: bank %0d captured at %0.3f ns without a read two edges before", bank, $realtime);
                if (read_two_back[bank] && !captured[bank])
                    $error("%m: bank %0d not captured at %0.3f ns, two edges after its read", bank, $realtime);
                if (read_one_back[bank] && access_now[bank])
                    $error("%m: bank %0d accessed at %0.3f ns, between a read and its capture", bank, $realtime);
                if (read_now[bank] && quiet_edges == 2'd3 && group_now >= groups_now)
                    $error("%m: group %0d read at %0.3f ns, beyond the line's %0d groups", group_now, $realtime, groups_now);
                if (captured[bank] && read_two_back[bank] && !announced) begin
                    $display("line_store_schedule: %m judging every read and capture");
                    announced = 1'b1;
                end
            end
            read_two_back = read_one_back;
            read_one_back = read_now;
        end
        captured = 3'b000;
    end

endmodule

// A bind whose target module is absent builds without a message in the
// simulator, so the bench that carries this file also builds on a flat
// netlist, where nothing is checked.
bind eet_line_store line_store_schedule u_line_store_schedule (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .memory_enable ({g_bank[2].u_memory.u_macro.A_MEN, g_bank[1].u_memory.u_macro.A_MEN, g_bank[0].u_memory.u_macro.A_MEN}),
    .memory_write  ({g_bank[2].u_memory.u_macro.A_WEN, g_bank[1].u_memory.u_macro.A_WEN, g_bank[0].u_memory.u_macro.A_WEN}),
    .memory_address (memory_address),
    .line_groups   (line_groups),
    .capture_clock ({g_bank[2].capture_clock, g_bank[1].capture_clock, g_bank[0].capture_clock})
);
