// ---------------------------------------------------------------------------
// tb_decap_drain.v  Drain step cycle counts on directed slots
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_decap_drain;

    localparam [1:0] FOLLOW_HELD = 2'd0;
    localparam [1:0] FOLLOW_LOST = 2'd1;

    // Slot whose words are never written as a payload. Its word 0 holds an
    // uncorrectable pattern, as an ASIC macro can after power-up.
    localparam [3:0]  UNWRITTEN_SLOT = 4'd9;
    localparam [71:0] UNWRITTEN_WORD = {8'h00, 64'h3};

    localparam MAX_RUNS = 512;

    // Added to every expected entry count, 0 except in the planted bench
    localparam SKEW = 0;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg          reset = 1'b1;
    integer      cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Slot memory with its SECDED parts, as in the lane
    // ------------------------------------------------------------------------

    reg          write_enable = 1'b0;
    reg  [11:0]  write_address = 12'd0;
    reg  [63:0]  write_data = 64'd0;
    reg  [71:0]  write_flip = 72'd0;
    wire [7:0]   write_check;
    wire         read_enable;
    wire [11:0]  read_address;
    wire [71:0]  macro_word;
    wire [63:0]  read_data;
    wire         read_corrected;
    wire         read_uncorrectable;

    secded_encode encoder (
        .data  (write_data),
        .check (write_check)
    );

    sram_macro_1r1w #(
        .DEPTH         (4096),
        .ADDRESS_WIDTH (12),
        .WIDTH         (72)
    ) slots (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({write_check, write_data} ^ write_flip),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (macro_word)
    );

    secded_decode decoder (
        .data           (macro_word[63:0]),
        .check          (macro_word[71:64]),
        .corrected_data (read_data),
        .corrected      (read_corrected),
        .uncorrectable  (read_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    reg  [10:0]  table_length [0:15];
    reg  [3:0]   table_next   [0:15];
    reg  [1:0]   table_follow [0:15];
    reg  [10:0]  table_offset [0:15];

    wire [3:0]   skip_address;
    wire [3:0]   follow_slot;

    reg          start_valid = 1'b0;
    reg  [3:0]   start_slot = 4'd0;
    reg  [10:0]  start_position = 11'd0;
    wire         start_ready;
    reg          segment_full = 1'b0;

    wire         word_corrected;
    wire         word_uncorrectable;
    wire         release_valid;
    wire [3:0]   release_slot;
    wire         wait_valid;
    wire         wait_block;
    wire [3:0]   wait_slot;
    wire [10:0]  wait_position;
    wire         lost_valid;
    wire [3:0]   lost_slot;
    wire [15:0]  lost_length;
    wire         sent_valid;
    wire         malformed_valid;
    wire         segment_valid;
    wire [76:0]  segment;

    decap_drain dut (
        .clk                (clk),
        .reset              (reset),
        .clock_enable       (1'b1),
        .walk_length        (table_length[follow_slot]),
        .walk_next          (table_next[follow_slot]),
        .walk_offset        (table_offset[follow_slot]),
        .skip_address       (skip_address),
        .skip_next          (table_next[skip_address]),
        .follow_slot        (follow_slot),
        .follow_state       (table_follow[follow_slot]),
        .chain_changed      (1'b0),
        .start_valid        (start_valid),
        .start_slot         (start_slot),
        .start_position     (start_position),
        .start_ready        (start_ready),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_raw           (macro_word[63:0]),
        .read_data          (read_data),
        .read_flagged       (read_corrected || read_uncorrectable),
        .read_uncorrectable (read_uncorrectable),
        .word_corrected     (word_corrected),
        .word_uncorrectable (word_uncorrectable),
        .release_valid      (release_valid),
        .release_slot       (release_slot),
        .wait_valid         (wait_valid),
        .wait_block         (wait_block),
        .wait_slot          (wait_slot),
        .wait_position      (wait_position),
        .lost_valid         (lost_valid),
        .lost_slot          (lost_slot),
        .lost_length        (lost_length),
        .sent_valid         (sent_valid),
        .malformed_valid    (malformed_valid),
        .segment_valid      (segment_valid),
        .segment            (segment),
        .segment_full       (segment_full)
    );

    // ------------------------------------------------------------------------
    // Payload images
    // ------------------------------------------------------------------------

    reg  [7:0]   image [0:2047];
    integer      position;

    task clear_image;
        begin
            for (position = 0; position < 2048; position = position + 1)
                image[position] = 8'hA5;
        end
    endtask

    task put_ipv4;
        input integer start;
        input integer length;
        begin
            image[start]     = 8'h45;
            image[start + 2] = length[15:8];
            image[start + 3] = length[7:0];
        end
    endtask

    // Payload length 0, so the packet is its 40-byte header
    task put_ipv6;
        input integer start;
        begin
            image[start]     = 8'h60;
            image[start + 4] = 8'h00;
            image[start + 5] = 8'h00;
        end
    endtask

    task put_pad;
        input integer start;
        input integer stop;
        begin
            for (position = start; position < stop; position = position + 1)
                image[position] = 8'h00;
        end
    endtask

    // Words 0 to 63 of a slot (P = 512). The word at flip_word gets data bit
    // 20 flipped after its check bits are formed.
    task write_slot;
        input [3:0]  slot;
        input integer flip_word;
        integer      word;
        begin
            for (word = 0; word < 64; word = word + 1) begin
                @(negedge clk);
                write_enable  = 1'b1;
                write_address = {slot, word[7:0]};
                write_data    = {image[8*word], image[8*word+1], image[8*word+2], image[8*word+3],
                                 image[8*word+4], image[8*word+5], image[8*word+6], image[8*word+7]};
                write_flip    = (word == flip_word) ? (72'd1 << 20) : 72'd0;
            end
            @(negedge clk);
            write_enable = 1'b0;
            write_flip   = 72'd0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected runs
    // ------------------------------------------------------------------------

    // Each run of the loop parses one word. The gap is the cycles since the
    // previous run, or since the start was taken for the first run of an
    // entry.
    reg  [11:0]  expect_address [0:MAX_RUNS-1];
    integer      expect_gap     [0:MAX_RUNS-1];
    integer      expect_entry   [0:MAX_RUNS-1];
    integer      expected = 0;

    task expect_run;
        input [11:0] address;
        input integer gap;
        input integer entry;
        begin
            expect_address[expected] = address;
            expect_gap[expected]     = gap;
            expect_entry[expected]   = entry;
            expected = expected + 1;
        end
    endtask

    task expect_words;
        input [3:0]  slot;
        input integer first;
        input integer last;
        integer      word;
        begin
            for (word = first; word <= last; word = word + 1)
                expect_run({slot, word[7:0]}, 1, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Observed runs
    // ------------------------------------------------------------------------

    integer      runs = 0;
    integer      errors = 0;
    integer      previous_run = 0;
    integer      accepted_at = 0;
    integer      stalls = 0;
    integer      counted_corrected = 0;
    integer      counted_uncorrectable = 0;
    integer      unwritten_reads = 0;
    integer      unwritten_checked = 0;
    integer      full_left = 0;
    integer      gap;
    reg  [11:0]  stalled_address = 12'd0;
    reg  [11:0]  parsed_address;
    reg          unwritten_pending = 1'b0;
    reg          full_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset) begin
            if (start_valid && start_ready)
                accepted_at = cycle;

            // A stalled word is parsed from its copy after the next address
            // has been issued
            if (dut.fix_needed) begin
                stalls = stalls + 1;
                stalled_address = dut.address;
            end
            parsed_address = dut.fixed_valid ? stalled_address : dut.address;
            if (word_corrected)
                counted_corrected = counted_corrected + 1;
            if (word_uncorrectable)
                counted_uncorrectable = counted_uncorrectable + 1;

            // A word of the unwritten slot counts as checked when the drain
            // runs in the cycle that its read returns
            if (unwritten_pending && dut.mode == 2'd2)
                unwritten_checked = unwritten_checked + 1;
            unwritten_pending = read_enable && read_address[11:8] == UNWRITTEN_SLOT;
            if (unwritten_pending)
                unwritten_reads = unwritten_reads + 1;

            if (segment_valid) begin
                if (runs >= expected) begin
                    $display("ERROR: run %0d at cycle %0d of address %03x beyond the expected runs",
                             runs, cycle, parsed_address);
                    errors = errors + 1;
                end else begin
                    gap = expect_entry[runs] ? cycle - accepted_at : cycle - previous_run;
                    if (parsed_address !== expect_address[runs] || gap != expect_gap[runs]) begin
                        $display("ERROR: run %0d at cycle %0d: address %03x gap %0d, expected %03x gap %0d",
                                 runs, cycle, parsed_address, gap, expect_address[runs], expect_gap[runs]);
                        errors = errors + 1;
                    end
                end
                runs = runs + 1;
                previous_run = cycle;
            end

            // The realigner reads full for five cycles from word 30 of slot 2
            if (segment_valid && parsed_address == 12'h21D && !full_armed) begin
                full_armed   = 1'b1;
                full_left    = 5;
                segment_full <= 1'b1;
            end else if (full_left > 0) begin
                full_left = full_left - 1;
                if (full_left == 0)
                    segment_full <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task enter;
        input [3:0]  slot;
        input [10:0] offset;
        begin
            @(negedge clk);
            while (!start_ready)
                @(negedge clk);
            start_valid    = 1'b1;
            start_slot     = slot;
            start_position = offset;
            @(negedge clk);
            start_valid    = 1'b0;
        end
    endtask

    task wait_release;
        input [3:0] slot;
        integer     limit;
        begin
            limit = 0;
            while (!(release_valid && release_slot == slot) && limit < 2000) begin
                @(posedge clk);
                limit = limit + 1;
            end
            if (limit >= 2000) begin
                $display("ERROR: slot %0d was not released", slot);
                errors = errors + 1;
            end
        end
    endtask

    integer k;

    initial begin
        for (k = 0; k < 16; k = k + 1) begin
            table_length[k] = 11'd508;
            table_next[k]   = UNWRITTEN_SLOT;
            table_follow[k] = FOLLOW_LOST;
            table_offset[k] = 11'd0;
        end

        // Slots 0, 1 and 2 are one SA's chain, slot 3 another SA, and
        // slots 4 and 5 a third
        table_next[0]   = 4'd1;
        table_follow[0] = FOLLOW_HELD;
        table_next[1]   = 4'd2;
        table_follow[1] = FOLLOW_HELD;
        table_next[4]   = 4'd5;
        table_follow[4] = FOLLOW_HELD;

        // Block offsets of the slots that a packet runs into
        table_offset[1] = 11'd17;
        table_offset[5] = 11'd35;

        // Slot 0: a length read across two words at byte 167, and a packet
        // from byte 505 whose low length byte is word 0 of slot 1
        clear_image;
        put_ipv4(0, 100);
        put_ipv4(100, 67);
        put_ipv4(167, 81);
        put_ipv4(248, 257);
        put_ipv4(505, 20);
        write_slot(4'd0, 5);

        // Slot 1: byte 0 is the low length byte of the packet from slot 0,
        // which ends at byte 17, and a pad block starts in the last word
        clear_image;
        image[0] = 8'd20;
        put_ipv4(17, 487);
        put_pad(504, 512);
        write_slot(4'd1, -1);

        // Slot 2: an IPv6 header whose length lies in the next word, which
        // has a data-bit error and is parsed twice
        clear_image;
        put_ipv4(0, 20);
        put_ipv6(20);
        put_ipv4(60, 444);
        put_pad(504, 512);
        write_slot(4'd2, 3);

        // Slot 3: one packet and a pad block
        clear_image;
        put_ipv4(0, 504);
        put_pad(504, 512);
        write_slot(4'd3, -1);

        // Slot 4: an IPv6 header from byte 503, whose length has its high
        // byte in the last word and its low byte in word 0 of slot 5
        clear_image;
        put_ipv4(0, 503);
        put_ipv6(503);
        write_slot(4'd4, -1);

        // Slot 5: the IPv6 packet ends at byte 35
        clear_image;
        image[0] = 8'h00;
        put_ipv4(35, 469);
        put_pad(504, 512);
        write_slot(4'd5, -1);

        @(negedge clk);
        write_enable  = 1'b1;
        write_address = {UNWRITTEN_SLOT, 8'd0};
        write_data    = UNWRITTEN_WORD[63:0];
        #1 write_flip = {write_check ^ UNWRITTEN_WORD[71:64], 64'd0};
        @(negedge clk);
        write_enable  = 1'b0;
        write_flip    = 72'd0;

        // Slot 0, entered with two held successors
        expect_run(12'h000, 4 + 2 + SKEW, 1);
        expect_words(4'd0, 1, 4);
        expect_run(12'h005, 2, 0);               // stalled word
        expect_words(4'd0, 6, 20);
        expect_run(12'h015, 2, 0);               // length fetch, held for the room
        expect_run(12'h014, 1, 0);               // back to the packet start
        expect_words(4'd0, 21, 63);
        expect_run(12'h100, 2, 0);               // peek, held for the room
        expect_run(12'h03F, 1, 0);               // back to the packet start
        expect_words(4'd1, 0, 1);                // moved to slot 1
        expect_run(12'h102, 3, 0);               // packet start, waits for the walk
        expect_words(4'd1, 3, 63);

        // Slot 2, entered alone
        expect_run(12'h200, 4 + SKEW, 1);
        expect_words(4'd2, 1, 2);
        expect_run(12'h203, 2, 0);               // IPv6 length fetch, stalled while held
        expect_run(12'h202, 1, 0);
        expect_run(12'h203, 2, 0);               // stalled again
        expect_words(4'd2, 4, 29);
        expect_run(12'h21E, 6, 0);               // realigner full for five cycles
        expect_words(4'd2, 31, 63);

        // Slot 3
        expect_run(12'h300, 4 + SKEW, 1);
        expect_words(4'd3, 1, 63);

        // Slot 4, entered with one held successor
        expect_run(12'h400, 4 + 1 + SKEW, 1);
        expect_words(4'd4, 1, 62);
        expect_run(12'h43F, 2, 0);               // high length byte, held for the room
        expect_run(12'h500, 2, 0);               // low length byte, held for the room
        expect_run(12'h43E, 1, 0);               // back to the packet start
        expect_words(4'd4, 63, 63);
        expect_words(4'd5, 0, 63);               // start at word 4 after the walk

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        enter(4'd0, 11'd0);
        wait_release(4'd1);
        enter(4'd2, 11'd0);
        wait_release(4'd2);
        repeat (10) @(negedge clk);
        enter(4'd3, 11'd0);
        wait_release(4'd3);
        repeat (10) @(negedge clk);
        enter(4'd4, 11'd0);
        wait_release(4'd5);
        repeat (10) @(negedge clk);

        if (runs != expected) begin
            $display("ERROR: %0d runs, expected %0d", runs, expected);
            errors = errors + 1;
        end
        if (stalls != 3 || counted_corrected != 3 || counted_uncorrectable != 0) begin
            $display("ERROR: stalls %0d, counted %0d corrected and %0d uncorrectable, expected 3, 3 and 0",
                     stalls, counted_corrected, counted_uncorrectable);
            errors = errors + 1;
        end
        if (unwritten_reads == 0 || unwritten_checked != 0) begin
            $display("ERROR: %0d reads of the unwritten slot, %0d of them checked; expected some and none",
                     unwritten_reads, unwritten_checked);
            errors = errors + 1;
        end

        $display("drain: %0d runs, %0d stalls, %0d reads of the unwritten slot, %0d checked",
                 runs, stalls, unwritten_reads, unwritten_checked);
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

endmodule
