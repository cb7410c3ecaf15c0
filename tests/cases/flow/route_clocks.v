// ---------------------------------------------------------------------------
// route_clocks.v  Test design for the clock constraints of the routing run
// ---------------------------------------------------------------------------

module route_clocks (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg [7:0] samples;

    always @(posedge clk)
        samples <= {samples[6:0], d};

    assign q = samples[7];

endmodule
