// ---------------------------------------------------------------------------
// encap_fifo.v  Queue of closed payloads in close order
// ---------------------------------------------------------------------------

module encap_fifo #(
    parameter WIDTH         = 32,
    parameter POINTER_WIDTH = 4
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             clock_enable,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    localparam DEPTH = 1 << POINTER_WIDTH;

    reg [WIDTH-1:0]         storage [0:DEPTH-1];
    // Pointers carry one wrap bit, so that full and empty need no count
    reg [POINTER_WIDTH:0] write_pointer;
    reg [POINTER_WIDTH:0] read_pointer;

    wire write_taken = push && !full;
    wire read_taken  = pop && !empty;

    assign head  = storage[read_pointer[POINTER_WIDTH-1:0]];
    assign empty = (write_pointer == read_pointer);
    assign full  = (write_pointer == {~read_pointer[POINTER_WIDTH], read_pointer[POINTER_WIDTH-1:0]});

    // Storage, no reset so that it maps to distributed RAM
    always @(posedge clk) begin
        if (clock_enable && write_taken)
            storage[write_pointer[POINTER_WIDTH-1:0]] <= push_data;
    end

    // Pointers
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {(POINTER_WIDTH+1){1'b0}};
            read_pointer  <= {(POINTER_WIDTH+1){1'b0}};
        end else if (clock_enable) begin
            if (write_taken)
                write_pointer <= write_pointer + 1'b1;
            if (read_taken)
                read_pointer <= read_pointer + 1'b1;
        end
    end

endmodule
