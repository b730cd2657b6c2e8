// =============================================================================
// mcc_arb.sv    Arbiter partition of the reference cache
// =============================================================================

module mcc_arb #(
    parameter int REQ_QUEUE_DEPTH    = 12,
    parameter int REPLAY_QUEUE_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,

    // Scan
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out,

    // Requests and credits
    input  logic [3:0]   req_valid,
    input  logic [159:0] req_data,
    output logic [3:0]   credit,
    output logic         init_done,

    // Progress and configuration
    input  logic [3:0]   prog_valid,
    input  logic [63:0]  prog_data,
    input  logic [3:0]   cfg_margin,
    input  logic         cfg_chroma_vsub,

    // Slot release
    input  logic         rel_start,
    input  logic [3:0]   rel_start_slot,
    output logic         rel_done,

    // Banks
    output logic [3:0]   gnt_valid,
    output logic [7:0]   gnt_kind,
    output logic [7:0]   gnt_pipe,
    output logic [15:0]  gnt_index,
    output logic [159:0] gnt_req,
    output logic         rel_active,
    output logic [3:0]   rel_slot,
    input  logic [3:0]   rpl_valid,
    input  logic [7:0]   rpl_pipe,
    input  logic [15:0]  rpl_index,
    input  logic [3:0]   bank_ready,
    input  logic [3:0]   bank_init_done,
    input  logic [3:0]   bank_rel_busy
);

    logic [191:0] progress;
    logic         release_accept;
    logic         walk_active;
    logic         walk_read;
    logic         walk_write;
    logic [5:0]   walk_set;

    logic [3:0]   gate_pass;
    logic [15:0]  gate_bank;
    logic [159:0] gate_request;
    logic [3:0]   gate_load;
    logic [3:0]   lookup_grant;

    logic [3:0]   replay_valid;
    logic [23:0]  replay_head;
    logic [7:0]   replay_pipe;
    logic [15:0]  replay_index;
    logic [3:0]   replay_grant;

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

    // -------------------------------------------------------------------------
    // Watermark gate
    // -------------------------------------------------------------------------

    mcc_arb_watermark u_watermark (
        .clk            (clk),
        .rst_n          (rst_n),
        .prog_valid     (prog_valid),
        .prog_data      (prog_data),
        .release_accept (release_accept),
        .rel_start_slot (rel_start_slot),
        .rel_active     (rel_active),
        .rel_slot       (rel_slot),
        .progress       (progress)
    );

    // -------------------------------------------------------------------------
    // Request queues
    // -------------------------------------------------------------------------

    for (genvar p = 0; p < 4; p++) begin : g_pipe
        mcc_arb_request_queue #(
            .REQ_QUEUE_DEPTH (REQ_QUEUE_DEPTH)
        ) u_request_queue (
            .clk             (clk),
            .rst_n           (rst_n),
            .req_valid       (req_valid[p]),
            .req_data        (req_data[40*p +: 40]),
            .granted         (lookup_grant[p]),
            .progress        (progress),
            .cfg_margin      (cfg_margin),
            .cfg_chroma_vsub (cfg_chroma_vsub),
            .release_accept  (release_accept),
            .rel_start_slot  (rel_start_slot),
            .gate_pass       (gate_pass[p]),
            .gate_bank       (gate_bank[4*p +: 4]),
            .gate_request    (gate_request[40*p +: 40]),
            .gate_load       (gate_load[p])
        );
    end

    // -------------------------------------------------------------------------
    // Replay queues
    // -------------------------------------------------------------------------

    for (genvar b = 0; b < 4; b++) begin : g_bank
        mcc_arb_fifo #(
            .WIDTH (6),
            .DEPTH (REPLAY_QUEUE_DEPTH)
        ) u_replay_queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .push       (rpl_valid[b]),
            .push_data  ({rpl_pipe[2*b +: 2], rpl_index[4*b +: 4]}),
            .pop        (replay_grant[b]),
            .head_valid (replay_valid[b]),
            .head_data  (replay_head[6*b +: 6])
        );

        assign replay_pipe[2*b +: 2]  = replay_head[6*b+4 +: 2];
        assign replay_index[4*b +: 4] = replay_head[6*b +: 4];
    end

    // -------------------------------------------------------------------------
    // Bank allocator
    // -------------------------------------------------------------------------

    mcc_arb_allocator u_allocator (
        .clk          (clk),
        .rst_n        (rst_n),
        .gate_pass    (gate_pass),
        .gate_bank    (gate_bank),
        .gate_request (gate_request),
        .gate_load    (gate_load),
        .lookup_grant (lookup_grant),
        .replay_valid (replay_valid),
        .replay_pipe  (replay_pipe),
        .replay_index (replay_index),
        .replay_grant (replay_grant),
        .walk_active  (walk_active),
        .walk_read    (walk_read),
        .walk_write   (walk_write),
        .walk_set     (walk_set),
        .rel_slot     (rel_slot),
        .bank_ready   (bank_ready),
        .gnt_valid    (gnt_valid),
        .gnt_kind     (gnt_kind),
        .gnt_pipe     (gnt_pipe),
        .gnt_index    (gnt_index),
        .gnt_req      (gnt_req)
    );

    // -------------------------------------------------------------------------
    // Credits and slot release
    // -------------------------------------------------------------------------

    mcc_arb_credit #(
        .REQ_QUEUE_DEPTH (REQ_QUEUE_DEPTH)
    ) u_credit (
        .clk            (clk),
        .rst_n          (rst_n),
        .bank_init_done (bank_init_done),
        .lookup_grant   (lookup_grant),
        .credit         (credit),
        .init_done      (init_done)
    );

    mcc_arb_release u_release (
        .clk            (clk),
        .rst_n          (rst_n),
        .rel_start      (rel_start),
        .rel_start_slot (rel_start_slot),
        .init_done      (init_done),
        .bank_rel_busy  (bank_rel_busy),
        .release_accept (release_accept),
        .rel_active     (rel_active),
        .rel_slot       (rel_slot),
        .rel_done       (rel_done),
        .walk_active    (walk_active),
        .walk_read      (walk_read),
        .walk_write     (walk_write),
        .walk_set       (walk_set)
    );

endmodule
