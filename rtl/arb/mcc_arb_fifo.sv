// =============================================================================
// mcc_arb_fifo.sv    Queue with a registered head entry
// =============================================================================

module mcc_arb_fifo #(
    parameter int WIDTH = 40,
    parameter int DEPTH = 15
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    localparam int BUFFER_DEPTH = DEPTH - 1;
    localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
    localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);
    localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(BUFFER_DEPTH - 1);

    logic [WIDTH-1:0]         buffer [BUFFER_DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [COUNT_WIDTH-1:0]   count;

    logic buffer_empty;
    logic buffer_write;
    logic buffer_advance;
    logic head_from_buffer;
    logic head_from_input;

    // Head and buffer control
    assign buffer_empty     = (count == '0);
    assign head_from_buffer = pop && !buffer_empty;
    assign head_from_input  = push && (!head_valid || (pop && buffer_empty));

    // The buffer is written whenever the head is occupied, before the late pop
    // is known, so the write enables stay off the grant path. When the same
    // push goes straight to the head the write pointer does not advance, and
    // the stale word is overwritten by the next push.
    assign buffer_write   = push && head_valid;
    assign buffer_advance = buffer_write && !(pop && buffer_empty);

    // Buffer storage
    always_ff @(posedge clk) begin
        if (buffer_write) begin
            buffer[write_pointer] <= push_data;
        end
    end

    // Head entry
    always_ff @(posedge clk) begin
        if (head_from_buffer) begin
            head_data <= buffer[read_pointer];
        end else if (head_from_input) begin
            head_data <= push_data;
        end
    end

    // Pointers and occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid    <= 1'b0;
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
        end else begin
            head_valid <= push || (head_valid && !pop) || head_from_buffer;

            if (head_from_buffer) begin
                read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
            end

            if (buffer_advance) begin
                write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
            end

            if (buffer_advance && !head_from_buffer) begin
                count <= count + 1'b1;
            end else if (head_from_buffer && !buffer_advance) begin
                count <= count - 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // Occupancy checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(buffer_advance && !head_from_buffer && (count == COUNT_WIDTH'(BUFFER_DEPTH))));
            assert (!(pop && !head_valid));
        end
    end
`endif

endmodule
