// ---------------------------------------------------------------------------
// pause_control.v  PAUSE frame requests and received pause timer
// ---------------------------------------------------------------------------
module pause_control #(
    parameter REFRESH_BITS = 21
) (
    input  wire        tx_clk,
    input  wire        tx_reset,

    input  wire        xoff_request,
    output wire        send_request,
    output wire [15:0] send_quanta,
    input  wire        send_started,
    input  wire        send_was_xoff,

    input  wire        quanta_valid,
    input  wire [15:0] quanta,
    output wire        transmit_paused
);

    // =======================================================================
    // Outgoing PAUSE
    // =======================================================================
    // While XOFF stands it is sent again every 2^REFRESH_BITS clocks, well
    // inside the 65535 quanta (4,194,240 clocks) that it asks for.
    reg  xoff_sent;
    reg  refresh_due;
    wire refresh_end;

    // The timer only runs once a PAUSE has started, which restarts it, so
    // it needs no reset
    cycle_timer #(.CYCLES((1 << REFRESH_BITS) - 1)) refresh_timer (
        .clk     (tx_clk),
        .restart (send_started),
        .enable  (xoff_sent),
        .done    (refresh_end)
    );

    assign send_request = xoff_request ? (~xoff_sent | refresh_due) : xoff_sent;
    assign send_quanta  = xoff_request ? 16'hFFFF : 16'h0000;

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            xoff_sent   <= 1'b0;
            refresh_due <= 1'b0;
        end else if (send_started) begin
            xoff_sent   <= send_was_xoff;
            refresh_due <= 1'b0;
        end else if (xoff_sent && refresh_end) begin
            refresh_due <= 1'b1;
        end
    end

    // =======================================================================
    // Received PAUSE
    // =======================================================================
    // One quantum is 512 bit times, 64 byte clocks at 1 Gb/s. The paused
    // flag trails the count by one clock, which adds one byte time to the
    // reaction to a received PAUSE and to its end.
    reg [15:0] quanta_left;
    reg [5:0]  quantum_clock;
    reg        paused;

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            quanta_left <= 16'd0;
            paused      <= 1'b0;
        end else begin
            paused <= (quanta_left != 16'd0);
            if (quanta_valid)
                quanta_left <= quanta;
            else if (quanta_left != 16'd0 && &quantum_clock)
                quanta_left <= quanta_left - 16'd1;
        end
    end

    // Runs only while quanta are left, which a load clears first
    always @(posedge tx_clk) begin
        if (quanta_valid)
            quantum_clock <= 6'd0;
        else if (quanta_left != 16'd0)
            quantum_clock <= quantum_clock + 6'd1;
    end

    assign transmit_paused = paused;

endmodule
