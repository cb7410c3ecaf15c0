// ---------------------------------------------------------------------------
// global_networks.v  Clock-network test design for the floorplan replay
// ---------------------------------------------------------------------------

module global_networks_receive (
    input  wire       clk,
    input  wire       reset,
    input  wire [4:0] pins,
    output wire       result
);

    wire [4:0] rise;
    wire [4:0] fall;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : pin
            IDDRX1F capture (.D(pins[lane]), .SCLK(clk), .RST(1'b0), .Q0(rise[lane]), .Q1(fall[lane]));
        end
    endgenerate

    reg [49:0] samples;
    reg [3:0]  write_address;

    always @(posedge clk or posedge reset)
        if (reset) begin
            samples       <= 50'd0;
            write_address <= 4'd0;
        end else begin
            samples       <= {samples[39:0], rise, fall};
            write_address <= write_address + 4'd1;
        end

    wire [3:0] read_data;

    TRELLIS_DPR16X4 buffer (
        .DI  (samples[3:0]),
        .WAD (write_address),
        .WRE (1'b1),
        .WCK (clk),
        .RAD (samples[7:4]),
        .DO  (read_data)
    );

    assign result = ^samples ^ ^read_data;

endmodule

module global_networks_block (
    input  wire clk,
    input  wire reset,
    input  wire seed,
    output wire result
);

    reg [299:0] chain;

    always @(posedge clk)
        chain <= reset ? 300'd0 : {chain[298:0], seed ^ chain[299]};

    wire [35:0] read_data;

    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36)
    ) block (
        .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (chain[8]), .ADA12 (chain[7]), .ADA11 (chain[6]), .ADA10 (chain[5]), .ADA9 (chain[4]),
        .ADA8 (chain[3]), .ADA7 (chain[2]), .ADA6 (chain[1]), .ADA5 (chain[0]),
        .ADA4 (1'b0), .ADA3 (1'b0), .ADA2 (1'b0), .ADA1 (1'b0), .ADA0 (1'b0),
        .DIA17 (chain[37]), .DIA16 (chain[36]), .DIA15 (chain[35]), .DIA14 (chain[34]), .DIA13 (chain[33]),
        .DIA12 (chain[32]), .DIA11 (chain[31]), .DIA10 (chain[30]), .DIA9 (chain[29]), .DIA8 (chain[28]),
        .DIA7 (chain[27]), .DIA6 (chain[26]), .DIA5 (chain[25]), .DIA4 (chain[24]), .DIA3 (chain[23]),
        .DIA2 (chain[22]), .DIA1 (chain[21]), .DIA0 (chain[20]),
        .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (chain[18]), .ADB12 (chain[17]), .ADB11 (chain[16]), .ADB10 (chain[15]), .ADB9 (chain[14]),
        .ADB8 (chain[13]), .ADB7 (chain[12]), .ADB6 (chain[11]), .ADB5 (chain[10]),
        .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
        .DOB3 (read_data[3]), .DOB2 (read_data[2]), .DOB1 (read_data[1]), .DOB0 (read_data[0])
    );

    assign result = ^chain ^ ^read_data[3:0];

endmodule

module global_networks (
    input  wire        osc_clk,
    input  wire        usb_clkout,
    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire        sdram_clk,
    output wire [7:0]  rgmii_txd,
    output wire [7:0]  rgmii_txc
);

    // -----------------------------------------------------------------------
    // Clocks and core reset, as in shoal_top
    // -----------------------------------------------------------------------

    wire       tx_clk;
    wire       sdram_controller_clk;
    wire       core_clk;
    wire       sdram_clk_shift;
    wire       main_locked;
    wire       usb_clk;
    wire       usb_locked;
    wire [7:0] rx_clk;

    clock_plant clocks (
        .osc_clk         (osc_clk),
        .usb_clkout      (usb_clkout),
        .rgmii_rxc       (rgmii_rxc),
        .tx_clk          (tx_clk),
        .sdram_clk       (sdram_controller_clk),
        .core_clk        (core_clk),
        .sdram_clk_shift (sdram_clk_shift),
        .main_locked     (main_locked),
        .usb_clk_global  (usb_clk),
        .usb_locked      (usb_locked),
        .rx_clk          (rx_clk)
    );

    reg [3:0] reset_count;
    reg       core_reset_local;

    always @(posedge osc_clk) begin
        reset_count      <= main_locked ? reset_count + 4'd1 : 4'd0;
        core_reset_local <= reset_count != 4'hf;
    end

    wire core_reset;

    DCCA core_reset_buffer (.CLKI(core_reset_local), .CE(1'b1), .CLKO(core_reset));

    ODDRX1F forward (.SCLK(sdram_clk_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // -----------------------------------------------------------------------
    // Receive clock loads
    // -----------------------------------------------------------------------

    wire [7:0] receive_result;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : rgmii
            wire receive_clk;

            // STARVED buffers each receive clock under a name that sorts
            // above core_reset_buffer, and PROMOTED leaves the buffering to
            // nextpnr. Either way the receive clocks are served first and
            // a clock with logic loads is left without a network.
`ifdef STARVED
            DCCA receive_buffer (.CLKI(rgmii_rxc[port]), .CE(1'b1), .CLKO(receive_clk));
`elsif PROMOTED
            assign receive_clk = rgmii_rxc[port];
`else
            assign receive_clk = rx_clk[port];
`endif

            global_networks_receive receive (
                .clk    (receive_clk),
                .reset  (core_reset_local),
                .pins   ({rgmii_rx_ctl[port], rgmii_rxd[4*port +: 4]}),
                .result (receive_result[port])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Block-RAM clock loads
    // -----------------------------------------------------------------------

    wire [3:0] block_result;

    global_networks_block tx_block    (.clk(tx_clk), .reset(core_reset), .seed(receive_result[0]), .result(block_result[0]));
    global_networks_block sdram_block (.clk(sdram_controller_clk), .reset(core_reset), .seed(receive_result[1]), .result(block_result[1]));
    global_networks_block core_block  (.clk(core_clk), .reset(core_reset), .seed(receive_result[2]), .result(block_result[2]));
    global_networks_block usb_block   (.clk(usb_clk), .reset(core_reset), .seed(receive_result[3]), .result(block_result[3]));

    assign rgmii_txd = {block_result, receive_result[7:4]};
    assign rgmii_txc = receive_result;

endmodule
