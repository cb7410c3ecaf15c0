// ---------------------------------------------------------------------------
// decap_lane.v  Decap lane, reorder window and drain
// ---------------------------------------------------------------------------

`default_nettype none

module decap_lane #(
    parameter TUNNEL = 0
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          clock_enable,

    // Outer frames from port TUNNEL+4
    input  wire [63:0]   in_data,
    input  wire          in_last,
    input  wire [2:0]    in_bytes,
    input  wire          in_error,
    input  wire          in_valid,
    output wire          in_ready,

    // Rebuilt inner frames to port TUNNEL
    output wire [63:0]   out_data,
    output wire          out_last,
    output wire [2:0]    out_bytes,
    output wire          out_error,
    output wire          out_valid,
    input  wire          out_ready,

    input  wire          outer_link_up,
    input  wire [47:0]   inner_source_mac,
    input  wire [47:0]   inner_destination_mac,
    input  wire [23:0]   gap_cycles,
    input  wire          quiesce_request,
    input  wire [7:0]    quiesce_sa,
    output wire          quiesce_done,

    // SA context requester
    output wire          sa_req_valid,
    input  wire          sa_req_ready,
    output wire [2:0]    sa_req_op,
    output wire [7:0]    sa_req_sa,
    output wire [2:0]    sa_req_word,
    output wire [63:0]   sa_req_data,
    output wire [63:0]   sa_req_mask,
    input  wire          sa_rsp_valid,
    input  wire [63:0]   sa_rsp_data,
    // The lane never writes a field that the host may be refused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          sa_rsp_refused,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire          event_valid,
    output wire [95:0]   event_record,

    // Slots in use, packets sent, slot reads corrected and uncorrectable
    output wire [127:0]  counters
);

    // ------------------------------------------------------------------------
    // Slot memory, 16 slots of 256 words
    // ------------------------------------------------------------------------

    wire         write_enable;
    wire [11:0]  write_address;
    wire [63:0]  write_data;
    wire         read_enable;
    wire [11:0]  read_address;
    wire [63:0]  read_data;
    wire         read_corrected;
    wire         read_uncorrectable;
    wire [7:0]   write_check;
    wire [71:0]  macro_word;

    // The SECDED wrapper is assembled here from its parts, because the drain
    // parses the word before correction and needs the macro output as well.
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
        .write_enable  (write_enable && clock_enable),
        .write_address (write_address),
        .write_data    ({write_check, write_data}),
        .read_enable   (read_enable && clock_enable),
        .read_address  (read_address),
        .read_data     (macro_word)
    );

`ifdef DECAP_ECC_INJECT
    // Test-only flips in the word as read, chosen by the read address and by
    // +decap_ecc_pattern: 0 data bit 20 at addresses of 5 modulo 8, 1 data
    // bit (address modulo 64) in every word, 2 check bit (address modulo 8)
    // in every word. An address gives the same flip on every read.
    integer      inject_pattern;
    reg  [11:0]  inject_address;
    reg  [71:0]  inject_mask;

    initial
        if (!$value$plusargs("decap_ecc_pattern=%d", inject_pattern))
            inject_pattern = 0;

    always @(posedge clk)
        if (read_enable && clock_enable)
            inject_address <= read_address;

    always @(*) begin
        case (inject_pattern)
            1:       inject_mask = 72'd1 << inject_address[5:0];
            2:       inject_mask = 72'd1 << (7'd64 + {4'd0, inject_address[2:0]});
            default: inject_mask = {51'd0, inject_address[2:0] == 3'd5, 20'd0};
        endcase
    end

    wire [71:0]  slot_word = macro_word ^ inject_mask;
`else
    wire [71:0]  slot_word = macro_word;
`endif

    secded_decode decoder (
        .data           (slot_word[63:0]),
        .check          (slot_word[71:64]),
        .corrected_data (read_data),
        .corrected      (read_corrected),
        .uncorrectable  (read_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------

    wire         header_valid;
    wire         header_malformed;
    wire         subtype_bad;
    wire [31:0]  spi;
    wire [31:0]  sequence_number;
    wire [15:0]  block_offset;
    wire [10:0]  data_length;
    wire         end_valid;
    wire         end_error;
    wire         end_inconsistent;
    wire         end_header_seen;
    wire [15:0]  frame_length;
    wire [3:0]   frame_slot;
    wire [3:0]   arrival_slot;
    wire         frame_hold;

    decap_receive receive (
        .clk              (clk),
        .reset            (reset),
        .clock_enable     (clock_enable),
        .in_data          (in_data),
        .in_last          (in_last),
        .in_bytes         (in_bytes),
        .in_error         (in_error),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .arrival_slot     (arrival_slot),
        .frame_hold       (frame_hold),
        .write_enable     (write_enable),
        .write_address    (write_address),
        .write_data       (write_data),
        .header_valid     (header_valid),
        .header_malformed (header_malformed),
        .subtype_bad      (subtype_bad),
        .spi              (spi),
        .sequence_number  (sequence_number),
        .block_offset     (block_offset),
        .data_length      (data_length),
        .end_valid        (end_valid),
        .end_error        (end_error),
        .end_inconsistent (end_inconsistent),
        .end_header_seen  (end_header_seen),
        .frame_length     (frame_length),
        .frame_slot       (frame_slot)
    );

    // ------------------------------------------------------------------------
    // SA context requests
    // ------------------------------------------------------------------------

    wire         read_valid;
    wire [7:0]   read_sa;
    wire [2:0]   read_word;
    wire         read_done;
    wire [63:0]  context_data;
    wire         writeback_valid;
    wire [7:0]   writeback_sa;
    wire [32:0]  writeback_head;
    wire         writeback_taken;
    wire         writeback_done;
    wire         count_push;
    wire [7:0]   count_sa;
    wire [2:0]   count_word;
    wire         count_high;
    wire [31:0]  count_value;
    wire         count_room;
    wire         requests_idle;

    decap_requester requester (
        .clk             (clk),
        .reset           (reset),
        .clock_enable    (clock_enable),
        .read_valid      (read_valid),
        .read_sa         (read_sa),
        .read_word       (read_word),
        .read_done       (read_done),
        .read_data       (context_data),
        .writeback_valid (writeback_valid),
        .writeback_sa    (writeback_sa),
        .writeback_head  (writeback_head),
        .writeback_taken (writeback_taken),
        .writeback_done  (writeback_done),
        .count_push      (count_push),
        .count_sa        (count_sa),
        .count_word      (count_word),
        .count_high      (count_high),
        .count_value     (count_value),
        .count_room      (count_room),
        .idle            (requests_idle),
        .sa_req_valid    (sa_req_valid),
        .sa_req_ready    (sa_req_ready),
        .sa_req_op       (sa_req_op),
        .sa_req_sa       (sa_req_sa),
        .sa_req_word     (sa_req_word),
        .sa_req_data     (sa_req_data),
        .sa_req_mask     (sa_req_mask),
        .sa_rsp_valid    (sa_rsp_valid),
        .sa_rsp_data     (sa_rsp_data)
    );

    // ------------------------------------------------------------------------
    // Slot table and window
    // ------------------------------------------------------------------------

    wire [10:0]  walk_length;
    wire [3:0]   walk_next;
    wire [10:0]  walk_offset;
    wire [3:0]   skip_address;
    wire [3:0]   skip_next;
    wire [3:0]   follow_slot;
    wire [1:0]   follow_state;
    wire         chain_changed;
    wire         start_valid;
    wire [3:0]   start_slot;
    wire [10:0]  start_position;
    wire         start_ready;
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
    wire [1:0]   malformed_reason;
    wire [4:0]   slots_in_use;

    decap_window #(
        .TUNNEL (TUNNEL)
    ) window (
        .clk              (clk),
        .reset            (reset),
        .clock_enable     (clock_enable),
        .outer_link_up    (outer_link_up),
        .gap_cycles       (gap_cycles),
        .quiesce_request  (quiesce_request),
        .quiesce_sa       (quiesce_sa),
        .quiesce_done     (quiesce_done),
        .header_valid     (header_valid),
        .header_malformed (header_malformed),
        .subtype_bad      (subtype_bad),
        .spi              (spi),
        .sequence_number  (sequence_number),
        .block_offset     (block_offset),
        .data_length      (data_length),
        .end_valid        (end_valid),
        .end_error        (end_error),
        .end_inconsistent (end_inconsistent),
        .end_header_seen  (end_header_seen),
        .frame_length     (frame_length),
        .frame_slot       (frame_slot),
        .arrival_slot     (arrival_slot),
        .frame_hold       (frame_hold),
        .read_valid       (read_valid),
        .read_sa          (read_sa),
        .read_word        (read_word),
        .read_done        (read_done),
        .read_data        (context_data),
        .writeback_valid  (writeback_valid),
        .writeback_sa     (writeback_sa),
        .writeback_head   (writeback_head),
        .writeback_taken  (writeback_taken),
        .writeback_done   (writeback_done),
        .count_push       (count_push),
        .count_sa         (count_sa),
        .count_word       (count_word),
        .count_high       (count_high),
        .count_value      (count_value),
        .count_room       (count_room),
        .requests_idle    (requests_idle),
        .walk_length      (walk_length),
        .walk_next        (walk_next),
        .walk_offset      (walk_offset),
        .skip_address     (skip_address),
        .skip_next        (skip_next),
        .follow_slot      (follow_slot),
        .follow_state     (follow_state),
        .chain_changed    (chain_changed),
        .start_valid      (start_valid),
        .start_slot       (start_slot),
        .start_position   (start_position),
        .start_ready      (start_ready),
        .release_valid    (release_valid),
        .release_slot     (release_slot),
        .wait_valid       (wait_valid),
        .wait_block       (wait_block),
        .wait_slot        (wait_slot),
        .wait_position    (wait_position),
        .lost_valid       (lost_valid),
        .lost_slot        (lost_slot),
        .lost_length      (lost_length),
        .sent_valid       (sent_valid),
        .malformed_valid  (malformed_valid),
        .malformed_reason (malformed_reason),
        .event_valid      (event_valid),
        .event_record     (event_record),
        .slots_in_use     (slots_in_use)
    );

    // ------------------------------------------------------------------------
    // Drain loop and realigner
    // ------------------------------------------------------------------------

    wire         segment_valid;
    wire [76:0]  segment;
    wire         segment_full;
    wire         frame_sent;
    wire         word_corrected;
    wire         word_uncorrectable;

    decap_drain drain (
        .clk                (clk),
        .reset              (reset),
        .clock_enable       (clock_enable),
        .walk_length        (walk_length),
        .walk_next          (walk_next),
        .walk_offset        (walk_offset),
        .skip_address       (skip_address),
        .skip_next          (skip_next),
        .follow_slot        (follow_slot),
        .follow_state       (follow_state),
        .chain_changed      (chain_changed),
        .start_valid        (start_valid),
        .start_slot         (start_slot),
        .start_position     (start_position),
        .start_ready        (start_ready),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_raw           (slot_word[63:0]),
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
        .malformed_reason   (malformed_reason),
        .segment_valid      (segment_valid),
        .segment            (segment),
        .segment_full       (segment_full)
    );

    decap_realign realign (
        .clk                   (clk),
        .reset                 (reset),
        .clock_enable          (clock_enable),
        .inner_source_mac      (inner_source_mac),
        .inner_destination_mac (inner_destination_mac),
        .segment_valid         (segment_valid),
        .segment               (segment),
        .segment_full          (segment_full),
        .out_data              (out_data),
        .out_last              (out_last),
        .out_bytes             (out_bytes),
        .out_error             (out_error),
        .out_valid             (out_valid),
        .out_ready             (out_ready),
        .frame_sent            (frame_sent)
    );

    // ------------------------------------------------------------------------
    // Lane counters
    // ------------------------------------------------------------------------

    reg  [31:0]  packets_sent;
    reg  [31:0]  reads_corrected;
    reg  [31:0]  reads_uncorrectable;
    // The drain's correction flags are registered before they enable the
    // read counters, so the counters take them one cycle later and the
    // syndrome tree no longer reaches 64 counter enables in its own cycle
    reg          corrected_seen;
    reg          uncorrectable_seen;

    always @(posedge clk) begin
        if (reset) begin
            packets_sent        <= 32'd0;
            reads_corrected     <= 32'd0;
            reads_uncorrectable <= 32'd0;
            corrected_seen      <= 1'b0;
            uncorrectable_seen  <= 1'b0;
        end else if (clock_enable) begin
            corrected_seen     <= word_corrected;
            uncorrectable_seen <= word_uncorrectable;
            if (frame_sent)
                packets_sent <= packets_sent + 32'd1;
            if (corrected_seen)
                reads_corrected <= reads_corrected + 32'd1;
            if (uncorrectable_seen)
                reads_uncorrectable <= reads_uncorrectable + 32'd1;
        end
    end

    assign counters = {reads_uncorrectable, reads_corrected, packets_sent, 27'd0, slots_in_use};

endmodule

`default_nettype wire
