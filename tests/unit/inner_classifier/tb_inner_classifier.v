// ---------------------------------------------------------------------------
// tb_inner_classifier.v  Directed frames and minimum frames at line rate
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_inner_classifier;

    localparam TUNNEL      = 2;
    localparam RATE_FRAMES = 400;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg          reset = 1'b1;
    reg  [63:0]  in_data = 64'd0;
    reg          in_last = 1'b0;
    reg  [2:0]   in_bytes = 3'd0;
    reg          in_error = 1'b0;
    reg          in_valid = 1'b0;
    wire         in_ready;
    wire [63:0]  out_data;
    wire         out_last;
    wire [2:0]   out_bytes;
    wire         out_error;
    wire         out_valid;
    reg          out_ready = 1'b1;
    wire [7:0]   out_sa;
    wire [10:0]  out_length;
    wire         sa_req_valid;
    reg          sa_req_ready = 1'b0;
    wire [2:0]   sa_req_op;
    wire [7:0]   sa_req_sa;
    wire [2:0]   sa_req_word;
    wire [63:0]  sa_req_data;
    wire [63:0]  sa_req_mask;
    reg          sa_rsp_valid = 1'b0;
    reg  [63:0]  sa_rsp_data = 64'd0;
    reg          rule_write = 1'b0;
    reg  [3:0]   rule_index = 4'd0;
    reg  [159:0] rule_data = 160'd0;
    reg          default_sa_enable = 1'b0;
    reg  [7:0]   default_sa = 8'd0;
    wire         event_valid;
    wire [95:0]  event_record;
    wire [191:0] counters;

    inner_classifier #(
        .TUNNEL (TUNNEL)
    ) dut (
        .clk               (clk),
        .reset             (reset),
        .clock_enable      (1'b1),
        .in_data           (in_data),
        .in_last           (in_last),
        .in_bytes          (in_bytes),
        .in_error          (in_error),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .out_data          (out_data),
        .out_last          (out_last),
        .out_bytes         (out_bytes),
        .out_error         (out_error),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_sa            (out_sa),
        .out_length        (out_length),
        .sa_req_valid      (sa_req_valid),
        .sa_req_ready      (sa_req_ready),
        .sa_req_op         (sa_req_op),
        .sa_req_sa         (sa_req_sa),
        .sa_req_word       (sa_req_word),
        .sa_req_data       (sa_req_data),
        .sa_req_mask       (sa_req_mask),
        .sa_rsp_valid      (sa_rsp_valid),
        .sa_rsp_data       (sa_rsp_data),
        .sa_rsp_refused    (1'b0),
        .rule_write        (rule_write),
        .rule_index        (rule_index),
        .rule_data         (rule_data),
        .default_sa_enable (default_sa_enable),
        .default_sa        (default_sa),
        .event_valid       (event_valid),
        .event_record      (event_record),
        .counters          (counters)
    );

    integer seed;
    integer errors;
    reg     paced;
    reg     slow_context;

    // ------------------------------------------------------------------------
    // SA context model, word 0 of each SA
    // ------------------------------------------------------------------------

    reg [63:0] word_zero [0:255];
    integer    answer_delay;
    reg        answer_pending;
    reg [7:0]  answer_sa;

    always @(negedge clk)
        sa_req_ready = sa_req_valid && !answer_pending && (slow_context || {$random(seed)} % 2 == 0);

    // The slow setting answers as late as a full round of thirteen requesters
    always @(posedge clk) begin
        sa_rsp_valid <= 1'b0;
        if (answer_pending) begin
            if (answer_delay == 0) begin
                sa_rsp_valid   <= 1'b1;
                sa_rsp_data    <= word_zero[answer_sa];
                answer_pending <= 1'b0;
            end else begin
                answer_delay <= answer_delay - 1;
            end
        end
        if (sa_req_valid && sa_req_ready) begin
            answer_pending <= 1'b1;
            answer_sa      <= sa_req_sa;
            answer_delay   <= slow_context ? 17 : {$random(seed)} % 14;
            if (sa_req_op != 3'd0 || sa_req_word != 3'd0) begin
                $display("FAIL: SA request is not a read of word 0");
                errors = errors + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Expected packets and events
    // ------------------------------------------------------------------------

    reg [7:0] expect_bytes [0:1048575];
    integer   expect_start [0:4095];
    integer   expect_length [0:4095];
    reg [7:0] expect_sa [0:4095];
    reg       expect_error [0:4095];
    integer   expect_head, expect_tail, expect_fill;

    reg [7:0] event_status [0:4095];
    integer   event_length [0:4095];
    reg [7:0] event_sa [0:4095];
    reg       event_known [0:4095];
    reg       event_passed [0:4095];
    integer   event_head, event_tail;

    integer   packets_seen, events_seen;

    reg [7:0] frame [0:2047];
    integer   frame_length;

    // Frame of a kind (4, 6, or 0 for another type) with an IP length
    task build_frame;
        input integer kind;
        input integer ip_length;
        input integer extra;
        input [127:0] destination;
        input [5:0]   dscp;
        integer i;
        begin
            for (i = 0; i < 2048; i = i + 1)
                frame[i] = $random(seed);
            frame[12] = (kind == 6) ? 8'h86 : (kind == 4) ? 8'h08 : 8'h88;
            frame[13] = (kind == 6) ? 8'hDD : (kind == 4) ? 8'h00 : 8'hB5;
            if (kind == 4) begin
                frame[14] = 8'h45;
                frame[15] = {dscp, 2'b01};
                frame[16] = ip_length >> 8;
                frame[17] = ip_length;
                for (i = 0; i < 4; i = i + 1)
                    frame[30 + i] = destination[127 - 8*i -: 8];
            end else if (kind == 6) begin
                frame[14] = {4'h6, dscp[5:2]};
                frame[15] = {dscp[1:0], 6'h23};
                frame[18] = (ip_length - 40) >> 8;
                frame[19] = ip_length - 40;
                for (i = 0; i < 16; i = i + 1)
                    frame[38 + i] = destination[127 - 8*i -: 8];
            end
            frame_length = 14 + ip_length + extra;
            if (frame_length < 60)
                frame_length = 60;
        end
    endtask

    task expect_packet;
        input integer ip_length;
        input [7:0]   sa;
        input         error;
        integer i;
        begin
            expect_start[expect_tail]  = expect_fill;
            expect_length[expect_tail] = ip_length;
            expect_sa[expect_tail]     = sa;
            expect_error[expect_tail]  = error;
            for (i = 0; i < ip_length; i = i + 1) begin
                expect_bytes[expect_fill] = frame[14 + i];
                expect_fill = expect_fill + 1;
            end
            expect_tail = expect_tail + 1;
        end
    endtask

    // SA known and passed on follow from the status, except where
    // expect_marks sets them for the last event
    task expect_event;
        input [7:0] status;
        input [7:0] sa;
        begin
            event_status[event_tail] = status;
            event_length[event_tail] = frame_length;
            event_sa[event_tail]     = sa;
            event_known[event_tail]  = (status == 8'h00 || status == 8'h01);
            event_passed[event_tail] = (status == 8'h01);
            event_tail = event_tail + 1;
        end
    endtask

    task expect_marks;
        input known;
        input passed;
        begin
            event_known[event_tail - 1]  = known;
            event_passed[event_tail - 1] = passed;
        end
    endtask

    // Offer one word and wait until it is taken
    task offer_word;
        input integer word;
        input         error;
        integer b;
        begin
            in_valid = 1'b1;
            for (b = 0; b < 8; b = b + 1)
                in_data[63 - 8*b -: 8] = (word*8 + b < frame_length) ? frame[word*8 + b] : 8'hEE;
            in_last  = (word == (frame_length + 7) / 8 - 1);
            in_bytes = in_last ? frame_length % 8 : 3'd0;
            in_error = in_last ? error : 1'b0;
            @(posedge clk);
            while (!in_ready)
                @(posedge clk);
            #1 in_valid = 1'b0;
        end
    endtask

    task send_frame;
        input error;
        integer word;
        begin
            for (word = 0; word < (frame_length + 7) / 8; word = word + 1) begin
                @(negedge clk);
                offer_word(word, error);
                if (paced)
                    repeat (2) @(negedge clk);
            end
        end
    endtask

    task write_rule;
        input integer index;
        input         ipv6;
        input         dscp_enable;
        input [5:0]   dscp;
        input [7:0]   prefix_length;
        input [7:0]   sa;
        input [127:0] prefix;
        begin
            @(negedge clk);
            rule_write = 1'b1;
            rule_index = index;
            rule_data  = {1'b1, ipv6, dscp_enable, dscp, prefix_length, sa, 7'd0, prefix};
            @(negedge clk);
            rule_write = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Checkers
    // ------------------------------------------------------------------------

    integer out_position;

    always @(posedge clk) begin : output_check
        integer b, count;
        if (out_valid && out_ready) begin
            if (expect_head == expect_tail) begin
                $display("FAIL %0t: packet output not expected", $time);
                errors = errors + 1;
            end else begin
                count = out_last ? ((out_bytes == 3'd0) ? 8 : out_bytes) : 8;
                if (out_sa !== expect_sa[expect_head] || out_length !== expect_length[expect_head]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: SA %0d length %0d, expected %0d %0d", $time, out_sa, out_length,
                             expect_sa[expect_head], expect_length[expect_head]);
                end
                for (b = 0; b < count; b = b + 1) begin
                    if (out_position + b < expect_length[expect_head] &&
                        out_data[63 - 8*b -: 8] !== expect_bytes[expect_start[expect_head] + out_position + b]) begin
                        errors = errors + 1;
                        if (errors < 10)
                            $display("FAIL %0t: byte %0d of packet %0d is %h", $time, out_position + b,
                                     expect_head, out_data[63 - 8*b -: 8]);
                    end
                end
                out_position = out_position + count;
                if (out_last) begin
                    if (!expect_error[expect_head] && out_position != expect_length[expect_head]) begin
                        errors = errors + 1;
                        $display("FAIL %0t: packet %0d has %0d bytes", $time, expect_head, out_position);
                    end
                    if (out_error !== expect_error[expect_head]) begin
                        errors = errors + 1;
                        $display("FAIL %0t: packet %0d error flag %b", $time, expect_head, out_error);
                    end
                    expect_head  = expect_head + 1;
                    out_position = 0;
                    packets_seen = packets_seen + 1;
                end else if (out_error) begin
                    errors = errors + 1;
                    $display("FAIL %0t: error flag on a word that is not last", $time);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (event_valid) begin
            events_seen = events_seen + 1;
            if (event_head == event_tail) begin
                errors = errors + 1;
                $display("FAIL %0t: event not expected", $time);
            end else begin
                if (event_record[95:88] !== 8'h01 || event_record[87:80] !== event_status[event_head] ||
                    event_record[31:16] !== event_length[event_head] || event_record[79:72] !== event_sa[event_head] ||
                    event_record[71:68] !== TUNNEL || event_record[67:64] !== {3'd0, event_known[event_head]} ||
                    event_record[63:32] !== 32'd0 || event_record[15:0] !== {15'd0, event_passed[event_head]}) begin
                    errors = errors + 1;
                    $display("FAIL %0t: event %0d is %h, expected status %h length %0d SA %0d known %b passed %b",
                             $time, event_head, event_record, event_status[event_head], event_length[event_head],
                             event_sa[event_head], event_known[event_head], event_passed[event_head]);
                end
                event_head = event_head + 1;
            end
        end
    end

    // Output back-pressure during the directed part
    always @(negedge clk)
        out_ready = paced ? ({$random(seed)} % 4 != 0) : 1'b1;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer index, frame_number, word, start_time, end_time, lag;

    initial begin
        seed = 3;
        errors = 0;
        packets_seen = 0;
        events_seen = 0;
        expect_head = 0;
        expect_tail = 0;
        expect_fill = 0;
        event_head = 0;
        event_tail = 0;
        out_position = 0;
        answer_pending = 1'b0;
        slow_context = 1'b0;
        paced = 1'b1;

        for (index = 0; index < 256; index = index + 1)
            word_zero[index] = {1'b1, 1'b0, TUNNEL[1:0], 28'd0, 32'h1000 + index};
        word_zero[77] = {1'b0, 1'b0, TUNNEL[1:0], 28'd0, 32'h1};
        word_zero[78] = {1'b1, 1'b1, TUNNEL[1:0], 28'd0, 32'h1};
        word_zero[79] = {1'b1, 1'b0, 2'd1,        28'd0, 32'h1};

        repeat (4) @(posedge clk);
        #1 reset = 1'b0;

        // Rules 0 to 13 never match, 14 is 2001:db8::/32 with DSCP 46, 15 is 10.1.0.0/16
        for (index = 0; index < 14; index = index + 1)
            write_rule(index, index % 2, 1'b0, 6'd0, 8'd24, 8'd200 + index, {8'd192, 8'd168, index[7:0], 8'd0, 96'd0});
        write_rule(14, 1'b1, 1'b1, 6'd46, 8'd32, 8'd66, {32'h20010DB8, 96'd0});
        write_rule(15, 1'b0, 1'b0, 6'd0,  8'd16, 8'd55, {32'h0A010000, 96'd0});
        default_sa_enable = 1'b1;
        default_sa = 8'd99;

        // Matches, default and padding
        build_frame(4, 20, 0, {32'h0A010203, 96'd0}, 0);   expect_packet(20, 55, 0);  expect_event(8'h00, 55); send_frame(0);
        build_frame(4, 46, 0, {32'h0A01FFFF, 96'd0}, 0);   expect_packet(46, 55, 0);  expect_event(8'h00, 55); send_frame(0);
        build_frame(4, 100, 0, {32'h0B000001, 96'd0}, 0);  expect_packet(100, 99, 0); expect_event(8'h00, 99); send_frame(0);
        build_frame(6, 40, 0, {32'h20010DB8, 96'd5}, 46);  expect_packet(40, 66, 0);  expect_event(8'h00, 66); send_frame(0);
        build_frame(6, 60, 0, {32'h20010DB8, 96'd5}, 45);  expect_packet(60, 99, 0);  expect_event(8'h00, 99); send_frame(0);

        // Drops at the header
        build_frame(0, 50, 0, 128'd0, 0);                  expect_event(8'h02, 0);    send_frame(0);
        build_frame(4, 18, 0, {32'h0A010203, 96'd0}, 0);   expect_event(8'h03, 0);    send_frame(0);

        // Length beyond the frame and frame errors end the packet with error
        build_frame(4, 1400, -200, {32'h0A010203, 96'd0}, 0); expect_packet(1400, 55, 1); expect_event(8'h03, 55);
        expect_marks(1'b1, 1'b0); send_frame(0);
        build_frame(4, 500, 0, {32'h0A010203, 96'd0}, 0);  expect_packet(500, 55, 1); expect_event(8'h01, 55); send_frame(1);
        build_frame(4, 20, 0, {32'h0A010203, 96'd0}, 0);   expect_packet(20, 55, 1);  expect_event(8'h01, 55); send_frame(1);

        // SA disabled, decap and on another tunnel
        write_rule(3, 1'b0, 1'b0, 6'd0, 8'd8, 8'd77, {8'd77, 120'd0});
        build_frame(4, 200, 0, {32'h4D000000, 96'd0}, 0);  expect_event(8'h05, 77);   expect_marks(1'b1, 1'b0);
        send_frame(0);
        build_frame(4, 90, 0, {32'h4D000000, 96'd0}, 0);   expect_event(8'h01, 77);   expect_marks(1'b1, 1'b0);
        send_frame(1);
        write_rule(3, 1'b0, 1'b0, 6'd0, 8'd8, 8'd78, {8'd77, 120'd0});
        build_frame(4, 200, 0, {32'h4D000000, 96'd0}, 0);  expect_event(8'h05, 78);   send_frame(0);
        write_rule(3, 1'b0, 1'b0, 6'd0, 8'd8, 8'd79, {8'd77, 120'd0});
        build_frame(4, 200, 0, {32'h4D000000, 96'd0}, 0);  expect_event(8'h05, 79);   send_frame(0);
        write_rule(3, 1'b0, 1'b0, 6'd0, 8'd24, 8'd203, {8'd192, 8'd168, 8'd3, 8'd0, 96'd0});

        // Packets ending in the first two bytes of the last word, and the largest
        build_frame(4, 65, 0, {32'h0A010203, 96'd0}, 0);   expect_packet(65, 55, 0);  expect_event(8'h00, 55); send_frame(0);
        build_frame(4, 66, 0, {32'h0A010203, 96'd0}, 0);   expect_packet(66, 55, 0);  expect_event(8'h00, 55); send_frame(0);
        build_frame(4, 67, 0, {32'h0A010203, 96'd0}, 0);   expect_packet(67, 55, 0);  expect_event(8'h00, 55); send_frame(0);
        build_frame(6, 1500, 0, {32'h20010DB8, 96'd5}, 46); expect_packet(1500, 66, 0); expect_event(8'h00, 66); send_frame(0);

        // No match without a default SA
        default_sa_enable = 1'b0;
        build_frame(4, 100, 0, {32'h0B000001, 96'd0}, 0);  expect_event(8'h04, 0);    send_frame(0);
        default_sa_enable = 1'b1;

        repeat (200) @(negedge clk);

        // Minimum frames, IPv4 on the sixteenth rule and IPv6 on the default,
        // one every 33.6 cycles with the words 3.2 cycles apart
        slow_context = 1'b1;
        paced = 1'b0;
        start_time = $time;
        for (frame_number = 0; frame_number < RATE_FRAMES; frame_number = frame_number + 1) begin
            if (frame_number % 2) begin
                build_frame(6, 46, 0, {32'h30010DB8, 96'd5}, 0);
                expect_packet(46, 99, 0);
                expect_event(8'h00, 99);
            end else begin
                build_frame(4, 46, 0, {32'h0A010203, 96'd0}, 0);
                expect_packet(46, 55, 0);
                expect_event(8'h00, 55);
            end
            for (word = 0; word < 8; word = word + 1) begin
                while ($time < start_time + frame_number * 672 + word * 64)
                    @(negedge clk);
                offer_word(word, 1'b0);
            end
        end
        end_time = $time;
        repeat (300) @(negedge clk);

        lag = (end_time - start_time) - (RATE_FRAMES - 1) * 672 - 7 * 64;
        $display("inner_classifier: line rate run lagged %0d ns after %0d frames", lag, RATE_FRAMES);
        if (lag > 1000) begin
            errors = errors + 1;
            $display("FAIL: input fell behind the line rate");
        end

        $display("inner_classifier: %0d of %0d packets, %0d of %0d events, counters %0d %0d %0d %0d %0d %0d, %0d errors",
                 packets_seen, expect_tail, events_seen, event_tail, counters[31:0], counters[63:32],
                 counters[95:64], counters[127:96], counters[159:128], counters[191:160], errors);
        if (errors == 0 && packets_seen == expect_tail && events_seen == event_tail &&
            counters[31:0] == RATE_FRAMES + 9 && counters[63:32] == 3 && counters[95:64] == 1 &&
            counters[127:96] == 2 && counters[159:128] == 1 && counters[191:160] == 3)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

endmodule
