// =============================================================================
// mcc_port_station.sv    Request register and credit counter of one pipe
// =============================================================================

module mcc_port_station (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_valid,
    input  logic [39:0] req_data,
    input  logic        credit,
    output logic        req_ready,
    output logic        station_valid,
    output logic [39:0] station_data
);

    // Five bits hold every queue depth from 8 to 24.
    localparam int CREDIT_WIDTH = 5;

    logic                    accept;
    logic [CREDIT_WIDTH-1:0] credit_count_q;
    logic [CREDIT_WIDTH-1:0] credit_count_next;

    assign accept = req_valid && req_ready;

    // Credit counter
    always_comb begin
        credit_count_next = credit_count_q;
        if (credit && !accept) begin
            credit_count_next = credit_count_q + 1'b1;
        end else if (!credit && accept) begin
            credit_count_next = credit_count_q - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_count_q <= '0;
            req_ready      <= 1'b0;
        end else begin
            credit_count_q <= credit_count_next;
            req_ready      <= credit_count_next != '0;
        end
    end

    // Request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            station_valid <= 1'b0;
        end else begin
            station_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        station_data <= req_data;
    end

endmodule
