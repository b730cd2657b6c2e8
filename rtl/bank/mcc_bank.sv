// =============================================================================
// mcc_bank.sv    Bank partition of the reference cache
// =============================================================================

module mcc_bank (
    input  logic           clk,
    input  logic           rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic           scan_en,
    input  logic           scan_mode,
    input  logic [1:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]     scan_out,

    input  logic           gnt_valid,
    input  logic [1:0]     gnt_kind,
    input  logic [1:0]     gnt_pipe,
    input  logic [3:0]     gnt_index,
    input  logic [39:0]    gnt_req,
    input  logic           rel_active,
    input  logic [3:0]     rel_slot,
    output logic           rpl_valid,
    output logic [1:0]     rpl_pipe,
    output logic [3:0]     rpl_index,
    output logic           ready,
    output logic           init_done,
    output logic           rel_busy,

    output logic           miss_valid,
    input  logic           miss_ready,
    output logic [2:0]     miss_entry,
    output logic [27:0]    miss_line,
    input  logic           fill_valid,
    input  logic [2:0]     fill_entry,
    input  logic           fill_err,
    input  logic [255:0]   fill_data,

    input  logic [268:0]   lane_w0_in,
    input  logic [268:0]   lane_w1_in,
    output logic [268:0]   lane_e2_out,
    output logic [268:0]   lane_e3_out,
    output logic [268:0]   lane_w0_out,
    output logic [268:0]   lane_w1_out,
    input  logic [268:0]   lane_e2_in,
    input  logic [268:0]   lane_e3_in
);

    localparam logic [1:0] KIND_LOOKUP      = 2'd0;
    localparam logic [1:0] KIND_REPLAY      = 2'd1;
    localparam logic [1:0] KIND_WALK_READ   = 2'd2;
    localparam logic [1:0] KIND_WALK_WRITE  = 2'd3;

    // =========================================================================
    // Scan
    // =========================================================================

    // Scan chains are stitched by the flow.
    assign scan_out = 2'b00;

    // =========================================================================
    // Tag clear after reset
    // =========================================================================

    logic [6:0] clear_count_q;
    logic       clear_active;

    // The reset input is itself a register at the top, so it can gate the
    // tag SRAM enables directly and keep them low during reset. Address and
    // write enable do not need it.
    assign init_done    = clear_count_q[6];
    assign clear_active = rst_n && !init_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_count_q <= 7'd0;
        end else if (!init_done) begin
            clear_count_q <= clear_count_q + 7'd1;
        end
    end

    // =========================================================================
    // Edge 4: grant input register
    // =========================================================================

    logic        edge4_valid_q;
    logic [1:0]  edge4_kind_q;
    logic [1:0]  edge4_pipe_q;
    logic [3:0]  edge4_index_q;
    logic [39:0] edge4_request_q;
    logic        release_active_q;
    logic [3:0]  release_slot_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge4_valid_q    <= 1'b0;
            release_active_q <= 1'b0;
        end else begin
            edge4_valid_q    <= gnt_valid && init_done;
            release_active_q <= rel_active;
        end
    end

    always_ff @(posedge clk) begin
        edge4_kind_q    <= gnt_kind;
        edge4_pipe_q    <= gnt_pipe;
        edge4_index_q   <= gnt_index;
        edge4_request_q <= gnt_req;
        release_slot_q  <= rel_slot;
    end

    // =========================================================================
    // Edge 4 to 5: tag SRAM access
    // =========================================================================

    logic        queue_read_reserved;
    logic [2:0]  queue_read_entry;
    logic [39:0] queue_read_request;
    logic        status_install;
    logic [1:0]  status_victim;

    logic        edge4_lookup;
    logic        edge4_replay;
    logic        edge4_serve;
    logic        edge4_search;
    logic        edge4_walk_read;
    logic        edge4_walk_write;
    logic        edge4_install;
    logic [39:0] edge4_request;
    logic [5:0]  edge4_set;
    logic [3:0]  edge4_victim_way;

    logic [3:0]  walk_mask_q [2];
    logic [5:0]  walk_set_q  [2];
    logic [3:0]  edge4_walk_mask;

    logic [3:0]  tag_enable;
    logic        tag_write;
    logic [5:0]  tag_address;
    logic [27:0] tag_word;
    logic [27:0] tag_read [4];

    // Access decode
    //
    // A replay of a placed waiter is served from the fill buffer without a
    // tag read. A replay that holds a reserved entry is a full lookup.
    assign edge4_lookup     = edge4_valid_q && edge4_kind_q == KIND_LOOKUP;
    assign edge4_replay     = edge4_valid_q && edge4_kind_q == KIND_REPLAY;
    assign edge4_serve      = edge4_replay && !queue_read_reserved;
    assign edge4_search     = edge4_lookup || (edge4_replay && queue_read_reserved);
    assign edge4_walk_read  = edge4_valid_q && edge4_kind_q == KIND_WALK_READ;
    assign edge4_walk_write = edge4_valid_q && edge4_kind_q == KIND_WALK_WRITE;

    assign edge4_request = edge4_replay ? queue_read_request : edge4_request_q;
    assign edge4_set     = {edge4_request[13:11], edge4_request[4:2]};

    // The first replay of a filled entry installs it.
    assign edge4_install    = edge4_serve && status_install;
    assign edge4_victim_way = 4'b0001 << status_victim;
    assign edge4_walk_mask  = walk_mask_q[edge4_set[0]];

    // Tag SRAM controls
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            tag_enable[w] = clear_active
                         || edge4_search
                         || edge4_walk_read
                         || (edge4_install && edge4_victim_way[w])
                         || (edge4_walk_write && edge4_walk_mask[w]);
        end
    end

    assign tag_write   = !init_done || edge4_install || edge4_walk_write;
    assign tag_address = init_done ? edge4_set : clear_count_q[5:0];
    assign tag_word    = edge4_install ? {7'd0, 1'b1, edge4_request[27:14], edge4_request[10:5]} : 28'd0;

    for (genvar w = 0; w < 4; w++) begin : g_tag_way
        mcc_sram_tag u_tag (
            .clk   (clk),
            .ce    (tag_enable[w]),
            .we    (tag_write),
            .addr  (tag_address),
            .wdata (tag_word),
            .rdata (tag_read[w])
        );
    end

    // =========================================================================
    // Edge 5: tag SRAM sample
    // =========================================================================

    logic        edge5_search_q;
    logic        edge5_replay_q;
    logic        edge5_serve_q;
    logic        edge5_install_q;
    logic        edge5_walk_q;
    logic [1:0]  edge5_pipe_q;
    logic [3:0]  edge5_index_q;
    logic [2:0]  edge5_entry_q;
    logic [1:0]  edge5_victim_q;
    logic [39:0] edge5_request_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge5_search_q  <= 1'b0;
            edge5_serve_q   <= 1'b0;
            edge5_install_q <= 1'b0;
            edge5_walk_q    <= 1'b0;
        end else begin
            edge5_search_q  <= edge4_search;
            edge5_serve_q   <= edge4_serve;
            edge5_install_q <= edge4_install;
            edge5_walk_q    <= edge4_walk_read;
        end
    end

    always_ff @(posedge clk) begin
        edge5_replay_q   <= edge4_replay;
        edge5_pipe_q     <= edge4_pipe_q;
        edge5_index_q    <= edge4_index_q;
        edge5_entry_q    <= queue_read_entry;
        edge5_victim_q   <= status_victim;
        edge5_request_q  <= edge4_request;
    end

    // =========================================================================
    // Edge 5 to 6: way compare and fill-buffer match
    // =========================================================================

    logic [5:0]  edge5_set;
    logic [20:0] edge5_key;
    logic [3:0]  way_valid;
    logic [3:0]  way_hit;
    logic [3:0]  way_slot;
    logic        tag_hit;
    logic [1:0]  hit_way;
    logic [1:0]  lru_victim;
    logic [3:0]  claim_ways;

    logic        match_valid;
    logic [2:0]  match_entry;
    logic        match_filled;
    logic        free_valid;
    logic [2:0]  free_entry;
    logic        unplaced_valid;
    logic        entry_available;

    logic        lookup_new;
    logic        lookup_reserved;
    logic        result_hit;
    logic        result_buffered;
    logic        result_join;
    logic        result_miss;

    logic        queue_allocate_valid;
    logic        queue_allocate_placed;
    logic [2:0]  queue_allocate_entry;
    logic        outcome_valid;
    logic        outcome_retire;
    logic [2:0]  outcome_entry;
    logic        fill_allocate_valid;
    logic [2:0]  fill_allocate_entry;
    logic        cancel_valid;
    logic        lru_update_valid;
    logic [1:0]  lru_update_way;
    logic [3:0]  walk_install_clear;

    assign edge5_set = {edge5_request_q[13:11], edge5_request_q[4:2]};
    assign edge5_key = {1'b1, edge5_request_q[27:14], edge5_request_q[10:5]};

    // Way compare
    always_comb begin
        hit_way = 2'd0;
        for (int w = 0; w < 4; w++) begin
            way_valid[w] = tag_read[w][20];
            way_hit[w]   = tag_read[w][20:0] == edge5_key;
            way_slot[w]  = way_valid[w] && tag_read[w][19:16] == edge5_request_q[27:24];
            if (way_hit[w]) begin
                hit_way = hit_way | 2'(w);
            end
        end
    end

    assign tag_hit = |way_hit;

    mcc_bank_lru u_lru (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_set     (edge5_set),
        .way_valid    (way_valid),
        .way_claimed  (claim_ways),
        .victim       (lru_victim),
        .update_valid (lru_update_valid),
        .update_set   (edge5_set),
        .update_way   (lru_update_way)
    );

    // Lookup result, in the order of precedence
    assign lookup_new      = edge5_search_q && !edge5_replay_q;
    assign lookup_reserved = edge5_search_q && edge5_replay_q;
    assign result_hit      = edge5_search_q && tag_hit;
    assign result_buffered = edge5_search_q && !tag_hit && match_valid && match_filled;
    assign result_join     = edge5_search_q && !tag_hit && match_valid && !match_filled;
    assign result_miss     = edge5_search_q && !tag_hit && !match_valid;

    // A new miss leaves free entries to the waiters without one, so that
    // new misses cannot overtake them.
    assign entry_available = free_valid && !unplaced_valid;

    // Miss-queue writes
    assign queue_allocate_valid  = lookup_new && (result_join || result_miss);
    assign queue_allocate_placed = result_join || entry_available;
    assign queue_allocate_entry  = result_join ? match_entry : free_entry;

    assign outcome_valid  = lookup_reserved || edge5_serve_q;
    assign outcome_retire = edge5_serve_q || result_hit || result_buffered;
    assign outcome_entry  = result_join ? match_entry : edge5_entry_q;

    // Fill-buffer writes
    assign fill_allocate_valid = result_miss && (lookup_reserved || entry_available);
    assign fill_allocate_entry = lookup_reserved ? edge5_entry_q : free_entry;
    assign cancel_valid        = lookup_reserved && !result_miss;

    // Pseudo-LRU update
    assign lru_update_valid = result_hit || edge5_install_q;
    assign lru_update_way   = edge5_install_q ? edge5_victim_q : hit_way;

    // Walk masks
    //
    // A walk read leaves the ways of the released slot in the mask of its
    // set parity, and the walk write of that set two to five cycles later
    // clears them. An install into a masked way in between takes its way out
    // of the mask, because the way no longer holds a line of the slot.
    assign walk_install_clear = (edge4_install && edge4_set == edge5_set) ? edge4_victim_way : 4'b0000;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (edge5_walk_q && edge5_set[0] == p[0]) begin
                walk_mask_q[p] <= way_slot & ~walk_install_clear;
                walk_set_q[p]  <= edge5_set;
            end else if (edge4_install && edge4_set == walk_set_q[p]) begin
                walk_mask_q[p] <= walk_mask_q[p] & ~edge4_victim_way;
            end
        end
    end

    // =========================================================================
    // Edge 6: data SRAM address register
    // =========================================================================

    logic        data_enable_q;
    logic        data_write_q;
    logic [7:0]  data_address_q;
    logic        edge6_valid_q;
    logic        edge6_buffered_q;
    logic [1:0]  edge6_pipe_q;
    logic [11:0] edge6_tag_q;
    logic [5:0]  edge6_select_q;
    logic        edge6_buffered;
    logic [2:0]  edge6_entry;

    assign edge6_buffered = result_buffered || edge5_serve_q;
    assign edge6_entry    = edge5_serve_q ? edge5_entry_q : match_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_enable_q <= 1'b0;
            edge6_valid_q <= 1'b0;
        end else begin
            data_enable_q <= result_hit || edge5_install_q;
            edge6_valid_q <= result_hit || edge6_buffered;
        end
    end

    // The fill-buffer select is held between buffered accesses to avoid
    // toggling the 256-bit read path.
    always_ff @(posedge clk) begin
        data_write_q     <= edge5_install_q;
        data_address_q   <= {edge5_set, edge5_install_q ? edge5_victim_q : hit_way};
        edge6_buffered_q <= edge6_buffered;
        edge6_pipe_q     <= edge5_pipe_q;
        edge6_tag_q      <= edge5_request_q[39:28];
        if (edge6_buffered) begin
            edge6_select_q <= 6'b000001 << edge6_entry;
        end
    end

    // =========================================================================
    // Edge 6 to 7: data SRAM access
    // =========================================================================

    logic [255:0] buffer_data;
    logic [63:0]  data_read [4];

    for (genvar k = 0; k < 4; k++) begin : g_data_slice
        mcc_sram_data u_data (
            .clk   (clk),
            .ce    (data_enable_q),
            .we    (data_write_q),
            .addr  (data_address_q),
            .wdata (buffer_data[64*k +: 64]),
            .rdata (data_read[k])
        );
    end

    // =========================================================================
    // Edge 7: data SRAM sample
    // =========================================================================

    logic         edge7_valid_q;
    logic         edge7_buffered_q;
    logic [1:0]   edge7_pipe_q;
    logic [11:0]  edge7_tag_q;
    logic [255:0] edge7_buffer_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge7_valid_q <= 1'b0;
        end else begin
            edge7_valid_q <= edge6_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        edge7_buffered_q <= edge6_buffered_q;
        edge7_pipe_q     <= edge6_pipe_q;
        edge7_tag_q      <= edge6_tag_q;
        edge7_buffer_q   <= buffer_data;
    end

    // =========================================================================
    // Edge 8: line register
    // =========================================================================

    logic [3:0]   line_pipe_q;
    logic [267:0] line_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_pipe_q <= 4'b0000;
        end else begin
            line_pipe_q <= edge7_valid_q ? 4'b0001 << edge7_pipe_q : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        line_q[267:256] <= edge7_tag_q;
        if (edge7_buffered_q) begin
            line_q[255:0] <= edge7_buffer_q;
        end else begin
            line_q[255:0] <= {data_read[3], data_read[2], data_read[1], data_read[0]};
        end
    end

    // =========================================================================
    // Feedthrough lanes
    // =========================================================================

    // The select of each lane is held in 17 copies, one per 16 line bits,
    // because a single flop fanning out to 268 gates misses the lane budget.
    // Synthesis keeps the copies (flops named lane_select_q).
    localparam int SELECT_GROUPS = 17;

    logic [267:0] lane_line [4];

    for (genvar lane = 0; lane < 4; lane++) begin : lane_slot
        for (genvar group = 0; group < SELECT_GROUPS; group++) begin : select_copy
            localparam int LOW  = 16 * group;
            localparam int HIGH = (16 * group + 15 < 267) ? 16 * group + 15 : 267;

            logic lane_select_q;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    lane_select_q <= 1'b0;
                end else begin
                    lane_select_q <= edge7_valid_q && edge7_pipe_q == 2'(lane);
                end
            end

            assign lane_line[lane][HIGH:LOW] = line_q[HIGH:LOW] & {(HIGH - LOW + 1){lane_select_q}};
        end
    end

    assign lane_w0_out = lane_w0_in | {line_pipe_q[0], lane_line[0]};
    assign lane_w1_out = lane_w1_in | {line_pipe_q[1], lane_line[1]};
    assign lane_e2_out = lane_e2_in | {line_pipe_q[2], lane_line[2]};
    assign lane_e3_out = lane_e3_in | {line_pipe_q[3], lane_line[3]};

    // =========================================================================
    // Miss queue
    // =========================================================================

    logic [5:0] entry_filled;
    logic [5:0] entry_waited;
    logic       reserve_valid;
    logic [2:0] reserve_entry;
    logic       queue_held;

    mcc_bank_queue u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .init_done        (init_done),
        .read_index       (edge4_index_q),
        .read_reserved    (queue_read_reserved),
        .read_entry       (queue_read_entry),
        .read_request     (queue_read_request),
        .allocate_valid   (queue_allocate_valid),
        .allocate_placed  (queue_allocate_placed),
        .allocate_entry   (queue_allocate_entry),
        .allocate_pipe    (edge5_pipe_q),
        .allocate_request (edge5_request_q),
        .outcome_valid    (outcome_valid),
        .outcome_index    (edge5_index_q),
        .outcome_retire   (outcome_retire),
        .outcome_entry    (outcome_entry),
        .entry_filled     (entry_filled),
        .entry_waited     (entry_waited),
        .free_valid       (free_valid),
        .free_entry       (free_entry),
        .reserve_valid    (reserve_valid),
        .reserve_entry    (reserve_entry),
        .unplaced_valid   (unplaced_valid),
        .rpl_valid        (rpl_valid),
        .rpl_pipe         (rpl_pipe),
        .rpl_index        (rpl_index),
        .ready            (ready),
        .release_active   (release_active_q),
        .release_slot     (release_slot_q),
        .release_held     (queue_held)
    );

    // =========================================================================
    // Fill buffer
    // =========================================================================

    logic fill_held;

    mcc_bank_fill u_fill (
        .clk             (clk),
        .rst_n           (rst_n),
        .allocate_valid  (fill_allocate_valid),
        .allocate_entry  (fill_allocate_entry),
        .allocate_line   (edge5_request_q[27:0]),
        .allocate_victim (lru_victim),
        .claim_set       (edge5_set),
        .claim_ways      (claim_ways),
        .reserve_valid   (reserve_valid),
        .reserve_entry   (reserve_entry),
        .cancel_valid    (cancel_valid),
        .cancel_entry    (edge5_entry_q),
        .entry_waited    (entry_waited),
        .entry_filled    (entry_filled),
        .free_valid      (free_valid),
        .free_entry      (free_entry),
        .status_entry    (queue_read_entry),
        .status_install  (status_install),
        .status_victim   (status_victim),
        .install_valid   (edge4_install),
        .match_line      (edge5_request_q[27:2]),
        .match_valid     (match_valid),
        .match_entry     (match_entry),
        .match_filled    (match_filled),
        .read_select     (edge6_select_q),
        .read_data       (buffer_data),
        .release_active  (release_active_q),
        .release_slot    (release_slot_q),
        .release_held    (fill_held),
        .fill_valid      (fill_valid),
        .fill_entry      (fill_entry),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .miss_valid      (miss_valid),
        .miss_ready      (miss_ready),
        .miss_entry      (miss_entry),
        .miss_line       (miss_line)
    );

    // =========================================================================
    // Release status
    // =========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rel_busy <= 1'b0;
        end else begin
            rel_busy <= queue_held || fill_held;
        end
    end

endmodule
