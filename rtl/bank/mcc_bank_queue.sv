// =============================================================================
// mcc_bank_queue.sv    Miss queue, replay pulses and ready of one bank
// =============================================================================

module mcc_bank_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,

    input  logic [3:0]  read_index,
    output logic        read_reserved,
    output logic [2:0]  read_entry,
    output logic [39:0] read_request,

    input  logic        allocate_valid,
    input  logic        allocate_placed,
    input  logic [2:0]  allocate_entry,
    input  logic [1:0]  allocate_pipe,
    input  logic [39:0] allocate_request,

    input  logic        outcome_valid,
    input  logic [3:0]  outcome_index,
    input  logic        outcome_retire,
    input  logic [2:0]  outcome_entry,

    input  logic [5:0]  entry_filled,
    output logic [5:0]  entry_waited,
    input  logic        free_valid,
    input  logic [2:0]  free_entry,
    output logic        reserve_valid,
    output logic [2:0]  reserve_entry,
    output logic        unplaced_valid,

    output logic        rpl_valid,
    output logic [1:0]  rpl_pipe,
    output logic [3:0]  rpl_index,
    output logic        ready,

    input  logic        release_active,
    input  logic [3:0]  release_slot,
    output logic        release_held
);

    localparam int MISS_QUEUE_DEPTH = 16;
    localparam int FILL_ENTRIES     = 6;

    // Ready needs five free slots, because five lookups can still allocate
    // after the free count is taken. They stand in the edge 5 and edge 4
    // registers and in the arbiter grant register, or are granted in the
    // cycle in which ready is loaded and in the cycle after it.
    localparam int READY_FREE = 5;

    // A slot either waits for the fill of its entry (placed), waits for an
    // entry (unplaced), or holds an entry reserved for its replay.
    typedef enum logic [1:0] {
        SLOT_PLACED   = 2'd0,
        SLOT_UNPLACED = 2'd1,
        SLOT_RESERVED = 2'd2
    } slot_kind_t;

    logic [MISS_QUEUE_DEPTH-1:0] valid_q;
    logic [MISS_QUEUE_DEPTH-1:0] pulsed_q;
    slot_kind_t                  kind_q    [MISS_QUEUE_DEPTH];
    logic [2:0]                  entry_q   [MISS_QUEUE_DEPTH];
    logic [1:0]                  pipe_q    [MISS_QUEUE_DEPTH];
    logic [39:0]                 request_q [MISS_QUEUE_DEPTH];

    // before_q[i][j] for i < j is set when slot i was written before slot j.
    logic [MISS_QUEUE_DEPTH-1:0] before_q [MISS_QUEUE_DEPTH];
    logic [MISS_QUEUE_DEPTH-1:0] older    [MISS_QUEUE_DEPTH];

    logic [MISS_QUEUE_DEPTH-1:0] allocate_hit;
    logic [MISS_QUEUE_DEPTH-1:0] outcome_hit;
    logic [MISS_QUEUE_DEPTH-1:0] reserve_hit;
    logic [MISS_QUEUE_DEPTH-1:0] pulse_hit;
    logic [MISS_QUEUE_DEPTH-1:0] eligible;
    logic [MISS_QUEUE_DEPTH-1:0] unplaced;
    logic [MISS_QUEUE_DEPTH-1:0] pulse_pick;
    logic [MISS_QUEUE_DEPTH-1:0] reserve_pick;
    logic [MISS_QUEUE_DEPTH-1:0] held;
    logic [3:0]                  allocate_slot;
    logic [3:0]                  pulse_index;
    logic [1:0]                  pulse_pipe;
    logic [4:0]                  free_count;

    // Read port for replay grants
    assign read_reserved = kind_q[read_index] == SLOT_RESERVED;
    assign read_entry    = entry_q[read_index];
    assign read_request  = request_q[read_index];

    // Lowest free slot
    always_comb begin
        allocate_slot = 4'd0;
        for (int i = MISS_QUEUE_DEPTH - 1; i >= 0; i--) begin
            if (!valid_q[i]) begin
                allocate_slot = 4'(i);
            end
        end
    end

    // Slot classes
    always_comb begin
        entry_waited = '0;
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            eligible[i] = valid_q[i] && !pulsed_q[i]
                       && (kind_q[i] == SLOT_RESERVED
                           || (kind_q[i] == SLOT_PLACED && entry_filled[entry_q[i]]));
            unplaced[i] = valid_q[i] && kind_q[i] == SLOT_UNPLACED;
            held[i]     = valid_q[i] && request_q[i][27:24] == release_slot;
            for (int e = 0; e < FILL_ENTRIES; e++) begin
                if (valid_q[i] && kind_q[i] == SLOT_PLACED && entry_q[i] == 3'(e)) begin
                    entry_waited[e] = 1'b1;
                end
            end
        end
    end

    assign unplaced_valid = |unplaced;
    assign release_held   = release_active && |held;

    // Age order
    always_comb begin
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            for (int j = 0; j < MISS_QUEUE_DEPTH; j++) begin
                if (i < j) begin
                    older[i][j] = before_q[i][j];
                end else if (i > j) begin
                    older[i][j] = !before_q[j][i];
                end else begin
                    older[i][j] = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            for (int j = 0; j < MISS_QUEUE_DEPTH; j++) begin
                if (i < j && allocate_hit[j]) begin
                    before_q[i][j] <= 1'b1;
                end else if (i < j && allocate_hit[i]) begin
                    before_q[i][j] <= 1'b0;
                end
            end
        end
    end

    // Oldest eligible replay and oldest unplaced waiter
    always_comb begin
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            pulse_pick[i]   = eligible[i];
            reserve_pick[i] = unplaced[i];
            for (int j = 0; j < MISS_QUEUE_DEPTH; j++) begin
                if (eligible[j] && older[j][i]) begin
                    pulse_pick[i] = 1'b0;
                end
                if (unplaced[j] && older[j][i]) begin
                    reserve_pick[i] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        pulse_index = 4'd0;
        pulse_pipe  = 2'd0;
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            if (pulse_pick[i]) begin
                pulse_index = pulse_index | 4'(i);
                pulse_pipe  = pulse_pipe | pipe_q[i];
            end
        end
    end

    // Entry reservation
    assign reserve_valid = unplaced_valid && free_valid;
    assign reserve_entry = free_entry;

    // Slot updates
    always_comb begin
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            allocate_hit[i] = allocate_valid && allocate_slot == 4'(i);
            outcome_hit[i]  = outcome_valid && outcome_index == 4'(i);
            reserve_hit[i]  = reserve_valid && reserve_pick[i];
            pulse_hit[i]    = pulse_pick[i];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= (valid_q & ~(outcome_retire ? outcome_hit : '0)) | allocate_hit;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            if (allocate_hit[i]) begin
                if (allocate_placed) begin
                    kind_q[i] <= SLOT_PLACED;
                end else begin
                    kind_q[i] <= SLOT_UNPLACED;
                end
                entry_q[i]   <= allocate_entry;
                pulsed_q[i]  <= 1'b0;
                pipe_q[i]    <= allocate_pipe;
                request_q[i] <= allocate_request;
            end else if (outcome_hit[i]) begin
                kind_q[i]   <= SLOT_PLACED;
                entry_q[i]  <= outcome_entry;
                pulsed_q[i] <= 1'b0;
            end else if (reserve_hit[i]) begin
                kind_q[i]  <= SLOT_RESERVED;
                entry_q[i] <= reserve_entry;
            end else if (pulse_hit[i]) begin
                pulsed_q[i] <= 1'b1;
            end
        end
    end

    // Replay pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpl_valid <= 1'b0;
            rpl_pipe  <= 2'd0;
            rpl_index <= 4'd0;
        end else begin
            rpl_valid <= |eligible;
            rpl_pipe  <= pulse_pipe;
            rpl_index <= pulse_index;
        end
    end

    // Ready
    always_comb begin
        free_count = 5'd0;
        for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
            free_count = free_count + 5'(!valid_q[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= init_done && free_count >= 5'(READY_FREE);
        end
    end

endmodule
