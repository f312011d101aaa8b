// Reset synchronizer, asynchronous assert and two-flop release
module obr_reset_sync #(
    parameter bit COPY = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n,
    output logic copy_n
);

    // The clear is blocked in test mode so that the reset pins cannot disturb scan shift.
    logic clear_n;
    logic stage1;
    logic stage2;

    assign clear_n = rst_n | test_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign reset_n = stage2 | test_mode;

    // second release flop
    // A copy of the last stage releases in the same cycle as reset_n and drives a few
    // timing-critical loads, away from the buffer tree of the main output. Synthesis would
    // merge the two flops, so the copy is kept.
    if (COPY) begin : g_copy
        (* keep *) logic stage2_copy;

        always_ff @(posedge clk or negedge clear_n) begin
            if (!clear_n) begin
                stage2_copy <= 1'b0;
            end else begin
                stage2_copy <= stage1;
            end
        end

        assign copy_n = stage2_copy | test_mode;
    end else begin : g_shared
        assign copy_n = reset_n;
    end

endmodule
