// =============================================================================
// mcc_reset_sync.sv    Reset synchronizer with a registered synchronous output
// =============================================================================

module mcc_reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    input  logic scan_mode,
    output logic rst_async_n,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;
    logic registered;

    // asynchronous assertion, release on the second edge
    always_ff @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The synchronous resets take the output through one more flop, so they
    // change only on a clock edge and never inside a register's setup window.
    always_ff @(posedge clk) begin
        registered <= stage2;
    end

    // scan bypass
    assign rst_async_n = scan_mode ? rst_pin_n : stage2;
    assign rst_sync_n  = scan_mode ? rst_pin_n : registered;

endmodule
