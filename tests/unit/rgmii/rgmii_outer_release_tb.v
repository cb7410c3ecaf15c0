// ---------------------------------------------------------------------------
// rgmii_outer_release_tb.v  Outer receive FIFO across a core release
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module rgmii_outer_release_tb;

    // The decap lane's intake after a core release: nothing during the event
    // counter clear, then the first frame whole, then nothing until that
    // frame's SA read returns after the SA context clear. The lane of the
    // top-level case core_reset_outer_overflow commits the frame 2,056
    // cycles after the release.
    localparam COUNTER_CLEAR = 192;
    localparam COMMIT_AT     = 2056;
    localparam WATCH_CYCLES  = 4000;
    localparam FRAME_DATA    = 2094;
    localparam FRAME_NS      = 2118 * 8;
    localparam PHASES        = 12;

    // Cycles from the release to the next frame start, with the outcome
    // expected for each: frames cut or dropped by the FIFO, and PAUSE frames
    // sent. The outcome changes at about 357, 377 and 784 cycles, and no
    // phase is within 10 cycles of those.
    reg [31:0] phase_cycles [0:PHASES-1];
    reg [31:0] expect_drops [0:PHASES-1];
    reg [31:0] expect_pause [0:PHASES-1];

    initial begin
        phase_cycles[0]  = 30;   expect_drops[0]  = 2; expect_pause[0]  = 2;
        phase_cycles[1]  = 100;  expect_drops[1]  = 2; expect_pause[1]  = 2;
        phase_cycles[2]  = 200;  expect_drops[2]  = 2; expect_pause[2]  = 2;
        phase_cycles[3]  = 300;  expect_drops[3]  = 2; expect_pause[3]  = 2;
        phase_cycles[4]  = 345;  expect_drops[4]  = 2; expect_pause[4]  = 2;
        phase_cycles[5]  = 367;  expect_drops[5]  = 1; expect_pause[5]  = 2;
        phase_cycles[6]  = 390;  expect_drops[6]  = 0; expect_pause[6]  = 2;
        phase_cycles[7]  = 500;  expect_drops[7]  = 0; expect_pause[7]  = 2;
        phase_cycles[8]  = 600;  expect_drops[8]  = 0; expect_pause[8]  = 2;
        phase_cycles[9]  = 700;  expect_drops[9]  = 0; expect_pause[9]  = 2;
        phase_cycles[10] = 770;  expect_drops[10] = 0; expect_pause[10] = 2;
        phase_cycles[11] = 810;  expect_drops[11] = 0; expect_pause[11] = 0;
    end

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg rxc = 1'b0;
    reg tx_clk = 1'b0;
    reg core_clk = 1'b0;
    reg rx_reset = 1'b1;
    reg tx_reset = 1'b1;
    reg core_reset = 1'b1;

    always #4.0   rxc = ~rxc;
    always #3.999 tx_clk = ~tx_clk;
    always #10.0  core_clk = ~core_clk;

    // =======================================================================
    // Unit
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
    reg          counter_request = 1'b0;
    reg  [3:0]   counter_index = 4'd0;
    wire         counter_done;
    wire [31:0]  counter_data;

    // PAUSE_ENABLE returns to its reset value 0xFF with the core
    rgmii_port #(.PORT(4), .MAX_FRAME(2098), .RX_FIFO_BYTES(2048)) unit (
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
    // PHY: back-to-back 2,098-byte frames
    // =======================================================================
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

    // Byte i of a frame is (7i + seed), with the IPv4 type at bytes 12 and 13
    function [7:0] frame_byte;
        input integer index;
        input integer seed;
        begin
            if (index == 12)
                frame_byte = 8'h08;
            else if (index == 13)
                frame_byte = 8'h00;
            else
                frame_byte = (index * 7 + seed) & 8'hFF;
        end
    endfunction

    real    frame_started = 0.0;
    real    first_after = 0.0;
    reg     watching = 1'b0;
    event   frame_start;
    integer seed = 0;

    initial begin : phy
        integer i;
        reg [31:0] crc;
        wait (!rx_reset);
        wire_idle(40);
        forever begin
            seed = (seed + 1) & 8'hFF;
            frame_started = $realtime;
            if (watching && first_after == 0.0)
                first_after = frame_started;
            -> frame_start;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1) wire_byte(8'h55);
            wire_byte(8'hD5);
            for (i = 0; i < FRAME_DATA; i = i + 1) begin
                wire_byte(frame_byte(i, seed));
                crc = crc_byte(crc, frame_byte(i, seed));
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1) wire_byte(crc[8*i +: 8]);
            wire_idle(12);
        end
    end

    // =======================================================================
    // Core side: frames taken, and every good frame checked whole
    // =======================================================================
    integer taken_good = 0;
    integer taken_errored = 0;
    integer taken_bytes = 0;
    integer taken_seed = 0;
    reg     taken_bad = 1'b0;

    always @(posedge core_clk) begin : intake
        integer i;
        integer count;
        if (core_reset) begin
            taken_bytes = 0;
            taken_bad   = 1'b0;
        end else if (rx_valid && rx_ready) begin
            count = rx_last ? ((rx_bytes == 0) ? 8 : rx_bytes) : 8;
            for (i = 0; i < count; i = i + 1) begin
                if (taken_bytes + i == 0)
                    taken_seed = rx_data[63 -: 8];
                if (rx_data[63 - 8*i -: 8] != frame_byte(taken_bytes + i, taken_seed))
                    taken_bad = 1'b1;
            end
            taken_bytes = taken_bytes + count;
            if (rx_last) begin
                if (rx_error) begin
                    taken_errored = taken_errored + 1;
                end else begin
                    taken_good = taken_good + 1;
                    check(!taken_bad && taken_bytes == FRAME_DATA, "good frame whole");
                end
                taken_bytes = 0;
                taken_bad   = 1'b0;
            end
        end
    end

    // PAUSE frames on the transmit pins
    integer   pause_frames = 0;
    integer   wire_count = 0;
    reg [3:0] low_nibble;
    reg       low_ctl;
    reg [7:0] type_high;

    always @(posedge txc) begin
        #1 low_nibble = txd; low_ctl = tx_ctl;
    end

    always @(negedge txc) begin
        #1;
        if (low_ctl) begin
            if (wire_count == 20) type_high = {txd, low_nibble};
            if (wire_count == 21 && type_high == 8'h88 && {txd, low_nibble} == 8'h08)
                pause_frames = pause_frames + 1;
            wire_count = wire_count + 1;
        end else begin
            wire_count = 0;
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================
    integer phase;
    integer phase_count;
    integer cycle;
    integer first_done;
    real    release_at;
    real    measured;
    integer drops, pauses;

    initial begin
        #100;
        core_reset = 1'b0;
        #50;
        tx_reset = 1'b0;
        rx_reset = 1'b0;
        #30000;
        check(link_up, "link up");

        // +phases=n runs the first n phases only
        if (!$value$plusargs("phases=%d", phase_count))
            phase_count = PHASES;

        $display("phase  measured  good  errored  RX_OVERFLOW_DROPS  PAUSE_SENT  pause frames");
        for (phase = 0; phase < phase_count; phase = phase + 1) begin
            // Release two frame times after a frame start, less the phase
            @(frame_start);
            release_at = frame_started + 2.0 * FRAME_NS - 20.0 * phase_cycles[phase];
            #(release_at - 1000.0 - $realtime);
            @(negedge core_clk);
            core_reset = 1'b1;
            rx_ready   = 1'b0;
            #(release_at - $realtime);
            @(negedge core_clk);
            core_reset = 1'b0;
            release_at = $realtime;
            first_after = 0.0;
            watching = 1'b1;
            taken_good = 0;
            taken_errored = 0;
            pause_frames = 0;

            // Lane intake after the release
            first_done = 0;
            for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
                rx_ready = (cycle >= COUNTER_CLEAR && !first_done) || cycle >= COMMIT_AT;
                @(posedge core_clk);
                if (rx_valid && rx_ready && rx_last)
                    first_done = 1;
                #1;
            end
            measured = (first_after - release_at) / 20.0;
            watching = 1'b0;
            rx_ready = 1'b1;

            read_counter(4);
            drops = counter_value;
            read_counter(10);
            pauses = counter_value;
            $display("%5d  %8.1f  %4d  %7d  %17d  %10d  %12d", phase_cycles[phase], measured,
                     taken_good, taken_errored, drops, pauses, pause_frames);
            check(drops == expect_drops[phase], "RX_OVERFLOW_DROPS as derived");
            check(pauses == expect_pause[phase], "PAUSE_SENT as derived");
            check(taken_errored == (expect_drops[phase] != 0), "one frame taken cut when any is dropped");
        end

        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d checks", failures);
        $finish;
    end

endmodule
