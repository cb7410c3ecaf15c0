// ---------------------------------------------------------------------------
// tb_quiesce_mark.v  Quiesce mark passed by back-to-back discards
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_quiesce_mark;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #10 clk = ~clk;

    wire        quiesce_done;
    wire        sa_req_valid;
    wire [2:0]  sa_req_op;
    wire [7:0]  sa_req_sa;
    wire [2:0]  sa_req_word;
    wire [63:0] sa_req_data;
    wire [63:0] sa_req_mask;
    wire        event_valid;
    wire [95:0] event_record;
    wire [18*32-1:0] counters;
    wire        idle;
    wire [63:0] out_data;
    wire        out_last;
    wire [2:0]  out_bytes;
    wire        out_error;
    wire        out_valid;
    wire        in_ready;

    encap_lane #(.TUNNEL(0)) dut (
        .clk                   (clk),
        .reset                 (reset),
        .clock_enable          (1'b1),
        .in_data               (64'd0),
        .in_last               (1'b0),
        .in_bytes              (3'd0),
        .in_error              (1'b0),
        .in_valid              (1'b0),
        .in_ready              (in_ready),
        .in_sa                 (8'd0),
        .in_length             (11'd0),
        .out_data              (out_data),
        .out_last              (out_last),
        .out_bytes             (out_bytes),
        .out_error             (out_error),
        .out_valid             (out_valid),
        .out_ready             (1'b1),
        .outer_link_up         (1'b0),
        .outer_source_mac      (48'd0),
        .outer_destination_mac (48'd0),
        .idle_cycles           (24'd0),
        .age_cycles            (24'd0),
        .flush_request         (1'b0),
        .quiesce_request       (1'b0),
        .quiesce_sa            (8'd5),
        .quiesce_done          (quiesce_done),
        .sa_req_valid          (sa_req_valid),
        .sa_req_ready          (1'b1),
        .sa_req_op             (sa_req_op),
        .sa_req_sa             (sa_req_sa),
        .sa_req_word           (sa_req_word),
        .sa_req_data           (sa_req_data),
        .sa_req_mask           (sa_req_mask),
        .sa_rsp_valid          (1'b0),
        .sa_rsp_data           (64'd0),
        .sa_rsp_refused        (1'b0),
        .event_valid           (event_valid),
        .event_record          (event_record),
        .counters              (counters),
        .idle                  (idle)
    );

    // Transmit pushes and the disable close are driven here in place of the
    // closer and packer. The transmitter discards the pushed payloads itself,
    // because the outer link is down.
    reg push_transmit  = 1'b0;
    reg disable_closed = 1'b0;

    initial begin
        force dut.transmit_push  = push_transmit;
        force dut.quiesce_closed = disable_closed;
    end

    integer cycle = 0;
    integer done_seen = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (quiesce_done)
            done_seen <= done_seen + 1;
    end

    task step;
        begin
            @(negedge clk);
        end
    endtask

    initial begin
        repeat (4) step;
        reset = 1'b0;
        step;

        // Two payloads queued before the disable close has finished, a third
        // (another SA's link-down close) just after it. The mark is 2.
        push_transmit = 1'b1; step;
        disable_closed = 1'b1; step;
        disable_closed = 1'b0; step;
        push_transmit = 1'b0;
        step;
        $display("phase %0d mark %0d pushed %0d done %0d",
                 dut.quiesce_phase, dut.quiesce_mark, dut.transmit_push_count,
                 dut.transmit_done_count);

        // The requester waits on a closer read from the cycle in which the
        // done count reaches the mark until the next discard
        wait (dut.transmit_done_count == 8'd2);
        step;
        if (!$test$plusargs("requester_free"))
            force dut.requester_state = 2'd2;
        wait (dut.transmit_done_count == 8'd3);
        step;
        force dut.requester_state = 2'd0;
        step;
        release dut.requester_state;

        repeat (20000) step;
        $display("phase %0d mark %0d pushed %0d done %0d quiesce_done pulses %0d",
                 dut.quiesce_phase, dut.quiesce_mark, dut.transmit_push_count,
                 dut.transmit_done_count, done_seen);
        if (done_seen == 0)
            $display("FAIL: quiesce_done never raised, done count passed the mark");
        else
            $display("PASS: quiesce_done raised");
        $finish;
    end

endmodule
