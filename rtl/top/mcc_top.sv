// =============================================================================
// mcc_top.sv    Top level of the reference cache
// =============================================================================

module mcc_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out,

    // Pipe ports
    input  logic         pipe0_req_valid,
    output logic         pipe0_req_ready,
    input  logic [39:0]  pipe0_req_data,
    output logic         pipe0_rsp_valid,
    output logic [255:0] pipe0_rsp_data,
    output logic [11:0]  pipe0_rsp_tag,

    input  logic         pipe1_req_valid,
    output logic         pipe1_req_ready,
    input  logic [39:0]  pipe1_req_data,
    output logic         pipe1_rsp_valid,
    output logic [255:0] pipe1_rsp_data,
    output logic [11:0]  pipe1_rsp_tag,

    input  logic         pipe2_req_valid,
    output logic         pipe2_req_ready,
    input  logic [39:0]  pipe2_req_data,
    output logic         pipe2_rsp_valid,
    output logic [255:0] pipe2_rsp_data,
    output logic [11:0]  pipe2_rsp_tag,

    input  logic         pipe3_req_valid,
    output logic         pipe3_req_ready,
    input  logic [39:0]  pipe3_req_data,
    output logic         pipe3_rsp_valid,
    output logic [255:0] pipe3_rsp_data,
    output logic [11:0]  pipe3_rsp_tag,

    // Progress ports
    input  logic         prog0_valid,
    output logic         prog0_ready,
    input  logic [15:0]  prog0_data,

    input  logic         prog1_valid,
    output logic         prog1_ready,
    input  logic [15:0]  prog1_data,

    input  logic         prog2_valid,
    output logic         prog2_ready,
    input  logic [15:0]  prog2_data,

    input  logic         prog3_valid,
    output logic         prog3_ready,
    input  logic [15:0]  prog3_data,

    // AXI4 read master
    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [39:0]  axi_araddr,
    output logic [4:0]   axi_arid,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [255:0] axi_rdata,
    input  logic [4:0]   axi_rid,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,

    // APB4 slave
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    // =========================================================================
    // Resets
    // =========================================================================

    logic core_reset_async_n;
    logic core_reset_n;
    logic apb_reset_async_n;
    logic apb_reset_n;

    mcc_reset_sync u_core_reset (
        .clk         (clk),
        .rst_pin_n   (rst_n),
        .scan_mode   (scan_mode),
        .rst_async_n (core_reset_async_n),
        .rst_sync_n  (core_reset_n)
    );

    mcc_reset_sync u_apb_reset (
        .clk         (pclk),
        .rst_pin_n   (presetn),
        .scan_mode   (scan_mode),
        .rst_async_n (apb_reset_async_n),
        .rst_sync_n  (apb_reset_n)
    );

    // Partition reset, also the core reset status seen by the APB slave
    logic partition_reset_n_q;

    always_ff @(posedge clk) begin
        partition_reset_n_q <= core_reset_n;
    end

    // =========================================================================
    // Partition interconnect
    // =========================================================================

    // Request and progress
    logic [3:0]        port_valid;
    logic [3:0][39:0]  port_data;
    logic [3:0]        credit;
    logic              init_done;
    logic [3:0]        prog_transport_valid_q;
    logic [3:0][15:0]  prog_transport_data_q;

    // Grants and replays
    logic [3:0]        gnt_valid;
    logic [3:0][1:0]   gnt_kind;
    logic [3:0][1:0]   gnt_pipe;
    logic [3:0][3:0]   gnt_index;
    logic [3:0][39:0]  gnt_req;
    logic              rel_active;
    logic [3:0]        rel_slot;
    logic [3:0]        rpl_valid;
    logic [3:0][1:0]   rpl_pipe;
    logic [3:0][3:0]   rpl_index;
    logic [3:0]        bank_ready;
    logic [3:0]        bank_init_done;
    logic [3:0]        bank_rel_busy;

    // Configuration
    logic [3:0]        cfg_margin;
    logic              cfg_chroma_vsub;
    logic              rel_start;
    logic [3:0]        rel_start_slot;
    logic              rel_done;

    // Misses and fills
    logic [3:0]        miss_valid;
    logic [3:0]        miss_ready;
    logic [3:0][2:0]   miss_entry;
    logic [3:0][27:0]  miss_line;
    logic [3:0]        fill_valid;
    logic [2:0]        fill_entry;
    logic              fill_err;
    logic [255:0]      fill_data;

    // Return lanes, indexed by the bank boundary from west (0) to east (4)
    logic [268:0]      lane_w0 [5];
    logic [268:0]      lane_w1 [5];
    logic [268:0]      lane_e2 [5];
    logic [268:0]      lane_e3 [5];

    assign lane_w0[4] = '0;
    assign lane_w1[4] = '0;
    assign lane_e2[0] = '0;
    assign lane_e3[0] = '0;

    // =========================================================================
    // Port stations
    // =========================================================================

    logic [3:0]        req_valid;
    logic [3:0][39:0]  req_data;
    logic [3:0]        req_ready_q;

    assign req_valid = {pipe3_req_valid, pipe2_req_valid, pipe1_req_valid, pipe0_req_valid};
    assign req_data  = {pipe3_req_data, pipe2_req_data, pipe1_req_data, pipe0_req_data};

    for (genvar p = 0; p < 4; p++) begin : gen_port
        mcc_port_station u_port_station (
            .clk           (clk),
            .rst_n         (core_reset_n),
            .req_valid     (req_valid[p]),
            .req_data      (req_data[p]),
            .credit        (credit[p]),
            .req_ready     (req_ready_q[p]),
            .station_valid (port_valid[p]),
            .station_data  (port_data[p])
        );
    end

    // =========================================================================
    // Progress stations
    // =========================================================================

    logic [3:0]        prog_valid;
    logic [3:0][15:0]  prog_data;
    logic              prog_ready_q;
    logic [3:0]        prog_station_valid_q;
    logic [3:0][15:0]  prog_station_data_q;

    assign prog_valid = {prog3_valid, prog2_valid, prog1_valid, prog0_valid};
    assign prog_data  = {prog3_data, prog2_data, prog1_data, prog0_data};

    // The station stands at the north edge. The transport register at the
    // south end of the centre channel breaks the run to the arbiter.
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            prog_ready_q           <= 1'b0;
            prog_station_valid_q   <= '0;
            prog_transport_valid_q <= '0;
        end else begin
            prog_ready_q           <= init_done;
            prog_station_valid_q   <= prog_valid & {4{prog_ready_q}};
            prog_transport_valid_q <= prog_station_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        prog_station_data_q   <= prog_data;
        prog_transport_data_q <= prog_station_data_q;
    end

    // =========================================================================
    // Arbiter partition
    // =========================================================================

    mcc_arb u_arb (
        .clk             (clk),
        .rst_n           (partition_reset_n_q),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8]),
        .req_valid       (port_valid),
        .req_data        (port_data),
        .credit          (credit),
        .init_done       (init_done),
        .prog_valid      (prog_transport_valid_q),
        .prog_data       (prog_transport_data_q),
        .cfg_margin      (cfg_margin),
        .cfg_chroma_vsub (cfg_chroma_vsub),
        .rel_start       (rel_start),
        .rel_start_slot  (rel_start_slot),
        .rel_done        (rel_done),
        .gnt_valid       (gnt_valid),
        .gnt_kind        (gnt_kind),
        .gnt_pipe        (gnt_pipe),
        .gnt_index       (gnt_index),
        .gnt_req         (gnt_req),
        .rel_active      (rel_active),
        .rel_slot        (rel_slot),
        .rpl_valid       (rpl_valid),
        .rpl_pipe        (rpl_pipe),
        .rpl_index       (rpl_index),
        .bank_ready      (bank_ready),
        .bank_init_done  (bank_init_done),
        .bank_rel_busy   (bank_rel_busy)
    );

    // =========================================================================
    // Bank partitions, west to east
    // =========================================================================

    mcc_bank u_bank0 (
        .clk         (clk),
        .rst_n       (partition_reset_n_q),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0]),
        .gnt_valid   (gnt_valid[0]),
        .gnt_kind    (gnt_kind[0]),
        .gnt_pipe    (gnt_pipe[0]),
        .gnt_index   (gnt_index[0]),
        .gnt_req     (gnt_req[0]),
        .rel_active  (rel_active),
        .rel_slot    (rel_slot),
        .rpl_valid   (rpl_valid[0]),
        .rpl_pipe    (rpl_pipe[0]),
        .rpl_index   (rpl_index[0]),
        .ready       (bank_ready[0]),
        .init_done   (bank_init_done[0]),
        .rel_busy    (bank_rel_busy[0]),
        .miss_valid  (miss_valid[0]),
        .miss_ready  (miss_ready[0]),
        .miss_entry  (miss_entry[0]),
        .miss_line   (miss_line[0]),
        .fill_valid  (fill_valid[0]),
        .fill_entry  (fill_entry),
        .fill_err    (fill_err),
        .fill_data   (fill_data),
        .lane_w0_in  (lane_w0[1]),
        .lane_w1_in  (lane_w1[1]),
        .lane_e2_out (lane_e2[1]),
        .lane_e3_out (lane_e3[1]),
        .lane_w0_out (lane_w0[0]),
        .lane_w1_out (lane_w1[0]),
        .lane_e2_in  (lane_e2[0]),
        .lane_e3_in  (lane_e3[0])
    );

    mcc_bank u_bank1 (
        .clk         (clk),
        .rst_n       (partition_reset_n_q),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2]),
        .gnt_valid   (gnt_valid[1]),
        .gnt_kind    (gnt_kind[1]),
        .gnt_pipe    (gnt_pipe[1]),
        .gnt_index   (gnt_index[1]),
        .gnt_req     (gnt_req[1]),
        .rel_active  (rel_active),
        .rel_slot    (rel_slot),
        .rpl_valid   (rpl_valid[1]),
        .rpl_pipe    (rpl_pipe[1]),
        .rpl_index   (rpl_index[1]),
        .ready       (bank_ready[1]),
        .init_done   (bank_init_done[1]),
        .rel_busy    (bank_rel_busy[1]),
        .miss_valid  (miss_valid[1]),
        .miss_ready  (miss_ready[1]),
        .miss_entry  (miss_entry[1]),
        .miss_line   (miss_line[1]),
        .fill_valid  (fill_valid[1]),
        .fill_entry  (fill_entry),
        .fill_err    (fill_err),
        .fill_data   (fill_data),
        .lane_w0_in  (lane_w0[2]),
        .lane_w1_in  (lane_w1[2]),
        .lane_e2_out (lane_e2[2]),
        .lane_e3_out (lane_e3[2]),
        .lane_w0_out (lane_w0[1]),
        .lane_w1_out (lane_w1[1]),
        .lane_e2_in  (lane_e2[1]),
        .lane_e3_in  (lane_e3[1])
    );

    mcc_bank u_bank2 (
        .clk         (clk),
        .rst_n       (partition_reset_n_q),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4]),
        .gnt_valid   (gnt_valid[2]),
        .gnt_kind    (gnt_kind[2]),
        .gnt_pipe    (gnt_pipe[2]),
        .gnt_index   (gnt_index[2]),
        .gnt_req     (gnt_req[2]),
        .rel_active  (rel_active),
        .rel_slot    (rel_slot),
        .rpl_valid   (rpl_valid[2]),
        .rpl_pipe    (rpl_pipe[2]),
        .rpl_index   (rpl_index[2]),
        .ready       (bank_ready[2]),
        .init_done   (bank_init_done[2]),
        .rel_busy    (bank_rel_busy[2]),
        .miss_valid  (miss_valid[2]),
        .miss_ready  (miss_ready[2]),
        .miss_entry  (miss_entry[2]),
        .miss_line   (miss_line[2]),
        .fill_valid  (fill_valid[2]),
        .fill_entry  (fill_entry),
        .fill_err    (fill_err),
        .fill_data   (fill_data),
        .lane_w0_in  (lane_w0[3]),
        .lane_w1_in  (lane_w1[3]),
        .lane_e2_out (lane_e2[3]),
        .lane_e3_out (lane_e3[3]),
        .lane_w0_out (lane_w0[2]),
        .lane_w1_out (lane_w1[2]),
        .lane_e2_in  (lane_e2[2]),
        .lane_e3_in  (lane_e3[2])
    );

    mcc_bank u_bank3 (
        .clk         (clk),
        .rst_n       (partition_reset_n_q),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6]),
        .gnt_valid   (gnt_valid[3]),
        .gnt_kind    (gnt_kind[3]),
        .gnt_pipe    (gnt_pipe[3]),
        .gnt_index   (gnt_index[3]),
        .gnt_req     (gnt_req[3]),
        .rel_active  (rel_active),
        .rel_slot    (rel_slot),
        .rpl_valid   (rpl_valid[3]),
        .rpl_pipe    (rpl_pipe[3]),
        .rpl_index   (rpl_index[3]),
        .ready       (bank_ready[3]),
        .init_done   (bank_init_done[3]),
        .rel_busy    (bank_rel_busy[3]),
        .miss_valid  (miss_valid[3]),
        .miss_ready  (miss_ready[3]),
        .miss_entry  (miss_entry[3]),
        .miss_line   (miss_line[3]),
        .fill_valid  (fill_valid[3]),
        .fill_entry  (fill_entry),
        .fill_err    (fill_err),
        .fill_data   (fill_data),
        .lane_w0_in  (lane_w0[4]),
        .lane_w1_in  (lane_w1[4]),
        .lane_e2_out (lane_e2[4]),
        .lane_e3_out (lane_e3[4]),
        .lane_w0_out (lane_w0[3]),
        .lane_w1_out (lane_w1[3]),
        .lane_e2_in  (lane_e2[3]),
        .lane_e3_in  (lane_e3[3])
    );

    // =========================================================================
    // Edge stations
    // =========================================================================

    logic [268:0] edge_lane [4];
    logic [3:0]   rsp_valid_q;
    logic [11:0]  rsp_tag_q  [4];
    logic [255:0] rsp_data_q [4];

    assign edge_lane[0] = lane_w0[0];
    assign edge_lane[1] = lane_w1[0];
    assign edge_lane[2] = lane_e2[4];
    assign edge_lane[3] = lane_e3[4];

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            rsp_valid_q <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                rsp_valid_q[p] <= edge_lane[p][268];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            rsp_tag_q[p]  <= edge_lane[p][267:256];
            rsp_data_q[p] <= edge_lane[p][255:0];
        end
    end

    // Responses are gated like the handshakes, so that none appears once
    // rst_n has fallen while the synchronous resets take two more edges
    assign pipe0_rsp_valid = rsp_valid_q[0] && core_reset_async_n;
    assign pipe0_rsp_tag   = rsp_tag_q[0];
    assign pipe0_rsp_data  = rsp_data_q[0];
    assign pipe1_rsp_valid = rsp_valid_q[1] && core_reset_async_n;
    assign pipe1_rsp_tag   = rsp_tag_q[1];
    assign pipe1_rsp_data  = rsp_data_q[1];
    assign pipe2_rsp_valid = rsp_valid_q[2] && core_reset_async_n;
    assign pipe2_rsp_tag   = rsp_tag_q[2];
    assign pipe2_rsp_data  = rsp_data_q[2];
    assign pipe3_rsp_valid = rsp_valid_q[3] && core_reset_async_n;
    assign pipe3_rsp_tag   = rsp_tag_q[3];
    assign pipe3_rsp_data  = rsp_data_q[3];

    // =========================================================================
    // AXI read master and configuration
    // =========================================================================

    logic              arvalid_q;
    logic              rready_q;
    logic [15:0][34:0] slot_base;
    logic [3:1][26:0]  plane_offset;
    logic [18:0]       pitch;
    logic              error_valid;
    logic [27:0]       error_line;

    mcc_axi_master u_axi_master (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .miss_valid   (miss_valid),
        .miss_ready   (miss_ready),
        .miss_entry   (miss_entry),
        .miss_line    (miss_line),
        .fill_valid   (fill_valid),
        .fill_entry   (fill_entry),
        .fill_err     (fill_err),
        .fill_data    (fill_data),
        .slot_base    (slot_base),
        .plane_offset (plane_offset),
        .pitch        (pitch),
        .error_valid  (error_valid),
        .error_line   (error_line),
        .arvalid      (arvalid_q),
        .arready      (axi_arready),
        .araddr       (axi_araddr),
        .arid         (axi_arid),
        .rvalid       (axi_rvalid),
        .rready       (rready_q),
        .rdata        (axi_rdata),
        .rid          (axi_rid),
        .rresp        (axi_rresp),
        .rlast        (axi_rlast)
    );

    assign axi_arlen   = 8'd0;
    assign axi_arsize  = 3'd5;
    assign axi_arburst = 2'd1;

    logic        bridge_req;
    logic        bridge_write;
    logic [9:0]  bridge_address;
    logic [31:0] bridge_wdata;
    logic        bridge_ack;
    logic        bridge_error;
    logic [31:0] bridge_rdata;

    mcc_config u_config (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .bridge_req      (bridge_req),
        .bridge_write    (bridge_write),
        .bridge_address  (bridge_address),
        .bridge_wdata    (bridge_wdata),
        .bridge_ack      (bridge_ack),
        .bridge_error    (bridge_error),
        .bridge_rdata    (bridge_rdata),
        .cfg_margin      (cfg_margin),
        .cfg_chroma_vsub (cfg_chroma_vsub),
        .rel_start       (rel_start),
        .rel_start_slot  (rel_start_slot),
        .rel_done        (rel_done),
        .slot_base       (slot_base),
        .plane_offset    (plane_offset),
        .pitch           (pitch),
        .error_valid     (error_valid),
        .error_line_in   (error_line)
    );

    // =========================================================================
    // APB slave
    // =========================================================================

    logic apb_pready_q;
    logic apb_pslverr_q;

    mcc_apb_slave u_apb_slave (
        .pclk           (pclk),
        .rst_n          (apb_reset_n),
        .psel           (apb_psel),
        .pwrite         (apb_pwrite),
        .word_address   (apb_paddr[11:2]),
        .pwdata         (apb_pwdata),
        .prdata         (apb_prdata),
        .pready         (apb_pready_q),
        .pslverr        (apb_pslverr_q),
        .bridge_req     (bridge_req),
        .bridge_write   (bridge_write),
        .bridge_address (bridge_address),
        .bridge_wdata   (bridge_wdata),
        .bridge_ack     (bridge_ack),
        .bridge_error   (bridge_error),
        .bridge_rdata   (bridge_rdata),
        .core_running   (partition_reset_n_q)
    );

    // =========================================================================
    // Handshake outputs
    // =========================================================================

    // Gated with the asynchronously asserted reset, so they fall in the cycle
    // in which the reset pin falls rather than at the next clock edge.
    assign pipe0_req_ready = req_ready_q[0] && core_reset_async_n;
    assign pipe1_req_ready = req_ready_q[1] && core_reset_async_n;
    assign pipe2_req_ready = req_ready_q[2] && core_reset_async_n;
    assign pipe3_req_ready = req_ready_q[3] && core_reset_async_n;
    assign prog0_ready     = prog_ready_q && core_reset_async_n;
    assign prog1_ready     = prog_ready_q && core_reset_async_n;
    assign prog2_ready     = prog_ready_q && core_reset_async_n;
    assign prog3_ready     = prog_ready_q && core_reset_async_n;
    assign axi_arvalid     = arvalid_q && core_reset_async_n;
    assign axi_rready      = rready_q && core_reset_async_n;
    assign apb_pready      = apb_pready_q && apb_reset_async_n;
    assign apb_pslverr     = apb_pslverr_q && apb_reset_async_n;

    // =========================================================================
    // Scan
    // =========================================================================

    // The top's own chains (10 in clk, 11 in pclk) are stitched by the flow.
    assign scan_out[11:10] = 2'b00;

    // =========================================================================
    // Ignored inputs
    // =========================================================================

    // penable is not needed, because pready is registered and a transfer is
    // started in its first selected cycle.
    logic unused;

    assign unused = ^{scan_in[11:10], apb_penable, apb_paddr[1:0], apb_pstrb, apb_pprot};

endmodule
