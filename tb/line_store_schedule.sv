// Line store read schedule

`timescale 1ns/1ps

module line_store_schedule #(
    parameter int BANKS = 3,
    parameter int BANK_WORDS = 512
) (
    input wire clock,
    input wire reset_n,
    input wire scan_en,
    input wire test_mode,
    input wire pixel_valid,
    input wire pixel_inside,
    input wire pixel_line_start,
    input wire next_line_start,
    input wire next_page_start
);

    wire [BANKS-1:0]  enable_pins;
    wire [BANKS-1:0]  write_pins;
    wire [BANKS-1:0]  capture_clock;
    wire [15:0]       address_pins [BANKS];

    reg [BANKS-1:0]   read_now;
    reg [BANKS-1:0]   access_now;
    reg [BANKS-1:0]   read_one_back;
    reg [BANKS-1:0]   read_two_back;
    reg [BANKS-1:0]   captured;
    reg               quiet_now;
    reg               valid_now;
    reg               inside_now;
    reg               line_start_now;
    reg               page_ahead_now;
    reg               page_ahead_before = 1'b0;
    reg [1:0]         quiet_edges;
    reg               reset_seen = 1'b0;
    reg               announced = 1'b0;
    int               bank;
    int               access_bank;
    int               access_word;

    // Where the line store stands, from its pixel inputs alone
    reg               tracking = 1'b0;
    reg               in_line = 1'b0;
    reg               page_known = 1'b0;
    reg               valid_before = 1'b0;
    int               position = 0;
    int               line_number = 0;
    int               groups = -1;

    // A read at pair 0 of group g is due only if group g + 1 belongs to the line, which
    // pixel_inside shows four edges later.
    reg               ahead_pending = 1'b0;
    reg               ahead_seen = 1'b0;
    int               ahead_group = 0;
    realtime          ahead_time = 0;
    reg               matched_read = 1'b0;

    // take each bank's SRAM pins and capture clock
    genvar index;
    generate
        for (index = 0; index < BANKS; index = index + 1) begin : g_pins
            assign enable_pins[index] = eet_line_store.g_bank[index].u_memory.u_macro.A_MEN;
            assign write_pins[index] = eet_line_store.g_bank[index].u_memory.u_macro.A_WEN;
            assign address_pins[index] = 16'(eet_line_store.g_bank[index].u_memory.u_macro.A_ADDR);
            assign capture_clock[index] = eet_line_store.g_bank[index].capture_clock;

            always @(posedge capture_clock[index])
                captured[index] = 1'b1;
        end
    endgenerate

    // sample the SRAM pins as the SRAM samples them
    always @(posedge clock) begin
        read_now = enable_pins & ~write_pins;
        access_now = enable_pins;
        access_bank = -1;
        access_word = -1;
        for (bank = 0; bank < BANKS; bank++)
            if (enable_pins[bank]) begin
                access_bank = bank;
                access_word = bank * BANK_WORDS + int'(address_pins[bank]);
            end
        valid_now = pixel_valid;
        inside_now = pixel_inside;
        line_start_now = pixel_line_start;
        page_ahead_now = next_line_start && next_page_start;
        quiet_now = reset_n && !scan_en && !test_mode;
        if (!reset_n)
            reset_seen = 1'b1;
    end

    function automatic string place();
        if (!in_line)
            return "before any line";
        return $sformatf("line position %0d (group %0d, pair %0d)", position, position / 4, position % 4);
    endfunction

    function automatic string seen();
        string kind;
        if (access_now == '0)
            return "no access";
        kind = read_now != '0 ? "read" : "wrote";
        return $sformatf("bank %0d %s word %0d", access_bank, kind, access_word);
    endfunction

    // Judge each edge half a cycle after it, when its capture clocks and
    // sampled pins have settled. Nothing is judged before the first reset,
    // because a random start leaves the enables unknown, nor within two
    // edges of a reset, scan or test mode.
    always @(negedge clock or negedge reset_n) begin
        if (!reset_n || !reset_seen || !quiet_now) begin
            read_one_back = '0;
            read_two_back = '0;
            quiet_edges = 2'd0;
            ahead_pending = 1'b0;
            page_ahead_before = 1'b0;
            // After a reset the line store rests until a line starts. After scan or test
            // mode alone its place is unknown until the next line start.
            tracking = !reset_n;
            in_line = 1'b0;
            page_known = 1'b0;
            if (!reset_n)
                reset_seen = 1'b1;
        end else begin
            if (quiet_edges != 2'd3)
                quiet_edges = quiet_edges + 2'd1;

            // follow the line
            if (line_start_now) begin
                tracking = 1'b1;
                in_line = 1'b1;
                position = 0;
                groups = -1;
                ahead_pending = 1'b0;
                valid_before = 1'b0;
                if (page_ahead_before) begin
                    page_known = 1'b1;
                    line_number = 0;
                end else begin
                    line_number++;
                end
            end else if (in_line) begin
                position++;
            end
            if (in_line && groups < 0 && valid_now && !inside_now)
                groups = position / 4;

            // each read captured exactly two edges later, with no access between
            for (bank = 0; bank < BANKS; bank++) begin
                if (captured[bank] && quiet_edges == 2'd3 && !read_two_back[bank])
                    $error("%m: bank %0d captured at %0.3f ns without a read two edges before", bank, $realtime);
                if (read_two_back[bank] && !captured[bank])
                    $error("%m: bank %0d not captured at %0.3f ns, two edges after its read", bank, $realtime);
                if (read_one_back[bank] && access_now[bank])
                    $error("%m: bank %0d accessed at %0.3f ns, between a read and its capture", bank, $realtime);
                if (captured[bank] && read_two_back[bank] && matched_read && !announced) begin
                    $display("line_store_schedule: %m judging every access and capture");
                    announced = 1'b1;
                end
            end

            if (quiet_edges == 2'd3 && tracking) begin
                // settle the read ahead of four edges before
                if (ahead_pending && in_line && position % 4 == 0) begin
                    if (inside_now && !ahead_seen)
                        $error("%m: group %0d not read at %0.3f ns, pair 0 of the group before", ahead_group,
                               ahead_time);
                    else if (!inside_now && ahead_seen)
                        $error("%m: group %0d read at %0.3f ns, beyond the line's %0d groups", ahead_group,
                               ahead_time, ahead_group);
                    else if (ahead_seen)
                        matched_read = 1'b1;
                    ahead_pending = 1'b0;
                end

                if ((access_now & (access_now - 1'b1)) != '0)
                    $error("%m: banks %b accessed together at %0.3f ns", access_now, $realtime);

                // Reads: group g + 1 at the edge that ends pair 0 of group g from line 1 of
                // a page on, and group 0 at the edge after the line's last write-back.
                // Writes: group g - 1 at the edge that ends pair 3 of group g.
                if (in_line && page_known && line_number > 0 && inside_now && position % 4 == 0) begin
                    if (access_now != '0 && (read_now == '0 || access_word != position / 4 + 1))
                        $error("%m: %s at %0.3f ns, %s, where the schedule reads group %0d", seen(), $realtime,
                               place(), position / 4 + 1);
                    ahead_pending = 1'b1;
                    ahead_seen = read_now != '0;
                    ahead_group = position / 4 + 1;
                    ahead_time = $realtime;
                end else if (in_line && position % 4 == 3 && position >= 7 && valid_before
                             && (groups < 0 || position / 4 <= groups)) begin
                    if (access_now == '0 || read_now != '0 || access_word != position / 4 - 1)
                        $error("%m: %s at %0.3f ns, %s, where the schedule writes group %0d", seen(), $realtime,
                               place(), position / 4 - 1);
                end else if (in_line && groups >= 0 && position == 4 * groups + 4) begin
                    if (read_now == '0 || access_word != 0)
                        $error("%m: %s at %0.3f ns, %s, where the schedule reads group 0 for the next line", seen(),
                               $realtime, place());
                    else
                        matched_read = 1'b1;
                end else if (access_now != '0 && in_line && position % 4 == 1) begin
                    $error("%m: %s at %0.3f ns, %s, %s", seen(), $realtime, place(),
                           "where the schedule keeps the edge between a read and its capture free");
                end else if (access_now != '0) begin
                    $error("%m: %s at %0.3f ns, %s, where the schedule has no access", seen(), $realtime, place());
                end
            end

            read_two_back = read_one_back;
            read_one_back = read_now;
            valid_before = valid_now;
            page_ahead_before = page_ahead_now;
        end
        captured = '0;
    end

endmodule

// A bind whose target module is absent builds without a message in the
// simulator, so the bench that carries this file also builds on a flat
// netlist, where nothing is checked. The bank count and size follow the
// line store's own enable and address registers.
bind eet_line_store line_store_schedule #(
    .BANKS      ($bits(memory_enable)),
    .BANK_WORDS (1 << $bits(memory_address))
) u_line_store_schedule (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .pixel_valid      (pixel_valid),
    .pixel_inside     (pixel_inside),
    .pixel_line_start (pixel_line_start),
    .next_line_start  (next_line_start),
    .next_page_start  (next_page_start)
);
