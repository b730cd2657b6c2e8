// =============================================================================
// mcc_sync.sv    Two-stage synchronizer for one level signal
// =============================================================================

module mcc_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage1;
    logic stage2;

    // No reset, so the output keeps tracking the source through a reset of
    // the receiving domain and is current when that reset ends.
    always_ff @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
