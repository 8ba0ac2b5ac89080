// Line store

module eet_line_store (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        pixel_valid,
    input  wire        pixel_inside,
    input  wire        pixel_line_start,
    input  wire [1:0]  pixel_data,
    input  wire        previous_line_valid,
    output wire [7:0]  stored_even,
    output wire [7:0]  stored_odd
);

    reg  [1:0]   pair_count;
    reg  [10:0]  group_count;
    reg  [10:0]  line_groups;
    reg  [5:0]   pending_pixels;
    reg          prefetch_due;
    reg  [2:0]   memory_enable;
    reg          memory_write;
    reg  [8:0]   memory_address;
    reg  [2:0]   capture_enable;
    reg  [2:0]   staging_select;
    reg  [63:0]  staging;
    reg  [63:0]  write_data;

    wire [191:0] captured;
    wire         staging_clock;
    wire         write_data_clock;

    // count pairs and groups in the line
    wire [1:0]  pair = pixel_line_start ? 2'd0 : pair_count;
    wire [10:0] group = pixel_line_start ? 11'd0 : group_count;
    wire [10:0] next_group = group + 11'd1;
    wire [10:0] previous_group = group - 11'd1;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pair_count <= 2'd0;
            group_count <= 11'd0;
        end else if (pixel_valid) begin
            pair_count <= pair + 2'd1;
            group_count <= (pair == 2'd3) ? next_group : group;
        end
    end

    // learn the line length at the first pair past the line
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            line_groups <= 11'd0;
        else if (pixel_valid && !pixel_inside && pair == 2'd0)
            line_groups <= group;
    end

    // Line 0 of a page reads nothing, because every stored row is masked
    // there and the line length of the page is not yet known.
    wire read_request = pixel_inside && pair == 2'd0 && previous_line_valid && next_group < line_groups;
    wire write_request = pixel_valid && pair == 2'd2 && group != 11'd0;
    wire access = read_request || write_request || prefetch_due;

    // prefetch group 0 for the next line
    wire [10:0] access_group = write_request ? previous_group :
                               read_request  ? next_group : 11'd0;

    // issue one access
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            prefetch_due <= 1'b0;
            memory_enable <= 3'b000;
            memory_write <= 1'b0;
            memory_address <= 9'd0;
            capture_enable <= 3'b000;
            staging_select <= 3'b000;
        end else begin
            prefetch_due <= pixel_valid && !pixel_inside && pair == 2'd2;
            memory_enable[0] <= access && access_group[10:9] == 2'd0;
            memory_enable[1] <= access && access_group[10:9] == 2'd1;
            memory_enable[2] <= access && access_group[10:9] == 2'd2;
            memory_write <= write_request;
            if (access)
                memory_address <= access_group[8:0];
            capture_enable <= memory_enable & {3{~memory_write}};
            staging_select <= capture_enable;
        end
    end

    // capture each memory's read data at its pins
    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            wire [63:0] read_data;
            wire        capture_clock;
            reg  [63:0] capture;

            // Force the enable low in test mode so that scan shift never
            // starts an access.
            eet_sram_512x64 u_memory (
                .clock      (clock),
                .enable     (memory_enable[bank] & ~test_mode),
                .write      (memory_write),
                .address    (memory_address),
                .write_data (write_data),
                .read_data  (read_data)
            );

            eet_clock_gate u_capture_gate (
                .clock       (clock),
                .enable      (capture_enable[bank]),
                .scan_en     (scan_en),
                .gated_clock (capture_clock)
            );

            always @(posedge capture_clock)
                capture <= read_data;

            assign captured[64*bank +: 64] = capture;
        end
    endgenerate

    // stage the captured group
    eet_clock_gate u_staging_gate (
        .clock       (clock),
        .enable      (|staging_select),
        .scan_en     (scan_en),
        .gated_clock (staging_clock)
    );

    always @(posedge staging_clock)
        staging <= ({64{staging_select[0]}} & captured[63:0])
                 | ({64{staging_select[1]}} & captured[127:64])
                 | ({64{staging_select[2]}} & captured[191:128]);

    // collect the current line's byte
    always @(posedge clock)
        pending_pixels <= {pixel_data, pending_pixels[5:2]};

    // age the group by one line
    eet_clock_gate u_write_data_gate (
        .clock       (clock),
        .enable      (pixel_valid && pair == 2'd3),
        .scan_en     (scan_en),
        .gated_clock (write_data_clock)
    );

    always @(posedge write_data_clock)
        write_data <= {staging[55:0], pixel_data, pending_pixels};

    // select the stored column pair
    genvar age;
    generate
        for (age = 0; age < 8; age = age + 1) begin : g_age
            wire [7:0] row = staging[8*age +: 8];
            assign stored_even[age] = row[{pair, 1'b0}];
            assign stored_odd[age] = row[{pair, 1'b1}];
        end
    endgenerate

endmodule
