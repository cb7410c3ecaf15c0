// ---------------------------------------------------------------------------
// tb_drop_counters.v  Per-SA drop counters against a reference
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_drop_counters;

    // Register stages from record to delayed record and trigger bit
    localparam DELAY = 3;

    // Longest run of cycles that carry records
    localparam LONGEST_RUN = 1165;

    localparam SOAK_CYCLES = 60000;

    localparam GATED_CYCLES = 4000;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg          reset             = 1'b1;
    reg          clock_enable      = 1'b1;
    reg          record_valid      = 1'b0;
    reg  [127:0] record            = 128'd0;
    reg  [8:0]   trigger_sa        = 9'd0;
    reg  [31:0]  trigger_mask      = 32'd0;
    reg  [31:0]  trigger_threshold = 32'd1;
    reg          reg_request       = 1'b0;
    reg          reg_write         = 1'b0;
    reg  [13:0]  reg_address       = 14'd0;
    reg          clear_request     = 1'b0;
    reg  [7:0]   clear_sa          = 8'd0;
    wire         delayed_valid;
    wire [127:0] delayed_record;
    wire         counter_match;
    wire         reg_done;
    wire [7:0]   reg_status;
    wire [31:0]  reg_read_data;
    wire         clear_done;
    wire         clearing;
    wire [31:0]  ecc_corrected;
    wire [31:0]  ecc_uncorrected;

    drop_counters dut (
        .clk               (clk),
        .reset             (reset),
        .clock_enable      (clock_enable),
        .record_valid      (record_valid),
        .record            (record),
        .delayed_valid     (delayed_valid),
        .delayed_record    (delayed_record),
        .counter_match     (counter_match),
        .trigger_sa        (trigger_sa),
        .trigger_mask      (trigger_mask),
        .trigger_threshold (trigger_threshold),
        .reg_request       (reg_request),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_done          (reg_done),
        .reg_status        (reg_status),
        .reg_read_data     (reg_read_data),
        .clear_request     (clear_request),
        .clear_sa          (clear_sa),
        .clear_done        (clear_done),
        .clearing          (clearing),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrected   (ecc_uncorrected)
    );

    // ------------------------------------------------------------------------
    // Reason table
    // ------------------------------------------------------------------------
    // Returns {counted, index[4:0], amount[31:0]} for one record. Port, bit 64
    // and a zero amount are tested by the caller.

    function [37:0] reason_of;
        input [127:0] value;
        reg   [7:0]   kind;
        reg   [7:0]   status;
        reg           found;
        reg   [4:0]   index;
        reg   [31:0]  amount;
        begin
            kind   = value[95:88];
            status = value[87:80];
            found  = 1'b1;
            index  = 5'd0;
            amount = 32'd1;
            case (kind)
                8'h01:
                    case (status)
                        8'h01: begin index = 5'd0; found = !value[0]; end
                        8'h05: index = 5'd1;
                        8'h12: index = 5'd18;
                        8'h13: index = 5'd19;
                        8'h14: index = 5'd20;
                        8'h15: index = 5'd21;
                        8'h16: index = 5'd22;
                        8'h17: index = 5'd23;
                        8'h18: index = 5'd24;
                        8'h19: index = 5'd25;
                        default: found = 1'b0;
                    endcase
                8'h03:
                    case (status)
                        8'h01: index = 5'd0;
                        8'h05: index = 5'd1;
                        8'h06: index = 5'd2;
                        8'h07: index = 5'd3;
                        default: found = 1'b0;
                    endcase
                8'h04: begin index = 5'd4; found = status == 8'h07; end
                8'h20: begin index = 5'd5; found = status == 8'h06; end
                8'h10, 8'h11, 8'h13: begin
                    index  = 5'd16;
                    amount = {value[15:0], value[31:16]};
                end
                8'h14: index = 5'd17;
                8'h15:
                    case (status)
                        8'h1A: index = 5'd26;
                        8'h1B: index = 5'd27;
                        8'h1C: index = 5'd28;
                        default: found = 1'b0;
                    endcase
                default: found = 1'b0;
            endcase
            reason_of = {found, index, amount};
        end
    endfunction

    function counts;
        input [127:0] value;
        reg   [37:0]  decoded;
        begin
            decoded = reason_of(value);
            counts  = decoded[37] && value[64] && value[71:68] != 4'hF && decoded[31:0] != 32'd0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reference and output check
    // ------------------------------------------------------------------------

    reg  [31:0]  reference [0:4095];
    reg  [1:0]   injected  [0:2047];
    reg  [31:0]  expect_corrected;
    reg  [31:0]  expect_uncorrected;

    reg          line_valid  [0:DELAY-1];
    reg  [127:0] line_record [0:DELAY-1];
    reg          line_match  [0:DELAY-1];

    wire [255:0] outputs = {delayed_valid, counter_match, reg_done, clear_done, clearing,
                            reg_status, reg_read_data, ecc_corrected, ecc_uncorrected,
                            delayed_record};
    reg  [255:0] gated_outputs = 256'd0;

    integer      errors = 0;
    integer      cycle = 0;
    integer      records_counted = 0;
    integer      matches_expected = 0;
    integer      stage, index;

    reg          clear_request_before = 1'b0;
    reg          reg_request_before = 1'b0;
    reg          free_cycle;
    reg  [7:0]   clear_target = 8'd0;
    reg  [2:0]   clear_word = 3'd0;
    integer      clear_words_left = 0;
    reg          read_waiting = 1'b0;
    reg          read_taken = 1'b0;
    reg  [11:0]  read_counter = 12'd0;
    reg  [31:0]  read_expected = 32'd0;
    reg          clearing_before = 1'b1;
    reg          release_pending = 1'b1;
    reg          in_reset_clear = 1'b1;
    integer      release_cycle = 0;
    integer      clear_records = 0;
    integer      clear_length = 0;

    reg  [37:0]  decoded;
    reg  [11:0]  counter_index;
    reg  [10:0]  word;
    reg  [31:0]  old_count;
    reg  [32:0]  new_count;
    reg          predicted_match;

    // A host access left unanswered ends the run at once, because every
    // later access would wait out its own limit and the run its time-out
    task stop_unanswered;
        begin
            $display("ERROR: cycle %0d: host access unanswered after 5,000 cycles, run stopped", cycle);
            $finish;
        end
    endtask

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("FAIL: cycle %0d: %0s", cycle, text);
        end
    endtask

    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        if (reset) begin
            for (stage = 0; stage < DELAY; stage = stage + 1) begin
                line_valid[stage] = 1'b0;
                line_match[stage] = 1'b0;
            end
            for (index = 0; index < 4096; index = index + 1)
                reference[index] = 32'd0;
            for (index = 0; index < 2048; index = index + 1)
                injected[index] = 2'd0;
            expect_corrected   = 32'd0;
            expect_uncorrected = 32'd0;
            release_pending    = 1'b1;
            in_reset_clear     = 1'b1;
            clear_records      = 0;
            clear_request_before = 1'b0;
            reg_request_before = 1'b0;
            clearing_before    = 1'b1;
            clear_words_left   = 0;
            read_waiting       = 1'b0;
            read_taken         = 1'b0;
        end else if (!clock_enable) begin
            // A gated edge is no cycle of the unit, so nothing moves
            if (outputs !== gated_outputs)
                fail("outputs changed in a gated cycle");
        end else begin
            // Input of this edge
            predicted_match = 1'b0;
            if (record_valid && counts(record)) begin
                decoded       = reason_of(record);
                counter_index = {record[79:72], decoded[35:32]};
                word          = counter_index[11:1];
                if (injected[word] == 2'd2) begin
                    expect_uncorrected = expect_uncorrected + 1;
                    reference[{word, 1'b0}] = 32'd0;
                    reference[{word, 1'b1}] = 32'd0;
                end else if (injected[word] == 2'd1) begin
                    expect_corrected = expect_corrected + 1;
                end
                injected[word] = 2'd0;
                old_count = reference[counter_index];
                new_count = {1'b0, old_count} + {1'b0, decoded[31:0]};
                reference[counter_index] = new_count[31:0];
                predicted_match = (trigger_sa[8] || trigger_sa[7:0] == record[79:72]) &&
                                  trigger_mask[decoded[36:32]] && trigger_threshold != 32'd0 &&
                                  old_count < trigger_threshold &&
                                  {1'b0, trigger_threshold} <= new_count;
                records_counted = records_counted + 1;
                if (predicted_match)
                    matches_expected = matches_expected + 1;
            end
            // Host clear and host read take the cycles in which no record
            // counts, the clear first. A clear erases its words in order, and
            // a read returns the counter as of the cycle it enters. Neither
            // can use the cycle in which its request arrives.
            free_cycle = !(record_valid && counts(record));
            if (clear_words_left > 0 && free_cycle) begin
                reference[{clear_target, clear_word, 1'b0}] = 32'd0;
                reference[{clear_target, clear_word, 1'b1}] = 32'd0;
                injected[{clear_target, clear_word}] = 2'd0;
                clear_word       = clear_word + 3'd1;
                clear_words_left = clear_words_left - 1;
                free_cycle       = 1'b0;
            end
            if (clear_request && !clear_request_before && !clearing_before) begin
                clear_target     = clear_sa;
                clear_word       = 3'd0;
                clear_words_left = 8;
            end
            if (read_waiting && free_cycle) begin
                read_expected = reference[read_counter];
                read_waiting  = 1'b0;
                read_taken    = 1'b1;
            end
            if (reg_request && !reg_request_before && !reg_write && reg_address[1:0] == 2'b00) begin
                read_counter = reg_address[13:2];
                read_waiting = 1'b1;
                read_taken   = 1'b0;
            end

            // Reset clear length
            if (release_pending) begin
                release_cycle   = cycle;
                release_pending = 1'b0;
            end
            if (in_reset_clear && record_valid && counts(record))
                clear_records = clear_records + 1;
            if (in_reset_clear && !clearing) begin
                in_reset_clear = 1'b0;
                clear_length   = cycle - release_cycle + 1;
                if (clear_length > 2048 + clear_records || (clear_records == 0 && clear_length != 2048)) begin
                    fail("reset clear length");
                    $display("      %0d cycles with %0d counted records", clear_length, clear_records);
                end
            end

            for (stage = DELAY - 1; stage > 0; stage = stage - 1) begin
                line_valid[stage]  = line_valid[stage - 1];
                line_record[stage] = line_record[stage - 1];
                line_match[stage]  = line_match[stage - 1];
            end
            line_valid[0]  = record_valid;
            line_record[0] = record;
            line_match[0]  = record_valid && predicted_match;
            clear_request_before = clear_request;
            reg_request_before   = reg_request;
            clearing_before      = clearing;
            gated_outputs        = outputs;

            // Outputs of this edge
            if (delayed_valid !== line_valid[DELAY-1])
                fail("delayed_valid differs from the record stream");
            else if (delayed_valid && delayed_record !== line_record[DELAY-1])
                fail("delayed_record differs from the record stream");
            if (counter_match !== line_match[DELAY-1]) begin
                fail("counter_match differs from the reference");
                if (errors <= 30)
                    $display("      expected %b, record %h", line_match[DELAY-1], line_record[DELAY-1]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output trace for the comparison of the two builds
    // ------------------------------------------------------------------------

    integer       trace;
    reg [8*256-1:0] trace_name;
    reg [255:0]   last_outputs = 256'd0;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            trace_name = "drop_counters_trace.txt";
        trace = $fopen(trace_name, "w");
    end

    always @(posedge clk) begin
        #1;
        if (outputs !== last_outputs) begin
            $fwrite(trace, "%0d %h\n", cycle, outputs);
            last_outputs = outputs;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus tasks
    // ------------------------------------------------------------------------
    // Every stimulus change is made 2 ns after a rising edge.

    integer seed = 11;

    task next;
        begin
            @(posedge clk);
            #2;
        end
    endtask

    task idle;
        input integer count;
        begin
            repeat (count) next;
        end
    endtask

    function [127:0] make_record;
        input [7:0]  kind;
        input [7:0]  status;
        input [7:0]  sa;
        input [3:0]  port;
        input        known;
        input [15:0] length;
        input [15:0] argument;
        input [31:0] sequence_number;
        input [31:0] timestamp;
        begin
            make_record = {timestamp, kind, status, sa, port, 3'b000, known, sequence_number,
                           length, argument};
        end
    endfunction

    // One record in one cycle. Valid drops afterwards but the fields stay,
    // so a unit that ignores valid is seen counting.
    task send;
        input [7:0]  kind;
        input [7:0]  status;
        input [7:0]  sa;
        input [3:0]  port;
        input        known;
        input [15:0] length;
        input [15:0] argument;
        begin
            record_valid = 1'b1;
            record       = make_record(kind, status, sa, port, known, length, argument,
                                       $random(seed), $random(seed));
            next;
            record_valid = 1'b0;
        end
    endtask

    task send_count;
        input [7:0]  kind;
        input [7:0]  sa;
        input [31:0] amount;
        begin
            send(kind, 8'h00, sa, 4'd4 + sa[1:0], 1'b1, amount[15:0], amount[31:16]);
        end
    endtask

    // Host read of one counter, checked against the reference value of the
    // cycle in which the read enters
    reg  [31:0] read_value;
    reg  [7:0]  read_status;
    integer     read_wait;
    integer     longest_wait = 0;
    reg         read_raw = 1'b0;

    task host_read_start;
        input [7:0] sa;
        input [3:0] slot;
        begin
            reg_address  = {sa, slot, 2'b00};
            reg_write    = 1'b0;
            reg_request  = 1'b1;
        end
    endtask

    task host_read;
        input [7:0] sa;
        input [3:0] slot;
        begin
            host_read_start(sa, slot);
            host_read_finish(sa, slot);
        end
    endtask

    task host_read_finish;
        input [7:0] sa;
        input [3:0] slot;
        begin
            read_wait = 0;
            next;
            read_wait = 1;
            while (!reg_done && read_wait < 5000) begin
                next;
                read_wait = read_wait + 1;
            end
            read_value   = reg_read_data;
            read_status  = reg_status;
            if (read_wait > longest_wait)
                longest_wait = read_wait;
            if (!reg_done) begin
                fail("host read not answered");
                stop_unanswered;
            end else if (!read_taken) begin
                fail("host read answered before a free cycle");
            end else if (read_status !== 8'h00) begin
                fail("host read answered with a nonzero status");
            end else if (read_value !== read_expected && !read_raw) begin
                fail("host read value differs from the counter in its cycle");
                if (errors <= 30)
                    $display("      SA %0d slot %0d read %h, expected %h", sa, slot, read_value,
                             read_expected);
            end
            reg_request = 1'b0;
            while (reg_done)
                next;
        end
    endtask

    // Access that must be refused with the given status and read data 0
    task window_access;
        input        write;
        input [13:0] address;
        input [7:0]  status;
        integer      wait_cycles;
        begin
            reg_address = address;
            reg_write   = write;
            reg_request = 1'b1;
            wait_cycles = 0;
            next;
            while (!reg_done && wait_cycles < 5000) begin
                next;
                wait_cycles = wait_cycles + 1;
            end
            if (!reg_done)
                stop_unanswered;
            if (!reg_done || reg_status !== status || reg_read_data !== 32'd0) begin
                fail("counter window access answer");
                if (errors <= 30)
                    $display("      write %b address %h: status %h data %h, expected status %h",
                             write, address, reg_status, reg_read_data, status);
            end
            reg_request = 1'b0;
            reg_write   = 1'b0;
            while (reg_done)
                next;
        end
    endtask

    // Read one counter with no record in flight and expect an exact value
    task expect_counter;
        input [7:0]  sa;
        input [3:0]  slot;
        input [31:0] value;
        begin
            host_read(sa, slot);
            if (read_value !== value) begin
                fail("counter value");
                if (errors <= 30)
                    $display("      SA %0d slot %0d read %h, expected %h", sa, slot, read_value, value);
            end
        end
    endtask

    task compare_sa;
        input [7:0] sa;
        integer slot;
        begin
            for (slot = 0; slot < 16; slot = slot + 1)
                expect_counter(sa, slot, reference[{sa, slot[3:0]}]);
        end
    endtask

    task compare_all;
        integer sa;
        begin
            for (sa = 0; sa < 256; sa = sa + 1)
                compare_sa(sa);
        end
    endtask

    // Host clear of one SA. The reference is cleared by the checker in the
    // cycle the request arrives.
    reg clear_effect;

    task host_clear_start;
        input [7:0] sa;
        begin
            clear_sa      = sa;
            clear_request = 1'b1;
            clear_effect  = !clearing;
        end
    endtask

    task host_clear_finish;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            next;
            while (!clear_done && wait_cycles < 5000) begin
                next;
                wait_cycles = wait_cycles + 1;
            end
            if (!clear_done) begin
                fail("host clear not answered");
                stop_unanswered;
            end
            clear_request = 1'b0;
            while (clear_done)
                next;
        end
    endtask

    task host_clear;
        input [7:0] sa;
        begin
            host_clear_start(sa);
            host_clear_finish;
        end
    endtask

    task check_ecc_counts;
        begin
            if (ecc_corrected !== expect_corrected || ecc_uncorrected !== expect_uncorrected) begin
                fail("ECC counters");
                if (errors <= 30)
                    $display("      corrected %0d uncorrectable %0d, expected %0d and %0d",
                             ecc_corrected, ecc_uncorrected, expect_corrected, expect_uncorrected);
            end
        end
    endtask

    task set_trigger;
        input [8:0]  sa;
        input [31:0] mask;
        input [31:0] threshold;
        begin
            trigger_sa        = sa;
            trigger_mask      = mask;
            trigger_threshold = threshold;
        end
    endtask

    // Records of each (event, status) pair of the table, and of pairs that
    // look alike and must not count
    localparam PAIRS = 44;
    reg [15:0] pairs [0:PAIRS-1];
    initial begin
        pairs[0]  = 16'h0101; pairs[1]  = 16'h0105; pairs[2]  = 16'h0301; pairs[3]  = 16'h0305;
        pairs[4]  = 16'h0306; pairs[5]  = 16'h0307; pairs[6]  = 16'h0407; pairs[7]  = 16'h2006;
        pairs[8]  = 16'h1000; pairs[9]  = 16'h1100; pairs[10] = 16'h1300; pairs[11] = 16'h1400;
        pairs[12] = 16'h0112; pairs[13] = 16'h0113; pairs[14] = 16'h0114; pairs[15] = 16'h0115;
        pairs[16] = 16'h0116; pairs[17] = 16'h0117; pairs[18] = 16'h0118; pairs[19] = 16'h0119;
        pairs[20] = 16'h151A; pairs[21] = 16'h151B; pairs[22] = 16'h151C; pairs[23] = 16'h0100;
        pairs[24] = 16'h0102; pairs[25] = 16'h0103; pairs[26] = 16'h0104; pairs[27] = 16'h0110;
        pairs[28] = 16'h0111; pairs[29] = 16'h0220; pairs[30] = 16'h0221; pairs[31] = 16'h0226;
        pairs[32] = 16'h1200; pairs[33] = 16'h2100; pairs[34] = 16'h3F00; pairs[35] = 16'h0300;
        pairs[36] = 16'h0400; pairs[37] = 16'h2000; pairs[38] = 16'h1500; pairs[39] = 16'h011A;
        pairs[40] = 16'h0121; pairs[41] = 16'h0106; pairs[42] = 16'h0107; pairs[43] = 16'h0302;
    end

    // ------------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------------
    // Its own seed keeps the stimulus of the other cases unchanged

    reg     gating    = 1'b0;
    integer gate_seed = 5;

    always @(posedge clk) begin
        #2;
        clock_enable = !gating || ({$random(gate_seed)} % 3 != 0);
    end

    // ------------------------------------------------------------------------
    // ECC injection
    // ------------------------------------------------------------------------
    // The flip is applied to the next write of the armed word, which the
    // bench sees on the memory wrapper's write port.

    reg          inject_armed   = 1'b0;
    reg  [10:0]  inject_word    = 11'd0;
    reg  [71:0]  inject_pattern = 72'd0;
    reg  [1:0]   inject_kind    = 2'd0;
    reg          inject_hit     = 1'b0;

    wire inject_now = inject_armed && dut.store.write_enable && dut.store.write_address == inject_word;

    always @(*)
        dut.store.inject_mask = inject_now ? inject_pattern : 72'd0;

    always @(posedge clk)
        if (inject_now)
            inject_hit <= 1'b1;

    always @(posedge clk) begin
        #1;
        if (inject_hit) begin
            injected[inject_word] = inject_kind;
            inject_armed = 1'b0;
            inject_hit   = 1'b0;
        end
    end

    task arm_injection;
        input [10:0] target;
        input [71:0] pattern;
        input [1:0]  kind;
        begin
            inject_word    = target;
            inject_pattern = pattern;
            inject_kind    = kind;
            inject_armed   = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer kind, status, sa, slot, spacing, pattern, step, count, position;
    integer first_errors, stream_cycles, quiet_wait;
    reg [31:0] amount;
    reg [15:0] pair;
    reg        random_known;
    reg [3:0]  random_port;

    task report_case;
        input [8*48-1:0] name;
        begin
            if (errors == first_errors)
                $display("CASE %0s: pass", name);
            else
                $display("CASE %0s: FAIL, %0d errors", name, errors - first_errors);
            first_errors = errors;
        end
    endtask

    initial begin
        first_errors = 0;
        idle(6);

        // ====================================================================
        // Reset clear
        // ====================================================================
        // Power-up contents: the first read of SA 255 is taken in the release
        // cycle, and a second read is already held during the reset.
        reg_address = {8'd255, 4'd15, 2'b00};
        reg_request = 1'b1;
        idle(3);
        reset = 1'b0;
        host_read(8'd255, 4'd15);
        if (read_value !== 32'd0)
            fail("read of SA 255 after power-up is not zero");
        host_read(8'd255, 4'd0);
        if (read_value !== 32'd0)
            fail("read of SA 255 after power-up is not zero");
        while (clearing)
            next;
        idle(4);

        // Counts before a reset
        for (sa = 250; sa < 256; sa = sa + 1)
            for (slot = 0; slot < 16; slot = slot + 1)
                send_count(8'h10, sa, 32'h01000000 + sa * 16 + slot);
        send(8'h03, 8'h07, 8'd255, 4'd4, 1'b1, 16'd0, 16'd0);
        send(8'h03, 8'h07, 8'd0, 4'd4, 1'b1, 16'd0, 16'd0);
        send(8'h01, 8'h13, 8'd1, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(6);
        expect_counter(8'd255, 4'd0, reference[{8'd255, 4'd0}]);
        expect_counter(8'd255, 4'd3, 32'd1);

        // Reset in mid-stream, then the host read of SA 255 in the release
        // cycle, records behind the clear pointer, and a host clear that
        // must be answered without effect
        record_valid = 1'b1;
        record = make_record(8'h03, 8'h07, 8'd255, 4'd4, 1'b1, 16'd0, 16'd0, 32'd0, 32'd0);
        next;
        reset = 1'b1;
        idle(3);
        record_valid = 1'b0;
        reset = 1'b0;
        host_read(8'd255, 4'd3);
        if (read_value !== 32'd0)
            fail("read of SA 255 in the release cycle is not zero");
        for (slot = 0; slot < 16; slot = slot + 1)
            expect_counter(8'd255, slot, 32'd0);

        // Below the pointer: SA 0 and SA 1 (words 0 to 15)
        send(8'h03, 8'h07, 8'd0, 4'd4, 1'b1, 16'd0, 16'd0);
        send(8'h01, 8'h13, 8'd1, 4'd4, 1'b1, 16'd0, 16'd0);
        send_count(8'h11, 8'd1, 32'd70000);
        idle(6);
        host_clear(8'd0);
        if (clear_effect)
            fail("host clear did not meet the reset clear");
        expect_counter(8'd0, 4'd3, 32'd1);
        expect_counter(8'd1, 4'd3, 32'd1);
        expect_counter(8'd1, 4'd0, 32'd70000);

        while (clearing)
            next;
        idle(4);
        compare_all;
        report_case("reset_clear");

        // ====================================================================
        // Reason table
        // ====================================================================
        // Every event type with every status, on SA = status, random fields
        for (kind = 0; kind < 256; kind = kind + 1) begin
            for (status = 0; status < 256; status = status + 1) begin
                random_port = $random(seed) & 7;
                send(kind, status, status, random_port, 1'b1, $random(seed), $random(seed));
            end
            if (kind == 8'h01 || kind == 8'h03 || kind == 8'h04 || kind == 8'h10 || kind == 8'h11 ||
                kind == 8'h13 || kind == 8'h14 || kind == 8'h15 || kind == 8'h20) begin
                idle(6);
                compare_all;
            end
        end
        idle(6);
        compare_all;

        // Look-alikes: bit 64 clear, port 15, passed-on frames, count 0
        for (sa = 0; sa < 256; sa = sa + 17) begin
            for (position = 0; position < PAIRS; position = position + 1) begin
                pair = pairs[position];
                send(pair[15:8], pair[7:0], sa, 4'd5, 1'b0, 16'd3, 16'd0);
                send(pair[15:8], pair[7:0], sa, 4'd15, 1'b1, 16'd3, 16'd0);
            end
            send(8'h01, 8'h01, sa, 4'd0, 1'b1, 16'd64, 16'd1);
            send(8'h01, 8'h01, sa, 4'd1, 1'b1, 16'd64, 16'hFFFF);
            send(8'h12, 8'h18, sa, 4'd5, 1'b1, 16'd0, 16'd0);
            send(8'h10, 8'h00, sa, 4'd5, 1'b1, 16'd0, 16'd0);
            send(8'h11, 8'h00, sa, 4'd6, 1'b1, 16'd0, 16'd0);
            send(8'h13, 8'h00, sa, 4'd7, 1'b1, 16'd0, 16'd0);
        end
        idle(6);
        compare_all;

        // One record of each counted pair on a fresh SA, each in its slot
        for (position = 0; position < 23; position = position + 1) begin
            pair = pairs[position];
            send(pair[15:8], pair[7:0], 8'd77, 4'd6, 1'b1, 16'd1, 16'd0);
        end
        idle(6);
        compare_sa(8'd77);
        report_case("reason_table");

        // ====================================================================
        // SA clears
        // ====================================================================
        for (sa = 0; sa < 256; sa = sa + 1)
            host_clear(sa);
        idle(2);
        compare_all;
        for (index = 0; index < 4096; index = index + 1)
            if (reference[index] !== 32'd0)
                fail("reference not cleared");
        report_case("sa_clear");

        // ====================================================================
        // Back-to-back records
        // ====================================================================
        // Patterns: one counter, the two counters of one word, two words of
        // two SAs, two words of one SA, and A A B A
        for (spacing = 0; spacing <= 4; spacing = spacing + 1) begin
            for (pattern = 0; pattern < 5; pattern = pattern + 1) begin
                set_trigger(9'h100, 32'h00070000, reference[{8'd10 + pattern, 4'd0}] + 32'd4 + spacing);
                idle(2);
                for (step = 0; step < 8; step = step + 1) begin
                    amount = ({$random(seed)} % 5) + 1;
                    case (pattern)
                        0: send_count(8'h10, 8'd10, amount);
                        1: if (step % 2) send(8'h14, 8'h00, 8'd11, 4'd5, 1'b1, 16'd0, 16'd0);
                           else send_count(8'h11, 8'd11, amount);
                        2: send_count(8'h13, (step % 2) ? 8'd13 : 8'd12, amount);
                        3: if (step % 2) send(8'h01, 8'h12, 8'd13, 4'd5, 1'b1, 16'd0, 16'd0);
                           else send_count(8'h10, 8'd13, amount);
                        default: if (step % 4 == 2) send(8'h14, 8'h00, 8'd14, 4'd5, 1'b1, 16'd0, 16'd0);
                                 else send_count(8'h10, 8'd14, amount);
                    endcase
                    idle(spacing);
                end
                idle(6);
                for (sa = 10; sa < 15; sa = sa + 1) begin
                    expect_counter(sa, 4'd0, reference[{sa[7:0], 4'd0}]);
                    expect_counter(sa, 4'd1, reference[{sa[7:0], 4'd1}]);
                    expect_counter(sa, 4'd2, reference[{sa[7:0], 4'd2}]);
                end
            end
        end

        // Encap slots of one word with +1 records, every spacing
        for (spacing = 0; spacing <= 4; spacing = spacing + 1) begin
            for (step = 0; step < 12; step = step + 1) begin
                case ({$random(seed)} % 4)
                    0: send(8'h03, 8'h06, 8'd20, 4'd4, 1'b1, 16'd100, 16'd0);
                    1: send(8'h03, 8'h07, 8'd20, 4'd4, 1'b1, 16'd100, 16'd0);
                    2: send(8'h04, 8'h07, 8'd20, 4'd4, 1'b1, 16'd900, 16'd3);
                    default: send(8'h03, 8'h07, 8'd21, 4'd4, 1'b1, 16'd100, 16'd0);
                endcase
                idle(spacing);
            end
        end
        idle(6);
        compare_sa(8'd20);
        compare_sa(8'd21);
        set_trigger(9'd0, 32'd0, 32'd1);
        report_case("back_to_back");

        // ====================================================================
        // 32-bit counts and wrap
        // ====================================================================
        send_count(8'h10, 8'd30, 32'h00010000);
        send_count(8'h11, 8'd30, 32'h7FFFFFFF);
        send_count(8'h13, 8'd31, 32'h12340005);
        send_count(8'h11, 8'd31, 32'h0000FFFF);
        send_count(8'h13, 8'd31, 32'd0);
        idle(6);
        expect_counter(8'd30, 4'd0, 32'h80000000 + 32'hFFFF);
        expect_counter(8'd31, 4'd0, 32'h12350004);
        send_count(8'h10, 8'd32, 32'hFFFFFFFF);
        send(8'h14, 8'h00, 8'd32, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(6);
        expect_counter(8'd32, 4'd0, 32'hFFFFFFFF);
        send_count(8'h10, 8'd32, 32'd3);
        idle(6);
        expect_counter(8'd32, 4'd0, 32'd2);
        expect_counter(8'd32, 4'd1, 32'd1);
        send_count(8'h13, 8'd33, 32'hFFFFFFFE);
        send_count(8'h13, 8'd33, 32'd5);
        send_count(8'h13, 8'd33, 32'hFFFFFFFF);
        idle(6);
        expect_counter(8'd33, 4'd0, 32'd2);
        report_case("count_wrap");

        // ====================================================================
        // Host access against records
        // ====================================================================
        // A read requested in the cycle of a record on the same counter
        // returns the value after that record
        send_count(8'h10, 8'd40, 32'd10);
        idle(6);
        host_read_start(8'd40, 4'd0);
        record_valid = 1'b1;
        record = make_record(8'h10, 8'h00, 8'd40, 4'd5, 1'b1, 16'd7, 16'd0, 32'd1, 32'd1);
        next;
        record_valid = 1'b0;
        host_read_finish(8'd40, 4'd0);
        if (read_value !== 32'd17) begin
            fail("read meeting a record in its cycle");
            $display("      SA 40 slot 0 read %0d, expected 17", read_value);
        end
        expect_counter(8'd40, 4'd0, 32'd17);
        host_clear(8'd40);
        idle(2);
        report_case("same_cycle_read");

        // A clear requested in the cycle of a record on the same SA erases
        // it. Of the records that follow, those counted before their word is
        // cleared are erased and the rest count from 0.
        send_count(8'h10, 8'd41, 32'd10);
        send(8'h03, 8'h07, 8'd41, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h14, 8'h00, 8'd41, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h01, 8'h16, 8'd41, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(6);
        host_clear_start(8'd41);
        record_valid = 1'b1;
        record = make_record(8'h10, 8'h00, 8'd41, 4'd5, 1'b1, 16'd7, 16'd0, 32'd1, 32'd1);
        next;
        record = make_record(8'h14, 8'h00, 8'd41, 4'd5, 1'b1, 16'd0, 16'd0, 32'd2, 32'd2);
        next;
        record_valid = 1'b0;
        next;
        record_valid = 1'b1;
        record = make_record(8'h11, 8'h00, 8'd41, 4'd5, 1'b1, 16'd5, 16'd0, 32'd3, 32'd3);
        next;
        record = make_record(8'h01, 8'h16, 8'd41, 4'd5, 1'b1, 16'd0, 16'd0, 32'd4, 32'd4);
        next;
        record_valid = 1'b0;
        next;
        next;
        next;
        record_valid = 1'b1;
        record = make_record(8'h01, 8'h16, 8'd41, 4'd5, 1'b1, 16'd0, 16'd0, 32'd5, 32'd5);
        next;
        record_valid = 1'b0;
        host_clear_finish;
        idle(6);
        expect_counter(8'd41, 4'd0, 32'd5);
        expect_counter(8'd41, 4'd1, 32'd0);
        expect_counter(8'd41, 4'd3, 32'd0);
        expect_counter(8'd41, 4'd6, 32'd1);

        // Later cases start from equal counters whatever the outcome
        host_clear(8'd41);
        idle(2);
        report_case("same_cycle_clear");

        // Writes and unaligned reads of the counter window
        send_count(8'h10, 8'd45, 32'd9);
        idle(6);
        window_access(1'b1, {8'd45, 4'd0, 2'b00}, 8'h01);
        window_access(1'b0, {8'd45, 4'd0, 2'b10}, 8'h02);
        window_access(1'b1, {8'd45, 4'd0, 2'b01}, 8'h02);
        expect_counter(8'd45, 4'd0, 32'd9);
        report_case("window_access");

        // Read wait under the longest run of counted records, with reads
        // requested from its first cycle
        host_read(8'd42, 4'd1);
        quiet_wait = read_wait;
        longest_wait = 0;
        fork
            begin
                for (stream_cycles = 0; stream_cycles < LONGEST_RUN; stream_cycles = stream_cycles + 1) begin
                    record_valid = 1'b1;
                    record = make_record(8'h14, 8'h00, 8'd42 + (stream_cycles % 3), 4'd5, 1'b1,
                                         16'd0, 16'd0, stream_cycles, stream_cycles);
                    next;
                end
                record_valid = 1'b0;
            end
            begin
                for (count = 0; count < 4; count = count + 1)
                    host_read(8'd42 + (count % 3), 4'd1);
            end
        join
        $display("drop_counters: read wait %0d cycles unloaded, %0d under a run of %0d records",
                 quiet_wait, longest_wait, LONGEST_RUN);
        if (longest_wait > LONGEST_RUN + DELAY + quiet_wait)
            fail("host read wait above the bound");
        idle(6);
        compare_sa(8'd42);
        compare_sa(8'd43);
        compare_sa(8'd44);
        report_case("read_wait");

        // ====================================================================
        // ECC errors
        // ====================================================================
        // Single data bit, in the counted half and in the other half
        send(8'h03, 8'h06, 8'd50, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        arm_injection({8'd50, 3'd1}, 72'd1 << 5, 2'd1);
        send(8'h03, 8'h07, 8'd50, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        if (inject_armed)
            fail("injection never armed on a write");
        send(8'h03, 8'h06, 8'd50, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        check_ecc_counts;
        arm_injection({8'd50, 3'd1}, 72'd1 << 40, 2'd1);
        send(8'h03, 8'h06, 8'd50, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        send(8'h03, 8'h06, 8'd50, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        check_ecc_counts;

        // Single check bit
        arm_injection({8'd50, 3'd1}, 72'd1 << 67, 2'd1);
        send(8'h03, 8'h07, 8'd50, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        send(8'h03, 8'h07, 8'd50, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        check_ecc_counts;
        expect_counter(8'd50, 4'd2, reference[{8'd50, 4'd2}]);
        expect_counter(8'd50, 4'd3, reference[{8'd50, 4'd3}]);

        // Two data bits: both counters restart from the count being added
        send_count(8'h10, 8'd51, 32'd1000);
        send(8'h14, 8'h00, 8'd51, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(8);
        arm_injection({8'd51, 3'd0}, (72'd1 << 3) | (72'd1 << 50), 2'd2);
        send(8'h14, 8'h00, 8'd51, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(8);
        send_count(8'h11, 8'd51, 32'd77);
        idle(8);
        check_ecc_counts;
        expect_counter(8'd51, 4'd0, 32'd77);
        expect_counter(8'd51, 4'd1, 32'd0);

        // Two check bits
        arm_injection({8'd51, 3'd0}, (72'd1 << 64) | (72'd1 << 71), 2'd2);
        send(8'h14, 8'h00, 8'd51, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(8);
        send(8'h14, 8'h00, 8'd51, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(8);
        check_ecc_counts;
        expect_counter(8'd51, 4'd0, 32'd0);
        expect_counter(8'd51, 4'd1, 32'd1);
        if (expect_corrected != 32'd3 || expect_uncorrected != 32'd2)
            fail("injections did not all land");
        report_case("ecc");

        // Host reads of a correctable word: corrected value, counted each
        // time, and the next update writes the word back corrected
        send(8'h03, 8'h06, 8'd52, 4'd4, 1'b1, 16'd0, 16'd0);
        send(8'h03, 8'h06, 8'd52, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        arm_injection({8'd52, 3'd1}, 72'd1 << 33, 2'd1);
        send(8'h03, 8'h06, 8'd52, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        expect_counter(8'd52, 4'd3, 32'd0);
        expect_corrected = expect_corrected + 1;
        expect_counter(8'd52, 4'd3, 32'd0);
        expect_corrected = expect_corrected + 1;
        expect_counter(8'd52, 4'd2, 32'd3);
        expect_corrected = expect_corrected + 1;
        idle(2);
        check_ecc_counts;
        send(8'h03, 8'h07, 8'd52, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(8);
        expect_counter(8'd52, 4'd2, 32'd3);
        expect_counter(8'd52, 4'd3, 32'd1);
        idle(2);
        check_ecc_counts;

        // Host reads of an uncorrectable word return 0, counted, and the
        // next update restarts both counters
        send_count(8'h10, 8'd53, 32'h100);
        send(8'h14, 8'h00, 8'd53, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h14, 8'h00, 8'd53, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h14, 8'h00, 8'd53, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h14, 8'h00, 8'd53, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(8);
        arm_injection({8'd53, 3'd0}, (72'd1 << 3) | (72'd1 << 40), 2'd2);
        send(8'h14, 8'h00, 8'd53, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(8);
        read_raw = 1'b1;
        host_read(8'd53, 4'd0);
        expect_uncorrected = expect_uncorrected + 1;
        if (read_value !== 32'h0) begin
            fail("uncorrectable word not read as 0");
            $display("      SA 53 slot 0 read %h, stored %h", read_value, 32'h108);
        end
        host_read(8'd53, 4'd1);
        expect_uncorrected = expect_uncorrected + 1;
        if (read_value !== 32'h0) begin
            fail("uncorrectable word not read as 0");
            $display("      SA 53 slot 1 read %h, stored %h", read_value, 32'h105);
        end
        read_raw = 1'b0;
        idle(2);
        check_ecc_counts;
        send(8'h14, 8'h00, 8'd53, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(8);
        expect_counter(8'd53, 4'd0, 32'd0);
        expect_counter(8'd53, 4'd1, 32'd1);
        idle(2);
        check_ecc_counts;
        report_case("ecc_read");

        // ====================================================================
        // Counter trigger
        // ====================================================================
        // One SA and one reason, threshold 1
        set_trigger(9'd60, 32'h1 << 19, 32'd1);
        idle(2);
        send(8'h01, 8'h13, 8'd61, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h01, 8'h12, 8'd60, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h01, 8'h13, 8'd60, 4'd5, 1'b1, 16'd0, 16'd0);
        send(8'h01, 8'h13, 8'd60, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(1);
        send(8'h01, 8'h13, 8'd60, 4'd5, 1'b1, 16'd0, 16'd0);
        idle(6);

        // Threshold above 1, by single counts and by one count record
        set_trigger(9'd62, 32'h1 << 16, 32'd5);
        idle(2);
        for (step = 0; step < 7; step = step + 1)
            send_count(8'h10, 8'd62, 32'd1);
        send_count(8'h10, 8'd63, 32'd3);
        set_trigger(9'd63, 32'h1 << 16, 32'd5);
        idle(4);
        send_count(8'h11, 8'd63, 32'd7);
        send_count(8'h11, 8'd63, 32'd7);
        idle(6);

        // Every SA, several reasons, and encap reasons of the same low index
        // that the decap mask bits must not match
        set_trigger(9'h100, (32'h1 << 19) | (32'h1 << 21) | (32'h1 << 0) | (32'h1 << 26), 32'd1);
        idle(2);
        for (sa = 64; sa < 72; sa = sa + 1) begin
            send(8'h03, 8'h07, sa, 4'd4, 1'b1, 16'd0, 16'd0);
            send(8'h20, 8'h06, sa, 4'd4, 1'b1, 16'd0, 16'd0);
            send(8'h01, 8'h13, sa + 8, 4'd5, 1'b1, 16'd0, 16'd0);
            send_count(8'h10, sa + 8, 32'd1);
            send(8'h01, 8'h15, sa + 8, 4'd5, 1'b1, 16'd0, 16'd0);
            send(8'h03, 8'h01, sa, 4'd4, 1'b1, 16'd0, 16'd0);
            send(8'h15, 8'h1A, sa + 8, 4'd5, 1'b1, 16'd0, 16'd0);
            send(8'h01, 8'h13, sa + 8, 4'd5, 1'b1, 16'd0, 16'd0);
        end
        idle(6);

        // Threshold 0 never matches
        set_trigger(9'h100, 32'hFFFFFFFF, 32'd0);
        idle(2);
        send(8'h03, 8'h06, 8'd90, 4'd4, 1'b1, 16'd0, 16'd0);
        send_count(8'h10, 8'd91, 32'd5);
        idle(6);

        // A wrap past 2^32 does not match a low threshold, and the next
        // count after it does
        send_count(8'h10, 8'd92, 32'hFFFFFFFF);
        idle(6);
        set_trigger(9'd92, 32'h1 << 16, 32'd3);
        idle(2);
        send_count(8'h10, 8'd92, 32'd3);
        idle(2);
        send_count(8'h10, 8'd92, 32'd1);
        idle(6);
        expect_counter(8'd92, 4'd0, 32'd3);

        // A crossing close below 2^32 in the same record as the wrap
        send_count(8'h10, 8'd93, 32'hFFFFFFF0);
        idle(6);
        set_trigger(9'd93, 32'h1 << 16, 32'hFFFFFFF8);
        idle(2);
        send_count(8'h10, 8'd93, 32'h20);
        idle(6);
        set_trigger(9'd0, 32'd0, 32'd1);
        report_case("trigger");

        // ====================================================================
        // Random traffic with host reads and clears
        // ====================================================================
        fork
            begin
                for (step = 0; step < SOAK_CYCLES; step = step + 1) begin
                    if (step % 5000 == 0) begin
                        record_valid = 1'b0;
                        idle(6);
                        set_trigger(($random(seed) & 1) ? 9'h100 : ({$random(seed)} % 8),
                                    $random(seed), ({$random(seed)} % 6));
                        idle(2);
                    end
                    if ({$random(seed)} % 4 != 0) begin
                        pair         = pairs[{$random(seed)} % PAIRS];
                        random_known = ({$random(seed)} % 16) != 0;
                        random_port  = (({$random(seed)} % 32) == 0) ? 4'd15 : {$random(seed)} % 8;
                        sa           = {$random(seed)} % 8;
                        amount       = ({$random(seed)} % 8 == 0) ? $random(seed) : {$random(seed)} % 4;
                        record_valid = 1'b1;
                        record = make_record(pair[15:8], pair[7:0], sa, random_port, random_known,
                                             amount[15:0], amount[31:16], $random(seed), step);
                    end else begin
                        record_valid = 1'b0;
                    end
                    next;
                end
                record_valid = 1'b0;
            end
            begin
                for (count = 0; count < 2000; count = count + 1) begin
                    if (count % 50 == 49)
                        host_clear({$random(seed)} % 8);
                    host_read({$random(seed)} % 8, {$random(seed)} % 16);
                    idle({$random(seed)} % 4);
                end
            end
        join
        idle(8);
        compare_all;
        check_ecc_counts;
        report_case("random");
        $display("drop_counters: %0d cycles, %0d counted records, %0d trigger matches, ECC %0d corrected %0d uncorrectable, %0d errors",
                 cycle, records_counted, matches_expected, ecc_corrected, ecc_uncorrected, errors);

        // ====================================================================
        // Gated cycles
        // ====================================================================
        // The enable is dropped on about one edge in three under records,
        // host reads and clears, with the trigger armed on every SA
        set_trigger(9'h100, 32'hFFFFFFFF, 32'd2);
        idle(2);
        gating = 1'b1;
        fork
            begin
                for (step = 0; step < GATED_CYCLES; step = step + 1) begin
                    if ({$random(seed)} % 3 != 0) begin
                        pair         = pairs[{$random(seed)} % PAIRS];
                        sa           = 8 + {$random(seed)} % 4;
                        amount       = {$random(seed)} % 4;
                        record_valid = 1'b1;
                        record = make_record(pair[15:8], pair[7:0], sa, 4'd5, 1'b1,
                                             amount[15:0], amount[31:16], $random(seed), step);
                    end else begin
                        record_valid = 1'b0;
                    end
                    next;
                end
                record_valid = 1'b0;
            end
            begin
                for (count = 0; count < 200; count = count + 1) begin
                    if (count % 40 == 39)
                        host_clear(8 + {$random(seed)} % 4);
                    host_read(8 + {$random(seed)} % 4, {$random(seed)} % 16);
                    idle({$random(seed)} % 4);
                end
            end
        join
        gating = 1'b0;
        idle(8);
        for (sa = 8; sa < 12; sa = sa + 1)
            compare_sa(sa);
        check_ecc_counts;
        set_trigger(9'd0, 32'd0, 32'd1);
        report_case("gated_cycles");

        // ====================================================================
        // Records above the clear pointer
        // ====================================================================
        // A record of SA 200 (words 1600 to 1607) early in the reset clear,
        // and one of SA 0 behind the pointer
        reset = 1'b1;
        idle(3);
        reset = 1'b0;
        idle(20);
        send(8'h03, 8'h06, 8'd200, 4'd4, 1'b1, 16'd0, 16'd0);
        send_count(8'h13, 8'd200, 32'd123456);
        send(8'h03, 8'h07, 8'd0, 4'd4, 1'b1, 16'd0, 16'd0);
        idle(6);
        expect_counter(8'd200, 4'd2, 32'd1);
        expect_counter(8'd200, 4'd0, 32'd123456);
        while (clearing)
            next;
        idle(4);
        expect_counter(8'd200, 4'd2, 32'd1);
        expect_counter(8'd200, 4'd0, 32'd123456);
        expect_counter(8'd0, 4'd3, 32'd1);
        report_case("clear_above_pointer");

        // ====================================================================
        // End
        // ====================================================================
        $fclose(trace);
        if (errors != 0)
            $display("RESULT FAIL");
        else
            $display("RESULT PASS");
        $finish;
    end

endmodule
