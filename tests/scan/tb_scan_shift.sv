// Scan shift testbench

`timescale 1ns/1ps

module tb_scan_shift;

`ifdef SCAN_TOP
    localparam int CHAINS = 20;
`else
    localparam int CHAINS = 4;
`endif
    localparam real PERIOD = 40.0;
    localparam int SHOWN = 5;

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Shift mode: both clocks from the tester at 25 MHz, resets held inactive
`ifdef SCAN_TOP
    tumut_eet dut (
        .clk_core             (clock),
        .clk_stream           (clock),
        .rst_core_n           (1'b1),
        .rst_stream_n         (1'b1),
        .s_axis_tdata         (32'd0),
        .s_axis_tvalid        (1'b0),
        .s_axis_tlast         (1'b0),
        .s_axis_tuser         (2'd0),
        .s_axis_tready        (),
        .beam_code_c          (),
        .beam_code_m          (),
        .beam_code_y          (),
        .beam_code_k          (),
        .beam_valid           (),
        .beam_line_start      (),
        .beam_page_start      (),
        .status_underrun      (),
        .status_framing_error (),
        .status_config_error  (),
        .status_config_valid  (),
        .status_busy          (),
        .scan_en              (1'b1),
        .test_mode            (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );
`else
    eet_plane dut (
        .clk_core         (clock),
        .rst_core_n       (1'b1),
        .pixel_valid      (1'b0),
        .pixel_inside     (1'b0),
        .pixel_line_start (1'b0),
        .pixel_page_start (1'b0),
        .pixel_data       (2'd0),
        .config_write     (1'b0),
        .config_address   (6'd0),
        .config_data      (32'd0),
        .out_valid        (),
        .out_line_start   (),
        .out_page_start   (),
        .out_code         (),
        .out_summary      (),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
`endif

    always #(PERIOD / 2.0) clock = ~clock;

    int length [CHAINS];
    bit inverted [CHAINS];
    bit traced [CHAINS];
    bit stream [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];

    initial begin
        string table_path;
        int table_file;
        int index;
        int chain_length;
        int chain_inverted;
        int longest;
        int cycles;
        int failed;
        logic [CHAINS-1:0] seen;

        // Read the traced chains
        if (!$value$plusargs("chains=%s", table_path)) begin
            $error("no +chains=FILE given");
            $finish;
        end
        table_file = $fopen(table_path, "r");
        if (table_file == 0) begin
            $error("cannot open %s", table_path);
            $finish;
        end
        while ($fscanf(table_file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
            if (index < 0 || index >= CHAINS) begin
                $error("chain %0d in %s lies outside scan_in[%0d:0]", index, table_path, CHAINS - 1);
                $finish;
            end
            length[index] = chain_length;
            inverted[index] = chain_inverted != 0;
            traced[index] = 1'b1;
        end
        $fclose(table_file);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (traced[chain] && length[chain] > longest) longest = length[chain];
        cycles = 2 * longest + 1;
        $display("scan: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);

        // Draw a pattern for every chain, long enough to fill and empty the longest
        for (int chain = 0; chain < CHAINS; chain++)
            for (int cycle = 0; cycle < cycles; cycle++)
                stream[chain].push_back($urandom_range(0, 1));

        // Shift: drive scan_in and sample scan_out half a period away from the rising edge
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            @(negedge clock);
            seen = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                bit want;
                if (!traced[chain] || length[chain] == 0)
                    continue;
                position = cycle - length[chain];
                if (position >= 0) begin
                    want = stream[chain][position] ^ inverted[chain];
                    compared[chain]++;
                    if (seen[chain] !== want) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= SHOWN)
                            $display("scan: chain %0d bit %0d: scan_out %b, shifted in %b", chain, position,
                                     seen[chain], want);
                    end
                end
            end
            if (cycle < cycles)
                for (int chain = 0; chain < CHAINS; chain++)
                    scan_in[chain] = stream[chain][cycle];
            if (cycle % 200 == 0)
                $display("scan: cycle %0d of %0d", cycle, cycles);
        end

        // Report every chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!traced[chain]) begin
                $display("scan: chain %0d  not traced", chain);
                failed++;
            end else begin
                $display("scan: chain %0d  length %0d  compared %0d  mismatches %0d", chain, length[chain],
                         compared[chain], mismatches[chain]);
                if (mismatches[chain] != 0 || length[chain] == 0 || compared[chain] < length[chain])
                    failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
            $error("%0d of %0d chains failed", failed, CHAINS);
        end
        $finish;
    end

endmodule
