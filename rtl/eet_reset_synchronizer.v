// Reset synchronizer

module eet_reset_synchronizer (
    input  wire clock,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage_first;
    reg stage_second;

    // assert at once, release on the second edge
    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // Pass the pin straight through in test mode, so that a zero shifted
    // into the second stage never resets the domain during scan shift.
    assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
