// =============================================================================
// mcc_arb_gate_check.sv    Watermark comparison for one request
// =============================================================================

module mcc_arb_gate_check (
    input  logic [3:0]   slot,
    input  logic [1:0]   plane,
    input  logic [10:0]  line_y,
    input  logic [191:0] progress,
    input  logic [3:0]   cfg_margin,
    input  logic         cfg_chroma_vsub,
    output logic         pass
);

    logic [11:0] row;
    logic [12:0] need;
    logic [11:0] slot_progress;

    // Required luma line row
    assign row  = ((plane != 2'd0) && cfg_chroma_vsub) ? {line_y, 1'b1} : {1'b0, line_y};
    assign need = {1'b0, row} + {9'd0, cfg_margin};

    // Progress of the slot
    assign slot_progress = progress[12*slot +: 12];

    assign pass = (slot_progress == 12'hFFF) || ({1'b0, slot_progress} > need);

endmodule
