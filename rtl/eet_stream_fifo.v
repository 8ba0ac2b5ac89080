// Stream FIFO

module eet_stream_fifo (
    input  wire        stream_clock,
    input  wire        stream_reset_n,
    input  wire        core_clock,
    input  wire        core_reset_n,
    input  wire        scan_en,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire [1:0]  s_axis_tuser,
    output reg         s_axis_tready,

    output wire [31:0] head_data,
    output wire [1:0]  head_user,
    output wire        head_last,
    output wire        empty,
    input  wire        pop
);

    localparam DEPTH = 16;

    function [4:0] gray_to_binary;
        input [4:0] gray;
        integer i;
        begin
            gray_to_binary[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    reg  [4:0] write_pointer;
    reg  [4:0] write_gray;
    wire [4:0] read_gray_synced;
    wire       core_ready_synced;

    reg  [4:0] read_pointer;
    reg  [4:0] read_gray;
    reg        core_ready;
    reg  [2:0] control_this;
    reg  [2:0] control_next;
    reg        popped;
    wire [4:0] write_gray_synced;

    wire [34:0] entry [0:DEPTH-1];

    // Write side

    wire       write = s_axis_tvalid && s_axis_tready;
    wire [4:0] write_pointer_next = write_pointer + 5'd1;
    wire [4:0] write_pointer_after = write ? write_pointer_next : write_pointer;
    wire [4:0] read_pointer_synced = gray_to_binary(read_gray_synced);

    wire full_after = (write_pointer_after[3:0] == read_pointer_synced[3:0])
                   && (write_pointer_after[4] != read_pointer_synced[4]);

    always @(posedge stream_clock or negedge stream_reset_n) begin
        if (!stream_reset_n) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
            s_axis_tready <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer_next;
                write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
            end
            s_axis_tready <= core_ready_synced && !full_after;
        end
    end

    eet_synchronizer #(.WIDTH(5)) u_read_pointer_sync (
        .clock    (stream_clock),
        .reset_n  (stream_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    eet_synchronizer #(.WIDTH(1)) u_core_ready_sync (
        .clock    (stream_clock),
        .reset_n  (stream_reset_n),
        .data_in  (core_ready),
        .data_out (core_ready_synced)
    );

    // Storage, one clock gate per entry

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            wire       entry_clock;
            reg [34:0] word;

            eet_clock_gate u_gate (
                .clock       (stream_clock),
                .enable      (write && (write_pointer[3:0] == index)),
                .scan_en     (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock)
                word <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};

            assign entry[index] = word;
        end
    endgenerate

    // Read side

    wire [4:0] read_pointer_next = read_pointer + 5'd1;
    wire [3:0] read_address = read_pointer[3:0];
    wire [3:0] read_address_next = read_pointer_next[3:0];
    wire [4:0] write_pointer_synced = gray_to_binary(write_gray_synced);

    assign empty = (read_pointer == write_pointer_synced);
    assign head_data = entry[read_address][31:0];

    // Keep the head's kind and tlast in registers for the entry at the read
    // pointer and the one after it, so that storage reaches only registers
    // through the head mux. The pop of the last cycle selects between them.
    assign head_user = popped ? control_next[2:1] : control_this[2:1];
    assign head_last = popped ? control_next[0] : control_this[0];

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
            core_ready <= 1'b0;
            popped <= 1'b0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer_next;
                read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
            end
            core_ready <= 1'b1;
            popped <= pop;
        end
    end

    always @(posedge core_clock) begin
        control_this <= entry[read_address][34:32];
        control_next <= entry[read_address_next][34:32];
    end

    eet_synchronizer #(.WIDTH(5)) u_write_pointer_sync (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

endmodule
