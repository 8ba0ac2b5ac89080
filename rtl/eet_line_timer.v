// Line timer

module eet_line_timer (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        page_start,
    input  wire [12:0] line_pairs,
    input  wire [15:0] line_period,
    input  wire [15:0] page_lines,
    output reg         page_active,
    output reg         page_busy,
    output wire        line_first,
    output wire        line_end,
    output wire        slot_valid,
    output wire        slot_inside,
    output wire        beat_first,
    output wire        beat_last,
    output wire        beats_due,
    output wire        last_line
);

    // Between pages the counters rest at column 0 with H - 1 lines left, so
    // the flags below already describe the first cycle of the next page.
    reg [15:0] column;
    reg [15:0] lines_left;
    reg [15:0] period_last;
    reg        flush;
    reg [1:0]  flush_line;

    wire [15:0] pairs = {3'd0, line_pairs};

    assign line_first = (column == 16'd0);
    assign line_end = page_active && (column == period_last);
    assign slot_inside = (column < pairs);
    assign slot_valid = (column < pairs + 16'd3);
    assign beat_first = slot_inside && (column[1:0] == 2'd0);
    assign beat_last = (column == pairs - 16'd4);
    assign beats_due = !flush;
    assign last_line = !flush && (lines_left == 16'd0);

    wire page_drain = page_active && flush && (flush_line == 2'd3)
                   && (column == pairs + 16'd11);

    // Keep P - 1 in a register, off the line end path
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            period_last <= 16'd0;
        else
            period_last <= line_period - 16'd1;
    end

    // Follow the pair register, one cycle behind the head decisions
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            page_busy <= 1'b0;
        else
            page_busy <= page_active;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            page_active <= 1'b0;
            column <= 16'd0;
            lines_left <= 16'd0;
            flush <= 1'b0;
            flush_line <= 2'd0;
        end else if (page_start) begin
            page_active <= 1'b1;
            column <= 16'd1;
        end else if (page_drain || !page_active) begin
            page_active <= 1'b0;
            column <= 16'd0;
            lines_left <= page_lines - 16'd1;
            flush <= 1'b0;
            flush_line <= 2'd0;
        end else if (line_end) begin
            column <= 16'd0;
            if (flush)
                flush_line <= flush_line + 2'd1;
            else if (last_line)
                flush <= 1'b1;
            else
                lines_left <= lines_left - 16'd1;
        end else begin
            column <= column + 16'd1;
        end
    end

endmodule
