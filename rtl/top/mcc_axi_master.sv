// =============================================================================
// mcc_axi_master.sv    AXI4 read master serving the banks' misses
// =============================================================================

module mcc_axi_master (
    input  logic                 clk,
    input  logic                 rst_n,

    // Bank miss ports
    input  logic [3:0]           miss_valid,
    output logic [3:0]           miss_ready,
    input  logic [3:0][2:0]      miss_entry,
    input  logic [3:0][27:0]     miss_line,

    // Fill bus
    output logic [3:0]           fill_valid,
    output logic [2:0]           fill_entry,
    output logic                 fill_err,
    output logic [255:0]         fill_data,

    // Address configuration, in units of 32 bytes
    input  logic [15:0][34:0]    slot_base,
    input  logic [3:1][26:0]     plane_offset,
    input  logic [18:0]          pitch,

    // Error report
    output logic                 error_valid,
    output logic [27:0]          error_line,

    // AXI read channels
    output logic                 arvalid,
    input  logic                 arready,
    output logic [39:0]          araddr,
    output logic [4:0]           arid,
    input  logic                 rvalid,
    output logic                 rready,
    input  logic [255:0]         rdata,
    input  logic [4:0]           rid,
    input  logic [1:0]           rresp,
    input  logic                 rlast
);

    localparam int FILL_ENTRIES = 6;

    // =========================================================================
    // Miss stations
    // =========================================================================

    logic [3:0]  station_valid_q;
    logic [2:0]  station_entry_q [4];
    logic [27:0] station_line_q  [4];
    logic [3:0]  station_load;
    logic [3:0]  station_take;

    assign miss_ready   = ~station_valid_q;
    assign station_load = miss_valid & ~station_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            station_valid_q <= '0;
        end else begin
            station_valid_q <= (station_valid_q & ~station_take) | station_load;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (station_load[b]) begin
                station_entry_q[b] <= miss_entry[b];
                station_line_q[b]  <= miss_line[b];
            end
        end
    end

    // =========================================================================
    // Outstanding lines
    // =========================================================================

    logic [27:0] line_table_q [4][FILL_ENTRIES];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            for (int e = 0; e < FILL_ENTRIES; e++) begin
                if (station_load[b] && miss_entry[b] == 3'(e)) begin
                    line_table_q[b][e] <= miss_line[b];
                end
            end
        end
    end

    // =========================================================================
    // Round-robin over the stations
    // =========================================================================

    logic       advance;
    logic       ar_valid_q;
    logic       skid_valid_q;
    logic [1:0] last_bank_q;
    logic [1:0] grant_bank;
    logic       grant_valid;

    assign advance = !skid_valid_q;

    always_comb begin
        grant_valid = 1'b0;
        grant_bank  = last_bank_q;
        for (int i = 4; i >= 1; i--) begin
            if (station_valid_q[2'(last_bank_q + 2'(i))]) begin
                grant_valid = 1'b1;
                grant_bank  = 2'(last_bank_q + 2'(i));
            end
        end
    end

    always_comb begin
        station_take = '0;
        if (advance && grant_valid) begin
            station_take[grant_bank] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_bank_q <= '0;
        end else if (advance && grant_valid) begin
            last_bank_q <= grant_bank;
        end
    end

    // =========================================================================
    // Address pipeline
    // =========================================================================

    // The sum is formed in units of 32 bytes. Every stage is kept to muxes,
    // a carry-save tree or an 18-bit add, so that no stage depends on the
    // synthesis tool building a fast 35-bit adder.

    // Stage 1: selected miss
    logic [27:0] selected_line;
    logic        select_valid_q;
    logic [4:0]  select_id_q;
    logic [27:0] select_line_q;

    assign selected_line = station_line_q[grant_bank];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid_q <= 1'b0;
        end else if (advance) begin
            select_valid_q <= grant_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            select_id_q   <= {grant_bank, station_entry_q[grant_bank]};
            select_line_q <= selected_line;
        end
    end

    // Stage 2: slot base and plane offset looked up
    logic [3:0]  select_slot;
    logic [1:0]  select_plane;
    logic        lookup_valid_q;
    logic [4:0]  lookup_id_q;
    logic [34:0] lookup_base_q;
    logic [26:0] lookup_offset_q;
    logic [10:0] lookup_line_y_q;
    logic [10:0] lookup_line_x_q;

    assign select_slot  = select_line_q[27:24];
    assign select_plane = select_line_q[23:22];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid_q <= 1'b0;
        end else if (advance) begin
            lookup_valid_q <= select_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            lookup_id_q     <= select_id_q;
            lookup_base_q   <= slot_base[select_slot];
            lookup_offset_q <= select_plane == 2'd0 ? 27'd0 : plane_offset[select_plane];
            lookup_line_y_q <= select_line_q[21:11];
            lookup_line_x_q <= select_line_q[10:0];
        end
    end

    // Stage 3: carry-save tree, 14 operands to 2
    logic [34:0] operand [14];
    logic [34:0] level1  [10];
    logic [34:0] level2  [7];
    logic [34:0] level3  [5];
    logic [34:0] level4  [4];
    logic [34:0] level5  [3];
    logic        tree_valid_q;
    logic [4:0]  tree_id_q;
    logic [34:0] tree_sum_q;
    logic [34:0] tree_carry_q;

    function automatic logic [34:0] sum3(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [34:0] carry3(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    always_comb begin
        // Operands
        operand[0] = lookup_base_q;
        operand[1] = 35'(lookup_offset_q);
        operand[2] = 35'(lookup_line_x_q);
        for (int i = 0; i < 11; i++) begin
            operand[3 + i] = lookup_line_y_q[i] ? 35'(pitch) << i : 35'd0;
        end

        // 14 to 10
        for (int g = 0; g < 4; g++) begin
            level1[2 * g]     = sum3(operand[3 * g], operand[3 * g + 1], operand[3 * g + 2]);
            level1[2 * g + 1] = carry3(operand[3 * g], operand[3 * g + 1], operand[3 * g + 2]);
        end
        level1[8] = operand[12];
        level1[9] = operand[13];

        // 10 to 7
        for (int g = 0; g < 3; g++) begin
            level2[2 * g]     = sum3(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
            level2[2 * g + 1] = carry3(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        level2[6] = level1[9];

        // 7 to 5
        for (int g = 0; g < 2; g++) begin
            level3[2 * g]     = sum3(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
            level3[2 * g + 1] = carry3(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        end
        level3[4] = level2[6];

        // 5 to 4
        level4[0] = sum3(level3[0], level3[1], level3[2]);
        level4[1] = carry3(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        level4[3] = level3[4];

        // 4 to 3
        level5[0] = sum3(level4[0], level4[1], level4[2]);
        level5[1] = carry3(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tree_valid_q <= 1'b0;
        end else if (advance) begin
            tree_valid_q <= lookup_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            tree_id_q    <= lookup_id_q;
            tree_sum_q   <= sum3(level5[0], level5[1], level5[2]);
            tree_carry_q <= carry3(level5[0], level5[1], level5[2]);
        end
    end

    // Stage 4: low half added, carry kept
    logic        low_valid_q;
    logic [4:0]  low_id_q;
    logic [17:0] low_address_q;
    logic        low_carry_q;
    logic [16:0] high_sum_q;
    logic [16:0] high_carry_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_valid_q <= 1'b0;
        end else if (advance) begin
            low_valid_q <= tree_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            low_id_q                     <= tree_id_q;
            {low_carry_q, low_address_q} <= 19'(tree_sum_q[17:0]) + 19'(tree_carry_q[17:0]);
            high_sum_q                   <= tree_sum_q[34:18];
            high_carry_q                 <= tree_carry_q[34:18];
        end
    end

    // Stage 5: AR register and its skid register. Only these two see arready,
    // which arrives late from the far memory fabric, and the stages above
    // stall on the registered skid_valid_q.
    logic [4:0]  skid_id_q;
    logic [34:0] skid_address_q;
    logic [34:0] incoming_address;
    logic        incoming_valid;
    logic        ar_free;
    logic [34:0] ar_address_q;
    logic [4:0]  ar_id_q;

    assign incoming_address = {high_sum_q + high_carry_q + 17'(low_carry_q), low_address_q};
    assign incoming_valid   = advance && low_valid_q;
    assign ar_free          = !ar_valid_q || arready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_valid_q   <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (ar_free) begin
            ar_valid_q   <= skid_valid_q || incoming_valid;
            skid_valid_q <= 1'b0;
        end else if (incoming_valid) begin
            skid_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (ar_free && skid_valid_q) begin
            ar_id_q      <= skid_id_q;
            ar_address_q <= skid_address_q;
        end else if (ar_free) begin
            ar_id_q      <= low_id_q;
            ar_address_q <= incoming_address;
        end
    end

    always_ff @(posedge clk) begin
        if (!ar_free && incoming_valid) begin
            skid_id_q      <= low_id_q;
            skid_address_q <= incoming_address;
        end
    end

    assign arvalid = ar_valid_q;
    assign araddr  = {ar_address_q, 5'b0};
    assign arid    = ar_id_q;

    // =========================================================================
    // Read data
    // =========================================================================

    logic       rready_q;
    logic       accept;
    logic [1:0] fill_bank_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rready_q <= 1'b0;
        end else begin
            rready_q <= 1'b1;
        end
    end

    assign rready = rready_q;
    assign accept = rvalid && rready_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                fill_valid[b] <= accept && rid[4:3] == 2'(b);
            end
        end
    end

    always_ff @(posedge clk) begin
        fill_bank_q <= rid[4:3];
        fill_entry  <= rid[2:0];
        // Every read is one beat with rlast high; a beat without it is
        // taken as an error response, whatever its rresp (release 3.1)
        fill_err    <= rresp != 2'b00 || !rlast;
        fill_data   <= rdata;
    end

    // =========================================================================
    // Error report
    // =========================================================================

    assign error_valid = (fill_valid != '0) && fill_err;

    always_comb begin
        error_line = '0;
        if (fill_entry < 3'(FILL_ENTRIES)) begin
            error_line = line_table_q[fill_bank_q][fill_entry];
        end
    end

endmodule
