// ---------------------------------------------------------------------------
// DCCA.v  Behavioural ECP5 global buffer with clock enable
// ---------------------------------------------------------------------------
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule
