// =============================================================================
// mcc_arb_watermark.sv    Slot progress registers of the watermark gate
// =============================================================================

module mcc_arb_watermark (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   prog_valid,
    input  logic [63:0]  prog_data,
    input  logic         release_accept,
    input  logic [3:0]   rel_start_slot,
    input  logic         rel_active,
    input  logic [3:0]   rel_slot,
    output logic [191:0] progress
);

    logic [11:0] stored [16];
    logic [15:0] held;

    // Released slot
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            held[s] = rel_active && (rel_slot == 4'(s));
        end
    end

    // Progress writes
    // Writes to a slot under release are dropped, and a release clears its
    // slot even when a write names it in the same cycle. Such a write can
    // only come from the old picture's loop filter, and storing it would let
    // queued requests pass the gate on the old picture's progress once the
    // release ends.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < 16; s++) begin
                stored[s] <= 12'd0;
            end
        end else begin
            for (int s = 0; s < 16; s++) begin
                for (int p = 0; p < 4; p++) begin
                    if (prog_valid[p] && (prog_data[16*p+12 +: 4] == 4'(s)) && !held[s]) begin
                        stored[s] <= prog_data[16*p +: 12];
                    end
                end
                if (release_accept && (rel_start_slot == 4'(s))) begin
                    stored[s] <= 12'd0;
                end
            end
        end
    end

    // Released slot reads as zero
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            progress[12*s +: 12] = held[s] ? 12'd0 : stored[s];
        end
    end

endmodule
