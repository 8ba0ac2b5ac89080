// Stream unpacker

module eet_unpacker (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        fifo_empty,
    input  wire [1:0]  head_user,
    input  wire        head_last,
    input  wire [31:0] head_data,
    output wire        fifo_pop,

    input  wire        page_active,
    input  wire        line_first,
    input  wire        line_end,
    input  wire        slot_valid,
    input  wire        slot_inside,
    input  wire        beat_first,
    input  wire        beat_last,
    input  wire        beats_due,
    input  wire        last_line,
    output wire        page_start,

    input  wire        config_valid,
    input  wire        decoder_busy,
    output wire        header_pop,
    output wire        data_pop,
    output wire        packet_cut,
    output wire        packet_fault,

    output wire        underrun,
    output wire        framing_error,

    output reg         pixel_valid,
    output reg         pixel_inside,
    output reg         pixel_line_start,
    output reg         pixel_page_start,
    output reg  [1:0]  pixel_data_c,
    output reg  [1:0]  pixel_data_m,
    output reg  [1:0]  pixel_data_y,
    output reg  [1:0]  pixel_data_k
);

    localparam MODE_IDLE           = 3'd0;
    localparam MODE_READ           = 3'd1;
    localparam MODE_LINE_DISCARD   = 3'd2;
    localparam MODE_PAGE_DISCARD   = 3'd3;
    localparam MODE_PACKET         = 3'd4;
    localparam MODE_PACKET_DISCARD = 3'd5;

    localparam KIND_PAGE_DATA   = 2'b00;
    localparam KIND_PAGE_START  = 2'b01;
    localparam KIND_PACKET_DATA = 2'b10;
    localparam KIND_HEADER      = 2'b11;

    reg [2:0] mode;
    reg [1:0] pair_select;
    reg       read_cut;
    reg       line_over;

    // Head kind

    wire head_valid = !fifo_empty;
    wire head_page_data = head_valid && (head_user == KIND_PAGE_DATA);
    wire head_page_start = head_valid && (head_user == KIND_PAGE_START);
    wire head_packet_data = head_valid && (head_user == KIND_PACKET_DATA);
    wire head_header = head_valid && (head_user == KIND_HEADER);

    // Page state

    // The page's last line stops taking beats once an early tlast is taken
    // or its last beat slot has begun, and the page is draining from then on.
    wire idle = (mode == MODE_IDLE);
    wire reading = (mode == MODE_READ);
    wire in_packet = (mode == MODE_PACKET) || (mode == MODE_PACKET_DISCARD);

    wire lines_due = page_active && beats_due && !(last_line && line_over);
    wire slot_due = page_active && beats_due && beat_first && !line_over;

    // Beat taking

    wire take_line = idle && slot_due && head_page_data;
    wire take_page = idle && !decoder_busy && !page_active && head_page_start && config_valid;
    wire take = take_line || take_page;
    wire read_done = reading && (pair_select == 2'd3);

    // Head actions outside the line slots

    // Hold them while the decoder settles a packet, so that no page starts
    // on a validity that is about to change.
    wire act = idle && !decoder_busy;
    wire stray_data = act && head_page_data && !lines_due;
    wire page_reject = act && head_page_start && !page_active && !config_valid;
    wire header_accept = act && head_header && !page_active;
    wire header_reject = act && head_header && lines_due;
    wire loose_data = act && head_packet_data;

    // Discards and packets

    // A beat of another kind ends a discard or a packet without being popped.
    // It is handled from idle in the next cycle.
    wire line_discard = (mode == MODE_LINE_DISCARD) && head_page_data;
    wire page_discard = (mode == MODE_PAGE_DISCARD) && head_page_data;
    wire packet_beat = in_packet && head_packet_data;
    wire discard_end = ((mode == MODE_LINE_DISCARD) || (mode == MODE_PAGE_DISCARD))
                    && head_valid && !head_page_data;
    wire packet_end = in_packet && head_valid && !head_packet_data;

    assign fifo_pop = read_done || stray_data || page_reject || header_accept
                   || header_reject || loose_data || line_discard || page_discard
                   || packet_beat;

    assign page_start = take_page;
    assign header_pop = header_accept;
    assign data_pop = (mode == MODE_PACKET) && head_packet_data;
    assign packet_cut = (mode == MODE_PACKET) && packet_end;
    assign packet_fault = header_reject || loose_data;

    assign underrun = slot_due && !take_line;
    assign framing_error = stray_data
                        || (take && head_last && !beat_last)
                        || (take && !head_last && beat_last);

    // Mode

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            mode <= MODE_IDLE;
        end else begin
            case (mode)
                MODE_IDLE: begin
                    if (take)
                        mode <= MODE_READ;
                    else if (page_reject)
                        mode <= MODE_PAGE_DISCARD;
                    else if (header_accept && !head_last)
                        mode <= MODE_PACKET;
                    else if ((header_reject || loose_data) && !head_last)
                        mode <= MODE_PACKET_DISCARD;
                end
                MODE_READ: begin
                    if (read_done)
                        mode <= read_cut ? MODE_LINE_DISCARD : MODE_IDLE;
                end
                MODE_LINE_DISCARD: begin
                    if (discard_end || (line_discard && head_last))
                        mode <= MODE_IDLE;
                end
                MODE_PAGE_DISCARD: begin
                    if (discard_end)
                        mode <= MODE_IDLE;
                end
                MODE_PACKET, MODE_PACKET_DISCARD: begin
                    if (packet_end || (packet_beat && head_last))
                        mode <= MODE_IDLE;
                end
                default: begin
                    mode <= MODE_IDLE;
                end
            endcase
        end
    end

    // Beat and line progress

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pair_select <= 2'd0;
            read_cut <= 1'b0;
            line_over <= 1'b0;
        end else begin
            if (take)
                pair_select <= 2'd1;
            else if (reading)
                pair_select <= pair_select + 2'd1;

            if (take)
                read_cut <= beat_last && !head_last;

            if ((take && head_last) || ((slot_due || take_page) && beat_last))
                line_over <= 1'b1;
            else if (line_end || !page_active)
                line_over <= 1'b0;
        end
    end

    // Pair register

    wire in_page = page_active || take_page;
    wire read_now = take || reading;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pixel_valid <= 1'b0;
            pixel_inside <= 1'b0;
            pixel_line_start <= 1'b0;
            pixel_page_start <= 1'b0;
            pixel_data_c <= 2'd0;
            pixel_data_m <= 2'd0;
            pixel_data_y <= 2'd0;
            pixel_data_k <= 2'd0;
        end else begin
            pixel_valid <= in_page && slot_valid;
            pixel_inside <= in_page && slot_inside;
            pixel_line_start <= in_page && line_first;
            pixel_page_start <= take_page;
            pixel_data_c <= read_now ? head_data[{2'd0, pair_select, 1'b0} +: 2] : 2'd0;
            pixel_data_m <= read_now ? head_data[{2'd1, pair_select, 1'b0} +: 2] : 2'd0;
            pixel_data_y <= read_now ? head_data[{2'd2, pair_select, 1'b0} +: 2] : 2'd0;
            pixel_data_k <= read_now ? head_data[{2'd3, pair_select, 1'b0} +: 2] : 2'd0;
        end
    end

endmodule
