// =============================================================================
// mcc_arb_release.sv    Slot release sequencer and invalidation walk
// =============================================================================

module mcc_arb_release (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       rel_start,
    input  logic [3:0] rel_start_slot,
    input  logic       init_done,
    input  logic [3:0] bank_rel_busy,
    output logic       release_accept,
    output logic       rel_active,
    output logic [3:0] rel_slot,
    output logic       rel_done,
    output logic       walk_active,
    output logic       walk_read,
    output logic       walk_write,
    output logic [5:0] walk_set
);

    // The walk begins after eight cycles of rel_active. The registered walk
    // outputs lead the grant registers by one edge, so the wait state ends
    // when its count reaches WAIT_LAST.
    localparam logic [7:0] WAIT_LAST   = 8'd6;
    localparam logic [7:0] WALK_LAST   = 8'd129;
    localparam logic [7:0] READ_LAST   = 8'd126;
    localparam logic [7:0] WRITE_FIRST = 8'd3;

    // The banks register rel_busy, and an entry that a replay grant removes
    // and takes again lags the grant by a few cycles, so rel_busy must stay
    // low for SETTLE_LAST + 1 cycles before the release ends.
    localparam logic [7:0] SETTLE_LAST = 8'd3;

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        WALK,
        DRAIN
    } state_t;

    state_t     state;
    logic [7:0] count;
    logic [7:0] next_step;

    assign release_accept = rel_start && !rel_active;
    assign next_step      = count + 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            count       <= 8'd0;
            rel_active  <= 1'b0;
            rel_slot    <= 4'd0;
            rel_done    <= 1'b0;
            walk_active <= 1'b0;
            walk_read   <= 1'b0;
            walk_write  <= 1'b0;
            walk_set    <= 6'd0;
        end else begin
            rel_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (release_accept) begin
                        state      <= WAIT;
                        count      <= 8'd0;
                        rel_active <= 1'b1;
                        rel_slot   <= rel_start_slot;
                    end
                end

                // Hold the walk until the banks have cleared their tags
                WAIT: begin
                    if (count != WAIT_LAST) begin
                        count <= next_step;
                    end else if (init_done) begin
                        state       <= WALK;
                        count       <= 8'd0;
                        walk_active <= 1'b1;
                        walk_read   <= 1'b1;
                        walk_set    <= 6'd0;
                    end
                end

                // Read of set k in walk cycle 2k, write of set k in cycle 2k+3
                // Cycles 1 and 128 carry no step but stay reserved.
                WALK: begin
                    if (count == WALK_LAST) begin
                        state       <= DRAIN;
                        count       <= 8'd0;
                        walk_active <= 1'b0;
                        walk_read   <= 1'b0;
                        walk_write  <= 1'b0;
                    end else begin
                        count      <= next_step;
                        walk_read  <= !next_step[0] && (next_step <= READ_LAST);
                        walk_write <= next_step[0] && (next_step >= WRITE_FIRST);
                        walk_set   <= next_step[6:1] - {5'd0, next_step[0]};
                    end
                end

                DRAIN: begin
                    if (bank_rel_busy != 4'd0) begin
                        count <= 8'd0;
                    end else if (count == SETTLE_LAST) begin
                        state      <= IDLE;
                        rel_active <= 1'b0;
                        rel_done   <= 1'b1;
                    end else begin
                        count <= next_step;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
