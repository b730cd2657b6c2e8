// =============================================================================
// mcc_bank_lru.sv    Pseudo-LRU state and victim choice per set
// =============================================================================

module mcc_bank_lru (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [5:0] read_set,
    input  logic [3:0] way_valid,
    input  logic [3:0] way_claimed,
    output logic [1:0] victim,
    input  logic       update_valid,
    input  logic [5:0] update_set,
    input  logic [1:0] update_way
);

    localparam int SETS = 64;

    // Tree bit 0 picks the way pair, bit 1 within ways 0 and 1, bit 2
    // within ways 2 and 3. Each bit points at the less recently used side.
    logic [2:0] tree_q [SETS];
    logic [2:0] tree;
    logic [1:0] tree_way;

    // Victim choice
    assign tree = tree_q[read_set];

    always_comb begin
        if (!tree[0]) begin
            tree_way = {1'b0, tree[1]};
        end else begin
            tree_way = {1'b1, tree[2]};
        end
    end

    // A way that a miss in flight will install into is passed over, so
    // misses to one set in the same few cycles do not evict each other.
    // Only with all four ways claimed can a line be lost.
    logic [3:0] open_ways;
    logic [3:0] open_invalid;

    assign open_ways    = ~way_claimed;
    assign open_invalid = ~way_valid & open_ways;

    always_comb begin
        if (open_invalid[0]) begin
            victim = 2'd0;
        end else if (open_invalid[1]) begin
            victim = 2'd1;
        end else if (open_invalid[2]) begin
            victim = 2'd2;
        end else if (open_invalid[3]) begin
            victim = 2'd3;
        end else if (open_ways[tree_way]) begin
            victim = tree_way;
        end else if (open_ways[0]) begin
            victim = 2'd0;
        end else if (open_ways[1]) begin
            victim = 2'd1;
        end else if (open_ways[2]) begin
            victim = 2'd2;
        end else if (open_ways[3]) begin
            victim = 2'd3;
        end else begin
            victim = tree_way;
        end
    end

    // Update on a hit or an install
    //
    // The tree is reset only to keep the victim known in four-state
    // simulation. The tag clear after reset makes its old value harmless.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < SETS; s++) begin
                tree_q[s] <= 3'b000;
            end
        end else if (update_valid) begin
            tree_q[update_set][0] <= !update_way[1];
            if (update_way[1]) begin
                tree_q[update_set][2] <= !update_way[0];
            end else begin
                tree_q[update_set][1] <= !update_way[0];
            end
        end
    end

endmodule
