// ---------------------------------------------------------------------------
// sram_macro_1r1w.v  Behavioural model of the 1R1W SRAM macro
// ---------------------------------------------------------------------------

module sram_macro_1r1w #(
    parameter DEPTH         = 512,
    parameter ADDRESS_WIDTH = 9,
    parameter WIDTH         = 72,
    // Taken by the FPGA build only
    /* verilator lint_off UNUSEDPARAM */
    parameter SHARED_ROWS   = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire                     clk,
    input  wire                     write_enable,
    input  wire [ADDRESS_WIDTH-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire                     read_enable,
    input  wire [ADDRESS_WIDTH-1:0] read_address,
    output reg  [WIDTH-1:0]         read_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // Write port
    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    // Read port, output holds between reads
    always @(posedge clk) begin
        if (read_enable) begin
            if (write_enable && write_address == read_address)
                read_data <= {WIDTH{1'bx}};
            else
                read_data <= memory[read_address];
        end
    end

`ifndef SYNTHESIS
    // Collision check
    always @(posedge clk) begin
        if (read_enable && write_enable && write_address == read_address) begin
            $display("ERROR: %m: read of address %0d while it is written at %0t", read_address, $time);
            $stop;
        end
    end
`endif

endmodule
