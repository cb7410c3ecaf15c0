// ---------------------------------------------------------------------------
// TRELLIS_IO.v  Behavioural ECP5 pad of a synthesized netlist
// ---------------------------------------------------------------------------

// The yosys library model tests T against z, which Verilator takes for a
// tristate input and refuses at the top level, so netlist benches use this
// one. T is always driven in a netlist.
module TRELLIS_IO (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : both_ways
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
