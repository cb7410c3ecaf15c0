// ---------------------------------------------------------------------------
// rgmii_io.v  RGMII DDR pin registers and input delays
// ---------------------------------------------------------------------------
module rgmii_io #(
    parameter IO_REGISTERS   = 1,
    parameter RX_DELAY_MODE  = "USER_DEFINED",
    parameter RX_DELAY_VALUE = 70
) (
    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl,

    input  wire       tx_clk,

    output wire [3:0] rx_data_rise,
    output wire [3:0] rx_data_fall,
    output wire       rx_ctl_rise,
    output wire       rx_ctl_fall,

    input  wire [3:0] tx_data_rise,
    input  wire [3:0] tx_data_fall,
    input  wire       tx_ctl_rise,
    input  wire       tx_ctl_fall
);

    // =======================================================================
    // Receive
    // =======================================================================
    // The PHY delays RXC into the data eye, so the input delay only has to
    // cancel the clock insertion delay of the primary clock network. The
    // SCLK_CENTERED preset does not reach the bitstream in this flow, so the
    // 70 taps (1.75 ns) are set by hand. They centre the window on the
    // assumed insertion delay and must be confirmed on the board.
    wire [4:0] rx_pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] rx_rise;
    wire [4:0] rx_fall;

    genvar i;
    generate
        if (IO_REGISTERS) begin : device_rx
            wire [4:0] rx_delayed;

            for (i = 0; i < 5; i = i + 1) begin : rx_lane
                DELAYG #(
                    .DEL_MODE  (RX_DELAY_MODE),
                    .DEL_VALUE (RX_DELAY_VALUE)
                ) input_delay (
                    .A (rx_pins[i]),
                    .Z (rx_delayed[i])
                );

                IDDRX1F input_register (
                    .D    (rx_delayed[i]),
                    .SCLK (rgmii_rxc),
                    .RST  (1'b0),
                    .Q0   (rx_rise[i]),
                    .Q1   (rx_fall[i])
                );
            end
        end else begin : fabric_rx
            // Fabric registers in place of the I/O cells, for out-of-context
            // runs where the ports have no I/O cells
            reg [4:0] rise_sample;
            reg [4:0] fall_sample;
            reg [4:0] rise_out;
            reg [4:0] fall_out;

            always @(posedge rgmii_rxc) rise_sample <= rx_pins;
            always @(negedge rgmii_rxc) fall_sample <= rx_pins;
            always @(posedge rgmii_rxc) begin
                rise_out <= rise_sample;
                fall_out <= fall_sample;
            end

            assign rx_rise    = rise_out;
            assign rx_fall    = fall_out;
        end
    endgenerate

    assign rx_data_rise = rx_rise[3:0];
    assign rx_data_fall = rx_fall[3:0];
    assign rx_ctl_rise  = rx_rise[4];
    assign rx_ctl_fall  = rx_fall[4];

    // =======================================================================
    // Transmit
    // =======================================================================
    // TXC leaves edge-aligned with the data, and the PHY adds the delay.
    wire [5:0] tx_first  = {1'b1, tx_ctl_rise, tx_data_rise};
    wire [5:0] tx_second = {1'b0, tx_ctl_fall, tx_data_fall};
    wire [5:0] tx_pins;

    generate
        if (IO_REGISTERS) begin : device_tx
            for (i = 0; i < 6; i = i + 1) begin : tx_lane
                ODDRX1F output_register (
                    .SCLK (tx_clk),
                    .RST  (1'b0),
                    .D0   (tx_first[i]),
                    .D1   (tx_second[i]),
                    .Q    (tx_pins[i])
                );
            end
        end else begin : fabric_tx
            // The clock selects the half, as in the I/O cell
            reg [5:0] first_register;
            reg [5:0] second_register;

            always @(posedge tx_clk) begin
                first_register  <= tx_first;
                second_register <= tx_second;
            end

            assign tx_pins = tx_clk ? first_register : second_register;
        end
    endgenerate

    assign rgmii_txd    = tx_pins[3:0];
    assign rgmii_tx_ctl = tx_pins[4];
    assign rgmii_txc    = tx_pins[5];

endmodule
