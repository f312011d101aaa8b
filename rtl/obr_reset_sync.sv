// Reset synchronizer, two-flop release. With ASYNC_ASSERT the pin clears both stages at once;
// without it the assertion passes the same two flops, so the output changes only at an edge.
module obr_reset_sync #(
    parameter bit DELAYED = 1'b0,
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n,
    output logic delayed_n
);

    // The clear is blocked in test mode so that the reset pins cannot disturb scan shift.
    logic clear_n;
    logic stage1;
    logic stage2;

    assign clear_n = rst_n | test_mode;

    if (ASYNC_ASSERT) begin : g_async
        always_ff @(posedge clk or negedge clear_n) begin
            if (!clear_n) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end
    end else begin : g_sync
        always_ff @(posedge clk) begin
            stage1 <= clear_n;
            stage2 <= stage1;
        end
    end

    assign reset_n = stage2 | test_mode;

    // delayed release
    // A third stage releases one cycle after reset_n and drives a few timing-critical
    // loads, away from the buffer tree of the main output. A second last stage beside
    // stage2 would give stage1 two loads, which a two-flop synchronizer must not have.
    if (DELAYED) begin : g_delayed
        logic stage3;

        if (ASYNC_ASSERT) begin : g_async
            always_ff @(posedge clk or negedge clear_n) begin
                if (!clear_n) begin
                    stage3 <= 1'b0;
                end else begin
                    stage3 <= stage2;
                end
            end
        end else begin : g_sync
            always_ff @(posedge clk) begin
                stage3 <= stage2;
            end
        end

        assign delayed_n = stage3 | test_mode;
    end else begin : g_shared
        assign delayed_n = reset_n;
    end

endmodule
