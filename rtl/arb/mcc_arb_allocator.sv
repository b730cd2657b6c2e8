// =============================================================================
// mcc_arb_allocator.sv    Bank allocator and grant registers
// =============================================================================

module mcc_arb_allocator (
    input  logic         clk,
    input  logic         rst_n,

    // Gate stages
    input  logic [3:0]   gate_pass,
    input  logic [15:0]  gate_bank,
    input  logic [159:0] gate_request,
    input  logic [3:0]   gate_load,
    output logic [3:0]   lookup_grant,

    // Replay queue heads
    input  logic [3:0]   replay_valid,
    input  logic [7:0]   replay_pipe,
    input  logic [15:0]  replay_index,
    output logic [3:0]   replay_grant,

    // Invalidation walk
    input  logic         walk_active,
    input  logic         walk_read,
    input  logic         walk_write,
    input  logic [5:0]   walk_set,
    input  logic [3:0]   rel_slot,

    // Banks
    input  logic [3:0]   bank_ready,
    output logic [3:0]   gnt_valid,
    output logic [7:0]   gnt_kind,
    output logic [7:0]   gnt_pipe,
    output logic [15:0]  gnt_index,
    output logic [159:0] gnt_req
);

    localparam logic [1:0] KIND_LOOKUP     = 2'd0;
    localparam logic [1:0] KIND_REPLAY     = 2'd1;
    localparam logic [1:0] KIND_WALK_READ  = 2'd2;
    localparam logic [1:0] KIND_WALK_WRITE = 2'd3;

    logic        walk_step;
    logic [3:0]  replay_live;
    logic [3:0]  pipe_claimed;
    logic [3:0]  bank_open;
    logic [3:0]  eligible;
    logic [3:0]  blocked;
    logic [3:0]  same_bank [4];
    logic [3:0]  beats [4];
    logic [3:0]  lookup_select [4];
    logic [3:0]  older [4];
    logic [1:0]  replay_first;
    logic [1:0]  tie_first;
    logic [1:0]  tie_last;

    logic [3:0]   grant_valid;
    logic [7:0]   grant_kind;
    logic [7:0]   grant_pipe;
    logic [15:0]  grant_index;
    logic [159:0] grant_request;

    assign walk_step = walk_read || walk_write;

    // Rotating order, true when a comes before b counting from first
    function automatic logic ahead(input logic [1:0] a, input logic [1:0] b, input logic [1:0] first);
        logic [1:0] rank_a;
        logic [1:0] rank_b;
        rank_a = a - first;
        rank_b = b - first;
        return rank_a < rank_b;
    endfunction

    // -------------------------------------------------------------------------
    // Replays
    // -------------------------------------------------------------------------

    // The walk takes all four banks for its whole length.
    always_comb begin
        pipe_claimed = '0;
        for (int b = 0; b < 4; b++) begin
            replay_live[b] = replay_valid[b] && !walk_active;
            pipe_claimed[replay_pipe[2*b +: 2]] = pipe_claimed[replay_pipe[2*b +: 2]] || replay_live[b];
        end
    end

    // Replays of one pipe in several banks go in rotating bank order.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            replay_grant[b] = replay_live[b];
            for (int c = 0; c < 4; c++) begin
                if ((c != b) && replay_live[c] && (replay_pipe[2*c +: 2] == replay_pipe[2*b +: 2])
                        && ahead(2'(c), 2'(b), replay_first)) begin
                    replay_grant[b] = 1'b0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Lookups
    // -------------------------------------------------------------------------

    // A bank whose replay head waits for its pipe stays closed to lookups in
    // that cycle. This keeps the replay decision off the lookup path.
    assign bank_open = ~replay_valid & bank_ready & {4{!walk_active}};

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            eligible[p] = gate_pass[p] && ((gate_bank[4*p +: 4] & bank_open) != 4'd0) && !pipe_claimed[p];
        end
    end

    // Oldest gate stage first, ties in rotating pipe order
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            for (int p = 0; p < 4; p++) begin
                same_bank[q][p] = (gate_bank[4*q +: 4] & gate_bank[4*p +: 4]) != 4'd0;
                beats[q][p] = older[q][p] || (!older[p][q] && ahead(2'(q), 2'(p), tie_first));
            end
        end
    end

    // A passed gate stage holds back younger ones for its bank even while its
    // own pipe is taken by a replay. No stage is overtaken, and the check
    // uses registers only, so it stays off the replay path.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            blocked[p] = 1'b0;
            for (int q = 0; q < 4; q++) begin
                if ((q != p) && gate_pass[q] && same_bank[q][p] && beats[q][p]) begin
                    blocked[p] = 1'b1;
                end
            end
        end
    end

    assign lookup_grant = eligible & ~blocked;

    // Age of the gate stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                older[p] <= 4'd0;
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                for (int q = 0; q < 4; q++) begin
                    if (gate_load[p]) begin
                        older[p][q] <= 1'b0;
                    end else if (gate_load[q]) begin
                        older[p][q] <= 1'b1;
                    end
                end
            end
        end
    end

    // Tie order moves past the last granted pipe
    always_comb begin
        tie_last = 2'd0;
        for (int i = 0; i < 4; i++) begin
            if (lookup_grant[2'(tie_first + 2'(i))]) begin
                tie_last = 2'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tie_first    <= 2'd0;
            replay_first <= 2'd0;
        end else begin
            if (lookup_grant != 4'd0) begin
                tie_first <= tie_first + tie_last + 2'd1;
            end
            replay_first <= replay_first + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Grant registers
    // -------------------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int p = 0; p < 4; p++) begin
                lookup_select[b][p] = lookup_grant[p] && gate_bank[4*p+b];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            grant_valid[b]           = walk_step || replay_grant[b] || (lookup_select[b] != 4'd0);
            grant_kind[2*b +: 2]     = walk_step ? (walk_write ? KIND_WALK_WRITE : KIND_WALK_READ)
                                                 : (replay_grant[b] ? KIND_REPLAY : KIND_LOOKUP);
            grant_pipe[2*b +: 2]     = replay_grant[b] ? replay_pipe[2*b +: 2] : 2'd0;
            grant_index[4*b +: 4]    = replay_grant[b] ? replay_index[4*b +: 4] : 4'd0;
            grant_request[40*b +: 40] = '0;

            for (int p = 0; p < 4; p++) begin
                if (lookup_select[b][p]) begin
                    grant_pipe[2*b +: 2]      = grant_pipe[2*b +: 2] | 2'(p);
                    grant_request[40*b +: 40] = grant_request[40*b +: 40] | gate_request[40*p +: 40];
                end
            end

            // A walk step names its set through line_y[2:0] and line_x[4:2]
            // and sets line_x[1:0] so that the word maps onto bank b.
            if (walk_step) begin
                grant_request[40*b +: 40] = {12'd0, rel_slot, 2'd0, 8'd0, walk_set[5:3],
                                             6'd0, walk_set[2:0], walk_set[4:3] ^ 2'(b)};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gnt_valid <= 4'd0;
        end else begin
            gnt_valid <= grant_valid;
        end
    end

    always_ff @(posedge clk) begin
        gnt_kind  <= grant_kind;
        gnt_pipe  <= grant_pipe;
        gnt_index <= grant_index;
        gnt_req   <= grant_request;
    end

`ifndef SYNTHESIS
    // Grant rules
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((lookup_grant & pipe_claimed) == 4'd0);
        end
    end
`endif

endmodule
