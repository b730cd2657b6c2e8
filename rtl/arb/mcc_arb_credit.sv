// =============================================================================
// mcc_arb_credit.sv    Credit pulses for freed request queue entries
// =============================================================================

module mcc_arb_credit #(
    parameter int REQ_QUEUE_DEPTH = 16
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] bank_init_done,
    input  logic [3:0] lookup_grant,
    output logic [3:0] credit,
    output logic       init_done
);

    localparam int COUNT_WIDTH = $clog2(REQ_QUEUE_DEPTH + 1);
    localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = COUNT_WIDTH'(REQ_QUEUE_DEPTH);

    logic [COUNT_WIDTH-1:0] given;
    logic                   giving;

    // Initial credits, one per cycle once every bank has cleared its tags
    assign giving = (bank_init_done == 4'hF) && (given != LAST_COUNT);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            given     <= '0;
            init_done <= 1'b0;
            credit    <= 4'd0;
        end else begin
            if (giving) begin
                given <= given + 1'b1;
            end
            init_done <= (given == LAST_COUNT);
            credit    <= {4{giving}} | lookup_grant;
        end
    end

endmodule
