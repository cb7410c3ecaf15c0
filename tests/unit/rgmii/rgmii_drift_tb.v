// ---------------------------------------------------------------------------
// rgmii_drift_tb.v  Receive clock 100 ppm off tx_clk, long frames
// ---------------------------------------------------------------------------
`timescale 1ns / 1fs

module rgmii_drift_tb;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // +faster runs the receive clock 100 ppm above tx_clk, +slower 100 ppm
    // below it. Femtosecond precision keeps the offset exact.
    localparam real TX_HALF = 3.999;
    localparam integer FRAMES = 64;
    localparam integer LENGTH = 2094;

    real rx_half = TX_HALF;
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
    // Unit, outer port sizes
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
    reg          counter_request = 1'b0;
    reg  [3:0]   counter_index = 4'd0;
    wire         counter_done;
    wire [31:0]  counter_data;

    rgmii_port #(.PORT(4), .MAX_FRAME(2098), .RX_FIFO_BYTES(2048)) unit (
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
        .station_address (48'h020000000004),
        .counter_request (counter_request), .counter_index (counter_index),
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
            else                  frame_byte = (index * 7 + frame * 3) & 8'hFF;
        end
    endfunction

    // =======================================================================
    // PHY receive driver, 12 idle bytes between frames
    // =======================================================================
    task wire_byte;
        input [7:0] value;
        input       dv;
        begin
            @(negedge rxc); #1 rxd = value[3:0]; rx_ctl = dv;
            @(posedge rxc); #1 rxd = value[7:4]; rx_ctl = dv;
        end
    endtask

    task wire_idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) wire_byte(8'h01, 1'b0);
        end
    endtask

    task send_frame;
        input integer frame;
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1) wire_byte(8'h55, 1'b1);
            wire_byte(8'hD5, 1'b1);
            for (i = 0; i < LENGTH; i = i + 1) begin
                wire_byte(frame_byte(frame, i), 1'b1);
                crc = crc_byte(crc, frame_byte(frame, i));
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1) wire_byte(crc[8*i +: 8], 1'b1);
            wire_idle(12);
        end
    endtask

    // =======================================================================
    // Core receive monitor
    // =======================================================================
    integer received_frames = 0;
    integer byte_index = 0;
    integer bad_bytes = 0;

    always @(posedge core_clk) begin : receive_monitor
        integer i;
        integer count;
        if (rx_valid) begin
            count = rx_last ? ((rx_bytes == 0) ? 8 : rx_bytes) : 8;
            for (i = 0; i < count; i = i + 1) begin
                if (rx_data[63 - 8*i -: 8] != frame_byte(received_frames, byte_index + i))
                    bad_bytes = bad_bytes + 1;
            end
            byte_index = byte_index + count;
            if (rx_last) begin
                if (rx_error || byte_index != LENGTH || bad_bytes != 0) begin
                    failures = failures + 1;
                    $display("FAIL %0t: frame %0d of %0d bytes, error %0d, %0d bytes differ",
                             $time, received_frames, byte_index, rx_error, bad_bytes);
                end
                received_frames = received_frames + 1;
                byte_index = 0;
                bad_bytes = 0;
            end
        end
    end

    // =======================================================================
    // Sample buffer probes
    // =======================================================================
    integer deleted = 0;
    integer fill_peak = 0;

    always @(posedge rxc) begin
        if (!rx_reset) begin
            if (!unit.sample_buffer.write_enable)
                deleted = deleted + 1;
            if (unit.sample_buffer.write_fill > fill_peak)
                fill_peak = unit.sample_buffer.write_fill;
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================
    integer frame;
    reg faster;

    initial begin
        faster = $test$plusargs("faster");
        rx_half = faster ? TX_HALF * (1.0 - 1.0e-4) : TX_HALF * (1.0 + 1.0e-4);

        #100 core_reset = 1'b0;
        #50  tx_reset = 1'b0;
        rx_reset = 1'b0;
        wire_idle(40);

        for (frame = 0; frame < FRAMES; frame = frame + 1)
            send_frame(frame);
        wire_idle(200);

        counter_index = 4'd0;
        @(negedge core_clk) counter_request = 1'b1;
        wait (counter_done);
        check(counter_data == FRAMES, "RX_FRAMES counts every frame");
        @(negedge core_clk) counter_request = 1'b0;

        check(received_frames == FRAMES, "every frame received");
        check(fill_peak < 16, "sample buffer never full");
        if (faster)
            check(deleted > 0, "idle samples deleted");
        $display("receive clock %0s: %0d frames, %0d idle samples deleted, peak fill %0d",
                 faster ? "faster" : "slower", received_frames, deleted, fill_peak);

        if (failures == 0) $display("PASS rgmii_port drift");
        else $display("FAILED %0d checks", failures);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
