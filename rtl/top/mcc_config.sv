// =============================================================================
// mcc_config.sv    Core-domain configuration registers behind the APB bridge
// =============================================================================

module mcc_config (
    input  logic                 clk,
    input  logic                 rst_n,

    // Bridge from the APB slave
    input  logic                 bridge_req,
    input  logic                 bridge_write,
    input  logic [9:0]           bridge_address,
    input  logic [31:0]          bridge_wdata,
    output logic                 bridge_ack,
    output logic                 bridge_error,
    output logic [31:0]          bridge_rdata,

    // Arbiter controls
    output logic [3:0]           cfg_margin,
    output logic                 cfg_chroma_vsub,
    output logic                 rel_start,
    output logic [3:0]           rel_start_slot,
    input  logic                 rel_done,

    // AXI master
    output logic [15:0][34:0]    slot_base,
    output logic [3:1][26:0]     plane_offset,
    output logic [18:0]          pitch,
    input  logic                 error_valid,
    input  logic [27:0]          error_line_in
);

    // Word addresses
    localparam logic [9:0] ADDRESS_STATUS      = 10'h001;
    localparam logic [9:0] ADDRESS_CONTROL     = 10'h002;
    localparam logic [9:0] ADDRESS_PITCH       = 10'h003;
    localparam logic [9:0] ADDRESS_PLANE1      = 10'h004;
    localparam logic [9:0] ADDRESS_PLANE2      = 10'h005;
    localparam logic [9:0] ADDRESS_PLANE3      = 10'h006;
    localparam logic [9:0] ADDRESS_RELEASE     = 10'h007;
    localparam logic [9:0] ADDRESS_ERROR_LINE  = 10'h008;
    localparam logic [9:0] ADDRESS_ERROR_CLEAR = 10'h009;

    // =========================================================================
    // Bridge handshake
    // =========================================================================

    logic req_sync;
    logic req_previous_q;
    logic req_taken_q;
    logic request_start;
    logic stale_start;

    mcc_sync u_req_sync (
        .clk (clk),
        .d   (bridge_req),
        .q   (req_sync)
    );

    // The core answers every request, during its reset too, and the APB
    // side ends a launched access only on that answer, so both sides agree
    // on its outcome at any clock ratio. A request seen during a core reset
    // is acknowledged at once with an error and has no effect. The previous
    // value resets to 1, so a request that is high when the reset ends, or
    // rises at its first edge, is not taken as new: it keeps the answer it
    // had in the reset or is answered with an error, with no effect.
    assign request_start = req_sync && !req_previous_q;
    assign stale_start   = req_sync && req_previous_q && !req_taken_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_previous_q <= 1'b1;
            req_taken_q    <= req_sync;
        end else begin
            req_previous_q <= req_sync;
            req_taken_q    <= req_sync && (req_taken_q || request_start || stale_start);
        end
    end

    // Command capture
    logic        command_valid_q;
    logic        command_write_q;
    logic [9:0]  command_address_q;
    logic [31:0] command_wdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_valid_q <= 1'b0;
        end else begin
            command_valid_q <= request_start;
        end
    end

    always_ff @(posedge clk) begin
        if (request_start) begin
            command_write_q   <= bridge_write;
            command_address_q <= bridge_address;
            command_wdata_q   <= bridge_wdata;
        end
    end

    // =========================================================================
    // Decode
    // =========================================================================

    logic        write_valid;
    logic        slot_access;
    logic [3:0]  slot_index;
    logic        release_rejected;
    logic        release_busy_q;
    logic        fill_error_q;

    assign write_valid      = command_valid_q && command_write_q;
    assign slot_access      = command_address_q[9:5] == 5'b00010;
    assign slot_index       = command_address_q[4:1];
    assign release_rejected = command_address_q == ADDRESS_RELEASE && release_busy_q;

    // =========================================================================
    // Registers
    // =========================================================================

    logic [26:0] slot_base_low_q  [16];
    logic [7:0]  slot_base_high_q [16];

    // CONTROL resets to MARGIN 2 and CHROMA_VSUB 1, so that a fetch issued
    // before firmware writes CONTROL still waits for its interpolation
    // margin (Interface specification, section 3)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_margin      <= 4'd2;
            cfg_chroma_vsub <= 1'b1;
            pitch           <= '0;
            plane_offset    <= '0;
        end else if (write_valid) begin
            if (command_address_q == ADDRESS_CONTROL) begin
                cfg_margin      <= command_wdata_q[3:0];
                cfg_chroma_vsub <= command_wdata_q[8];
            end
            if (command_address_q == ADDRESS_PITCH) begin
                pitch <= command_wdata_q[23:5];
            end
            if (command_address_q == ADDRESS_PLANE1) begin
                plane_offset[1] <= command_wdata_q[31:5];
            end
            if (command_address_q == ADDRESS_PLANE2) begin
                plane_offset[2] <= command_wdata_q[31:5];
            end
            if (command_address_q == ADDRESS_PLANE3) begin
                plane_offset[3] <= command_wdata_q[31:5];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 16; s++) begin
            if (!rst_n) begin
                slot_base_low_q[s]  <= '0;
                slot_base_high_q[s] <= '0;
            end else if (write_valid && slot_access && slot_index == 4'(s)) begin
                if (!command_address_q[0]) begin
                    slot_base_low_q[s] <= command_wdata_q[31:5];
                end else begin
                    slot_base_high_q[s] <= command_wdata_q[7:0];
                end
            end
        end
    end

    for (genvar s = 0; s < 16; s++) begin : gen_slot_base
        assign slot_base[s] = {slot_base_high_q[s], slot_base_low_q[s]};
    end

    // Release
    logic release_accept;

    assign release_accept = write_valid && command_address_q == ADDRESS_RELEASE && !release_busy_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_busy_q <= 1'b0;
            rel_start      <= 1'b0;
        end else begin
            rel_start <= release_accept;
            if (release_accept) begin
                release_busy_q <= 1'b1;
            end else if (rel_done) begin
                release_busy_q <= 1'b0;
            end
        end
    end

    // The command register holds the slot until the next bridge request,
    // long after the arbiter has taken it.
    assign rel_start_slot = command_wdata_q[3:0];

    // Fill error, where a new error wins over a clear in the same cycle
    logic        error_clear;
    logic [27:0] error_line_q;

    assign error_clear = write_valid && command_address_q == ADDRESS_ERROR_CLEAR && command_wdata_q[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_error_q <= 1'b0;
            error_line_q <= '0;
        end else if (error_valid && (!fill_error_q || error_clear)) begin
            fill_error_q <= 1'b1;
            error_line_q <= error_line_in;
        end else if (error_clear) begin
            fill_error_q <= 1'b0;
            error_line_q <= '0;
        end
    end

    // =========================================================================
    // Read data and acknowledge
    // =========================================================================

    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (command_address_q)
            ADDRESS_STATUS:     read_value = {30'b0, fill_error_q, release_busy_q};
            ADDRESS_CONTROL:    read_value = {23'b0, cfg_chroma_vsub, 4'b0, cfg_margin};
            ADDRESS_PITCH:      read_value = {8'b0, pitch, 5'b0};
            ADDRESS_PLANE1:     read_value = {plane_offset[1], 5'b0};
            ADDRESS_PLANE2:     read_value = {plane_offset[2], 5'b0};
            ADDRESS_PLANE3:     read_value = {plane_offset[3], 5'b0};
            ADDRESS_ERROR_LINE: read_value = {4'b0, error_line_q};
            default: begin
                if (slot_access && !command_address_q[0]) begin
                    read_value = {slot_base_low_q[slot_index], 5'b0};
                end
                if (slot_access && command_address_q[0]) begin
                    read_value = {24'b0, slot_base_high_q[slot_index]};
                end
            end
        endcase
    end

    // The acknowledge follows the request during a core reset. The error
    // changes only while the acknowledge is low, so the APB side reads it
    // stable: an access acknowledged before the reset keeps its outcome.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bridge_ack <= req_sync;
        end else begin
            bridge_ack <= req_sync && (bridge_ack || command_valid_q || stale_start);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            if (!bridge_ack) begin
                bridge_error <= 1'b1;
            end
        end else if (stale_start) begin
            bridge_error <= 1'b1;
        end else if (command_valid_q) begin
            bridge_error <= command_write_q && release_rejected;
        end
    end

    always_ff @(posedge clk) begin
        if (command_valid_q) begin
            bridge_rdata <= read_value;
        end
    end

endmodule
