// ---------------------------------------------------------------------------
// rgmii_pause_loop_tb.v  Inner port PAUSE loop and headroom
// ---------------------------------------------------------------------------
`timescale 1ns / 1fs

module rgmii_pause_loop_tb;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // +faster runs the receive clock 100 ppm above tx_clk, which keeps the
    // sample buffer at its fullest, +slower 100 ppm below it.
    localparam real    TX_HALF   = 4.0;
    localparam real    BYTE_TIME = 8.0;
    localparam integer LENGTH    = 1514;
    localparam integer SETTLE    = 64;

    // Longest loop that the port's XOFF level allows: two maximum frames of
    // 379 words each and the rest of the 3,576-byte headroom must fit in the
    // free words. A frame's first word can be published 5 byte times later
    // than the word measured here.
    localparam integer FIRST_WORD    = 5;
    localparam integer FRAME_WORDS   = 379;
    localparam integer FRAME_TIME    = 1538;
    localparam integer HEADROOM_TIME = 3576;
    integer loop_bound;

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
    reg          rx_ready = 1'b1;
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
        .rx_error (rx_error), .rx_valid (rx_valid), .rx_ready (rx_ready),
        .tx_data (64'd0), .tx_last (1'b0), .tx_bytes (3'd0),
        .tx_error (1'b0), .tx_valid (1'b0), .tx_ready (tx_ready),
        .link_up (link_up), .pause_enable (1'b1),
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
            else                  frame_byte = (index * 5 + frame * 11) & 8'hFF;
        end
    endfunction

    // =======================================================================
    // PHY receive driver
    // =======================================================================
    // A byte is complete at the falling edge that samples its high nibble.
    // The pin time of the byte that completes the XOFF word of the measured
    // frame is kept.
    integer measured_frame = -1;
    integer xoff_byte = 0;
    realtime xoff_byte_time = 0.0;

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
                if (frame == measured_frame && i == xoff_byte)
                    xoff_byte_time = $realtime + rx_half - 1.0;
                crc = crc_byte(crc, frame_byte(frame, i));
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1) wire_byte(crc[8*i +: 8], 1'b1);
            wire_idle(12);
        end
    endtask

    // =======================================================================
    // Core side
    // =======================================================================
    // Frames are read until the settling frames have passed, then the FIFO
    // is left to fill from empty with the next frame.
    integer read_frames = 0;
    integer fill_at_stop = -1;

    always @(posedge core_clk) begin
        if (rx_valid && rx_ready && rx_last) begin
            read_frames = read_frames + 1;
            if (read_frames == SETTLE) begin
                rx_ready <= 1'b0;
                fill_at_stop = unit.rx_read_fill;
            end
        end
    end

    // =======================================================================
    // Probes
    // =======================================================================
    realtime decision_time = 0.0;
    integer  fill_peak = 0;
    integer  buffer_peak = 0;
    integer  overflows = 0;

    always @(posedge tx_clk)
        if (unit.pause_request && decision_time == 0.0)
            decision_time = $realtime + 2.0 * TX_HALF;

    always @(posedge core_clk) begin
        if (unit.rx_read_fill > fill_peak)
            fill_peak = unit.rx_read_fill;
    end

    always @(posedge tx_clk)
        if (unit.rx_event_overflow)
            overflows = overflows + 1;

    always @(posedge rxc)
        if (!rx_reset && unit.sample_buffer.write_fill > buffer_peak)
            buffer_peak = unit.sample_buffer.write_fill;

    // =======================================================================
    // Sequence
    // =======================================================================
    // After the decision the partner still starts frames for the rest of the
    // headroom table, less its own last frame: this transmitter's frame, the
    // PAUSE frame, the reaction and the round trip.
    localparam integer PARTNER_BYTES = 1538 + 72 + 128 + 300;

    integer  frame;
    integer  loop_bytes;
    integer  spare_words;
    reg      faster;
    realtime stop_time;

    initial begin
        faster = !$test$plusargs("slower");
        loop_bound = 4 * (unit.RX_DEPTH - unit.XOFF_WORDS - 2 * FRAME_WORDS)
                     - (HEADROOM_TIME - 2 * FRAME_TIME) - FIRST_WORD;
        rx_half = faster ? TX_HALF * (1.0 - 1.0e-4) : TX_HALF * (1.0 + 1.0e-4);
        measured_frame = SETTLE;
        xoff_byte = 4 * unit.XOFF_WORDS - 1;

        #100 core_reset = 1'b0;
        #50  tx_reset = 1'b0;
        rx_reset = 1'b0;
        wire_idle(40);

        frame = 0;
        stop_time = 0.0;
        while (stop_time == 0.0 || $realtime < stop_time) begin
            send_frame(frame);
            frame = frame + 1;
            if (decision_time != 0.0 && stop_time == 0.0)
                stop_time = decision_time + PARTNER_BYTES * BYTE_TIME;
            check(frame < SETTLE + 8, "PAUSE requested within eight frames");
            if (failures != 0)
                stop_time = $realtime;
        end
        wire_idle(400);

        loop_bytes  = (decision_time - xoff_byte_time) / BYTE_TIME + 0.999;
        spare_words = unit.RX_DEPTH - fill_peak;
        check(fill_at_stop == 0, "FIFO empty when the core stops reading");
        check(decision_time > xoff_byte_time, "PAUSE decided after the XOFF word");
        check(loop_bytes <= loop_bound, "PAUSE loop within its bound");
        check(overflows == 0, "no frame cut by an overflow");
        $display("receive clock %0s: loop %0d byte times (bound %0d), sample buffer peak %0d, FIFO peak %0d of %0d words, %0d spare",
                 faster ? "faster" : "slower", loop_bytes, loop_bound, buffer_peak,
                 fill_peak, unit.RX_DEPTH, spare_words);

        if (failures == 0) $display("PASS rgmii_port PAUSE loop");
        else $display("FAILED %0d checks", failures);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
