// ---------------------------------------------------------------------------
// reset_controller.v  Per-domain resets, clock-loss detect, PHY reset
// ---------------------------------------------------------------------------

module reset_controller #(
    parameter LOCK_STABLE_CYCLES = 256,
    parameter HOLD_CYCLES        = 16,
    parameter LOSS_CYCLES        = 16,
    parameter RX_RELEASE_CYCLES  = 64,
    parameter PHY_RESET_CYCLES   = 262144
) (
    input  wire        osc_clk,
    input  wire        board_reset_n,
    input  wire        main_locked,
    input  wire        usb_locked,

    input  wire        core_clk,
    input  wire        tx_clk,
    input  wire        sdram_clk,
    input  wire        usb_clk,
    input  wire [7:0]  rx_clk,

    input  wire [11:0] soft_reset_request,

    output wire        core_reset,
    output wire        tx_reset,
    output wire        sdram_reset,
    output wire        usb_reset,
    output wire [7:0]  rx_reset,
    output reg         phy_reset_n
);

    // -----------------------------------------------------------------------
    // Board reset, osc_clk domain
    // -----------------------------------------------------------------------

    // The initial value gives a power-on reset in the FPGA build, where the
    // board reset pin may never be pulsed after configuration.
    /* verilator lint_off PROCASSINIT */
    reg [1:0] board_sync = 2'b11;
    /* verilator lint_on PROCASSINIT */
    always @(posedge osc_clk or negedge board_reset_n)
        if (!board_reset_n)
            board_sync <= 2'b11;
        else
            board_sync <= {board_sync[0], 1'b0};

    wire board_reset = board_sync[1];

    // -----------------------------------------------------------------------
    // PLL lock filters
    // -----------------------------------------------------------------------

    reg [1:0] main_lock_sync;
    reg [1:0] usb_lock_sync;
    wire      main_stable;
    wire      usb_stable;

    always @(posedge osc_clk or posedge board_reset)
        if (board_reset) begin
            main_lock_sync <= 2'b00;
            usb_lock_sync  <= 2'b00;
        end else begin
            main_lock_sync <= {main_lock_sync[0], main_locked};
            usb_lock_sync  <= {usb_lock_sync[0], usb_locked};
        end

    // The timers restart synchronously only. The board reset clears the
    // lock synchronizers, which then restart the timers on the following
    // clocks.
    cycle_timer #(.CYCLES(LOCK_STABLE_CYCLES)) main_lock_timer (
        .clk     (osc_clk),
        .restart (!main_lock_sync[1]),
        .enable  (1'b1),
        .done    (main_stable)
    );

    cycle_timer #(.CYCLES(LOCK_STABLE_CYCLES)) usb_lock_timer (
        .clk     (osc_clk),
        .restart (!usb_lock_sync[1]),
        .enable  (1'b1),
        .done    (usb_stable)
    );

    // -----------------------------------------------------------------------
    // Soft reset requests, core_clk to osc_clk
    // -----------------------------------------------------------------------

    (* keep *) reg [11:0] soft_meta;
    reg [11:0] soft_sync;
    always @(posedge osc_clk or posedge board_reset)
        if (board_reset) begin
            soft_meta <= 12'd0;
            soft_sync <= 12'd0;
        end else begin
            soft_meta <= soft_reset_request;
            soft_sync <= soft_meta;
        end

    // -----------------------------------------------------------------------
    // Receive clock-loss detectors
    // -----------------------------------------------------------------------

    wire [7:0] clock_lost;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : detector
            reg [3:0] divider;
            (* keep *) reg toggle_meta;
            reg toggle_sync;
            reg toggle_seen;
            reg lost;
            wire silent;

            // Bit 3 of the divider holds each level for 64 ns at 125 MHz,
            // longer than one osc_clk period, so no level is missed. The
            // divider value after reset does not matter, so its release is
            // left unsynchronized.
            always @(posedge rx_clk[port] or posedge board_reset)
                if (board_reset)
                    divider <= 4'd0;
                else
                    divider <= divider + 1'b1;

            always @(posedge osc_clk or posedge board_reset)
                if (board_reset) begin
                    toggle_meta <= 1'b0;
                    toggle_sync <= 1'b0;
                    toggle_seen <= 1'b0;
                    lost        <= 1'b1;
                end else begin
                    toggle_meta <= divider[3];
                    toggle_sync <= toggle_meta;
                    toggle_seen <= toggle_sync;

                    if (toggle_sync != toggle_seen)
                        lost <= 1'b0;
                    else if (silent)
                        lost <= 1'b1;
                end

            // No reset, because lost is set until the first change restarts
            // the timer
            cycle_timer #(.CYCLES(LOSS_CYCLES)) silence (
                .clk     (osc_clk),
                .restart (toggle_sync != toggle_seen),
                .enable  (1'b1),
                .done    (silent)
            );

            assign clock_lost[port] = lost;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Domain hold requests
    // -----------------------------------------------------------------------

    // Order: core, tx, sdram, usb, rx 0 to 7. The receive domains also
    // follow the main PLL, because each port's receive MAC and sample
    // buffer read side run on tx_clk and are reset only through rx_reset.
    wire [11:0] hold_source;
    assign hold_source[0]    = !main_stable || soft_sync[0];
    assign hold_source[1]    = !main_stable || soft_sync[1];
    assign hold_source[2]    = !main_stable || soft_sync[2];
    assign hold_source[3]    = !usb_stable  || soft_sync[3];
    assign hold_source[11:4] = soft_sync[11:4] | clock_lost | {8{!main_stable}};

    wire [11:0] hold;

    genvar domain;
    generate
        for (domain = 0; domain < 12; domain = domain + 1) begin : stretch
            reg  active;
            wire held;

            always @(posedge osc_clk or posedge board_reset)
                if (board_reset)
                    active <= 1'b1;
                else if (hold_source[domain])
                    active <= 1'b1;
                else if (held)
                    active <= 1'b0;

            // Every source is asserted in the first clock after the board
            // reset, so the timer needs no reset of its own
            cycle_timer #(.CYCLES(HOLD_CYCLES)) timer (
                .clk     (osc_clk),
                .restart (hold_source[domain]),
                .enable  (1'b1),
                .done    (held)
            );

            assign hold[domain] = active;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Release synchronizers, one per target domain
    // -----------------------------------------------------------------------

    reset_release core_release (
        .clk      (core_clk),
        .hold     (hold[0]),
        .reset    (core_reset)
    );

    reset_release tx_release (
        .clk      (tx_clk),
        .hold     (hold[1]),
        .reset    (tx_reset)
    );

    reset_release sdram_release (
        .clk      (sdram_clk),
        .hold     (hold[2]),
        .reset    (sdram_reset)
    );

    reset_release usb_release (
        .clk      (usb_clk),
        .hold     (hold[3]),
        .reset    (usb_reset)
    );

    // Receive domains release a fixed count of rx_clk cycles after the hold
    // drops, so a returning clock has settled before the MAC runs.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : rx_domain
            wire sync_reset;
            wire settled;
            reg  settled_reset;

            reset_release release_sync (
                .clk      (rx_clk[lane]),
                .hold     (hold[4 + lane]),
                .reset    (sync_reset)
            );

            always @(posedge rx_clk[lane] or posedge hold[4 + lane])
                if (hold[4 + lane])
                    settled_reset <= 1'b1;
                else if (sync_reset)
                    settled_reset <= 1'b1;
                else if (settled)
                    settled_reset <= 1'b0;

            // The hold sets sync_reset, which restarts the timer on the two
            // clocks before it falls
            cycle_timer #(.CYCLES(RX_RELEASE_CYCLES)) settle (
                .clk     (rx_clk[lane]),
                .restart (sync_reset),
                .enable  (1'b1),
                .done    (settled)
            );

            assign rx_reset[lane] = settled_reset;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // PHY reset
    // -----------------------------------------------------------------------

    // The board reset lasts at least one osc_clk edge, so the timer can
    // take it as a synchronous restart
    wire phy_reset_done;

    cycle_timer #(.CYCLES(PHY_RESET_CYCLES)) phy_timer (
        .clk     (osc_clk),
        .restart (board_reset),
        .enable  (1'b1),
        .done    (phy_reset_done)
    );

    always @(posedge osc_clk or posedge board_reset)
        if (board_reset)
            phy_reset_n <= 1'b0;
        else if (phy_reset_done)
            phy_reset_n <= 1'b1;

endmodule
