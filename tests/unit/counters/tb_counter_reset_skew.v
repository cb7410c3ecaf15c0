// ---------------------------------------------------------------------------
// tb_counter_reset_skew.v  Port counters across skewed lone resets
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_counter_reset_skew;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg core_reset = 1'b1;
    reg rx_request = 1'b1;
    reg tx_request = 1'b1;

    always #10.0 core_clk = ~core_clk;
    always #4.0 tx_clk = ~tx_clk;

    // Released on tx_clk as in the port bridge
    wire receive_release_out;
    wire transmit_release_out;

    reset_release receive_release (
        .clk   (tx_clk),
        .hold  (rx_request),
        .reset (receive_release_out)
    );

    reset_release transmit_release (
        .clk   (tx_clk),
        .hold  (tx_request),
        .reset (transmit_release_out)
    );

    // With a positive skew the FIFO's tx_clk side sees each reset that long
    // after the counter bank, and with a negative one the bank sees it late
    real rx_skew = 0.0;
    real tx_skew = 0.0;
    reg  receive_reset = 1'b1;
    reg  transmit_reset = 1'b1;
    reg  receive_fifo_reset = 1'b1;
    reg  transmit_fifo_reset = 1'b1;

    always @(receive_release_out) begin
        receive_reset      <= #(rx_skew < 0.0 ? -rx_skew : 0.0) receive_release_out;
        receive_fifo_reset <= #(rx_skew > 0.0 ? rx_skew : 0.0) receive_release_out;
    end

    always @(transmit_release_out) begin
        transmit_reset      <= #(tx_skew < 0.0 ? -tx_skew : 0.0) transmit_release_out;
        transmit_fifo_reset <= #(tx_skew > 0.0 ? tx_skew : 0.0) transmit_release_out;
    end

    // =======================================================================
    // FIFOs and counter bank, wired as in the port bridge
    // =======================================================================
    wire rx_hold;
    wire tx_hold;

    async_fifo #(.WIDTH(1), .ADDR_WIDTH(4)) receive_fifo (
        .wr_clk (tx_clk), .wr_reset (receive_fifo_reset),
        .wr_valid (1'b0), .wr_data (1'b0), .wr_ready (),
        .wr_publish (1'b1), .wr_rewind (1'b0), .wr_mark (1'b0),
        .wr_free (), .wr_hold (),
        .rd_clk (core_clk), .rd_reset (core_reset),
        .rd_valid (), .rd_data (), .rd_ready (1'b0),
        .rd_mark_pending (), .rd_mark_take (1'b0),
        .rd_fill (), .rd_words (), .rd_hold (rx_hold)
    );

    async_fifo #(.WIDTH(1), .ADDR_WIDTH(4), .PUBLISH(0)) transmit_fifo (
        .wr_clk (core_clk), .wr_reset (core_reset),
        .wr_valid (1'b0), .wr_data (1'b0), .wr_ready (),
        .wr_publish (1'b1), .wr_rewind (1'b0), .wr_mark (1'b0),
        .wr_free (), .wr_hold (tx_hold),
        .rd_clk (tx_clk), .rd_reset (transmit_fifo_reset),
        .rd_valid (), .rd_data (), .rd_ready (1'b0),
        .rd_mark_pending (), .rd_mark_take (1'b0),
        .rd_fill (), .rd_words (), .rd_hold ()
    );

    reg  [4:0]  rx_events = 5'd0;
    reg  [3:0]  tx_events = 4'd0;
    reg         read_request = 1'b0;
    reg  [3:0]  read_index = 4'd0;
    wire        read_done;
    wire [31:0] read_data;

    // Reset and hold inputs are connected where the bank has them
    port_counter_bank bank (
        .rx_clk       (tx_clk),
`ifdef BANK_RESET_PORTS
        .rx_reset     (receive_reset),
        .tx_reset     (transmit_reset),
`endif
        .rx_events    (rx_events),
        .tx_clk       (tx_clk),
        .tx_events    (tx_events),
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .core_events  (3'd0),
`ifdef BANK_HOLD_PORTS
        .rx_hold      (rx_hold),
        .tx_hold      (tx_hold),
`endif
        .read_request (read_request),
        .read_index   (read_index),
        .read_done    (read_done),
        .read_data    (read_data)
    );

    // =======================================================================
    // Events and reads
    // =======================================================================
    localparam RX_OCTETS = 1;
    localparam TX_OCTETS = 7;

    // Octet events on every tx_clk edge, of one side
    task octets;
        input transmit;
        input integer count;
        integer number;
        begin
            for (number = 0; number < count; number = number + 1) begin
                @(posedge tx_clk);
                if (transmit)
                    tx_events[1] <= 1'b1;
                else
                    rx_events[1] <= 1'b1;
            end
            @(posedge tx_clk);
            tx_events[1] <= 1'b0;
            rx_events[1] <= 1'b0;
        end
    endtask

    reg [31:0] value;

    task counter_read;
        input [3:0] index;
        begin
            @(negedge core_clk);
            read_index   = index;
            read_request = 1'b1;
            wait (read_done);
            @(negedge core_clk);
            value        = read_data;
            read_request = 1'b0;
            wait (!read_done);
        end
    endtask

    // =======================================================================
    // Lone resets at stepped phases
    // =======================================================================
    // Each reset starts 0.5 ns later against core_clk than the one before,
    // so 40 resets sweep one core period. The count must not move.
    localparam RESETS = 40;

    integer failed = 0;
    integer runs = 0;

    task sweep;
        input       transmit;
        input real  skew;
        reg  [3:0]  index;
        reg  [31:0] before;
        integer     step;
        integer     moved;
        begin
            index = transmit ? TX_OCTETS : RX_OCTETS;
            if (transmit)
                tx_skew = skew;
            else
                rx_skew = skew;
            moved = 0;
            for (step = 0; step < RESETS; step = step + 1) begin
                octets(transmit, 50);
                #1000;
                counter_read(index);
                before = value;

                @(posedge core_clk);
                #(0.5 * step);
                if (transmit)
                    tx_request = 1'b1;
                else
                    rx_request = 1'b1;
                #1000;
                if (transmit)
                    tx_request = 1'b0;
                else
                    rx_request = 1'b0;
                #3000;

                counter_read(index);
                if (value != before) begin
                    moved = moved + 1;
                    if (failed < 20)
                        $display("FAIL %0d ns: %0s reset at %.1f ns after core_clk, skew %.0f ns, %0s %0d to %0d",
                                 $time, transmit ? "transmit" : "receive", 0.5 * step, skew,
                                 transmit ? "TX_OCTETS" : "RX_OCTETS", before, value);
                    failed = failed + 1;
                end
                runs = runs + 1;
            end
            $display("%0s skew %.0f ns: %0d of %0d resets moved the count",
                     transmit ? "transmit" : "receive", skew, moved, RESETS);
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        #205 core_reset = 1'b0;
        #100 rx_request = 1'b0;
        tx_request = 1'b0;
        #2000;

        sweep(0, 0.0);
        sweep(0, 3.0);
        sweep(0, 6.0);
        sweep(0, 12.0);
        sweep(0, -6.0);
        sweep(1, 0.0);
        sweep(1, 3.0);
        sweep(1, 6.0);
        sweep(1, 12.0);
        sweep(1, -6.0);

        if (failed == 0)
            $display("RESULT PASS %0d resets, none moved a count", runs);
        else
            $display("RESULT FAIL %0d of %0d resets moved a count", failed, runs);
        $finish;
    end

    initial begin
        #5000000;
        $display("RESULT FAIL timeout after %0d resets", runs);
        $finish;
    end

endmodule
