// ---------------------------------------------------------------------------
// sram_1r1w_ecc.v  1R1W SRAM with SECDED on both ports
// ---------------------------------------------------------------------------

module sram_1r1w_ecc #(
    parameter DEPTH         = 512,
    parameter ADDRESS_WIDTH = 9,
    parameter SHARED_ROWS   = 0
) (
    input  wire                     clk,
    input  wire                     write_enable,
    input  wire [ADDRESS_WIDTH-1:0] write_address,
    input  wire [63:0]              write_data,
    input  wire                     read_enable,
    input  wire [ADDRESS_WIDTH-1:0] read_address,
    output wire [63:0]              read_data,
    output wire                     read_corrected,
    output wire                     read_uncorrectable
);

    wire [7:0]  write_check;
    wire [71:0] stored_word;
    wire [71:0] macro_word;

    // Encode
    secded_encode encoder (
        .data  (write_data),
        .check (write_check)
    );

`ifdef SRAM_ECC_INJECT
    // Test-only flip mask, applied to the word as it is written
    reg [71:0] inject_mask = 72'd0;
    assign stored_word = {write_check, write_data} ^ inject_mask;
`else
    assign stored_word = {write_check, write_data};
`endif

    // Macro
    sram_macro_1r1w #(
        .DEPTH         (DEPTH),
        .ADDRESS_WIDTH (ADDRESS_WIDTH),
        .WIDTH         (72),
        .SHARED_ROWS   (SHARED_ROWS)
    ) macro (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (stored_word),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (macro_word)
    );

    // Decode
    secded_decode decoder (
        .data           (macro_word[63:0]),
        .check          (macro_word[71:64]),
        .corrected_data (read_data),
        .corrected      (read_corrected),
        .uncorrectable  (read_uncorrectable)
    );

endmodule
