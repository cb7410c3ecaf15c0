// ---------------------------------------------------------------------------
// shoal_top.v  Prototype top level, pins to subsystem
// ---------------------------------------------------------------------------

module shoal_top #(
    parameter PHY_RESET_CYCLES = 262144
) (
    input  wire        osc_clk,
    input  wire        board_reset_n,

    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,

    output wire        phy_mdc_left,
    inout  wire        phy_mdio_left,
    output wire        phy_reset_n_left,
    output wire        phy_mdc_right,
    inout  wire        phy_mdio_right,
    output wire        phy_reset_n_right,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [12:0] sdram_addr,
    output wire [1:0]  sdram_ba,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    input  wire        usb_clkout,
    output wire        usb_siwu_n,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n
);

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    wire tx_clk;
    wire sdram_controller_clk;
    wire core_clk;
    wire sdram_clk_shift;
    wire usb_clk;
    wire main_locked;
    wire usb_locked;

    // Kept so that the buffered receive clocks reach nextpnr as rx_clk[n],
    // the name of the clock plan and the crossing check
    (* keep *)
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

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    wire [11:0] soft_reset_request;
    wire        core_reset;
    wire        core_reset_local;
    wire        tx_reset;
    wire        sdram_reset;
    wire        usb_reset;
    wire [7:0]  rx_reset;
    wire        phy_reset_n;

    reset_controller #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) resets (
        .osc_clk            (osc_clk),
        .board_reset_n      (board_reset_n),
        .main_locked        (main_locked),
        .usb_locked         (usb_locked),
        .core_clk           (core_clk),
        .tx_clk             (tx_clk),
        .sdram_clk          (sdram_controller_clk),
        .usb_clk            (usb_clk),
        .rx_clk             (rx_clk),
        .soft_reset_request (soft_reset_request),
        .core_reset         (core_reset_local),
        .tx_reset           (tx_reset),
        .sdram_reset        (sdram_reset),
        .usb_reset          (usb_reset),
        .rx_reset           (rx_reset),
        .phy_reset_n        (phy_reset_n)
    );

    // The core reset reaches about 21,000 flip-flops, so it is carried on a
    // global network. Its LSR loads restrict it to networks 0 to 7, and its
    // buffer name must sort above the receive clock buffers (clocks.receive)
    // so that nextpnr serves it before them.
    DCCA core_reset_buffer (
        .CLKI (core_reset_local),
        .CE   (1'b1),
        .CLKO (core_reset)
    );

    // -----------------------------------------------------------------------
    // RGMII port bridges
    // -----------------------------------------------------------------------

    wire [8*64-1:0]            rx_data;
    wire [7:0]                 rx_last;
    wire [8*3-1:0]             rx_bytes;
    wire [7:0]                 rx_error;
    wire [7:0]                 rx_valid;
    wire [7:0]                 rx_ready;
    wire [8*64-1:0]            tx_data;
    wire [7:0]                 tx_last;
    wire [8*3-1:0]             tx_bytes;
    wire [7:0]                 tx_error;
    wire [7:0]                 tx_valid;
    wire [7:0]                 tx_ready;
    wire [7:0]                 link_up;
    wire [7:0]                 pause_enable;
    wire [8*48-1:0]            station_address;
    wire [7:0]                 port_counter_request;
    wire [3:0]                 port_counter_index;
    wire [7:0]                 port_counter_done;
    wire [8*32-1:0]            port_counter_data;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : rgmii
            // Each port releases its own copy of tx_reset two tx_clk cycles
            // later, so that no single flop drives the transmitters of all
            // eight ports across the device. All copies release together,
            // because tx_reset is already synchronous to tx_clk.
            wire port_tx_reset;

            reset_release tx_release (
                .clk   (tx_clk),
                .hold  (tx_reset),
                .reset (port_tx_reset)
            );

            rgmii_port #(
                .PORT          (port),
                .MAX_FRAME     (port < 4 ? 1518 : 2098),
                .RX_FIFO_BYTES (port < 4 ? 4096 : 2048)
            ) bridge (
                .rgmii_rxc       (rx_clk[port]),
                .rgmii_rxd       (rgmii_rxd[4*port +: 4]),
                .rgmii_rx_ctl    (rgmii_rx_ctl[port]),
                .rgmii_txc       (rgmii_txc[port]),
                .rgmii_txd       (rgmii_txd[4*port +: 4]),
                .rgmii_tx_ctl    (rgmii_tx_ctl[port]),
                .tx_clk          (tx_clk),
                .core_clk        (core_clk),
                .rx_reset        (rx_reset[port]),
                .tx_reset        (port_tx_reset),
                .core_reset      (core_reset),
                .rx_clk          (),
                .rx_data         (rx_data[64*port +: 64]),
                .rx_last         (rx_last[port]),
                .rx_bytes        (rx_bytes[3*port +: 3]),
                .rx_error        (rx_error[port]),
                .rx_valid        (rx_valid[port]),
                .rx_ready        (rx_ready[port]),
                .tx_data         (tx_data[64*port +: 64]),
                .tx_last         (tx_last[port]),
                .tx_bytes        (tx_bytes[3*port +: 3]),
                .tx_error        (tx_error[port]),
                .tx_valid        (tx_valid[port]),
                .tx_ready        (tx_ready[port]),
                .link_up         (link_up[port]),
                .pause_enable    (pause_enable[port]),
                .station_address (station_address[48*port +: 48]),
                .counter_request (port_counter_request[port]),
                .counter_index   (port_counter_index),
                .counter_done    (port_counter_done[port]),
                .counter_data    (port_counter_data[32*port +: 32])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Host bridge
    // -----------------------------------------------------------------------

    wire [7:0]  usb_data_held;
    wire [7:0]  usb_data_next;
    wire        usb_release_next;
    wire        usb_rd_n_next;
    wire        usb_wr_n_next;
    wire        usb_oe_n_next;
    wire        usb_siwu_n_next;
    wire        reg_request;
    wire        reg_write;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data;
    wire        reg_done;
    wire [7:0]  reg_status;
    wire [31:0] reg_read_data;
    wire        readout_request;
    wire [15:0] readout_count;
    wire        readout_valid;
    wire [31:0] readout_data;
    wire        readout_take;
    wire        readout_hold;

    host_bridge host (
        .usb_clk            (usb_clk),
        .usb_reset          (usb_reset),
        .usb_rxf_n          (usb_rxf_n),
        .usb_txe_n          (usb_txe_n),
        .usb_data_held      (usb_data_held),
        .usb_data_next      (usb_data_next),
        .usb_release_next   (usb_release_next),
        .usb_rd_n_next      (usb_rd_n_next),
        .usb_wr_n_next      (usb_wr_n_next),
        .usb_oe_n_next      (usb_oe_n_next),
        .usb_siwu_n_next    (usb_siwu_n_next),
        .soft_reset_request (soft_reset_request),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_done           (reg_done),
        .reg_status         (reg_status),
        .reg_read_data      (reg_read_data),
        .readout_request    (readout_request),
        .readout_count      (readout_count),
        .readout_valid      (readout_valid),
        .readout_data       (readout_data),
        .readout_take       (readout_take),
        .readout_hold       (readout_hold)
    );

    usb_io usb_pins (
        .clk          (usb_clk),
        .reset        (usb_reset),
        .data_next    (usb_data_next),
        .release_next (usb_release_next),
        .rd_n_next    (usb_rd_n_next),
        .wr_n_next    (usb_wr_n_next),
        .oe_n_next    (usb_oe_n_next),
        .siwu_n_next  (usb_siwu_n_next),
        .data_held    (usb_data_held),
        .usb_data     (usb_data),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .usb_siwu_n   (usb_siwu_n)
    );

    // -----------------------------------------------------------------------
    // Status into the core domain
    // -----------------------------------------------------------------------

    // Lock and reset levels of other domains, read by the register file.
    // The synchronizer has no reset, so it reports the levels during a core
    // reset as well.
    wire [11:0] status_async = {rx_reset, sdram_reset, tx_reset, usb_locked, main_locked};
    (* keep *) reg [11:0] status_meta;
    reg [11:0] status_core;
    always @(posedge core_clk) begin
        status_meta <= status_async;
        status_core <= status_meta;
    end

    // -----------------------------------------------------------------------
    // IP-TFS subsystem
    // -----------------------------------------------------------------------

    wire         store_valid;
    wire [1:0]   store_kind;
    wire [127:0] store_record;
    wire         store_ready;
    wire         store_lost_valid;
    wire [15:0]  store_lost_count;
    wire [22:0]  ring_write_pointer;
    wire [22:0]  ring_read_pointer;
    wire         ring_ready;
    wire         ring_full;

    iptfs_subsystem subsystem (
        .clk             (core_clk),
        .reset           (core_reset),
        .rx_data         (rx_data),
        .rx_last         (rx_last),
        .rx_bytes        (rx_bytes),
        .rx_error        (rx_error),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .tx_data         (tx_data),
        .tx_last         (tx_last),
        .tx_bytes        (tx_bytes),
        .tx_error        (tx_error),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready),
        .link_up         (link_up),
        .pause_enable    (pause_enable),
        .station_address (station_address),
        .port_counter_request (port_counter_request),
        .port_counter_index   (port_counter_index),
        .port_counter_done    (port_counter_done),
        .port_counter_data    (port_counter_data),
        .reg_request     (reg_request),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_done        (reg_done),
        .reg_status      (reg_status),
        .reg_read_data   (reg_read_data),
        .pll_locked      (status_core[1:0]),
        .tx_in_reset     (status_core[2]),
        .sdram_in_reset  (status_core[3]),
        .rx_in_reset     (status_core[11:4]),
        .store_valid        (store_valid),
        .store_kind         (store_kind),
        .store_record       (store_record),
        .store_ready        (store_ready),
        .store_lost_valid   (store_lost_valid),
        .store_lost_count   (store_lost_count),
        .ring_write_pointer (ring_write_pointer),
        .ring_read_pointer  (ring_read_pointer),
        .ring_ready         (ring_ready),
        .ring_full          (ring_full)
    );

    // -----------------------------------------------------------------------
    // Trace ring in SDRAM
    // -----------------------------------------------------------------------

    wire        sdram_cke_out;
    wire        sdram_cs_n_out;
    wire        sdram_ras_n_out;
    wire        sdram_cas_n_out;
    wire        sdram_we_n_out;
    wire [12:0] sdram_addr_out;
    wire [1:0]  sdram_ba_out;
    wire [3:0]  sdram_dqm_out;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;
    wire [31:0] sdram_dq_in;

    trace_buffer ring (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .store_valid        (store_valid),
        .store_kind         (store_kind),
        .store_record       (store_record),
        .store_ready        (store_ready),
        .store_lost_valid   (store_lost_valid),
        .store_lost_count   (store_lost_count),
        .ring_write_pointer (ring_write_pointer),
        .ring_read_pointer  (ring_read_pointer),
        .ring_ready         (ring_ready),
        .ring_full          (ring_full),
        .sdram_clk          (sdram_controller_clk),
        .sdram_reset        (sdram_reset),
        .sdram_cke          (sdram_cke_out),
        .sdram_cs_n         (sdram_cs_n_out),
        .sdram_ras_n        (sdram_ras_n_out),
        .sdram_cas_n        (sdram_cas_n_out),
        .sdram_we_n         (sdram_we_n_out),
        .sdram_addr         (sdram_addr_out),
        .sdram_ba           (sdram_ba_out),
        .sdram_dqm          (sdram_dqm_out),
        .sdram_dq_out       (sdram_dq_out),
        .sdram_dq_oe        (sdram_dq_oe),
        .sdram_dq_in        (sdram_dq_in),
        .usb_clk            (usb_clk),
        .usb_reset          (usb_reset),
        .readout_request    (readout_request),
        .readout_count      (readout_count),
        .readout_valid      (readout_valid),
        .readout_data       (readout_data),
        .readout_take       (readout_take),
        .readout_hold       (readout_hold)
    );

    sdram_io sdram_pins (
        .clk         (sdram_controller_clk),
        .clk_shift   (sdram_clk_shift),
        .reset       (sdram_reset),
        .cke         (sdram_cke_out),
        .cs_n        (sdram_cs_n_out),
        .ras_n       (sdram_ras_n_out),
        .cas_n       (sdram_cas_n_out),
        .we_n        (sdram_we_n_out),
        .addr        (sdram_addr_out),
        .ba          (sdram_ba_out),
        .dqm         (sdram_dqm_out),
        .dq_out      (sdram_dq_out),
        .dq_oe       (sdram_dq_oe),
        .dq_in       (sdram_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_addr  (sdram_addr),
        .sdram_ba    (sdram_ba),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // -----------------------------------------------------------------------
    // PHY management
    // -----------------------------------------------------------------------

    // MDIO management is not fitted: MDC is held low and MDIO released.
    assign phy_mdc_left      = 1'b0;
    assign phy_mdio_left     = 1'bz;
    assign phy_reset_n_left  = phy_reset_n;
    assign phy_mdc_right     = 1'b0;
    assign phy_mdio_right    = 1'bz;
    assign phy_reset_n_right = phy_reset_n;

endmodule
