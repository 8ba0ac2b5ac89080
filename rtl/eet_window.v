// Pixel window

module eet_window (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        pixel_inside,
    input  wire        pixel_line_start,
    input  wire        pixel_page_start,
    input  wire [1:0]  pixel_data,
    input  wire [7:0]  stored_even,
    input  wire [7:0]  stored_odd,
    output wire [7:0]  stored_rows,
    output wire [89:0] window
);

    reg [7:0]  page_rows;
    reg [89:0] columns;

    // count the page's lines above the current one
    assign stored_rows = !pixel_line_start ? page_rows :
                         pixel_page_start  ? 8'd0 : {page_rows[6:0], 1'b1};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            page_rows <= 8'd0;
        else
            page_rows <= stored_rows;
    end

    // Shift a column pair in every cycle. Pairs outside the line come in
    // white, so the four columns left of x = 0 are white at every line start.
    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_stored_row
            always @(posedge clock) begin
                columns[10*row +: 8] <= columns[10*row + 2 +: 8];
                columns[10*row + 8] <= pixel_inside & stored_rows[7-row] & stored_even[7-row];
                columns[10*row + 9] <= pixel_inside & stored_rows[7-row] & stored_odd[7-row];
            end
        end
    endgenerate

    // shift in the current line
    always @(posedge clock) begin
        columns[80 +: 8] <= columns[82 +: 8];
        columns[88] <= pixel_inside & pixel_data[0];
        columns[89] <= pixel_inside & pixel_data[1];
    end

    assign window = columns;

endmodule
