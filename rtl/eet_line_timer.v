// Line timer

module eet_line_timer (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        page_start,
    input  wire [12:0] line_pairs,
    input  wire [15:0] line_period,
    input  wire [15:0] page_lines,
    output reg         page_active,
    output wire        page_drain,
    output wire        line_first,
    output wire        line_end,
    output wire        slot_valid,
    output wire        slot_inside,
    output wire        beat_first,
    output wire        beat_last,
    output wire        beats_due,
    output wire        last_line
);

    // The counters rest at line 0, column 0 between pages, so the flags
    // below already describe the first cycle of a page when it starts.
    reg [15:0] column;
    reg [15:0] line;
    reg        flush;
    reg [1:0]  flush_line;

    wire [15:0] half_width = {3'd0, line_pairs};

    assign line_first = (column == 16'd0);
    assign line_end = page_active && (column == line_period - 16'd1);
    assign slot_inside = (column < half_width);
    assign slot_valid = (column < half_width + 16'd3);
    assign beat_first = slot_inside && (column[1:0] == 2'd0);
    assign beat_last = (column == half_width - 16'd4);
    assign beats_due = !flush;
    assign last_line = !flush && (line == page_lines - 16'd1);
    assign page_drain = page_active && flush && (flush_line == 2'd3)
                     && (column == half_width + 16'd11);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            page_active <= 1'b0;
            column <= 16'd0;
            line <= 16'd0;
            flush <= 1'b0;
            flush_line <= 2'd0;
        end else if (page_start) begin
            page_active <= 1'b1;
            column <= 16'd1;
        end else if (page_drain) begin
            page_active <= 1'b0;
            column <= 16'd0;
            line <= 16'd0;
            flush <= 1'b0;
            flush_line <= 2'd0;
        end else if (page_active) begin
            if (line_end) begin
                column <= 16'd0;
                if (flush)
                    flush_line <= flush_line + 2'd1;
                else if (last_line)
                    flush <= 1'b1;
                else
                    line <= line + 16'd1;
            end else begin
                column <= column + 16'd1;
            end
        end
    end

endmodule
