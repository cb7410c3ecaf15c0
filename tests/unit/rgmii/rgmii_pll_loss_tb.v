// ---------------------------------------------------------------------------
// rgmii_pll_loss_tb.v  Main PLL loss of lock in mid-frame
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module rgmii_pll_loss_tb;

    // =======================================================================
    // Clocks
    // =======================================================================
    // tx_clk and core_clk stop while the PLL is unlocked, as they may on the
    // board. The receive clock keeps running.
    reg osc_clk = 1'b0;
    reg rxc = 1'b0;
    reg tx_clk = 1'b0;
    reg core_clk = 1'b0;
    reg pll_run = 1'b1;
    reg main_locked = 1'b0;
    reg board_reset_n = 1'b0;

    always #20.0  osc_clk = ~osc_clk;
    always #4.0   rxc = ~rxc;
    always #3.999 if (pll_run) tx_clk = ~tx_clk;
    always #10.0  if (pll_run) core_clk = ~core_clk;

    // =======================================================================
    // Reset controller and port
    // =======================================================================
    wire       core_reset;
    wire       tx_reset;
    wire [7:0] rx_reset;

    reset_controller #(
        .LOCK_STABLE_CYCLES (8),
        .HOLD_CYCLES        (4),
        .LOSS_CYCLES        (16),
        .RX_RELEASE_CYCLES  (8),
        .PHY_RESET_CYCLES   (4)
    ) resets (
        .osc_clk            (osc_clk),
        .board_reset_n      (board_reset_n),
        .main_locked        (main_locked),
        .usb_locked         (1'b1),
        .core_clk           (core_clk),
        .tx_clk             (tx_clk),
        .sdram_clk          (core_clk),
        .usb_clk            (core_clk),
        .rx_clk             ({8{rxc}}),
        .soft_reset_request (12'd0),
        .core_reset         (core_reset),
        .tx_reset           (tx_reset),
        .sdram_reset        (),
        .usb_reset          (),
        .rx_reset           (rx_reset),
        .phy_reset_n        ()
    );

    reg  [3:0]   rxd = 4'd0;
    reg          rx_ctl = 1'b0;
    wire [63:0]  rx_data;
    wire         rx_last;
    wire [2:0]   rx_bytes;
    wire         rx_error;
    wire         rx_valid;
    wire         link_up;
    reg          counter_request = 1'b0;
    reg  [3:0]   counter_index = 4'd0;
    wire         counter_done;
    wire [31:0]  counter_data;

    rgmii_port #(.PORT(0), .MAX_FRAME(1518), .RX_FIFO_BYTES(4096)) unit (
        .rgmii_rxc (rxc), .rgmii_rxd (rxd), .rgmii_rx_ctl (rx_ctl),
        .rgmii_txc (), .rgmii_txd (), .rgmii_tx_ctl (),
        .tx_clk (tx_clk), .core_clk (core_clk),
        .rx_reset (rx_reset[0]), .tx_reset (tx_reset), .core_reset (core_reset),
        .rx_clk (),
        .rx_data (rx_data), .rx_last (rx_last), .rx_bytes (rx_bytes),
        .rx_error (rx_error), .rx_valid (rx_valid), .rx_ready (1'b1),
        .tx_data (64'd0), .tx_last (1'b0), .tx_bytes (3'd0),
        .tx_error (1'b0), .tx_valid (1'b0), .tx_ready (),
        .link_up (link_up), .pause_enable (1'b0),
        .station_address (48'h020000000000),
        .counter_request (counter_request), .counter_index (counter_index),
        .counter_done (counter_done), .counter_data (counter_data)
    );

    // =======================================================================
    // Checks
    // =======================================================================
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

    reg [31:0] counter_value;

    task read_counter;
        input integer index;
        begin
            @(negedge core_clk);
            counter_index   = index;
            counter_request = 1'b1;
            wait (counter_done);
            @(negedge core_clk);
            counter_value   = counter_data;
            counter_request = 1'b0;
            wait (!counter_done);
        end
    endtask

    // =======================================================================
    // PHY receive driver
    // =======================================================================
    reg [7:0] frame [0:2047];
    integer   frame_length;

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

    task wire_idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(negedge rxc); #2 rxd = 4'b0001; rx_ctl = 1'b0;
                @(posedge rxc); #2 rxd = 4'b0001; rx_ctl = 1'b0;
            end
        end
    endtask

    task wire_byte;
        input [7:0] value;
        begin
            @(negedge rxc); #2 rxd = value[3:0]; rx_ctl = 1'b1;
            @(posedge rxc); #2 rxd = value[7:4]; rx_ctl = 1'b1;
        end
    endtask

    task send_frame;
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1) wire_byte(8'h55);
            wire_byte(8'hD5);
            for (i = 0; i < frame_length; i = i + 1) begin
                wire_byte(frame[i]);
                crc = crc_byte(crc, frame[i]);
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1) wire_byte(crc[8*i +: 8]);
            wire_idle(12);
        end
    endtask

    task make_frame;
        input integer length;
        input integer seed;
        integer i;
        begin
            frame_length = length;
            for (i = 0; i < length; i = i + 1) frame[i] = (i * 7 + seed) & 8'hFF;
            frame[12] = 8'h08; frame[13] = 8'h00;
        end
    endtask

    // =======================================================================
    // Core receive monitor
    // =======================================================================
    reg [7:0] received [0:16383];
    integer   received_count = 0;
    integer   received_frames = 0;
    integer   frame_start [0:63];
    integer   frame_size  [0:63];
    reg       frame_bad   [0:63];
    integer   current_start = 0;

    // The core reset also resets the consumer, so a frame cut by it is
    // forgotten
    always @(posedge core_clk) begin : receive_monitor
        integer i;
        integer count;
        if (core_reset) begin
            current_start = received_count;
        end else if (rx_valid) begin
            count = rx_last ? ((rx_bytes == 0) ? 8 : rx_bytes) : 8;
            for (i = 0; i < count; i = i + 1)
                received[received_count + i] = rx_data[63 - 8*i -: 8];
            received_count = received_count + count;
            if (rx_last) begin
                frame_start[received_frames] = current_start;
                frame_size[received_frames]  = received_count - current_start;
                frame_bad[received_frames]   = rx_error;
                received_frames = received_frames + 1;
                current_start = received_count;
            end
        end
    end

    task check_received;
        input integer n;
        integer i;
        reg ok;
        begin
            ok = !frame_bad[n] && frame_size[n] == frame_length;
            for (i = 0; i < frame_length; i = i + 1)
                if (received[frame_start[n] + i] != frame[i]) ok = 0;
            check(ok, "received frame differs");
            if (!ok) $display("  frame %0d size %0d expected %0d error %0d", n, frame_size[n], frame_length, frame_bad[n]);
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    integer base;
    integer i;
    time    unlock_time;

    initial begin
        #100 board_reset_n = 1'b1;
        #200 main_locked = 1'b1;
        wait (!rx_reset[0] && !core_reset);
        wire_idle(400);
        check(link_up, "link up after start");

        make_frame(200, 1);
        send_frame;
        wire_idle(50);
        check(received_frames == 1, "frame before the loss of lock");
        check_received(0);

        // Lock drops in mid-frame and the PLL outputs stop. A glitching
        // tx_clk may upset any flop of the receive path, which is modelled
        // by writing wrong values into the sample buffer read side and the
        // MAC state while the clocks are stopped.
        make_frame(600, 2);
        fork
            send_frame;
            begin
                #2000;
                main_locked = 1'b0;
                unlock_time = $time;
                #200 pll_run = 1'b0;
                #300;
                check(rx_reset[0] && unit.receive_reset, "receive path held while unlocked");
                unit.sample_buffer.read_pointer = 5'd13;
                unit.sample_buffer.read_gray    = 5'd11;
                unit.receiver.state             = 4'b0010;
                #2000 pll_run = 1'b1;
                #300 main_locked = 1'b1;
            end
        join
        wait (!core_reset);
        base = received_frames;
        wait (!rx_reset[0]);
        wait (!unit.receive_reset);
        check(unit.sample_buffer.read_pointer == unit.sample_buffer.write_pointer
              || unit.sample_buffer.read_pointer < 5'd8, "sample buffer read side restarted");
        wire_idle(400);
        check(received_frames == base, "no frame delivered across the loss of lock");

        // Frames after the release arrive intact and are the only ones counted
        base = received_frames;
        for (i = 0; i < 3; i = i + 1) begin
            make_frame(100 + 37 * i, 10 + i);
            send_frame;
            wire_idle(40);
            check(received_frames == base + i + 1, "frame after relock");
            check_received(base + i);
        end
        wire_idle(2000);
        read_counter(0);
        check(counter_value == 3, "RX_FRAMES counts only frames after relock");
        if (counter_value != 3) $display("  RX_FRAMES %0d", counter_value);
        read_counter(5);
        check(counter_value == 0, "RX_ABORTED not counted across the core reset");

        if (failures == 0) $display("PASS rgmii_port PLL loss");
        else $display("FAILED %0d checks", failures);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
