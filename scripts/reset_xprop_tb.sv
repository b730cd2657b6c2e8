// =============================================================================
// reset_xprop_tb.sv    Four-state reset testbench of the top level
// =============================================================================

`timescale 1ns/1ps

module reset_xprop_tb;

    localparam real CLK_HALF  = 0.5555;
    localparam real PCLK_HALF = 5.0;
    localparam int  CLEAR_CYCLES_MAX = 100;

    // =========================================================================
    // Ports
    // =========================================================================

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n;
    logic         presetn;
    logic [11:0]  scan_out;

    logic [3:0]   req_valid;
    logic [39:0]  req_data  [4];
    logic [3:0]   req_ready;
    logic [3:0]   rsp_valid;
    logic [255:0] rsp_data  [4];
    logic [11:0]  rsp_tag   [4];

    logic [3:0]   prog_valid;
    logic [15:0]  prog_data [4];
    logic [3:0]   prog_ready;

    logic         axi_arvalid;
    logic         axi_arready;
    logic [39:0]  axi_araddr;
    logic [4:0]   axi_arid;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [255:0] axi_rdata;
    logic [4:0]   axi_rid;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [3:0]   apb_pstrb;
    logic [2:0]   apb_pprot;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    always #(CLK_HALF) clk = ~clk;
    always #(PCLK_HALF) pclk = ~pclk;

    mcc_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (12'd0),
        .scan_out        (scan_out),
        .pipe0_req_valid (req_valid[0]),
        .pipe0_req_ready (req_ready[0]),
        .pipe0_req_data  (req_data[0]),
        .pipe0_rsp_valid (rsp_valid[0]),
        .pipe0_rsp_data  (rsp_data[0]),
        .pipe0_rsp_tag   (rsp_tag[0]),
        .pipe1_req_valid (req_valid[1]),
        .pipe1_req_ready (req_ready[1]),
        .pipe1_req_data  (req_data[1]),
        .pipe1_rsp_valid (rsp_valid[1]),
        .pipe1_rsp_data  (rsp_data[1]),
        .pipe1_rsp_tag   (rsp_tag[1]),
        .pipe2_req_valid (req_valid[2]),
        .pipe2_req_ready (req_ready[2]),
        .pipe2_req_data  (req_data[2]),
        .pipe2_rsp_valid (rsp_valid[2]),
        .pipe2_rsp_data  (rsp_data[2]),
        .pipe2_rsp_tag   (rsp_tag[2]),
        .pipe3_req_valid (req_valid[3]),
        .pipe3_req_ready (req_ready[3]),
        .pipe3_req_data  (req_data[3]),
        .pipe3_rsp_valid (rsp_valid[3]),
        .pipe3_rsp_data  (rsp_data[3]),
        .pipe3_rsp_tag   (rsp_tag[3]),
        .prog0_valid     (prog_valid[0]),
        .prog0_ready     (prog_ready[0]),
        .prog0_data      (prog_data[0]),
        .prog1_valid     (prog_valid[1]),
        .prog1_ready     (prog_ready[1]),
        .prog1_data      (prog_data[1]),
        .prog2_valid     (prog_valid[2]),
        .prog2_ready     (prog_ready[2]),
        .prog2_data      (prog_data[2]),
        .prog3_valid     (prog_valid[3]),
        .prog3_ready     (prog_ready[3]),
        .prog3_data      (prog_data[3]),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_arid        (axi_arid),
        .axi_arlen       (axi_arlen),
        .axi_arsize      (axi_arsize),
        .axi_arburst     (axi_arburst),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rid         (axi_rid),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_pstrb       (apb_pstrb),
        .apb_pprot       (apb_pprot),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr)
    );

    // =========================================================================
    // Control outputs
    // =========================================================================

    // Handshakes and qualifiers must be known in every cycle. A payload
    // (address, ID, tag, read data) must be known while its qualifier is high.
    wire [13:0] core_control = {req_ready, rsp_valid, prog_ready, axi_arvalid, axi_rready};
    wire [1:0]  apb_control  = {apb_pready, apb_pslverr};

    // Read by a strobe at the end of the step in which rst_n falls
    wire        handshakes_low = core_control === 14'd0;

    int    errors = 0;
    string phase  = "reset";
    bit    checking = 1'b0;

    // Only the first failures are printed, since a stuck output repeats
    task automatic fail(input string message);
        if (errors < 20) begin
            $display("FAIL %0t ps (%s): %s", $realtime, phase, message);
        end
        errors++;
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if (^({axi_arlen, axi_arsize, axi_arburst}) === 1'bx) begin
                fail($sformatf("AR attributes %b %b %b", axi_arlen, axi_arsize, axi_arburst));
            end
            if (^(core_control) === 1'bx) begin
                fail($sformatf("req_ready %b rsp_valid %b prog_ready %b arvalid %b rready %b",
                               req_ready, rsp_valid, prog_ready, axi_arvalid, axi_rready));
            end
            if (axi_arvalid === 1'b1 && ^({axi_araddr, axi_arid}) === 1'bx) begin
                fail($sformatf("araddr %h arid %b while arvalid", axi_araddr, axi_arid));
            end
            for (int p = 0; p < 4; p++) begin
                if (rsp_valid[p] === 1'b1 && ^({rsp_tag[p], rsp_data[p]}) === 1'bx) begin
                    fail($sformatf("pipe%0d rsp_tag %h or rsp_data unknown while rsp_valid", p, rsp_tag[p]));
                end
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            if (^(apb_control) === 1'bx) begin
                fail($sformatf("pready %b pslverr %b", apb_pready, apb_pslverr));
            end
            if (apb_pready === 1'b1 && ^(apb_prdata) === 1'bx) begin
                fail($sformatf("prdata %h while pready", apb_prdata));
            end
        end
    end

    // =========================================================================
    // Stimulus tasks
    // =========================================================================

    // Inputs that carry data are unknown whenever their valid is low
    task automatic idle_inputs();
        req_valid   = '0;
        prog_valid  = '0;
        for (int p = 0; p < 4; p++) begin
            req_data[p]  = 'x;
            prog_data[p] = 'x;
        end
        axi_arready = 1'b0;
        axi_rvalid  = 1'b0;
        axi_rdata   = 'x;
        axi_rid     = 'x;
        axi_rresp   = 'x;
        axi_rlast   = 'x;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 'x;
        apb_paddr   = 'x;
        apb_pwdata  = 'x;
        apb_pstrb   = 'x;
        apb_pprot   = 'x;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk);
        #0.2;
    endtask

    // {tag, slot, plane, line_y, line_x}
    task automatic request(input int pipe, input logic [11:0] tag, input logic [10:0] line_x);
        while (req_ready[pipe] !== 1'b1) core_cycles(1);
        req_valid[pipe] = 1'b1;
        req_data[pipe]  = {tag, 4'd0, 2'd0, 11'd0, line_x};
        core_cycles(1);
        req_valid[pipe] = 1'b0;
        req_data[pipe]  = 'x;
    endtask

    task automatic apb_read(input logic [11:0] address);
        int cycles = 0;
        @(posedge pclk);
        #0.2;
        apb_psel    = 1'b1;
        apb_pwrite  = 1'b0;
        apb_paddr   = address;
        @(posedge pclk);
        #0.2;
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1 && cycles < 64) begin
            @(posedge pclk);
            #0.2;
            cycles++;
        end
        if (apb_pready !== 1'b1) begin
            fail($sformatf("APB read of %h never ended", address));
        end
        $display("APB read %h: prdata %h pslverr %b", address, apb_prdata, apb_pslverr);
        @(posedge pclk);
        #0.2;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 'x;
        apb_paddr   = 'x;
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    // A handshake that never comes ends the run
    initial begin
        #2000;
        fail("time-out");
        $display("RESET XPROP END errors %0d", errors);
        $finish;
    end

    logic [4:0] read_id;
    int         clear_cycles;

    initial begin
        idle_inputs();
        rst_n   = 1'b0;
        presetn = 1'b0;
        #1;
        checking = 1'b1;

        // Both resets held, then released
        core_cycles(8);
        presetn = 1'b1;
        core_cycles(4);
        rst_n = 1'b1;

        // Tag clear
        phase = "tag clear";
        clear_cycles = 0;
        while ({req_ready, prog_ready} !== 8'hFF && clear_cycles <= CLEAR_CYCLES_MAX + 4) begin
            core_cycles(1);
            clear_cycles++;
        end
        if (req_ready !== 4'b1111 || prog_ready !== 4'b1111) begin
            fail($sformatf("readies %b %b not all high %0d cycles after rst_n rose",
                           req_ready, prog_ready, clear_cycles));
        end
        $display("tag clear ended %0d cycles after rst_n rose", clear_cycles);

        // Idle after reset, then an APB read of a pclk and a core register
        phase = "idle";
        core_cycles(64);
        apb_read(12'h000);
        apb_read(12'h004);

        // Two misses: the first is served, the second waits on AR
        phase = "traffic";
        prog_valid[0] = 1'b1;
        prog_data[0]  = {4'd0, 12'hFFF};
        core_cycles(1);
        prog_valid[0] = 1'b0;
        prog_data[0]  = 'x;
        request(0, 12'h001, 11'd0);
        request(0, 12'h002, 11'd1);

        while (axi_arvalid !== 1'b1) core_cycles(1);
        axi_arready = 1'b1;
        read_id     = axi_arid;
        core_cycles(1);
        axi_arready = 1'b0;

        core_cycles(2);
        axi_rvalid = 1'b1;
        axi_rid    = read_id;
        axi_rdata  = {8{32'h5A5A_0001}};
        axi_rresp  = 2'd0;
        axi_rlast  = 1'b1;
        while (axi_rready !== 1'b1) core_cycles(1);
        core_cycles(1);
        axi_rvalid = 1'b0;
        axi_rid    = 'x;
        axi_rdata  = 'x;
        axi_rresp  = 'x;
        axi_rlast  = 'x;

        // rst_n falls mid-cycle while every gated output is high
        phase = "reset assertion";
        fork
            begin
                while (!(rsp_valid[0] === 1'b1 && axi_arvalid === 1'b1)) begin
                    @(negedge clk);
                end
            end
            begin
                core_cycles(200);
            end
        join_any
        disable fork;
        #0.1;
        if (core_control !== 14'b1111_0001_1111_11) begin
            fail($sformatf("handshakes %b before the reset, not the ones expected high", core_control));
        end
        rst_n = 1'b0;
        $strobe("DR-17 at %0t ps: handshakes %b, all low %b", $realtime, core_control, handshakes_low);
        #0.01;
        core_cycles(8);
        rst_n = 1'b1;

        phase = "second tag clear";
        clear_cycles = 0;
        while ({req_ready, prog_ready} !== 8'hFF && clear_cycles <= CLEAR_CYCLES_MAX + 4) begin
            core_cycles(1);
            clear_cycles++;
        end
        core_cycles(16);

        checking = 1'b0;
        $display("RESET XPROP END errors %0d", errors);
        $finish;
    end

endmodule
