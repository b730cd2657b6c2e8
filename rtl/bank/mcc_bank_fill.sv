// =============================================================================
// mcc_bank_fill.sv    Fill buffer and miss port of one bank
// =============================================================================

module mcc_bank_fill (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         allocate_valid,
    input  logic [2:0]   allocate_entry,
    input  logic [27:0]  allocate_line,
    input  logic [1:0]   allocate_victim,
    input  logic [5:0]   claim_set,
    output logic [3:0]   claim_ways,
    input  logic         reserve_valid,
    input  logic [2:0]   reserve_entry,
    input  logic         cancel_valid,
    input  logic [2:0]   cancel_entry,
    input  logic [5:0]   entry_waited,
    output logic [5:0]   entry_filled,
    output logic         free_valid,
    output logic [2:0]   free_entry,

    input  logic [2:0]   status_entry,
    output logic         status_install,
    output logic [1:0]   status_victim,
    input  logic         install_valid,

    input  logic [27:2]  match_line,
    output logic         match_valid,
    output logic [2:0]   match_entry,
    output logic         match_filled,

    input  logic [5:0]   read_select,
    output logic [255:0] read_data,

    input  logic         release_active,
    input  logic [3:0]   release_slot,
    output logic         release_held,

    input  logic         fill_valid,
    input  logic [2:0]   fill_entry,
    input  logic         fill_err,
    input  logic [255:0] fill_data,

    output logic         miss_valid,
    input  logic         miss_ready,
    output logic [2:0]   miss_entry,
    output logic [27:0]  miss_line
);

    localparam int FILL_ENTRIES = 6;

    // Entry state
    logic [FILL_ENTRIES-1:0] busy_q;
    logic [FILL_ENTRIES-1:0] reserved_q;
    logic [FILL_ENTRIES-1:0] filled_q;
    logic [FILL_ENTRIES-1:0] no_install_q;
    logic [FILL_ENTRIES-1:0] error_q;
    logic [FILL_ENTRIES-1:0] installed_q;
    logic [FILL_ENTRIES-1:0] pending_q;
    logic [27:0]             line_q   [FILL_ENTRIES];
    logic [1:0]              victim_q [FILL_ENTRIES];
    logic [255:0]            data_q   [FILL_ENTRIES];

    logic [FILL_ENTRIES-1:0] allocate_hit;
    logic [FILL_ENTRIES-1:0] reserve_hit;
    logic [FILL_ENTRIES-1:0] cancel_hit;
    logic [FILL_ENTRIES-1:0] install_hit;
    logic [FILL_ENTRIES-1:0] fill_hit;
    logic [FILL_ENTRIES-1:0] retire;
    logic [FILL_ENTRIES-1:0] released;
    logic [FILL_ENTRIES-1:0] free;
    logic [FILL_ENTRIES-1:0] line_match;
    logic [FILL_ENTRIES-1:0] send_pick;
    logic [FILL_ENTRIES-1:0] send_taken;
    logic [2:0]              send_entry;
    logic                    send_load;

    // Entry decode
    always_comb begin
        for (int e = 0; e < FILL_ENTRIES; e++) begin
            allocate_hit[e] = allocate_valid && allocate_entry == 3'(e);
            reserve_hit[e]  = reserve_valid && reserve_entry == 3'(e);
            cancel_hit[e]   = cancel_valid && cancel_entry == 3'(e);
            install_hit[e]  = install_valid && status_entry == 3'(e);
            fill_hit[e]     = fill_valid && fill_entry == 3'(e);
            released[e]     = release_active && line_q[e][27:24] == release_slot;
        end
    end

    // An entry retires once its line has arrived and its last waiter has
    // left the miss queue. A lookup that matched it in the cycle before
    // reads the data one cycle after it retires. This is safe because a new
    // line for the entry needs a miss handshake and a memory read before
    // its fill can overwrite the data.
    assign retire = busy_q & filled_q & ~entry_waited;
    assign free   = ~busy_q & ~reserved_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q       <= '0;
            reserved_q   <= '0;
            filled_q     <= '0;
            no_install_q <= '0;
            error_q      <= '0;
            installed_q  <= '0;
        end else begin
            for (int e = 0; e < FILL_ENTRIES; e++) begin
                if (allocate_hit[e]) begin
                    busy_q[e]       <= 1'b1;
                    reserved_q[e]   <= 1'b0;
                    filled_q[e]     <= 1'b0;
                    no_install_q[e] <= 1'b0;
                    error_q[e]      <= 1'b0;
                    installed_q[e]  <= 1'b0;
                end else begin
                    if (reserve_hit[e]) begin
                        reserved_q[e] <= 1'b1;
                    end else if (cancel_hit[e]) begin
                        reserved_q[e] <= 1'b0;
                    end
                    if (retire[e]) begin
                        busy_q[e] <= 1'b0;
                    end
                    if (fill_hit[e]) begin
                        filled_q[e] <= 1'b1;
                    end
                    if (fill_hit[e] && fill_err) begin
                        error_q[e] <= 1'b1;
                    end
                    if ((fill_hit[e] && fill_err) || (busy_q[e] && released[e])) begin
                        no_install_q[e] <= 1'b1;
                    end
                    if (install_hit[e]) begin
                        installed_q[e] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < FILL_ENTRIES; e++) begin
            if (allocate_hit[e]) begin
                line_q[e]   <= allocate_line;
                victim_q[e] <= allocate_victim;
            end
            if (fill_hit[e]) begin
                data_q[e] <= fill_data;
            end
        end
    end

    assign entry_filled = filled_q;

    // Lowest free entry
    always_comb begin
        free_valid = 1'b0;
        free_entry = 3'd0;
        for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
            if (free[e]) begin
                free_valid = 1'b1;
                free_entry = 3'(e);
            end
        end
    end

    // Install status of a replayed entry
    assign status_install = !no_install_q[status_entry] && !installed_q[status_entry];
    assign status_victim  = victim_q[status_entry];

    // Line match
    //
    // line_x[1:0] follows from line_y[1:0] inside one bank, so it is left
    // out of the compare. An entry whose read returned an error serves only
    // its own waiters: a later lookup misses and reads the line again. At
    // most one busy entry without an error holds a given line.
    always_comb begin
        match_valid  = 1'b0;
        match_entry  = 3'd0;
        match_filled = 1'b0;
        for (int e = 0; e < FILL_ENTRIES; e++) begin
            line_match[e] = busy_q[e] && !error_q[e] && line_q[e][27:2] == match_line[27:2];
            if (line_match[e]) begin
                match_valid  = 1'b1;
                match_entry  = match_entry | 3'(e);
                match_filled = filled_q[e];
            end
        end
    end

    // Data read
    always_comb begin
        read_data = '0;
        for (int e = 0; e < FILL_ENTRIES; e++) begin
            read_data = read_data | (data_q[e] & {256{read_select[e]}});
        end
    end

    assign release_held = |(busy_q & released);

    // Ways claimed by entries that have yet to install
    always_comb begin
        claim_ways = 4'b0000;
        for (int e = 0; e < FILL_ENTRIES; e++) begin
            if (busy_q[e] && !installed_q[e] && !no_install_q[e]
                && {line_q[e][13:11], line_q[e][4:2]} == claim_set) begin
                claim_ways[victim_q[e]] = 1'b1;
            end
        end
    end

    // Miss port
    always_comb begin
        send_pick = '0;
        send_entry = 3'd0;
        for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
            if (pending_q[e]) begin
                send_pick  = '0;
                send_pick[e] = 1'b1;
                send_entry = 3'(e);
            end
        end
    end

    assign send_load  = !miss_valid || miss_ready;
    assign send_taken = send_load ? send_pick : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_q  <= '0;
            miss_valid <= 1'b0;
            miss_entry <= 3'd0;
        end else begin
            pending_q <= (pending_q & ~send_taken) | allocate_hit;
            if (send_load) begin
                miss_valid <= |pending_q;
                miss_entry <= send_entry;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_load && |pending_q) begin
            miss_line <= line_q[send_entry];
        end
    end

endmodule
