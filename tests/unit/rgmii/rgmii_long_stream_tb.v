// ---------------------------------------------------------------------------
// rgmii_long_stream_tb.v  Jumbo frame and false carrier into the sample buffer
// ---------------------------------------------------------------------------
`timescale 1ns / 1fs

module rgmii_long_stream_tb;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // The receive clock runs 100 ppm above tx_clk, so the sample buffer
    // gains a sample every 10,000 and only idle deletion holds it back.
    localparam real    TX_HALF  = 4.0;
    localparam integer LENGTH   = 1514;
    localparam integer JUMBO    = 9000;
    localparam integer SETTLE   = 64;
    localparam integer CARRIER  = 80000;

    real rx_half = TX_HALF * (1.0 - 1.0e-4);
    reg  rxc = 1'b0;
    reg  tx_clk = 1'b0;
    reg  core_clk = 1'b0;
    reg  rx_reset = 1'b1;
    reg  tx_reset = 1'b1;
    reg  core_reset = 1'b1;

    always #(rx_half) rxc = ~rxc;
    always #(TX_HALF) tx_clk = ~tx_clk;
    always #10.0 core_clk = ~core_clk;

    // =======================================================================
    // Unit, inner port sizes
    // =======================================================================
    reg  [3:0]   rxd = 4'd0;
    reg          rx_ctl = 1'b0;
    wire         txc;
    wire [3:0]   txd;
    wire         tx_ctl;
    wire         rx_clk_out;
    wire [63:0]  rx_data;
    wire         rx_last;
    wire [2:0]   rx_bytes;
    wire         rx_error;
    wire         rx_valid;
    wire         tx_ready;
    wire         link_up;
    wire         counter_done;
    wire [31:0]  counter_data;

    rgmii_port #(.PORT(0), .MAX_FRAME(1518), .RX_FIFO_BYTES(4096)) unit (
        .rgmii_rxc (rxc), .rgmii_rxd (rxd), .rgmii_rx_ctl (rx_ctl),
        .rgmii_txc (txc), .rgmii_txd (txd), .rgmii_tx_ctl (tx_ctl),
        .tx_clk (tx_clk), .core_clk (core_clk),
        .rx_reset (rx_reset), .tx_reset (tx_reset), .core_reset (core_reset),
        .rx_clk (rx_clk_out),
        .rx_data (rx_data), .rx_last (rx_last), .rx_bytes (rx_bytes),
        .rx_error (rx_error), .rx_valid (rx_valid), .rx_ready (1'b1),
        .tx_data (64'd0), .tx_last (1'b0), .tx_bytes (3'd0),
        .tx_error (1'b0), .tx_valid (1'b0), .tx_ready (tx_ready),
        .link_up (link_up), .pause_enable (1'b0),
        .station_address (48'h020000000000),
        .counter_request (1'b0), .counter_index (4'd0),
        .counter_done (counter_done), .counter_data (counter_data)
    );

    integer failures = 0;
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

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ data[i]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    function [7:0] frame_byte;
        input integer frame;
        input integer index;
        begin
            if (index == 12)      frame_byte = 8'h08;
            else if (index == 13) frame_byte = 8'h00;
            else                  frame_byte = (index * 13 + frame * 7) & 8'hFF;
        end
    endfunction

    // =======================================================================
    // PHY receive driver
    // =======================================================================
    task wire_sample;
        input [7:0] value;
        input       rise;
        input       fall;
        begin
            @(negedge rxc); #1 rxd = value[3:0]; rx_ctl = rise;
            @(posedge rxc); #1 rxd = value[7:4]; rx_ctl = fall;
        end
    endtask

    task wire_idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) wire_sample(8'h01, 1'b0, 1'b0);
        end
    endtask

    // False carrier: RX_DV low and RX_ER high, RXD 0x0E
    task wire_false_carrier;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) wire_sample(8'hEE, 1'b0, 1'b1);
        end
    endtask

    task send_frame;
        input integer frame;
        input integer length;
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1) wire_sample(8'h55, 1'b1, 1'b1);
            wire_sample(8'hD5, 1'b1, 1'b1);
            for (i = 0; i < length; i = i + 1) begin
                wire_sample(frame_byte(frame, i), 1'b1, 1'b1);
                crc = crc_byte(crc, frame_byte(frame, i));
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1) wire_sample(crc[8*i +: 8], 1'b1, 1'b1);
            wire_idle(12);
        end
    endtask

    // =======================================================================
    // Core receive monitor
    // =======================================================================
    // Good frames must arrive in order, whole and unchanged. An errored
    // frame is counted and skipped.
    integer received_good = 0;
    integer received_errored = 0;
    integer expected_frame = 0;
    integer byte_index = 0;
    integer bad_bytes = 0;

    always @(posedge core_clk) begin : receive_monitor
        integer i;
        integer count;
        if (rx_valid) begin
            count = rx_last ? ((rx_bytes == 0) ? 8 : rx_bytes) : 8;
            for (i = 0; i < count; i = i + 1)
                if (rx_data[63 - 8*i -: 8] != frame_byte(expected_frame, byte_index + i))
                    bad_bytes = bad_bytes + 1;
            byte_index = byte_index + count;
            if (rx_last) begin
                if (rx_error) begin
                    received_errored = received_errored + 1;
                end else begin
                    if (byte_index != LENGTH || bad_bytes != 0) begin
                        failures = failures + 1;
                        $display("FAIL %0t: frame %0d of %0d bytes, %0d bytes differ",
                                 $time, expected_frame, byte_index, bad_bytes);
                    end
                    received_good = received_good + 1;
                    expected_frame = expected_frame + 1;
                end
                byte_index = 0;
                bad_bytes = 0;
            end
        end
    end

    // =======================================================================
    // Sample buffer probes
    // =======================================================================
    integer deleted = 0;
    integer refused = 0;
    integer fill_peak = 0;

    always @(posedge rxc) begin
        if (!rx_reset) begin
            if (!unit.sample_buffer.write_enable) begin
                if (unit.sample_buffer.deletable)
                    deleted = deleted + 1;
                else
                    refused = refused + 1;
            end
            if (unit.sample_buffer.write_fill > fill_peak)
                fill_peak = unit.sample_buffer.write_fill;
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================
    // Frame numbers count the good frames only, so the jumbo frame takes
    // number 1000 and the expected order skips it.
    integer frame;
    integer refused_before;
    integer peak_before;

    initial begin
        #100 core_reset = 1'b0;
        #50  tx_reset = 1'b0;
        rx_reset = 1'b0;
        wire_idle(40);

        for (frame = 0; frame < SETTLE; frame = frame + 1)
            send_frame(frame, LENGTH);
        peak_before = fill_peak;

        send_frame(1000, JUMBO);
        send_frame(SETTLE, LENGTH);
        check(refused == 0, "no sample refused over the jumbo frame");
        check(fill_peak < 16, "sample buffer not full over the jumbo frame");
        $display("jumbo frame: peak fill %0d (%0d before), %0d refused", fill_peak, peak_before, refused);

        wire_false_carrier(CARRIER);
        wire_idle(12);
        refused_before = refused;
        for (frame = SETTLE + 1; frame < SETTLE + 5; frame = frame + 1)
            send_frame(frame, LENGTH);
        wire_idle(400);

        $display("false carrier of %0d samples: peak fill %0d, %0d refused, %0d idle samples deleted",
                 CARRIER, fill_peak, refused, deleted);
        check(refused_before > 0, "false carrier fills the buffer");
        check(refused == refused_before, "no sample refused after the false carrier");
        check(received_good == SETTLE + 5, "every good frame received");
        check(received_errored == 1, "jumbo frame ended with an error");

        if (failures == 0) $display("PASS rgmii_port long streams");
        else $display("FAILED %0d checks", failures);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
