// ---------------------------------------------------------------------------
// rgmii_clock_speed_tb.v  Clock-loss detector at 125, 25 and 2.5 MHz
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module rgmii_clock_speed_tb;

    // =======================================================================
    // Clocks
    // =======================================================================
    // Receive clocks of the three link speeds on ports 0 to 2, and a stopped
    // one on port 3
    reg osc_clk = 1'b0;
    reg core_clk = 1'b0;
    reg [7:0] rx_clk = 8'd0;
    reg board_reset_n = 1'b0;

    always #20.0  osc_clk = ~osc_clk;
    always #10.0  core_clk = ~core_clk;
    always #4.0   rx_clk[0] = ~rx_clk[0];
    always #20.0  rx_clk[1] = ~rx_clk[1];
    always #200.0 rx_clk[2] = ~rx_clk[2];
    always #4.0   rx_clk[7:4] = ~rx_clk[7:4];

`ifdef PLANTED_LOSS_CYCLES
    localparam LOSS_CYCLES = `PLANTED_LOSS_CYCLES;
`else
    localparam LOSS_CYCLES = 16;
`endif

    // =======================================================================
    // Reset controller with the release counts of the design
    // =======================================================================
    wire [7:0] rx_reset;

    reset_controller #(
        .LOCK_STABLE_CYCLES (8),
        .HOLD_CYCLES        (16),
        .LOSS_CYCLES        (LOSS_CYCLES),
        .RX_RELEASE_CYCLES  (64),
        .PHY_RESET_CYCLES   (4)
    ) resets (
        .osc_clk            (osc_clk),
        .board_reset_n      (board_reset_n),
        .main_locked        (1'b1),
        .usb_locked         (1'b1),
        .core_clk           (core_clk),
        .tx_clk             (core_clk),
        .sdram_clk          (core_clk),
        .usb_clk            (core_clk),
        .rx_clk             (rx_clk),
        .soft_reset_request (12'd0),
        .core_reset         (),
        .tx_reset           (),
        .sdram_reset        (),
        .usb_reset          (),
        .rx_reset           (rx_reset),
        .phy_reset_n        ()
    );

    // =======================================================================
    // Observation
    // =======================================================================
    // After the settling time, time in reset and losses seen per port
    localparam real SETTLE  = 100000.0;
    localparam real WINDOW  = 200000.0;

    integer failures = 0;
    integer port;
    real    reset_time [0:3];
    integer losses [0:3];
    reg     observing = 1'b0;

    initial
        for (port = 0; port < 4; port = port + 1) begin
            reset_time[port] = 0.0;
            losses[port] = 0;
        end

    always #1.0
        if (observing)
            for (port = 0; port < 4; port = port + 1)
                if (rx_reset[port])
                    reset_time[port] = reset_time[port] + 1.0;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : loss_count
            always @(posedge resets.detector[lane].lost)
                if (observing)
                    losses[lane] = losses[lane] + 1;
        end
    endgenerate

    task check;
        input condition;
        input [8*64-1:0] message;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0t: %0s", $time, message);
            end
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        #200 board_reset_n = 1'b1;
        #(SETTLE) observing = 1'b1;
        #(WINDOW) observing = 1'b0;

        for (port = 0; port < 4; port = port + 1)
            $display("port %0d: %0d losses, in reset %0.1f %% of %0.0f us",
                     port, losses[port], 100.0 * reset_time[port] / WINDOW, WINDOW / 1000.0);
        check(losses[0] == 0 && reset_time[0] == 0.0, "125 MHz receive clock present, port released");
        check(losses[1] == 0 && reset_time[1] == 0.0, "25 MHz receive clock present, port released");
        check(losses[2] > 0 && reset_time[2] == WINDOW, "2.5 MHz receive clock lost, port held in reset");
        check(reset_time[3] == WINDOW, "stopped receive clock, port held in reset");

        if (failures == 0) $display("PASS rgmii clock speeds");
        else $display("FAILED %0d checks", failures);
        $finish;
    end

endmodule
