// ---------------------------------------------------------------------------
// encap_lane.v  Encap lane, payload buffers and outer transmitter
// ---------------------------------------------------------------------------

module encap_lane #(
    parameter TUNNEL = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    input  wire [63:0]  in_data,
    input  wire         in_last,
    input  wire [2:0]   in_bytes,
    input  wire         in_error,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [7:0]   in_sa,
    input  wire [10:0]  in_length,

    output wire [63:0]  out_data,
    output wire         out_last,
    output wire [2:0]   out_bytes,
    output wire         out_error,
    output wire         out_valid,
    input  wire         out_ready,

    input  wire         outer_link_up,
    input  wire [47:0]  outer_source_mac,
    input  wire [47:0]  outer_destination_mac,
    input  wire [23:0]  idle_cycles,
    input  wire [23:0]  age_cycles,
    input  wire         flush_request,
    input  wire         quiesce_request,
    input  wire [7:0]   quiesce_sa,
    output reg          quiesce_done,

    output reg          sa_req_valid,
    input  wire         sa_req_ready,
    output reg  [2:0]   sa_req_op,
    output reg  [7:0]   sa_req_sa,
    output reg  [2:0]   sa_req_word,
    output reg  [63:0]  sa_req_data,
    output wire [63:0]  sa_req_mask,
    input  wire         sa_rsp_valid,
    input  wire [63:0]  sa_rsp_data,
    // Only the host port of the SA context is ever refused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         sa_rsp_refused,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          event_valid,
    output reg  [95:0]  event_record,

    output wire [18*32-1:0] counters,
    output wire         idle
);

    // -----------------------------------------------------------------------
    // Counter index
    // -----------------------------------------------------------------------

    // Counter k is tunnel register 0x60 + 4k
    localparam COUNTER_PACKETS_PACKED       = 0;
    localparam COUNTER_ROLLBACKS            = 1;
    localparam COUNTER_STOPPED_DROPS        = 2;
    localparam COUNTER_LINK_DOWN_DROPS      = 3;
    localparam COUNTER_PAYLOADS_SENT        = 4;
    localparam COUNTER_PAYLOADS_DISCARDED   = 5;
    localparam COUNTER_CLOSED_FULL          = 6;
    localparam COUNTER_CLOSED_IDLE          = 7;
    localparam COUNTER_CLOSED_EVICTED       = 8;
    localparam COUNTER_CLOSED_FLUSH         = 9;
    localparam COUNTER_CLOSED_LINK_DOWN     = 10;
    localparam COUNTER_CLOSED_DISABLE       = 11;
    localparam COUNTER_CLOSED_ROLLBACK      = 12;
    localparam COUNTER_BUFFERS_IN_USE       = 13;
    localparam COUNTER_OPEN_PAYLOADS        = 14;
    localparam COUNTER_ECC_CORRECTED        = 15;
    localparam COUNTER_ECC_UNCORRECTED      = 16;
    localparam COUNTER_CLOSED_AGE           = 17;
    localparam COUNTERS                     = 18;

    localparam [3:0] OUTER_PORT = TUNNEL + 4;

    localparam [7:0] EVENT_PACKET_DROPPED    = 8'h03,
                     EVENT_PAYLOAD_DISCARDED = 8'h04,
                     EVENT_SA_QUIESCED       = 8'h21,
                     STATUS_ERROR            = 8'h01,
                     STATUS_STOPPED          = 8'h06,
                     STATUS_LINK_DOWN        = 8'h07;

    // Every record of the lane names its SA, so bits 67:64 are SA known
    localparam [3:0] SA_KNOWN = 4'b0001;

    localparam [2:0] OP_READ = 3'd0,
                     OP_ADD  = 3'd2;

    // -----------------------------------------------------------------------
    // Units
    // -----------------------------------------------------------------------

    wire         memory_write_enable;
    wire [12:0]  memory_write_address;
    wire [63:0]  memory_write_data;
    wire         memory_read_enable;
    wire [12:0]  memory_read_address;
    wire [63:0]  memory_read_data;
    wire         memory_read_corrected;
    wire         memory_read_uncorrectable;

    wire         quiesce_closed;
    wire         sequence_pending;
    wire         state_request;
    wire         state_word;
    wire [7:0]   state_sa;
    wire         drop_request;
    wire [7:0]   drop_sa;
    wire [7:0]   drop_status;
    wire [10:0]  drop_length;
    wire         drop_ready;
    wire         close_push;
    wire [42:0]  close_entry;
    wire         close_full;
    wire [17:0]  free_by_transmitter;
    wire [17:0]  free_by_closer;
    wire [4:0]   buffers_in_use;
    wire [3:0]   open_payloads;
    wire         packet_packed;

    wire         closer_request;
    wire [2:0]   closer_operation;
    wire [2:0]   closer_word;
    wire [7:0]   closer_sa;
    wire [63:0]  closer_data;
    wire         transmit_push;
    wire [63:0]  transmit_entry;
    wire         transmit_full;
    wire         closer_event_request;
    wire [7:0]   closer_event_type;
    wire [7:0]   closer_event_status;
    wire [7:0]   closer_event_sa;
    wire [31:0]  closer_event_sequence;
    wire [15:0]  closer_event_length;
    wire [15:0]  closer_event_argument;
    wire         close_done;
    wire         sequence_taken;

    wire         payload_sent;
    wire         payload_discarded;
    wire         discard_hold;
    wire [7:0]   discard_sa;
    wire [31:0]  discard_sequence;
    wire [10:0]  discard_length;
    wire [4:0]   discard_buffer;
    wire         ecc_corrected;
    wire         ecc_uncorrectable;
    wire         packer_idle;
    wire         closer_idle;
    wire         transmitter_idle;

    reg  [1:0]   owner;
    reg  [1:0]   requester_state;
    wire         state_accept;
    wire         drop_accept;
    wire         closer_accept;
    wire         transmitter_request;
    wire         transmitter_word;
    wire [7:0]   transmitter_sa;
    wire         transmitter_accept;
    wire         response;

    encap_packer packer (
        .clk                  (clk),
        .reset                (reset),
        .clock_enable         (clock_enable),
        .in_data              (in_data),
        .in_last              (in_last),
        .in_bytes             (in_bytes),
        .in_error             (in_error),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_sa                (in_sa),
        .in_length            (in_length),
        .outer_link_up        (outer_link_up),
        .idle_cycles          (idle_cycles),
        .age_cycles           (age_cycles),
        .flush_request        (flush_request),
        .quiesce_request      (quiesce_request),
        .quiesce_sa           (quiesce_sa),
        .quiesce_closed       (quiesce_closed),
        .sequence_pending     (sequence_pending),
        .state_request        (state_request),
        .state_word           (state_word),
        .state_sa             (state_sa),
        .state_accept         (state_accept),
        .state_response       (response && owner == 2'd0),
        .state_enabled        (sa_rsp_data[63]),
        .state_stopped        (sa_rsp_data[31]),
        .state_size_words     (sa_rsp_data[8:0]),
        .drop_request         (drop_request),
        .drop_sa              (drop_sa),
        .drop_status          (drop_status),
        .drop_length          (drop_length),
        .drop_ready           (drop_ready),
        .memory_write_enable  (memory_write_enable),
        .memory_write_address (memory_write_address),
        .memory_write_data    (memory_write_data),
        .close_push           (close_push),
        .close_entry          (close_entry),
        .close_full           (close_full),
        .free_by_transmitter  (free_by_transmitter),
        .free_by_closer       (free_by_closer),
        .buffers_in_use       (buffers_in_use),
        .open_payloads        (open_payloads),
        .packet_packed        (packet_packed),
        .idle                 (packer_idle)
    );

    encap_closer closer (
        .clk                  (clk),
        .reset                (reset),
        .clock_enable         (clock_enable),
        .close_push           (close_push),
        .close_entry          (close_entry),
        .close_full           (close_full),
        .sa_request           (closer_request),
        .sa_operation         (closer_operation),
        .sa_word              (closer_word),
        .sa_index             (closer_sa),
        .sa_data              (closer_data),
        .sa_accept            (closer_accept),
        .sa_response          (response && owner == 2'd2),
        .sa_response_sequence (sa_rsp_data[63:32]),
        .sa_response_stopped  (sa_rsp_data[31]),
        .transmit_push        (transmit_push),
        .transmit_entry       (transmit_entry),
        .transmit_full        (transmit_full),
        .event_request        (closer_event_request),
        .event_type           (closer_event_type),
        .event_status         (closer_event_status),
        .event_sa             (closer_event_sa),
        .event_sequence       (closer_event_sequence),
        .event_length         (closer_event_length),
        .event_argument       (closer_event_argument),
        .event_taken          (closer_event_request),
        .free_onehot          (free_by_closer),
        .close_done           (close_done),
        .sequence_taken       (sequence_taken),
        .idle                 (closer_idle)
    );

    encap_transmitter transmitter (
        .clk                       (clk),
        .reset                     (reset),
        .clock_enable              (clock_enable),
        .outer_link_up             (outer_link_up),
        .outer_source_mac          (outer_source_mac),
        .outer_destination_mac     (outer_destination_mac),
        .push                      (transmit_push),
        .push_entry                (transmit_entry),
        .full                      (transmit_full),
        .sa_request                (transmitter_request),
        .sa_word                   (transmitter_word),
        .sa_index                  (transmitter_sa),
        .sa_accept                 (transmitter_accept),
        .sa_response               (response && owner == 2'd3),
        .sa_response_data          (sa_rsp_data),
        .memory_read_enable        (memory_read_enable),
        .memory_read_address       (memory_read_address),
        .memory_read_data          (memory_read_data),
        .memory_read_corrected     (memory_read_corrected),
        .memory_read_uncorrectable (memory_read_uncorrectable),
        .out_data                  (out_data),
        .out_last                  (out_last),
        .out_bytes                 (out_bytes),
        .out_error                 (out_error),
        .out_valid                 (out_valid),
        .out_ready                 (out_ready),
        .free_onehot               (free_by_transmitter),
        .payload_sent              (payload_sent),
        .payload_discarded         (payload_discarded),
        .discard_hold              (discard_hold),
        .discard_sa                (discard_sa),
        .discard_sequence          (discard_sequence),
        .discard_length            (discard_length),
        .discard_buffer            (discard_buffer),
        .ecc_corrected             (ecc_corrected),
        .ecc_uncorrectable         (ecc_uncorrectable),
        .idle                      (transmitter_idle)
    );

    // Buffer b holds words 256b to 256b+255
    sram_1r1w_ecc #(
        .DEPTH         (4608),
        .ADDRESS_WIDTH (13)
    ) buffers (
        .clk                (clk),
        .write_enable       (memory_write_enable && clock_enable),
        .write_address      (memory_write_address),
        .write_data         (memory_write_data),
        .read_enable        (memory_read_enable && clock_enable),
        .read_address       (memory_read_address),
        .read_data          (memory_read_data),
        .read_corrected     (memory_read_corrected),
        .read_uncorrectable (memory_read_uncorrectable)
    );

    // -----------------------------------------------------------------------
    // SA context requester
    // -----------------------------------------------------------------------

    // Clients in priority order: SA state read at open, dropped-packet
    // counter, transmitter header read, closer. Only one request is
    // outstanding at a time.
    localparam [1:0] R_IDLE  = 2'd0,
                     R_ISSUE = 2'd1,
                     R_WAIT  = 2'd2;

    reg        drop_pending;
    reg [7:0]  drop_pending_sa;
    reg [15:0] drop_pending_count;

    assign state_accept  = (requester_state == R_IDLE) && state_request;
    assign drop_accept   = (requester_state == R_IDLE) && !state_request && drop_pending;
    assign transmitter_accept = (requester_state == R_IDLE) && !state_request && !drop_pending &&
                                transmitter_request;
    assign closer_accept = (requester_state == R_IDLE) && !state_request && !drop_pending &&
                           !transmitter_request && closer_request;
    // The SA context answers a request several cycles after granting it,
    // never in the grant cycle, so the grant is kept off the response path.
    assign response      = sa_rsp_valid && (requester_state == R_WAIT);
    assign sa_req_mask   = 64'd0;

    always @(posedge clk) begin
        if (reset) begin
            requester_state <= R_IDLE;
            owner           <= 2'd0;
            sa_req_valid    <= 1'b0;
            sa_req_op       <= OP_READ;
            sa_req_sa       <= 8'd0;
            sa_req_word     <= 3'd0;
            sa_req_data     <= 64'd0;
        end else if (clock_enable) begin
            case (requester_state)
                R_IDLE: begin
                    if (state_accept) begin
                        owner       <= 2'd0;
                        sa_req_op   <= OP_READ;
                        sa_req_sa   <= state_sa;
                        sa_req_word <= {1'b0, state_word, 1'b0};
                        sa_req_data <= 64'd0;
                    end else if (drop_accept) begin
                        owner       <= 2'd1;
                        sa_req_op   <= OP_ADD;
                        sa_req_sa   <= drop_pending_sa;
                        sa_req_word <= 3'd3;
                        sa_req_data <= {48'd0, drop_pending_count};
                    end else if (transmitter_request) begin
                        owner       <= 2'd3;
                        sa_req_op   <= OP_READ;
                        sa_req_sa   <= transmitter_sa;
                        sa_req_word <= {2'b00, transmitter_word};
                        sa_req_data <= 64'd0;
                    end else begin
                        owner       <= 2'd2;
                        sa_req_op   <= closer_operation;
                        sa_req_sa   <= closer_sa;
                        sa_req_word <= closer_word;
                        sa_req_data <= closer_data;
                    end
                    if (state_accept || drop_accept || transmitter_accept || closer_accept) begin
                        sa_req_valid    <= 1'b1;
                        requester_state <= R_ISSUE;
                    end
                end
                R_ISSUE: begin
                    if (sa_req_ready) begin
                        sa_req_valid    <= 1'b0;
                        requester_state <= R_WAIT;
                    end
                end
                default: begin
                    if (sa_rsp_valid)
                        requester_state <= R_IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Dropped packets
    // -----------------------------------------------------------------------

    // Drops of one SA are summed into one counter update
    reg        drop_event_pending;
    reg        discard_event_pending;
    reg [7:0]  drop_event_sa;
    reg [7:0]  drop_event_status;
    reg [10:0] drop_event_length;

    assign drop_ready = !drop_event_pending &&
                        (!drop_pending || drop_accept ||
                         (drop_pending_sa == drop_sa && drop_pending_count != 16'hFFFF));

    wire drop_taken = drop_request && drop_ready;

    always @(posedge clk) begin
        if (reset) begin
            drop_pending       <= 1'b0;
            drop_pending_sa    <= 8'd0;
            drop_pending_count <= 16'd0;
        end else if (clock_enable) begin
            if (drop_taken && (drop_accept || !drop_pending)) begin
                drop_pending       <= 1'b1;
                drop_pending_sa    <= drop_sa;
                drop_pending_count <= 16'd1;
            end else if (drop_taken) begin
                drop_pending_count <= drop_pending_count + 16'd1;
            end else if (drop_accept) begin
                drop_pending <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Quiesce
    // -----------------------------------------------------------------------

    // Done once every close queued up to the disable close has taken its
    // sequence number and counters and every payload it queued has been sent
    // or freed, so the host can rewrite the SA safely.
    localparam [1:0] Q_IDLE        = 2'd0,
                     Q_CLOSER      = 2'd1,
                     Q_TRANSMITTER = 2'd2;

    reg [7:0] close_push_count;
    reg [7:0] sequence_count;
    reg [7:0] close_done_count;
    reg [7:0] transmit_push_count;
    reg [7:0] transmit_done_count;
    reg [1:0] quiesce_phase;
    reg [7:0] quiesce_mark;
    reg       quiesce_reached;
    reg [7:0] quiesce_event_sa;
    reg       quiesce_event_pending;

    assign sequence_pending = (close_push_count != sequence_count);

    // The done count can pass the mark while the requester or a record is
    // busy, so reaching it is kept until the other conditions hold
    wire quiesce_complete = (quiesce_phase == Q_TRANSMITTER) &&
                            (transmit_done_count == quiesce_mark || quiesce_reached) &&
                            !drop_pending && !drop_event_pending && !discard_event_pending &&
                            (requester_state == R_IDLE) && !quiesce_event_pending;

    always @(posedge clk) begin
        if (reset) begin
            close_push_count    <= 8'd0;
            sequence_count      <= 8'd0;
            close_done_count    <= 8'd0;
            transmit_push_count <= 8'd0;
            transmit_done_count <= 8'd0;
            quiesce_phase       <= Q_IDLE;
            quiesce_mark        <= 8'd0;
            quiesce_reached     <= 1'b0;
            quiesce_done        <= 1'b0;
        end else if (clock_enable) begin
            quiesce_done <= 1'b0;
            if (close_push)
                close_push_count <= close_push_count + 8'd1;
            if (sequence_taken)
                sequence_count <= sequence_count + 8'd1;
            if (close_done)
                close_done_count <= close_done_count + 8'd1;
            if (transmit_push)
                transmit_push_count <= transmit_push_count + 8'd1;
            if (payload_sent || payload_discarded)
                transmit_done_count <= transmit_done_count + 8'd1;

            case (quiesce_phase)
                Q_CLOSER: begin
                    if (close_done_count == quiesce_mark) begin
                        quiesce_mark    <= transmit_push_count;
                        quiesce_reached <= 1'b0;
                        quiesce_phase   <= Q_TRANSMITTER;
                    end
                end
                Q_TRANSMITTER: begin
                    if (transmit_done_count == quiesce_mark)
                        quiesce_reached <= 1'b1;
                    if (quiesce_complete) begin
                        quiesce_done  <= 1'b1;
                        quiesce_phase <= Q_IDLE;
                    end
                end
                default: begin
                    quiesce_phase <= Q_IDLE;
                end
            endcase
            if (quiesce_closed) begin
                quiesce_mark  <= close_push_count;
                quiesce_phase <= Q_CLOSER;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Events
    // -----------------------------------------------------------------------

    // Closer events cannot wait, then drops, discards and the quiesce
    // acknowledge in that order
    wire drop_event_taken    = drop_event_pending && !closer_event_request;
    wire discard_event_taken = discard_event_pending && !closer_event_request && !drop_event_pending;
    wire quiesce_event_taken = quiesce_event_pending && !closer_event_request && !drop_event_pending &&
                               !discard_event_pending;

    assign discard_hold = payload_discarded || discard_event_pending;

    always @(posedge clk) begin
        if (reset) begin
            drop_event_pending    <= 1'b0;
            drop_event_sa         <= 8'd0;
            drop_event_status     <= 8'd0;
            drop_event_length     <= 11'd0;
            discard_event_pending <= 1'b0;
            quiesce_event_pending <= 1'b0;
            quiesce_event_sa      <= 8'd0;
            event_valid           <= 1'b0;
            event_record          <= 96'd0;
        end else if (clock_enable) begin
            if (drop_taken) begin
                drop_event_pending <= 1'b1;
                drop_event_sa      <= drop_sa;
                drop_event_status  <= drop_status;
                drop_event_length  <= drop_length;
            end else if (drop_event_taken) begin
                drop_event_pending <= 1'b0;
            end

            if (payload_discarded)
                discard_event_pending <= 1'b1;
            else if (discard_event_taken)
                discard_event_pending <= 1'b0;

            if (quiesce_request)
                quiesce_event_sa <= quiesce_sa;
            if (quiesce_complete)
                quiesce_event_pending <= 1'b1;
            else if (quiesce_event_taken)
                quiesce_event_pending <= 1'b0;

            event_valid <= closer_event_request || drop_event_pending || discard_event_pending ||
                           quiesce_event_pending;
            if (closer_event_request)
                event_record <= {closer_event_type, closer_event_status, closer_event_sa,
                                 OUTER_PORT, SA_KNOWN, closer_event_sequence, closer_event_length,
                                 closer_event_argument};
            else if (drop_event_pending)
                event_record <= {EVENT_PACKET_DROPPED, drop_event_status, drop_event_sa,
                                 OUTER_PORT, SA_KNOWN, 32'd0, 5'd0, drop_event_length, 16'd0};
            else if (discard_event_pending)
                event_record <= {EVENT_PAYLOAD_DISCARDED, STATUS_LINK_DOWN, discard_sa,
                                 OUTER_PORT, SA_KNOWN, discard_sequence, 5'd0, discard_length,
                                 11'd0, discard_buffer};
            else if (quiesce_event_pending)
                event_record <= {EVENT_SA_QUIESCED, 8'd0, quiesce_event_sa,
                                 OUTER_PORT, SA_KNOWN, 32'd0, 16'd0, 16'd0};
        end
    end

    // -----------------------------------------------------------------------
    // Lane counters
    // -----------------------------------------------------------------------

    wire [2:0] close_reason = close_entry[29:27];
    wire       drop_counted = drop_event_taken;

    reg [COUNTERS-1:0] counter_step;
    always @* begin
        counter_step                             = {COUNTERS{1'b0}};
        counter_step[COUNTER_PACKETS_PACKED]     = packet_packed;
        counter_step[COUNTER_ROLLBACKS]          = drop_counted && drop_event_status == STATUS_ERROR;
        counter_step[COUNTER_STOPPED_DROPS]      = drop_counted && drop_event_status == STATUS_STOPPED;
        counter_step[COUNTER_LINK_DOWN_DROPS]    = drop_counted && drop_event_status == STATUS_LINK_DOWN;
        counter_step[COUNTER_PAYLOADS_SENT]      = payload_sent;
        counter_step[COUNTER_PAYLOADS_DISCARDED] = payload_discarded;
        counter_step[COUNTER_CLOSED_FULL]        = close_push && close_reason == 3'd0;
        counter_step[COUNTER_CLOSED_IDLE]        = close_push && close_reason == 3'd1;
        counter_step[COUNTER_CLOSED_EVICTED]     = close_push && close_reason == 3'd2;
        counter_step[COUNTER_CLOSED_FLUSH]       = close_push && close_reason == 3'd3;
        counter_step[COUNTER_CLOSED_LINK_DOWN]   = close_push && close_reason == 3'd4;
        counter_step[COUNTER_CLOSED_DISABLE]     = close_push && close_reason == 3'd5;
        counter_step[COUNTER_CLOSED_ROLLBACK]    = close_push && close_reason == 3'd6;
        counter_step[COUNTER_CLOSED_AGE]         = close_push && close_reason == 3'd7;
        counter_step[COUNTER_ECC_CORRECTED]      = ecc_corrected;
        counter_step[COUNTER_ECC_UNCORRECTED]    = ecc_uncorrectable;
    end

    reg [31:0] counter_value [0:COUNTERS-1];
    integer    c;

    always @(posedge clk) begin
        if (reset) begin
            for (c = 0; c < COUNTERS; c = c + 1)
                counter_value[c] <= 32'd0;
        end else if (clock_enable) begin
            for (c = 0; c < COUNTERS; c = c + 1)
                if (counter_step[c])
                    counter_value[c] <= counter_value[c] + 32'd1;
            counter_value[COUNTER_BUFFERS_IN_USE] <= {27'd0, buffers_in_use};
            counter_value[COUNTER_OPEN_PAYLOADS]  <= {28'd0, open_payloads};
        end
    end

    // -----------------------------------------------------------------------
    // Idle for the clock gate
    // -----------------------------------------------------------------------

    // Every registered strobe must have landed, so that a closed gate
    // loses no count, event or acknowledge
    assign idle = packer_idle && closer_idle && transmitter_idle && !in_valid &&
                  (requester_state == R_IDLE) && !sa_req_valid && !drop_pending &&
                  !drop_event_pending && !discard_event_pending && !quiesce_event_pending &&
                  (quiesce_phase == Q_IDLE) &&
                  !quiesce_done && !event_valid;

    genvar g;
    generate
        for (g = 0; g < COUNTERS; g = g + 1) begin : counter_bus
            assign counters[32*g +: 32] = counter_value[g];
        end
    endgenerate

endmodule
