// Packet decoder

module eet_packet_decoder (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire [31:0] head_data,
    input  wire        head_last,
    input  wire        header_pop,
    input  wire        data_pop,
    input  wire        packet_cut,
    input  wire        packet_fault,

    input  wire        page_active,
    input  wire [13:0] line_width,
    input  wire [15:0] line_period,
    input  wire [15:0] page_lines,

    output wire        busy,
    output reg         config_valid,
    output wire        config_usable,
    output wire        config_error,

    output reg         global_write,
    output reg  [3:0]  plane_write,
    output reg  [5:0]  write_address,
    output reg  [31:0] write_data
);

    localparam [16:0] FULL_LENGTH = 17'd320;

    reg [16:0] address;
    reg [15:0] remaining;
    reg        header_loaded;
    reg        header_ended;
    reg        full_packet;
    reg        complete_first;
    reg        complete_second;
    reg        invalid_pending;
    reg        error_found;

    // Word decode

    wire word_due = data_pop && (remaining != 16'd0);
    wire global_hit = (address[16:3] == 14'd0) && (address[2:0] != 3'd7);
    wire [3:0] plane_hit;

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : gen_plane_hit
            localparam [10:0] WINDOW = plane + 1;
            assign plane_hit[plane] = (address[16:6] == WINDOW);
        end
    endgenerate

    // Completeness

    wire complete = data_pop && head_last && (remaining == 16'd1);
    wire cut_data = data_pop && (head_last ? (remaining != 16'd1) : (remaining == 16'd1));
    wire cut_header = header_loaded && (header_ended || (remaining == 16'd0));
    wire cut = cut_data || cut_header || packet_cut;

    // Validity

    wire [16:0] half_width = {4'd0, line_width[13:1]};
    wire width_legal = (line_width[2:0] == 3'd0) && (line_width != 14'd0)
                    && (line_width <= 14'd10240);
    wire period_legal = ({1'b0, line_period} >= half_width + 17'd16);
    wire lines_legal = (page_lines != 16'd0);
    wire legal = width_legal && period_legal && lines_legal;

    // A fault during a page takes effect in the first cycle after its drain,
    // when status_busy falls, but no page may start in that cycle.
    wire invalidate = cut || ((packet_fault || invalid_pending) && !page_active);
    wire judged = complete_second && (config_valid || full_packet);

    assign config_usable = config_valid && !invalid_pending;
    assign config_error = error_found;
    assign busy = header_loaded || complete_first || complete_second;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            address <= 17'd0;
            remaining <= 16'd0;
            header_loaded <= 1'b0;
            header_ended <= 1'b0;
            full_packet <= 1'b0;
            complete_first <= 1'b0;
            complete_second <= 1'b0;
            invalid_pending <= 1'b0;
            error_found <= 1'b0;
            config_valid <= 1'b0;
            global_write <= 1'b0;
            plane_write <= 4'd0;
        end else begin
            if (header_pop) begin
                address <= {1'b0, head_data[15:0]};
                remaining <= head_data[31:16];
            end else if (word_due) begin
                address <= address + 17'd1;
                remaining <= remaining - 16'd1;
            end

            header_loaded <= header_pop;
            header_ended <= header_pop && head_last;
            if (header_loaded)
                full_packet <= (address == 17'd0) && ({1'b0, remaining} == FULL_LENGTH);

            complete_first <= complete;
            complete_second <= complete_first;

            // Delay the error to the cycle in which the beat's word is
            // written, so that a cut packet's own STATUS_CLEAR never wipes it.
            error_found <= cut || packet_fault || (judged && !legal);

            if (invalidate)
                config_valid <= 1'b0;
            else if (judged)
                config_valid <= legal;

            if (!page_active)
                invalid_pending <= 1'b0;
            else if (packet_fault)
                invalid_pending <= 1'b1;

            global_write <= word_due && global_hit;
            plane_write <= word_due ? plane_hit : 4'd0;
        end
    end

    // Word register, loaded only for words inside a packet's length
    wire word_clock;

    eet_clock_gate u_word_gate (
        .clock       (clock),
        .enable      (word_due),
        .scan_en     (scan_en),
        .gated_clock (word_clock)
    );

    always @(posedge word_clock) begin
        write_address <= address[5:0];
        write_data <= head_data;
    end

endmodule
