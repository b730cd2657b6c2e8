// =============================================================================
// mcc_arb_request_queue.sv    Request queue and gate stage of one pipe
// =============================================================================

module mcc_arb_request_queue #(
    parameter int REQ_QUEUE_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         req_valid,
    input  logic [39:0]  req_data,
    input  logic         granted,
    input  logic [191:0] progress,
    input  logic [3:0]   cfg_margin,
    input  logic         cfg_chroma_vsub,
    input  logic         release_accept,
    input  logic [3:0]   rel_start_slot,
    output logic         gate_pass,
    output logic [3:0]   gate_bank,
    output logic [39:0]  gate_request,
    output logic         gate_load
);

    logic        gate_valid;
    logic        gate_free;
    logic        head_valid;
    logic [39:0] head_data;
    logic        queue_push;
    logic        queue_pop;
    logic        head_pass;
    logic        gate_recheck;
    logic        head_closing;
    logic        gate_closing;
    logic [39:0] source;
    logic [1:0]  source_bank;

    // Queue behind the gate stage
    // The gate stage counts as one of the REQ_QUEUE_DEPTH entries.
    assign gate_free  = !gate_valid || granted;
    assign queue_pop  = gate_free && head_valid;
    assign queue_push = req_valid && (head_valid || !gate_free);

    mcc_arb_fifo #(
        .WIDTH (40),
        .DEPTH (REQ_QUEUE_DEPTH - 1)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (queue_push),
        .push_data  (req_data),
        .pop        (queue_pop),
        .head_valid (head_valid),
        .head_data  (head_data)
    );

    // Watermark of the queue head and of the gate stage
    mcc_arb_gate_check u_head_check (
        .slot            (head_data[27:24]),
        .plane           (head_data[23:22]),
        .line_y          (head_data[21:11]),
        .progress        (progress),
        .cfg_margin      (cfg_margin),
        .cfg_chroma_vsub (cfg_chroma_vsub),
        .pass            (head_pass)
    );

    mcc_arb_gate_check u_gate_check (
        .slot            (gate_request[27:24]),
        .plane           (gate_request[23:22]),
        .line_y          (gate_request[21:11]),
        .progress        (progress),
        .cfg_margin      (cfg_margin),
        .cfg_chroma_vsub (cfg_chroma_vsub),
        .pass            (gate_recheck)
    );

    // A release closes its slot from the edge that accepts it, so a pass bit
    // registered at that edge is already clear. The check is applied last to
    // keep the release input off the watermark path.
    assign head_closing = release_accept && (head_data[27:24] == rel_start_slot);
    assign gate_closing = release_accept && (gate_request[27:24] == rel_start_slot);

    // Gate stage source
    // An empty queue bypasses the request to the gate stage. Its pass bit is
    // then computed in the next cycle, from the gate stage itself.
    assign source      = head_valid ? head_data : req_data;
    assign source_bank = source[1:0] ^ source[12:11];
    assign gate_load   = gate_free && (head_valid || req_valid);

    always_ff @(posedge clk) begin
        if (gate_load) begin
            gate_request <= source;
            gate_bank    <= 4'b0001 << source_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gate_valid <= 1'b0;
            gate_pass  <= 1'b0;
        end else if (gate_free) begin
            gate_valid <= head_valid || req_valid;
            gate_pass  <= head_valid && head_pass && !head_closing;
        end else begin
            gate_pass  <= gate_recheck && !gate_closing;
        end
    end

endmodule
