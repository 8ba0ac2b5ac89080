// Control outputs after reset

`timescale 1ns/1ps

module tb_xcheck;

    localparam real CORE_PERIOD = 8.695;
    localparam real STREAM_PERIOD = 7.518;
    localparam real RESET_LENGTH = 20.0;
    localparam real INPUT_DELAY = 1.0;
    localparam int DEPTH = 2;
    localparam int SHOWN = 10;

    logic clk_core = 1'b0;
    logic clk_stream = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_stream_n = 1'b1;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    always #(STREAM_PERIOD / 2.0) clk_stream = ~clk_stream;

`ifdef XCHECK_TOP
    localparam int CORE_OUTPUTS = 8;
    localparam int STREAM_OUTPUTS = 1;
    localparam int CYCLES = 2000;
    localparam int BEATS = 1 << 14;

    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic [1:0]  s_axis_tuser = '0;
    wire         s_axis_tready;
    wire         beam_valid;
    wire         beam_line_start;
    wire         beam_page_start;
    wire         status_underrun;
    wire         status_framing_error;
    wire         status_config_error;
    wire         status_config_valid;
    wire         status_busy;

    tumut_eet dut (
        .clk_core             (clk_core),
        .clk_stream           (clk_stream),
        .rst_core_n           (rst_core_n),
        .rst_stream_n         (rst_stream_n),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tready        (s_axis_tready),
        .beam_code_c          (),
        .beam_code_m          (),
        .beam_code_y          (),
        .beam_code_k          (),
        .beam_valid           (beam_valid),
        .beam_line_start      (beam_line_start),
        .beam_page_start      (beam_page_start),
        .status_underrun      (status_underrun),
        .status_framing_error (status_framing_error),
        .status_config_error  (status_config_error),
        .status_config_valid  (status_config_valid),
        .status_busy          (status_busy),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (20'd0),
        .scan_out             ()
    );

    wire [CORE_OUTPUTS-1:0] core_outputs = {status_busy, status_config_valid, status_config_error,
                                            status_framing_error, status_underrun, beam_page_start,
                                            beam_line_start, beam_valid};
    wire [STREAM_OUTPUTS-1:0] stream_outputs = s_axis_tready;
    string core_names [CORE_OUTPUTS] = '{"beam_valid", "beam_line_start", "beam_page_start", "status_underrun",
                                         "status_framing_error", "status_config_error", "status_config_valid",
                                         "status_busy"};
    string stream_names [STREAM_OUTPUTS] = '{"s_axis_tready"};
`else
    localparam int CORE_OUTPUTS = 3;
    localparam int STREAM_OUTPUTS = 0;
    localparam int CYCLES = 700;
    localparam int PAIRS = 8;
    localparam int LINES = 24;

    logic        pixel_valid = 1'b0;
    logic        pixel_inside = 1'b0;
    logic        pixel_line_start = 1'b0;
    logic        pixel_page_start = 1'b0;
    logic [1:0]  pixel_data = '0;
    logic        config_write = 1'b0;
    logic [5:0]  config_address = '0;
    logic [31:0] config_data = '0;
    wire         out_valid;
    wire         out_line_start;
    wire         out_page_start;

    eet_plane dut (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .pixel_valid      (pixel_valid),
        .pixel_inside     (pixel_inside),
        .pixel_line_start (pixel_line_start),
        .pixel_page_start (pixel_page_start),
        .pixel_data       (pixel_data),
        .config_write     (config_write),
        .config_address   (config_address),
        .config_data      (config_data),
        .out_valid        (out_valid),
        .out_line_start   (out_line_start),
        .out_page_start   (out_page_start),
        .out_code         (),
        .out_summary      (),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (4'd0),
        .scan_out         ()
    );

    wire [CORE_OUTPUTS-1:0] core_outputs = {out_page_start, out_line_start, out_valid};
    wire [0:0] stream_outputs = 1'b0;
    string core_names [CORE_OUTPUTS] = '{"out_valid", "out_line_start", "out_page_start"};
    string stream_names [1] = '{""};
`endif

    // Checking starts once each domain has seen the synchronizer depth of edges after the release
    bit released = 1'b0;
    int core_edges = 0;
    int stream_edges = 0;
    int core_checked = 0;
    int stream_checked = 0;
    int unknown_total = 0;
    int high [CORE_OUTPUTS + STREAM_OUTPUTS];
    int unknown [CORE_OUTPUTS + STREAM_OUTPUTS];

    always @(posedge clk_core) if (released) core_edges++;
    always @(posedge clk_stream) if (released) stream_edges++;

    function automatic void judge(string name, logic value, int slot, string clock, int cycle);
        if (value === 1'b1)
            high[slot]++;
        if ($isunknown(value)) begin
            unknown[slot]++;
            unknown_total++;
            if (unknown_total <= SHOWN)
                $display("xcheck: %s is %b in %s cycle %0d after the release", name, value, clock, cycle);
        end
    endfunction

    always @(negedge clk_core) begin
        if (released && core_edges >= DEPTH && core_checked < CYCLES) begin
            for (int slot = 0; slot < CORE_OUTPUTS; slot++)
                judge(core_names[slot], core_outputs[slot], slot, "clk_core", core_edges);
            core_checked++;
        end
    end

    always @(negedge clk_stream) begin
        if (STREAM_OUTPUTS > 0 && released && stream_edges >= DEPTH && core_checked < CYCLES) begin
            for (int slot = 0; slot < STREAM_OUTPUTS; slot++)
                judge(stream_names[slot], stream_outputs[slot], CORE_OUTPUTS + slot, "clk_stream", stream_edges);
            stream_checked++;
        end
    end

`ifdef XCHECK_TOP
    // Offer the beats of a bench program, each until the block takes it
    logic [63:0] program_words [0:BEATS-1];
    int offered = 0;
    int accepted = 0;

    task automatic offer_beats();
        string path;
        logic ready_before;
        if (!$value$plusargs("beats=%s", path)) begin
            $error("no +beats=FILE given");
            $finish;
        end
        for (int index = 0; index < BEATS; index++) program_words[index] = '0;
        $readmemh(path, program_words);
        for (int index = 0; index < BEATS && core_checked < CYCLES; index++) begin
            if (program_words[index][63:56] != 8'h01)
                continue;
            s_axis_tuser = program_words[index][41:40];
            s_axis_tlast = program_words[index][32];
            s_axis_tdata = program_words[index][31:0];
            s_axis_tvalid = 1'b1;
            offered++;
            do begin
                @(negedge clk_stream);
                ready_before = s_axis_tready;
                @(posedge clk_stream);
            end while (ready_before !== 1'b1 && core_checked < CYCLES);
            if (ready_before === 1'b1)
                accepted++;
            #(INPUT_DELAY);
        end
        s_axis_tvalid = 1'b0;
    endtask
`else
    // Write a few configuration words, then offer pages of lines
    int offered = 0;
    int accepted = 0;

    task automatic offer_beats();
        repeat (8) begin
            config_write = 1'b1;
            config_address = 6'($urandom_range(0, 63));
            config_data = $urandom;
            @(posedge clk_core);
            #(INPUT_DELAY);
        end
        config_write = 1'b0;
        forever begin
            for (int line = 0; line < LINES; line++) begin
                for (int cycle = 0; cycle < PAIRS + 3; cycle++) begin
                    pixel_valid = 1'b1;
                    pixel_line_start = cycle == 0;
                    pixel_page_start = cycle == 0 && line == 0;
                    pixel_inside = cycle < PAIRS;
                    pixel_data = cycle < PAIRS ? 2'($urandom_range(0, 3)) : 2'b00;
                    offered++;
                    accepted++;
                    @(posedge clk_core);
                    #(INPUT_DELAY);
                end
                {pixel_valid, pixel_line_start, pixel_page_start, pixel_inside, pixel_data} = '0;
                repeat (3) @(posedge clk_core);
                #(INPUT_DELAY);
            end
        end
    endtask
`endif

    initial begin
        // Run from X, then reset both domains for the shortest allowed time
        repeat (4) @(posedge clk_core);
        #(INPUT_DELAY);
        rst_core_n = 1'b0;
        rst_stream_n = 1'b0;
        $display("xcheck: resets asserted at %0.3f ns for %0.1f ns", $realtime, RESET_LENGTH);
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_stream_n = 1'b1;
        released = 1'b1;
        $display("xcheck: resets released at %0.3f ns, checking %0d clk_core cycles from edge %0d", $realtime,
                 CYCLES, DEPTH);

        fork
            offer_beats();
        join_none
        while (core_checked < CYCLES) begin
            @(negedge clk_core);
            if (core_checked % 200 == 0 && core_checked > 0)
                $display("xcheck: cycle %0d of %0d, %0d beats offered, %0d taken, %0d unknown",
                         core_checked, CYCLES, offered, accepted, unknown_total);
        end
        disable fork;

        // Report every control output
        for (int slot = 0; slot < CORE_OUTPUTS + STREAM_OUTPUTS; slot++) begin
            string name;
            int checked;
            name = slot < CORE_OUTPUTS ? core_names[slot] : stream_names[slot - CORE_OUTPUTS];
            checked = slot < CORE_OUTPUTS ? core_checked : stream_checked;
            $display("xcheck: %s checked %0d cycles, high in %0d, unknown in %0d", name, checked, high[slot],
                     unknown[slot]);
        end
        $display("xcheck: %0d beats offered, %0d taken", offered, accepted);
        if (accepted == 0)
            $display("xcheck: no beat was taken");
        if (unknown_total == 0 && core_checked == CYCLES && accepted > 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
            $error("%0d unknown control output samples", unknown_total);
        end
        $finish;
    end

endmodule
