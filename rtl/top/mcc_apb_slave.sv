// =============================================================================
// mcc_apb_slave.sv    APB4 slave and the pclk side of the bridge
// =============================================================================

module mcc_apb_slave (
    input  logic        pclk,
    input  logic        rst_n,

    // APB4
    input  logic        psel,
    input  logic        pwrite,
    input  logic [9:0]  word_address,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Bridge to the core-domain registers
    output logic        bridge_req,
    output logic        bridge_write,
    output logic [9:0]  bridge_address,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_ack,
    input  logic        bridge_error,
    input  logic [31:0] bridge_rdata,
    input  logic        core_running
);

    // Low byte: the layout revision
    localparam logic [31:0] ID_VALUE = 32'h4D43_4303;

    // =========================================================================
    // Synchronizers
    // =========================================================================

    logic ack_sync;
    logic core_running_sync;

    mcc_sync u_ack_sync (
        .clk (pclk),
        .d   (bridge_ack),
        .q   (ack_sync)
    );

    mcc_sync u_core_running_sync (
        .clk (pclk),
        .d   (core_running),
        .q   (core_running_sync)
    );

    // =========================================================================
    // Decode
    // =========================================================================

    logic id_access;
    logic core_access;

    assign id_access   = word_address == 10'h000;
    assign core_access = (word_address >= 10'h001 && word_address <= 10'h009) || word_address[9:5] == 5'b00010;

    // =========================================================================
    // Transfer control
    // =========================================================================

    logic start;
    logic launch_wait_q;
    logic launch;

    // An access is started in any selected cycle while idle, so that one
    // whose setup phase fell inside an APB reset is still served. While the
    // synchronized status shows the core in reset, an access is refused with
    // pslverr and never launched, so it has no effect. A launched access
    // ends only on the core's acknowledge, which carries its outcome: the
    // core answers during its reset too, at once and with an error.
    assign start  = psel && !pready && !bridge_req && !launch_wait_q;
    assign launch = (start && core_access || launch_wait_q) && core_running_sync && !ack_sync;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            bridge_req    <= 1'b0;
            launch_wait_q <= 1'b0;
            pready        <= 1'b0;
            pslverr       <= 1'b0;
        end else begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            if (start && !core_access) begin
                pready  <= 1'b1;
                pslverr <= !id_access;
            end
            if (start && core_access && !core_running_sync) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
            end
            if (start && core_access && core_running_sync && ack_sync) begin
                launch_wait_q <= 1'b1;
            end
            if (launch_wait_q && !core_running_sync) begin
                launch_wait_q <= 1'b0;
                pready        <= 1'b1;
                pslverr       <= 1'b1;
            end
            if (launch) begin
                launch_wait_q <= 1'b0;
                bridge_req    <= 1'b1;
            end
            if (bridge_req && ack_sync) begin
                bridge_req <= 1'b0;
                pready     <= 1'b1;
                pslverr    <= bridge_error;
            end
        end
    end

    // Payload, loaded only while the request and the acknowledge are both low
    always_ff @(posedge pclk) begin
        if (launch) begin
            bridge_write   <= pwrite;
            bridge_address <= word_address;
            bridge_wdata   <= pwdata;
        end
    end

    // Read data
    always_ff @(posedge pclk) begin
        if (start) begin
            prdata <= id_access ? ID_VALUE : 32'h0;
        end else if (bridge_req && ack_sync) begin
            prdata <= bridge_rdata;
        end
    end

endmodule
