// ---------------------------------------------------------------------------
// usb_io.v  USB FIFO bridge pin registers
// ---------------------------------------------------------------------------

module usb_io (
    input  wire       clk,
    input  wire       reset,

    // Bridge side, next values and captured data
    input  wire [7:0] data_next,
    input  wire       release_next,
    input  wire       rd_n_next,
    input  wire       wr_n_next,
    input  wire       oe_n_next,
    input  wire       siwu_n_next,
    output wire [7:0] data_held,

    // Pins
    inout  wire [7:0] usb_data,
    output wire       usb_rd_n,
    output wire       usb_wr_n,
    output wire       usb_oe_n,
    output wire       usb_siwu_n
);

    // Strobes, preset so that the pins are high from configuration on and
    // while the usb domain is in reset
    wire [3:0] strobe_next = {rd_n_next, wr_n_next, oe_n_next, siwu_n_next};
    wire [3:0] strobe_pin;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : strobe_register
            if (bit_index == 1) begin : fabric
                // usb_oe_n sits on T3, whose tile has no I/O logic in the
                // Trellis database, so ecppack refuses an I/O register there
                // and this one stays in the fabric
                reg strobe_fabric;

                always @(posedge clk or posedge reset)
                    if (reset)
                        strobe_fabric <= 1'b1;
                    else
                        strobe_fabric <= strobe_next[bit_index];

                assign strobe_pin[bit_index] = strobe_fabric;
            end else begin : io_cell
                OFS1P3BX pin_register (
                    .SCLK (clk),
                    .SP   (1'b1),
                    .PD   (reset),
                    .D    (strobe_next[bit_index]),
                    .Q    (strobe_pin[bit_index])
                );
            end
        end
    endgenerate

    assign {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} = strobe_pin;

    // Data, with output, enable and capture registers per bit
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : data_register
            wire data_out;
            wire data_tristate;
            wire data_pad;

            // The three registers of one I/O cell share its LSR, so all of
            // them take the same reset
            OFS1P3DX out_register (
                .SCLK (clk),
                .SP   (1'b1),
                .CD   (reset),
                .D    (data_next[bit_index]),
                .Q    (data_out)
            );

            OFS1P3BX tristate_register (
                .SCLK (clk),
                .SP   (1'b1),
                .PD   (reset),
                .D    (release_next),
                .Q    (data_tristate)
            );

            BB buffer (
                .I (data_out),
                .T (data_tristate),
                .O (data_pad),
                .B (usb_data[bit_index])
            );

            IFS1P3DX in_register (
                .SCLK (clk),
                .SP   (1'b1),
                .CD   (reset),
                .D    (data_pad),
                .Q    (data_held[bit_index])
            );
        end
    endgenerate

endmodule
