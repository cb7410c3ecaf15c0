// ---------------------------------------------------------------------------
// tb_sa_context.v  Random traffic on few words against a reference
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sa_context;

    localparam CYCLES = 60000;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg          reset = 1'b1;
    reg  [12:0]  req_valid = 13'd0;
    wire [12:0]  req_ready;
    reg  [38:0]  req_op = 39'd0;
    reg  [103:0] req_sa = 104'd0;
    reg  [38:0]  req_word = 39'd0;
    reg  [831:0] req_data = 832'd0;
    reg  [831:0] req_mask = 832'd0;
    wire [12:0]  rsp_valid;
    wire [831:0] rsp_data;
    wire [12:0]  rsp_refused;
    wire [7:0]   quiesce_request;
    wire [63:0]  quiesce_sa;
    reg  [7:0]   quiesce_done = 8'd0;
    wire [95:0]  counters;
    wire         event_valid;
    wire [95:0]  event_record;

    sa_context dut (
        .clk             (clk),
        .reset           (reset),
        .clock_enable    (1'b1),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_op          (req_op),
        .req_sa          (req_sa),
        .req_word        (req_word),
        .req_data        (req_data),
        .req_mask        (req_mask),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data),
        .rsp_refused     (rsp_refused),
        .quiesce_request (quiesce_request),
        .quiesce_sa      (quiesce_sa),
        .quiesce_done    (quiesce_done),
        .counters        (counters),
        .event_valid     (event_valid),
        .event_record    (event_record)
    );

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    reg [63:0] reference [0:2047];
    reg [63:0] expect_data [0:12];
    reg        expect_refused [0:12];
    reg        outstanding [0:12];
    integer    done_delay [0:7];
    integer    seed, errors, grants, responses, refusals, events, expected_events, quiesces;
    reg [63:0] old_word, new_word, merged, changed;
    reg        refused;

    // Apply one granted operation in grant order
    task apply;
        input integer port;
        input [2:0]   operation;
        input [10:0]  address;
        input [63:0]  data;
        input [63:0]  mask;
        input         internal;
        begin
            old_word = reference[address];
            new_word = old_word;
            refused  = 1'b0;
            if (internal) begin
                if (!old_word[63])
                    new_word[58] = 1'b1;
            end else begin
                case (operation)
                    3'd1: begin
                        merged = (old_word & ~mask) | (data & mask);
                        if (port == 12 && address[2:0] == 3'd0) begin
                            changed = (old_word ^ data) & mask & ~(64'd1 << 58) & ~(64'd1 << 63);
                            if (old_word[63] && changed != 64'd0) begin
                                refused = 1'b1;
                            end else begin
                                new_word     = merged;
                                new_word[58] = (old_word[63] != merged[63]) ? 1'b0 : old_word[58];
                            end
                        end else if (port == 12 && reference[{address[10:3], 3'd0}][63]) begin
                            refused = 1'b1;
                        end else begin
                            new_word = merged;
                        end
                    end
                    3'd2: begin
                        new_word[63:32] = old_word[63:32] + data[63:32];
                        new_word[31:0]  = old_word[31:0] + data[31:0];
                    end
                    3'd3: begin
                        if (!old_word[31]) begin
                            if (old_word[63:32] == 32'hFFFFFFFF) begin
                                new_word[31] = 1'b1;
                                expected_events = expected_events + 1;
                            end else begin
                                new_word[63:32] = old_word[63:32] + 32'd1;
                            end
                        end
                    end
                    default: ;
                endcase
                expect_data[port]    = old_word;
                expect_refused[port] = refused;
            end
            reference[address] = new_word;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer index, port, cycle;
    integer slot, lane, held;

    initial begin
        seed = 7;
        errors = 0;
        grants = 0;
        responses = 0;
        refusals = 0;
        events = 0;
        expected_events = 0;
        quiesces = 0;
        for (index = 0; index < 2048; index = index + 1)
            reference[index] = 64'd0;
        for (index = 0; index < 13; index = index + 1)
            outstanding[index] = 1'b0;
        for (index = 0; index < 8; index = index + 1)
            done_delay[index] = -1;

        repeat (5) @(posedge clk);
        #1 reset = 1'b0;

        // Requests offered from the first cycle after reset wait for the clear
        req_valid = 13'h1FFF;
        begin : clear_wait
            for (cycle = 0; cycle < 2100; cycle = cycle + 1) begin
                @(posedge clk);
                if (req_ready != 13'd0) begin
                    if (cycle < 2047) begin
                        $display("FAIL: request accepted during the clear, cycle %0d", cycle);
                        errors = errors + 1;
                    end
                    disable clear_wait;
                end
            end
        end
        @(negedge clk);
        req_valid = 13'd0;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (port = 0; port < 13; port = port + 1) begin
                if (!req_valid[port] && !outstanding[port] && ($random(seed) % 3 == 0)) begin
                    req_valid[port]          = 1'b1;
                    req_sa[port*8 +: 8]      = {$random(seed)} % 3;
                    req_word[port*3 +: 3]    = (port == 12 && {$random(seed)} % 4 == 0) ? 3'd0 : {$random(seed)} % 8;
                    req_op[port*3 +: 3]      = (port == 12) ? {$random(seed)} % 2 : {$random(seed)} % 4;
                    req_data[port*64 +: 64]  = {$random(seed), $random(seed)};
                    req_mask[port*64 +: 64]  = ({$random(seed)} % 2) ? {64{1'b1}} : {$random(seed), $random(seed)};
                    if (port == 12 && req_word[port*3 +: 3] == 3'd0 && {$random(seed)} % 2)
                        req_mask[port*64 +: 64] = 64'h8000000000000000;
                    if (port != 12 && req_op[port*3 +: 3] == 3'd1 && req_word[port*3 +: 3] == 3'd2 &&
                        {$random(seed)} % 3 == 0) begin
                        req_data[port*64 +: 64] = {32'hFFFFFFFE, 32'd0};
                        req_mask[port*64 +: 64] = 64'hFFFFFFFF80000000;
                    end
                end
            end
            for (index = 0; index < 8; index = index + 1) begin
                quiesce_done[index] = 1'b0;
                if (done_delay[index] == 0) begin
                    quiesce_done[index] = 1'b1;
                    done_delay[index]   = -1;
                end else if (done_delay[index] > 0) begin
                    done_delay[index] = done_delay[index] - 1;
                end
            end
        end

        req_valid = 13'd0;
        repeat (50) @(negedge clk);

        $display("sa_context: %0d grants, %0d responses, %0d refused (counter %0d), %0d rekey events of %0d, %0d quiesces, %0d errors",
                 grants, responses, refusals, counters[31:0], events, expected_events, quiesces, errors);
        if (errors == 0 && grants == responses && refusals == counters[31:0] && refusals > 0 &&
            events == expected_events && events > 0 && quiesces > 0 && grants > 1000)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Grants, responses and lane answers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset) begin
            for (slot = 0; slot < 13; slot = slot + 1) begin
                if (rsp_valid[slot]) begin
                    responses = responses + 1;
                    if (!outstanding[slot]) begin
                        $display("FAIL: response without request on slot %0d", slot);
                        errors = errors + 1;
                    end
                    if (rsp_data[slot*64 +: 64] !== expect_data[slot] ||
                        (slot == 12 && rsp_refused[slot] !== expect_refused[slot])) begin
                        errors = errors + 1;
                        if (errors < 10)
                            $display("FAIL %0t: slot %0d returned %h refused %b, expected %h refused %b", $time, slot,
                                     rsp_data[slot*64 +: 64], rsp_refused[slot], expect_data[slot], expect_refused[slot]);
                    end
                    if (slot == 12 && rsp_refused[slot])
                        refusals = refusals + 1;
                    outstanding[slot] = 1'b0;
                end
            end

            if (event_valid) begin
                events = events + 1;
                if (event_record[95:80] != 16'h2006)
                    errors = errors + 1;
            end

            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (quiesce_request[lane]) begin
                    quiesces = quiesces + 1;
                    done_delay[lane] = {$random(seed)} % 20;
                end
            end

            // The quiesced-bit update takes a grant slot of its own
            if (dut.internal_pending && dut.accepting)
                apply(0, 3'd0, {dut.quiesce_pending_sa, 3'd0}, 64'd0, 64'd0, 1'b1);

            for (slot = 0; slot < 13; slot = slot + 1) begin
                if (req_valid[slot] && req_ready[slot]) begin
                    grants = grants + 1;
                    apply(slot, req_op[slot*3 +: 3], {req_sa[slot*8 +: 8], req_word[slot*3 +: 3]},
                          req_data[slot*64 +: 64], req_mask[slot*64 +: 64], 1'b0);
                    outstanding[slot] = 1'b1;
                end
            end
        end
    end

    always @(negedge clk) begin
        for (held = 0; held < 13; held = held + 1)
            if (req_valid[held] && outstanding[held])
                req_valid[held] = 1'b0;
    end

endmodule
