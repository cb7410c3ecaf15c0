// ---------------------------------------------------------------------------
// decap_window.v  Decap slot table, SA heads, commit and gap timer
// ---------------------------------------------------------------------------

`default_nettype none

// Kept as its own module in synthesis, so that its long cones do not set
// the depth to which the drain is mapped
(* keep_hierarchy *)
module decap_window #(
    parameter TUNNEL = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    input  wire         outer_link_up,
    input  wire [23:0]  gap_cycles,
    input  wire         quiesce_request,
    input  wire [7:0]   quiesce_sa,
    output reg          quiesce_done,

    // Header and frame end from the receive path
    input  wire         header_valid,
    input  wire         header_malformed,
    input  wire         subtype_bad,
    input  wire [31:0]  spi,
    input  wire [31:0]  sequence_number,
    input  wire [15:0]  block_offset,
    input  wire [10:0]  data_length,
    input  wire         end_valid,
    input  wire         end_error,
    input  wire         end_inconsistent,
    input  wire         end_header_seen,
    input  wire [15:0]  frame_length,
    input  wire [3:0]   frame_slot,
    output reg  [3:0]   arrival_slot,
    output wire         frame_hold,

    // SA context requests
    output wire         read_valid,
    output wire [7:0]   read_sa,
    output wire [2:0]   read_word,
    input  wire         read_done,
    // Words 0 and 2 of the SA context; bits outside the fields are unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         writeback_valid,
    output wire [7:0]   writeback_sa,
    output wire [32:0]  writeback_head,
    input  wire         writeback_taken,
    input  wire         writeback_done,
    output reg          count_push,
    output reg  [7:0]   count_sa,
    output reg  [2:0]   count_word,
    output reg          count_high,
    output reg  [31:0]  count_value,
    input  wire         count_room,
    input  wire         requests_idle,

    // Drain
    output wire [10:0]  walk_length,
    output wire [3:0]   walk_next,
    output wire [10:0]  walk_offset,
    input  wire [3:0]   skip_address,
    output wire [3:0]   skip_next,
    input  wire [3:0]   follow_slot,
    output reg  [1:0]   follow_state,
    output reg          chain_changed,
    output wire         start_valid,
    output wire [3:0]   start_slot,
    output wire [10:0]  start_position,
    input  wire         start_ready,
    input  wire         release_valid,
    input  wire [3:0]   release_slot,
    input  wire         wait_valid,
    input  wire         wait_block,
    input  wire [3:0]   wait_slot,
    input  wire [10:0]  wait_position,
    input  wire         lost_valid,
    input  wire [3:0]   lost_slot,
    input  wire [15:0]  lost_length,
    input  wire         sent_valid,
    input  wire         malformed_valid,
    input  wire [1:0]   malformed_reason,

    // Events
    output reg          event_valid,
    output reg  [95:0]  event_record,

    output reg  [4:0]   slots_in_use
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam [1:0] SLOT_FREE    = 2'd0;
    localparam [1:0] SLOT_WINDOW  = 2'd1;
    localparam [1:0] SLOT_QUEUED  = 2'd2;
    localparam [1:0] SLOT_PENDING = 2'd3;

    localparam [1:0] FOLLOW_HELD    = 2'd0;
    localparam [1:0] FOLLOW_LOST    = 2'd1;
    localparam [1:0] FOLLOW_PENDING = 2'd2;

    localparam [7:0] EVENT_FRAME    = 8'h01;
    localparam [7:0] EVENT_GAP      = 8'h10;
    localparam [7:0] EVENT_MOVED    = 8'h11;
    localparam [7:0] EVENT_REFUSED  = 8'h12;
    localparam [7:0] EVENT_FLUSHED  = 8'h13;
    localparam [7:0] EVENT_LOST     = 8'h14;
    localparam [7:0] EVENT_DROPPED  = 8'h15;
    localparam [7:0] EVENT_QUIESCED = 8'h21;

    localparam [7:0] STATUS_KEPT      = 8'h10;
    localparam [7:0] STATUS_BEYOND    = 8'h11;
    localparam [7:0] STATUS_LATE      = 8'h12;
    localparam [7:0] STATUS_DUPLICATE = 8'h13;
    localparam [7:0] STATUS_REPLAY    = 8'h14;
    localparam [7:0] STATUS_ERROR     = 8'h15;
    localparam [7:0] STATUS_MALFORMED = 8'h16;
    localparam [7:0] STATUS_MISMATCH  = 8'h17;
    localparam [7:0] STATUS_REFUSED   = 8'h18;
    localparam [7:0] STATUS_ZERO      = 8'h19;
    localparam [7:0] STATUS_START     = 8'h1A;

    localparam [3:0] PORT = TUNNEL + 4;

    localparam [2:0] HEADER_IDLE  = 3'd0;
    localparam [2:0] HEADER_WORD0 = 3'd1;
    localparam [2:0] HEADER_WORD2 = 3'd2;
    localparam [2:0] HEADER_ENTRY = 3'd3;
    localparam [2:0] HEADER_TEST  = 3'd4;
    localparam [2:0] HEADER_DONE  = 3'd5;

    localparam [1:0] OP_KEEP  = 2'd0;
    localparam [1:0] OP_MOVE  = 2'd1;
    localparam [1:0] OP_GAP   = 2'd2;
    localparam [1:0] OP_FLUSH = 2'd3;

    localparam [1:0] PHASE_DECLARE = 2'd0;
    localparam [1:0] PHASE_INSERT  = 2'd1;
    localparam [1:0] PHASE_ADVANCE = 2'd2;
    localparam [1:0] PHASE_FINISH  = 2'd3;

    reg  [4:0]  held_count_next;
    reg  [3:0]  free_slot;
    reg  [7:0]  commit_status;
    reg  [2:0]  counted_word;
    reg         counted_high;

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    reg  [1:0]  slot_state    [0:15];
    reg  [3:0]  slot_entry    [0:15];
    reg  [10:0] slot_length   [0:15];   // read one slot at a time
    reg  [3:0]  slot_next     [0:15];   // read one slot at a time

    // Low sequence bits tell the window slots of one entry apart, since the
    // window holds at most 15 sequence numbers
    reg  [3:0]  slot_sequence [0:15];
    reg  [15:0] slot_linked;
    reg  [15:0] slot_contiguous;
    reg  [15:0] slot_first;
    reg  [15:0] slot_blocked;

    // SA and sequence number, and resume position, read one slot at a time.
    // The resume position of a slot never entered is its block offset, held
    // up to 2,047, and a position at or beyond the data length frees the
    // slot at its entry.
    reg  [39:0] slot_label  [0:15];
    reg  [10:0] slot_resume [0:15];

    // Entry of each slot again, for the reads at one slot
    reg  [3:0]  slot_owner  [0:15];
    wire [3:0]  follow_entry  = slot_owner[follow_slot];
    wire [3:0]  release_entry = slot_owner[release_slot];
    wire [3:0]  wait_entry    = slot_owner[wait_slot];

    // ------------------------------------------------------------------------
    // SA entries
    // ------------------------------------------------------------------------

    reg  [15:0] entry_valid;
    reg  [7:0]  entry_sa     [0:15];
    reg  [15:0] entry_disabled;
    reg  [15:0] entry_dirty;
    reg  [15:0] entry_writing;
    reg  [15:0] entry_arriving;
    reg  [15:0] entry_queued;
    reg  [3:0]  entry_last   [0:15];   // read one entry at a time
    reg  [3:0]  entry_window [0:15];   // held payloads at or above the head
    reg  [15:0] entry_tail;            // queue tail is just below the head
    reg  [15:0] entry_blocked;
    reg  [15:0] entry_armed;
    reg  [15:0] entry_flush;

    // Head, SA copy, and window size with SPI bits 31:8, read one entry at
    // a time. The SA copy spares the searches a 16-way SA mux.
    reg  [32:0] entry_head   [0:15];
    reg  [7:0]  entry_label  [0:15];
    reg  [27:0] entry_meta   [0:15];
    reg  [20:0] entry_since  [0:15];   // arming time, bits 24:4

    // ------------------------------------------------------------------------
    // Drain buses
    // ------------------------------------------------------------------------

    always @(*) begin
        if (slot_linked[follow_slot])
            follow_state = slot_contiguous[follow_slot] ? FOLLOW_HELD : FOLLOW_LOST;
        else
            follow_state = entry_tail[follow_entry] ? FOLLOW_PENDING : FOLLOW_LOST;
    end

    assign walk_length = slot_length[follow_slot];
    assign walk_next   = slot_next[follow_slot];
    assign walk_offset = slot_resume[follow_slot];
    assign skip_next   = slot_next[skip_address];

    genvar g;

    // ------------------------------------------------------------------------
    // Header lookup
    // ------------------------------------------------------------------------

    reg  [2:0]  header_state;
    reg  [7:0]  header_status;      // 0 while the frame may still commit
    reg         header_sa_known;
    reg         header_matched;     // SPI, tunnel and direction matched word 0
    reg  [7:0]  header_sa;
    reg  [31:0] header_spi;
    reg  [31:0] header_sequence;
    // Second copy of the sequence number's low bits for the slot search and
    // the slot write, held inverted so that synthesis keeps it apart: the
    // slot logic and the commit adder then each have a copy of their own
    // that placement can put beside them.
    reg  [3:0]  header_slot_sequence_n;
    reg  [15:0] header_offset;
    reg  [10:0] header_length;
    reg         header_subtype_bad;
    reg  [3:0]  header_entry;
    reg  [32:0] header_head;
    reg  [3:0]  header_window;

    // Entry of the header SA
    reg         hit;
    reg  [3:0]  hit_entry;
    always @(*) begin : header_hit
        integer k;
        hit       = 1'b0;
        hit_entry = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (entry_valid[k] && entry_sa[k] == spi[7:0]) begin
                hit       = 1'b1;
                hit_entry = k[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Engine state
    // ------------------------------------------------------------------------

    reg         engine_busy;
    reg  [1:0]  engine_op;
    reg  [1:0]  engine_phase;
    reg  [3:0]  engine_entry;
    reg  [3:0]  engine_slot;
    reg  [32:0] engine_head;
    reg  [32:0] engine_target;
    reg  [31:0] engine_start;
    reg  [4:0]  engine_appended;
    reg         engine_declared;
    reg  [31:0] engine_first_lost;
    reg         engine_stepped;
    reg         engine_held;        // entry held payloads when the op began
    reg         engine_refused;
    reg  [31:0] engine_refused_sequence;
    reg         engine_passed;      // head has stepped past the refused sequence number

    // ------------------------------------------------------------------------
    // Entry information port
    // ------------------------------------------------------------------------

    reg         end_pending;
    reg         end_error_q;
    reg         end_inconsistent_q;
    reg         end_header_seen_q;
    reg  [15:0] frame_length_q;
    reg  [3:0]  frame_slot_q;

    wire        header_uses_info = (header_state == HEADER_TEST) ||
                                   (end_pending && header_state == HEADER_DONE && header_status == 8'd0);

    // Gap and flush requests. The scan index is the low four bits of now,
    // and an entry is armed only at its own index, so the low bits of its
    // arming time are always its index and are not kept. The time is one
    // bit wider than gap_cycles, so that every register value is reached
    // before the difference wraps, about 0.67 s after arming.
    reg  [24:0] now;
    wire [3:0]  scan = now[3:0];
    wire [20:0] waited = now[24:4] - entry_since[scan];
    wire [15:0] held_entries;
    wire [15:0] gap_condition;
    reg  [15:0] gap_due;
    reg  [3:0]  gap_entry;
    reg  [3:0]  flush_entry;
    reg         flush_any;
    reg  [3:0]  writeback_entry;
    reg         writeback_any;

    always @(*) begin : request_pick
        integer k;
        gap_entry   = 4'd0;
        flush_any   = 1'b0;
        flush_entry = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (gap_due[k]) begin
                gap_entry = k[3:0];
            end
            if (entry_flush[k]) begin
                flush_any   = 1'b1;
                flush_entry = k[3:0];
            end
        end
    end

    // Choices among the entries are registered, and the entry chosen is
    // checked again when it is used, to keep the priority chains short.
    reg         operation_flush;
    reg  [3:0]  operation_entry;
    reg         writeback_chosen;
    reg  [3:0]  writeback_choice;
    reg         allocate_chosen;
    reg  [3:0]  allocate_choice;
    reg  [3:0]  info_address;

    wire        operation_request = operation_flush ? entry_flush[operation_entry] : gap_due[operation_entry];
    wire [32:0] info_head    = entry_head[info_address];
    wire [27:0] info_meta    = entry_meta[info_address];
    wire [3:0]  info_window  = info_meta[27:24];
    wire [23:0] info_spi     = info_meta[23:0];

    // ------------------------------------------------------------------------
    // Entry use and allocation
    // ------------------------------------------------------------------------

    reg  [15:0] entry_busy;
    reg  [15:0] entry_idle;
    reg  [15:0] entry_free;         // may be allocated
    reg  [15:0] entry_settled;      // idle with its head written back
    reg  [15:0] entry_to_write;     // idle with its head to write back
    reg         allocate_any;
    reg  [3:0]  allocate_entry;

    always @(*) begin : entry_use
        integer k;
        for (k = 0; k < 16; k = k + 1) begin
            entry_busy[k] = entry_queued[k] || (entry_window[k] != 4'd0) || entry_arriving[k] ||
                            entry_flush[k] || (engine_busy && engine_entry == k[3:0]) ||
                            (header_state != HEADER_IDLE && header_entry == k[3:0] &&
                             header_state >= HEADER_TEST);
            entry_idle[k] = entry_valid[k] && !entry_busy[k];
            entry_settled[k]  = entry_idle[k] && !entry_dirty[k] && !entry_writing[k];
            entry_to_write[k] = entry_idle[k] && entry_dirty[k] && !entry_writing[k];
            entry_free[k]     = !entry_valid[k] || (entry_settled[k] && !entry_disabled[k]);
        end
        allocate_any   = 1'b0;
        allocate_entry = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (entry_free[k]) begin
                allocate_any   = 1'b1;
                allocate_entry = k[3:0];
            end
        end
        writeback_any   = 1'b0;
        writeback_entry = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (entry_to_write[k]) begin
                writeback_any   = 1'b1;
                writeback_entry = k[3:0];
            end
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : held
            assign held_entries[g] = entry_queued[g] || (entry_window[g] != 4'd0);
        end
    endgenerate
    generate
        for (g = 0; g < 16; g = g + 1) begin : condition
            assign gap_condition[g] = entry_valid[g] && ((entry_window[g] != 4'd0) || entry_blocked[g]);
        end
    endgenerate

    // Head write-back, only while nothing else needs the information port
    reg  [3:0]  writing_entry;
    wire        writeback_ready = writeback_chosen && entry_to_write[writeback_choice];
    wire        allocate_ready  = allocate_chosen && entry_free[allocate_choice];
    wire        info_on_header  = (info_address == header_entry);

    assign writeback_valid = writeback_ready && !engine_busy && !header_uses_info && !operation_request &&
                             (info_address == writeback_choice);
    assign writeback_sa    = entry_label[writeback_choice];
    assign writeback_head  = info_head;

    // ------------------------------------------------------------------------
    // Header reads
    // ------------------------------------------------------------------------

    assign read_valid = (header_state == HEADER_WORD0) || (header_state == HEADER_WORD2);
    assign read_sa    = header_sa;
    assign read_word  = (header_state == HEADER_WORD0) ? 3'd0 : 3'd2;

    wire        word0_match = read_data[62] && (read_data[61:60] == TUNNEL[1:0]) &&
                              (read_data[31:0] == header_spi);
    wire        word0_good  = read_data[63] && word0_match;

    // ------------------------------------------------------------------------
    // Commit decision against the head of this cycle
    // ------------------------------------------------------------------------

    reg  [4:0]  held_count;
    reg  [15:0] duplicate_match;
    wire [33:0] commit_difference = {2'd0, header_sequence} - {1'b0, info_head};
    wire [32:0] commit_delta  = commit_difference[32:0];
    wire        commit_late   = commit_difference[33];
    wire        commit_inside = !commit_late && (commit_delta[32:4] == 29'd0) &&
                                (commit_delta[3:0] < info_window);
    wire [4:0]  window_minus    = {1'b0, info_window} - 5'd1;
    wire [32:0] window_less_one = {{28{window_minus[4]}}, window_minus};
    wire        commit_dup    = commit_inside && (duplicate_match != 16'd0);
    wire        commit_refuse = (held_count >= 5'd15);
    wire        refuse_moves  = !commit_inside || (commit_delta == 33'd0);

    // Window slots of the header entry and of the engine entry that hold a
    // sequence number. The owner flags are registered, so neither search
    // compares entries. The header flags are one cycle old, which is exact
    // at a commit, because the header entry and the slot entries cannot
    // change in the cycle before a commit that reads them. The engine flags
    // are loaded for the entry that the engine takes when it starts.
    reg  [15:0] header_owner;
    reg  [15:0] engine_owner;
    reg  [15:0] engine_match;

    always @(*) begin : window_search
        integer k;
        for (k = 0; k < 16; k = k + 1) begin
            duplicate_match[k] = (slot_state[k] == SLOT_WINDOW) && header_owner[k] &&
                                 (slot_sequence[k] == ~header_slot_sequence_n);
            engine_match[k]    = (slot_state[k] == SLOT_WINDOW) && engine_owner[k] &&
                                 (slot_sequence[k] == engine_head[3:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Event and counter holding registers
    // ------------------------------------------------------------------------

    // Control events: frame received, refusals and window records, two deep
    reg  [1:0]  control_count;
    reg  [71:0] control_event;
    reg         control_known;
    reg  [15:0] control_argument;
    reg         drain_event_valid;
    reg  [71:0] drain_event;

    wire        events_room = (control_count == 2'd0);

    // Drain counts of one SA, added to the SA context after the drain stops
    reg         tally_valid;
    reg  [7:0]  tally_sa;
    reg  [15:0] tally_sent;
    reg  [15:0] tally_lost;
    reg  [15:0] tally_malformed;

    wire [39:0] lost_label = slot_label[lost_slot];

    // ------------------------------------------------------------------------
    // Quiesce queue
    // ------------------------------------------------------------------------

    reg  [7:0]  quiesce_queue [0:3];
    reg  [2:0]  quiesce_count;
    wire [7:0]  quiesce_head = quiesce_queue[0];
    reg  [15:0] quiesce_match;

    // One search serves the new request and the queue head. The queue head
    // is only cleared in a cycle without a request.
    wire [7:0]  quiesce_key = quiesce_request ? quiesce_sa : quiesce_head;

    // An SA has at most one entry, because an entry is allocated only for
    // an SA that the header search missed, so the match is one-hot and
    // selects the entry without an encoder.
    always @(*) begin : quiesce_search
        integer k;
        for (k = 0; k < 16; k = k + 1)
            quiesce_match[k] = entry_valid[k] && (entry_sa[k] == quiesce_key);
    end
    wire        quiesce_clear = (quiesce_count != 3'd0) &&
                                !(|(quiesce_match & ~entry_settled)) &&
                                !(header_state != HEADER_IDLE && header_sa == quiesce_head) &&
                                requests_idle && !tally_valid && !count_push && events_room;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    reg  [15:0] drainable;
    reg         drain_any;
    reg  [3:0]  drain_slot;
    always @(*) begin : schedule
        integer k;
        for (k = 0; k < 16; k = k + 1)
            drainable[k] = slot_first[k] && (slot_state[k] == SLOT_QUEUED) &&
                           !slot_blocked[k];
        drain_any  = 1'b0;
        drain_slot = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (drainable[k]) begin
                drain_any  = 1'b1;
                drain_slot = k[3:0];
            end
        end
    end

    // Counts of one drain run are added before the next run starts
    assign start_valid    = drain_any && !tally_valid;
    assign start_slot     = drain_slot;
    assign start_position = slot_resume[drain_slot];

    // ------------------------------------------------------------------------
    // Decisions of this cycle
    // ------------------------------------------------------------------------

    wire        header_ready = (header_state == HEADER_DONE) || !end_header_seen_q;
    wire        sa_known     = end_header_seen_q && header_sa_known;
    wire        sa_matched   = end_header_seen_q && header_matched;
    wire        commit_go    = end_pending && header_ready && !engine_busy && events_room &&
                               (info_on_header || !header_uses_info) &&
                               count_room && !count_push && !wait_valid;
    wire        commit_keep  = commit_go && !end_error_q && end_header_seen_q && header_status == 8'd0 &&
                               !end_inconsistent_q && !entry_disabled[header_entry] &&
                               !commit_late && !commit_dup && !commit_refuse;

    wire        operation_go = !engine_busy && operation_request && !header_uses_info &&
                               (info_address == operation_entry) &&
                               !commit_go && events_room && count_room && !count_push;

    // A release of a slot of the engine's entry holds the engine for a cycle
    wire        engine_hold  = release_valid && (release_entry == engine_entry);

    // Lowest matching slot, found in groups of four and then across the
    // groups, to keep the priority chain to two levels
    reg  [3:0]  group_any;
    reg  [3:0]  group_select;
    reg  [1:0]  group_low [0:3];
    reg  [15:0] group_first;
    reg  [15:0] held0_first;
    reg         held0_any;
    reg  [3:0]  held0_slot;
    always @(*) begin : head_search
        integer q;
        for (q = 0; q < 4; q = q + 1) begin
            group_any[q]         = |engine_match[4*q +: 4];
            group_first[4*q +: 4] = engine_match[4*q +: 4] &
                                    ~{|engine_match[4*q +: 3], |engine_match[4*q +: 2], engine_match[4*q], 1'b0};
            group_low[q]         = engine_match[4*q]     ? 2'd0 :
                                   engine_match[4*q + 1] ? 2'd1 :
                                   engine_match[4*q + 2] ? 2'd2 : 2'd3;
        end
        group_select = group_any & ~{|group_any[2:0], |group_any[1:0], group_any[0], 1'b0};
        held0_any    = |group_any;
        held0_slot   = group_any[0] ? {2'd0, group_low[0]} :
                       group_any[1] ? {2'd1, group_low[1]} :
                       group_any[2] ? {2'd2, group_low[2]} : {2'd3, group_low[3]};
        for (q = 0; q < 4; q = q + 1)
            held0_first[4*q +: 4] = group_first[4*q +: 4] & {4{group_select[q]}};
    end

    wire [3:0]  engine_window = entry_window[engine_entry];
    wire [3:0]  engine_last   = entry_last[engine_entry];
    wire        engine_run    = engine_busy && !engine_hold;

    // Declare phase: step while the head lies below the target, or, for a gap,
    // while nothing is held at the head, or, for a flush, while payloads
    // above the head remain. After a refusal the move also steps through held
    // payloads up to the refused one and declares it.
    // The head starts at or below the refused sequence number and a jump
    // never passes it, because the window is at least 1, so a flag set on
    // the step from it stands for the compare of the two.
    wire        head_at_refused = (engine_head == {1'b0, engine_refused_sequence});
    wire        refused_reach = engine_refused && !engine_passed && (held0_any || head_at_refused);
    wire        declare_more = (engine_op == OP_MOVE)  ? (engine_head < engine_target || refused_reach) :
                               (engine_op == OP_GAP)   ? (!engine_stepped || (!held0_any && engine_window != 4'd0)) :
                               (engine_op == OP_FLUSH) ? (engine_window != 4'd0) : 1'b0;
    wire        declare_jump = (engine_op == OP_MOVE) && (engine_window == 4'd0) &&
                               (engine_head < engine_target);
    wire        step_append  = engine_run && (engine_phase == PHASE_DECLARE || engine_phase == PHASE_ADVANCE) &&
                               held0_any && !(engine_phase == PHASE_DECLARE && !declare_more);
    wire        step_declare = engine_run && engine_phase == PHASE_DECLARE && declare_more &&
                               !held0_any && !declare_jump;
    wire        step_jump    = engine_run && engine_phase == PHASE_DECLARE && declare_more && declare_jump;
    wire        step_shift   = step_append || step_declare;

    // Every head step is either a declaration or an append, so the count lost
    // is the distance moved less the payloads appended
    wire [31:0] engine_lost = engine_head[31:0] - engine_start - {27'd0, engine_appended};

    // ------------------------------------------------------------------------
    // Decoded indices of the state update
    // ------------------------------------------------------------------------

    function [15:0] one_hot;
        input [3:0] index;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                one_hot[i] = (index == i[3:0]);
        end
    endfunction

    // Single bits of the 16-bit vectors are written through these, because
    // a bit write at a variable index is built as a shift with a negated
    // index, which maps to a carry chain.
    wire [15:0] header_select        = one_hot(header_entry);
    wire [15:0] allocate_select      = one_hot(allocate_choice);
    wire [15:0] frame_select         = one_hot(frame_slot_q);
    wire [15:0] operation_select     = one_hot(operation_entry);
    wire [15:0] engine_select        = one_hot(engine_entry);
    wire [15:0] last_select          = one_hot(engine_last);
    wire [15:0] release_select       = one_hot(release_slot);
    wire [15:0] successor_select     = one_hot(slot_next[release_slot]);
    wire [15:0] release_entry_select = one_hot(release_entry);
    wire [15:0] wait_select          = one_hot(wait_entry);
    wire [15:0] writeback_select     = one_hot(writeback_choice);
    wire [15:0] writing_select       = one_hot(writing_entry);
    wire [15:0] scan_select          = one_hot(scan);

    // Owner flags of the window searches
    always @(posedge clk) begin : owner_flags
        integer k;
        if (reset) begin
            header_owner <= 16'hffff;
            engine_owner <= 16'hffff;
        end else if (clock_enable) begin
            for (k = 0; k < 16; k = k + 1) begin
                header_owner[k] <= (slot_entry[k] == header_entry);
                if (!engine_busy)
                    engine_owner[k] <= commit_go ? (frame_select[k] || slot_entry[k] == header_entry) :
                                                   (slot_entry[k] == operation_entry);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Main state update
    // ------------------------------------------------------------------------

    reg         link_was_up;
    reg  [71:0] finish_event;
    reg         finish_event_valid;

    // Counts above 16 bits carry their high half in the argument
    wire [15:0] finish_argument = engine_lost[31:16];

    always @(*) begin
        finish_event_valid = 1'b0;
        finish_event       = 72'd0;
        case (engine_op)
            OP_MOVE: begin
                finish_event_valid = engine_declared;
                finish_event = {EVENT_MOVED, 8'd0, entry_label[engine_entry],
                                engine_first_lost, engine_lost[15:0]};
            end
            OP_GAP: begin
                finish_event_valid = 1'b1;
                finish_event = {EVENT_GAP, 8'd0, entry_label[engine_entry],
                                engine_first_lost, engine_lost[15:0]};
            end
            OP_FLUSH: begin
                finish_event_valid = engine_held;
                finish_event = {EVENT_FLUSHED, 8'd0, entry_label[engine_entry],
                                engine_head[31:0], engine_lost[15:0]};
            end
            default: ;
        endcase
    end

    assign frame_hold = end_pending;

    always @(posedge clk) begin : update
        integer k;
        if (reset) begin
            for (k = 0; k < 16; k = k + 1) begin
                slot_state[k]   <= SLOT_FREE;
                slot_entry[k]   <= 4'd0;
                slot_sequence[k] <= 4'd0;
                entry_sa[k]     <= 8'd0;
                entry_window[k] <= 4'd0;
            end
            slot_linked        <= 16'd0;
            slot_contiguous    <= 16'd0;
            slot_first         <= 16'd0;
            slot_blocked       <= 16'd0;
            entry_valid        <= 16'd0;
            entry_disabled     <= 16'd0;
            entry_dirty        <= 16'd0;
            entry_writing      <= 16'd0;
            entry_arriving     <= 16'd0;
            entry_queued       <= 16'd0;
            entry_tail         <= 16'd0;
            entry_blocked      <= 16'd0;
            entry_armed        <= 16'd0;
            entry_flush        <= 16'd0;
            gap_due            <= 16'd0;
            now                <= 25'd0;
            arrival_slot       <= 4'd0;
            held_count         <= 5'd0;
            slots_in_use       <= 5'd0;
            header_state       <= HEADER_IDLE;
            header_status      <= 8'd0;
            header_sa_known    <= 1'b0;
            header_matched     <= 1'b0;
            header_sa          <= 8'd0;
            header_spi         <= 32'd0;
            header_sequence    <= 32'd0;
            header_slot_sequence_n <= 4'hF;
            header_offset      <= 16'd0;
            header_length      <= 11'd0;
            header_subtype_bad <= 1'b0;
            header_entry       <= 4'd0;
            header_head        <= 33'd0;
            header_window      <= 4'd0;
            end_pending        <= 1'b0;
            end_error_q        <= 1'b0;
            end_inconsistent_q <= 1'b0;
            end_header_seen_q  <= 1'b0;
            frame_length_q     <= 16'd0;
            frame_slot_q       <= 4'd0;
            engine_busy        <= 1'b0;
            engine_op          <= OP_KEEP;
            engine_phase       <= PHASE_DECLARE;
            engine_entry       <= 4'd0;
            engine_slot        <= 4'd0;
            engine_head        <= 33'd0;
            engine_target      <= 33'd0;
            engine_start       <= 32'd0;
            engine_appended    <= 5'd0;
            engine_declared    <= 1'b0;
            engine_first_lost  <= 32'd0;
            engine_stepped     <= 1'b0;
            engine_held        <= 1'b0;
            engine_refused     <= 1'b0;
            engine_refused_sequence <= 32'd0;
            engine_passed      <= 1'b0;
            chain_changed      <= 1'b0;
            writing_entry      <= 4'd0;
            count_push         <= 1'b0;
            count_sa           <= 8'd0;
            count_word         <= 3'd0;
            count_high         <= 1'b0;
            count_value        <= 32'd0;
            control_count      <= 2'd0;
            drain_event_valid  <= 1'b0;
            drain_event        <= 72'd0;
            event_valid        <= 1'b0;
            event_record       <= 96'd0;
            tally_valid        <= 1'b0;
            tally_sa           <= 8'd0;
            tally_sent         <= 16'd0;
            tally_lost         <= 16'd0;
            tally_malformed    <= 16'd0;
            quiesce_count      <= 3'd0;
            quiesce_done       <= 1'b0;
            for (k = 0; k < 4; k = k + 1)
                quiesce_queue[k] <= 8'd0;
            link_was_up        <= 1'b0;
            operation_flush    <= 1'b0;
            operation_entry    <= 4'd0;
            writeback_chosen   <= 1'b0;
            writeback_choice   <= 4'd0;
            allocate_chosen    <= 1'b0;
            allocate_choice    <= 4'd0;
            info_address       <= 4'd0;
        end else if (clock_enable) begin
            chain_changed <= 1'b0;
            count_push    <= 1'b0;
            quiesce_done  <= 1'b0;
            now           <= now + 25'd1;
            link_was_up   <= outer_link_up;

            operation_flush  <= flush_any;
            operation_entry  <= flush_any ? flush_entry : gap_entry;
            writeback_chosen <= writeback_any;
            writeback_choice <= writeback_entry;
            allocate_chosen  <= allocate_any;
            allocate_choice  <= allocate_entry;
            info_address     <= header_uses_info ? header_entry :
                                operation_request ? operation_entry : writeback_choice;

            // ----------------------------------------------------------------
            // Slot counts and the slot for the next frame
            // ----------------------------------------------------------------

            held_count   <= held_count_next;
            arrival_slot <= free_slot;
            slots_in_use <= held_count + {4'd0, header_state != HEADER_IDLE || end_pending};

            // ----------------------------------------------------------------
            // Frame end
            // ----------------------------------------------------------------

            if (end_valid) begin
                end_pending        <= 1'b1;
                end_error_q        <= end_error;
                end_inconsistent_q <= end_inconsistent;
                end_header_seen_q  <= end_header_seen;
                frame_length_q     <= frame_length;
                frame_slot_q       <= frame_slot;
            end

            // ----------------------------------------------------------------
            // Header lookup
            // ----------------------------------------------------------------

            case (header_state)
                HEADER_IDLE: begin
                    if (header_valid) begin
                        header_spi         <= spi;
                        header_sa          <= spi[7:0];
                        header_sequence    <= sequence_number;
                        header_slot_sequence_n <= ~sequence_number[3:0];
                        header_offset      <= block_offset;
                        header_length      <= data_length;
                        header_subtype_bad <= subtype_bad;
                        header_sa_known    <= !header_malformed;
                        header_matched     <= 1'b0;
                        if (header_malformed) begin
                            header_status <= STATUS_MALFORMED;
                            header_state  <= HEADER_DONE;
                        end else if (hit) begin
                            header_status <= 8'd0;
                            header_entry  <= hit_entry;
                            header_state  <= HEADER_TEST;
                        end else begin
                            header_status <= 8'd0;
                            header_state  <= HEADER_WORD0;
                        end
                    end
                end

                HEADER_WORD0: begin
                    if (read_done) begin
                        header_matched <= word0_match;
                        if (word0_good) begin
                            header_state <= HEADER_WORD2;
                        end else begin
                            header_status <= STATUS_MISMATCH;
                            header_state  <= HEADER_DONE;
                        end
                    end
                end

                HEADER_WORD2: begin
                    if (read_done) begin
                        header_head   <= read_data[32:0];
                        header_window <= read_data[39:36];
                        header_state  <= HEADER_ENTRY;
                    end
                end

                HEADER_ENTRY: begin
                    // A disable of this SA seen during the reads makes it a mismatch
                    if (header_status != 8'd0) begin
                        header_state <= HEADER_DONE;
                    end else if (allocate_ready && !engine_busy) begin
                        header_entry <= allocate_choice;
                        header_state <= HEADER_TEST;
                    end
                end

                HEADER_TEST: begin
                    if (!engine_busy && info_on_header) begin
                        header_state   <= HEADER_DONE;
                        header_matched <= (info_spi == header_spi[31:8]);
                        if (entry_disabled[header_entry] || info_spi != header_spi[31:8])
                            header_status <= STATUS_MISMATCH;
                        else if (header_subtype_bad)
                            header_status <= STATUS_MALFORMED;
                        else if (header_sequence == 32'd0)
                            header_status <= STATUS_ZERO;
                        else if (commit_late)
                            header_status <= STATUS_REPLAY;
                        else
                            for (k = 0; k < 16; k = k + 1)
                                if (header_select[k])
                                    entry_arriving[k] <= 1'b1;
                    end
                end

                default: ;
            endcase

            // New entry from the SA context words
            if (header_state == HEADER_ENTRY && header_status == 8'd0 && allocate_ready && !engine_busy) begin
                for (k = 0; k < 16; k = k + 1)
                    if (allocate_select[k]) begin
                        entry_valid[k]    <= 1'b1;
                        entry_disabled[k] <= 1'b0;
                        entry_dirty[k]    <= 1'b0;
                    end
                entry_sa[allocate_choice]       <= header_sa;
                entry_head[allocate_choice]     <= header_head;
                entry_label[allocate_choice]    <= header_sa;
                entry_meta[allocate_choice]     <= {header_window, header_spi[31:8]};
            end

            // ----------------------------------------------------------------
            // Commit
            // ----------------------------------------------------------------

            // Start values of the engine are loaded in every idle cycle, so
            // that they do not wait for the commit decision
            if (!engine_busy) begin
                engine_head       <= info_head;
                engine_target     <= {1'b0, header_sequence} - window_less_one;
                engine_start      <= info_head[31:0];
                engine_appended   <= 5'd0;
                engine_declared   <= 1'b0;
                engine_first_lost <= info_head[31:0];
                engine_stepped    <= 1'b0;
                engine_passed     <= 1'b0;
            end

            if (commit_go) begin
                end_pending  <= 1'b0;
                header_state <= HEADER_IDLE;
                if (header_state == HEADER_DONE && header_status == 8'd0)
                    for (k = 0; k < 16; k = k + 1)
                        if (header_select[k])
                            entry_arriving[k] <= 1'b0;

                control_count <= 2'd1;

                // Counters of the SA
                if (sa_known && counted_word != 3'd0) begin
                    count_push <= 1'b1;
                    count_sa   <= header_sa;
                    count_word <= counted_word;
                    count_high  <= counted_high;
                    count_value <= 32'd1;
                end

                // A refusal record follows its frame record, with the same SA and sequence number
                if (commit_status == STATUS_REFUSED)
                    control_count <= 2'd2;

                if (commit_keep) begin
                    // Slot enters the table, placed in the window by the engine
                    slot_state[frame_slot_q]  <= SLOT_PENDING;
                    slot_entry[frame_slot_q]  <= header_entry;
                    slot_owner[frame_slot_q]  <= header_entry;
                    for (k = 0; k < 16; k = k + 1)
                        if (frame_select[k])
                            slot_blocked[k] <= entry_blocked[header_entry];
                    slot_sequence[frame_slot_q] <= ~header_slot_sequence_n;
                    slot_length[frame_slot_q] <= header_length;
                    for (k = 0; k < 16; k = k + 1)
                        if (frame_select[k]) begin
                            slot_first[k] <= 1'b0;
                            slot_linked[k] <= 1'b0;
                        end
                    slot_label[frame_slot_q]  <= {header_sa, header_sequence};
                    slot_resume[frame_slot_q] <= (header_offset[15:11] != 5'd0) ? 11'h7FF :
                                                 header_offset[10:0];

                    engine_busy       <= 1'b1;
                    engine_op         <= commit_inside ? OP_KEEP : OP_MOVE;
                    engine_phase      <= commit_inside ? PHASE_INSERT : PHASE_DECLARE;
                    engine_entry      <= header_entry;
                    engine_slot       <= frame_slot_q;
                    engine_held       <= 1'b1;
                    engine_refused    <= 1'b0;
                end

                // A refused payload at the head or beyond the window still
                // moves the head, or its SA would wait for it until the gap
                // timer while its held payloads keep the slots full.
                if (commit_status == STATUS_REFUSED && refuse_moves) begin
                    engine_busy             <= 1'b1;
                    engine_op               <= OP_MOVE;
                    engine_phase            <= PHASE_DECLARE;
                    engine_entry            <= header_entry;
                    engine_slot             <= frame_slot_q;
                    engine_held             <= 1'b0;
                    engine_refused          <= 1'b1;
                    engine_refused_sequence <= header_sequence;
                    if (commit_inside)
                        engine_target <= info_head;
                end
            end else if (operation_go) begin
                // Gap expiry or flush of one entry
                engine_busy       <= 1'b1;
                engine_op         <= operation_flush ? OP_FLUSH : OP_GAP;
                engine_phase      <= PHASE_DECLARE;
                engine_entry      <= operation_entry;
                engine_held       <= held_entries[operation_entry];
                engine_refused    <= 1'b0;
                for (k = 0; k < 16; k = k + 1)
                    if (operation_select[k]) begin
                        if (operation_flush)
                            entry_flush[k] <= 1'b0;
                        else
                            gap_due[k] <= 1'b0;
                    end
                for (k = 0; k < 16; k = k + 1)
                    if (operation_select[k])
                        entry_armed[k] <= 1'b0;
            end

            // ----------------------------------------------------------------
            // Engine, one head step per cycle
            // ----------------------------------------------------------------

            if (engine_run) begin
                case (engine_phase)
                    PHASE_DECLARE: begin
                        if (!declare_more && !(engine_op == OP_GAP && !engine_stepped)) begin
                            engine_phase <= (engine_op == OP_MOVE && !engine_refused) ? PHASE_INSERT :
                                                                                     PHASE_ADVANCE;
                        end else if (step_jump) begin
                            engine_head  <= engine_target;
                            engine_phase <= engine_refused ? PHASE_DECLARE : PHASE_INSERT;
                        end
                    end

                    PHASE_INSERT: begin
                        slot_state[engine_slot]  <= SLOT_WINDOW;
                        engine_phase             <= PHASE_ADVANCE;
                    end

                    PHASE_ADVANCE: begin
                        if (!held0_any)
                            engine_phase <= PHASE_FINISH;
                    end

                    default: begin
                        if (events_room && count_room && !count_push && !commit_go) begin
                            engine_busy <= 1'b0;
                            chain_changed <= 1'b1;
                            entry_head[engine_entry] <= engine_head;
                            if (engine_op == OP_FLUSH)
                                for (k = 0; k < 16; k = k + 1)
                                    if (engine_select[k])
                                        entry_tail[k] <= 1'b0;
                            if (finish_event_valid)
                                control_count <= 2'd1;
                            if (engine_declared) begin
                                count_push <= 1'b1;
                                count_sa   <= entry_label[engine_entry];
                                count_word <= 3'd4;
                                count_high  <= 1'b1;
                                count_value <= engine_lost[31:0];
                            end
                        end
                    end
                endcase

                if (step_shift) begin
                    engine_stepped <= 1'b1;
                    if (head_at_refused)
                        engine_passed <= 1'b1;
                    engine_head    <= engine_head + 33'd1;
                    for (k = 0; k < 16; k = k + 1)
                        if (engine_select[k])
                            entry_dirty[k] <= 1'b1;
                    chain_changed  <= 1'b1;
                end

                if (step_jump) begin
                    for (k = 0; k < 16; k = k + 1)
                        if (engine_select[k]) begin
                            entry_tail[k] <= 1'b0;
                            entry_dirty[k] <= 1'b1;
                        end
                    chain_changed <= 1'b1;
                end

                if (step_declare) begin
                    for (k = 0; k < 16; k = k + 1)
                        if (engine_select[k])
                            entry_tail[k] <= 1'b0;
                    if (!engine_declared)
                        engine_first_lost <= engine_head[31:0];
                end
                if (step_jump && !engine_declared)
                    engine_first_lost <= engine_head[31:0];
                if (step_declare || step_jump)
                    engine_declared <= 1'b1;
                if (step_append)
                    engine_appended <= engine_appended + 5'd1;

                // Append the payload at the head to the drain queue
                if (step_append) begin
                    slot_state[held0_slot] <= SLOT_QUEUED;
                    entry_window[engine_entry] <= entry_window[engine_entry] - 4'd1;
                    if (entry_queued[engine_entry]) begin
                        slot_next[engine_last]       <= held0_slot;
                        for (k = 0; k < 16; k = k + 1)
                            if (last_select[k]) begin
                                slot_linked[k] <= 1'b1;
                                slot_contiguous[k] <= entry_tail[engine_entry];
                            end
                    end else begin
                        for (k = 0; k < 16; k = k + 1)
                            if (held0_first[k])
                                slot_first[k] <= 1'b1;
                        for (k = 0; k < 16; k = k + 1)
                            if (engine_select[k])
                                entry_queued[k] <= 1'b1;
                    end
                    entry_last[engine_entry] <= held0_slot;
                    for (k = 0; k < 16; k = k + 1)
                        if (engine_select[k])
                            entry_tail[k] <= 1'b1;
                end

                if (engine_phase == PHASE_INSERT)
                    entry_window[engine_entry] <= entry_window[engine_entry] + 4'd1;
            end

            // Any change of an entry ends a drain wait on it
            if (engine_run && (step_shift || step_jump || engine_phase == PHASE_FINISH)) begin
                for (k = 0; k < 16; k = k + 1)
                    if (engine_select[k])
                        entry_blocked[k] <= 1'b0;
                for (k = 0; k < 16; k = k + 1)
                    if (engine_owner[k])
                        slot_blocked[k] <= 1'b0;
            end

            // ----------------------------------------------------------------
            // Drain outcomes
            // ----------------------------------------------------------------

            if (release_valid) begin
                slot_state[release_slot]  <= SLOT_FREE;
                for (k = 0; k < 16; k = k + 1)
                    if (release_select[k]) begin
                        slot_first[k] <= 1'b0;
                        slot_linked[k] <= 1'b0;
                    end
                if (slot_linked[release_slot]) begin
                    for (k = 0; k < 16; k = k + 1)
                        if (successor_select[k])
                            slot_first[k] <= 1'b1;
                end else begin
                    for (k = 0; k < 16; k = k + 1)
                        if (release_entry_select[k])
                            entry_queued[k] <= 1'b0;
                end
            end

            if (wait_valid) begin
                slot_resume[wait_slot] <= wait_position;
                if (wait_block && !chain_changed &&
                    !(engine_run && engine_entry == wait_entry &&
                      (step_shift || step_jump || engine_phase == PHASE_FINISH)))
                begin
                    for (k = 0; k < 16; k = k + 1)
                        if (wait_select[k])
                            entry_blocked[k] <= 1'b1;
                    for (k = 0; k < 16; k = k + 1)
                        if (slot_entry[k] == wait_entry)
                            slot_blocked[k] <= 1'b1;
                end
            end

            if (lost_valid || sent_valid || malformed_valid) begin
                tally_valid     <= 1'b1;
                tally_sa        <= lost_valid ? lost_label[39:32] : slot_label[lost_slot][39:32];
                tally_sent      <= tally_sent + {15'd0, sent_valid};
                tally_lost      <= tally_lost + {15'd0, lost_valid};
                tally_malformed <= tally_malformed + {15'd0, malformed_valid};
            end

            if (lost_valid) begin
                drain_event_valid <= 1'b1;
                drain_event       <= {EVENT_LOST, 8'd0, lost_label[39:32], lost_label[31:0], lost_length};
            end

            if (malformed_valid) begin
                drain_event_valid <= 1'b1;
                drain_event       <= {EVENT_DROPPED, STATUS_START + {6'd0, malformed_reason},
                                      lost_label[39:32], lost_label[31:0], lost_length};
            end

            // Drain counts go to the SA context once the drain is idle
            if (tally_valid && start_ready && !(lost_valid || sent_valid || malformed_valid) &&
                !commit_go && !(engine_run && engine_phase == PHASE_FINISH) && count_room && !count_push) begin
                count_push <= 1'b1;
                count_sa   <= tally_sa;
                if (tally_sent != 16'd0) begin
                    count_word <= 3'd3;
                    count_high  <= 1'b0;
                    count_value <= {16'd0, tally_sent};
                    tally_sent <= 16'd0;
                end else if (tally_lost != 16'd0) begin
                    count_word <= 3'd6;
                    count_high  <= 1'b0;
                    count_value <= {16'd0, tally_lost};
                    tally_lost <= 16'd0;
                end else begin
                    count_word      <= 3'd7;
                    count_high      <= 1'b1;
                    count_value     <= {16'd0, tally_malformed};
                    tally_malformed <= 16'd0;
                    tally_valid     <= 1'b0;
                end
                if (tally_sent == 16'd0 && tally_lost == 16'd0 && tally_malformed == 16'd0) begin
                    count_push  <= 1'b0;
                    tally_valid <= 1'b0;
                end
            end

            // ----------------------------------------------------------------
            // Head write-back
            // ----------------------------------------------------------------

            if (writeback_taken) begin
                for (k = 0; k < 16; k = k + 1)
                    if (writeback_select[k]) begin
                        entry_dirty[k] <= 1'b0;
                        entry_writing[k] <= 1'b1;
                    end
                writing_entry                   <= writeback_choice;
            end
            if (writeback_done)
                for (k = 0; k < 16; k = k + 1)
                    if (writing_select[k])
                        entry_writing[k] <= 1'b0;

            // ----------------------------------------------------------------
            // Gap timer, one entry checked per cycle
            // ----------------------------------------------------------------

            for (k = 0; k < 16; k = k + 1)
                if (!gap_condition[k]) begin
                    entry_armed[k] <= 1'b0;
                    gap_due[k]     <= 1'b0;
                end
            if (gap_condition[scan]) begin
                if (!entry_armed[scan]) begin
                    for (k = 0; k < 16; k = k + 1)
                        if (scan_select[k])
                            entry_armed[k] <= 1'b1;
                    entry_since[scan] <= now[24:4];
                end else if ({waited, 4'd0} >= {1'b0, gap_cycles} &&
                             !(operation_go && operation_entry == scan)) begin
                    for (k = 0; k < 16; k = k + 1)
                        if (scan_select[k])
                            gap_due[k] <= 1'b1;
                end
            end

            // Restart on a head move only. A commit that leaves the head in
            // place must keep the timer running.
            if (engine_run && (step_shift || step_jump)) begin
                for (k = 0; k < 16; k = k + 1)
                    if (engine_select[k]) begin
                        entry_armed[k] <= 1'b0;
                        gap_due[k] <= 1'b0;
                    end
            end

            // ----------------------------------------------------------------
            // Flush on link loss and on disable
            // ----------------------------------------------------------------

            if (link_was_up && !outer_link_up)
                entry_flush <= entry_flush | (held_entries & entry_valid);

            if (quiesce_request) begin
                if (quiesce_count != 3'd4) begin
                    quiesce_queue[quiesce_count[1:0]] <= quiesce_sa;
                    quiesce_count <= quiesce_count + 3'd1;
                end
                for (k = 0; k < 16; k = k + 1)
                    if (quiesce_match[k]) begin
                        entry_disabled[k] <= 1'b1;
                        if (entry_queued[k] || entry_window[k] != 4'd0)
                            entry_flush[k] <= 1'b1;
                    end
                if (header_state != HEADER_IDLE && header_state <= HEADER_ENTRY &&
                    header_sa == quiesce_sa && header_sa_known)
                    header_status <= STATUS_MISMATCH;
            end

            if (quiesce_clear && !quiesce_request && !commit_go &&
                !(engine_run && engine_phase == PHASE_FINISH)) begin
                quiesce_done <= 1'b1;
                for (k = 0; k < 3; k = k + 1)
                    quiesce_queue[k] <= quiesce_queue[k + 1];
                quiesce_count <= quiesce_count - 3'd1;
                for (k = 0; k < 16; k = k + 1)
                    if (quiesce_match[k]) begin
                        entry_valid[k] <= 1'b0;
                        entry_disabled[k] <= 1'b0;
                    end
                control_count    <= 2'd1;
            end

            // ----------------------------------------------------------------
            // Event output, drain records first
            // ----------------------------------------------------------------

            event_valid <= 1'b0;
            // Drain records always belong to a known SA
            if (drain_event_valid) begin
                event_valid       <= 1'b1;
                event_record      <= {drain_event[71:48], PORT, 4'd1, drain_event[47:0], 16'd0};
                drain_event_valid <= lost_valid || malformed_valid;
            end else if (control_count != 2'd0) begin
                event_valid      <= 1'b1;
                event_record     <= {control_event[71:48], PORT, 3'd0, control_known, control_event[47:0],
                                     control_argument};
                control_count    <= control_count - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control event
    // ------------------------------------------------------------------------

    // The sources never load in one cycle, and a refusal record keeps the SA
    // and sequence number of its frame record.
    wire        event_commit  = commit_go;
    wire        event_finish  = engine_run && engine_phase == PHASE_FINISH && events_room && count_room &&
                                !count_push && !commit_go && finish_event_valid;
    wire        event_quiesce = quiesce_clear && !quiesce_request && !commit_go &&
                                !(engine_run && engine_phase == PHASE_FINISH);
    wire        event_shift   = !drain_event_valid && control_count != 2'd0;
    wire        event_load    = event_commit || event_finish || event_quiesce;

    // A refusal record also keeps the SA known bit of its frame record
    always @(posedge clk) begin
        if (reset) begin
            control_event    <= 72'd0;
            control_known    <= 1'b0;
            control_argument <= 16'd0;
        end else if (clock_enable) begin
            if (event_load || event_shift) begin
                control_event[71:56] <= event_commit  ? {EVENT_FRAME, commit_status} :
                                        event_finish  ? finish_event[71:56] :
                                        event_quiesce ? {EVENT_QUIESCED, 8'd0} : {EVENT_REFUSED, 8'd0};
                control_event[15:0]  <= event_commit ? frame_length_q :
                                        event_finish ? finish_event[15:0] : 16'd0;
                control_argument     <= event_finish ? finish_argument : 16'd0;
            end
            if (event_load) begin
                control_known        <= (event_commit && sa_matched) || event_finish || event_quiesce;
                control_event[55:48] <= ({8{event_commit && sa_known}} & header_sa) |
                                        ({8{event_finish}} & finish_event[55:48]) |
                                        ({8{event_quiesce}} & quiesce_head);
                control_event[47:16] <= ({32{event_commit && sa_known}} & header_sequence) |
                                        ({32{event_finish}} & finish_event[47:16]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot counts, frame status and SA counters
    // ------------------------------------------------------------------------

    // Held slots counted by quarters and then added as a tree, to keep the
    // count from becoming a chain of 16 adders
    reg  [15:0] slot_held;
    reg  [2:0]  quarter_count [0:3];

    always @(*) begin : slot_count
        integer k;
        for (k = 0; k < 16; k = k + 1)
            slot_held[k] = (slot_state[k] != SLOT_FREE);
        for (k = 0; k < 4; k = k + 1)
            quarter_count[k] = {2'd0, slot_held[4*k]} + {2'd0, slot_held[4*k+1]} +
                               {2'd0, slot_held[4*k+2]} + {2'd0, slot_held[4*k+3]};
        held_count_next = ({2'd0, quarter_count[0]} + {2'd0, quarter_count[1]}) +
                          ({2'd0, quarter_count[2]} + {2'd0, quarter_count[3]});
        free_slot       = 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (slot_state[k] == SLOT_FREE && !(release_valid && release_slot == k[3:0]))
                free_slot = k[3:0];
    end

    always @(*) begin
        if (end_error_q)
            commit_status = STATUS_ERROR;
        else if (!end_header_seen_q)
            commit_status = STATUS_MALFORMED;
        else if (header_status != 8'd0)
            commit_status = header_status;
        else if (end_inconsistent_q)
            commit_status = STATUS_MALFORMED;
        else if (entry_disabled[header_entry])
            commit_status = STATUS_MISMATCH;
        else if (commit_late)
            commit_status = STATUS_LATE;
        else if (commit_dup)
            commit_status = STATUS_DUPLICATE;
        else if (commit_refuse)
            commit_status = STATUS_REFUSED;
        else if (commit_inside)
            commit_status = STATUS_KEPT;
        else
            commit_status = STATUS_BEYOND;

        // Word 0 for none, low halves count by one, high halves likewise
        case (commit_status)
            STATUS_KEPT, STATUS_BEYOND: counted_word = 3'd3;
            STATUS_LATE:                counted_word = 3'd4;
            STATUS_DUPLICATE,
            STATUS_REPLAY:              counted_word = 3'd5;
            STATUS_REFUSED:             counted_word = 3'd6;
            STATUS_MALFORMED,
            STATUS_ERROR:               counted_word = sa_matched ? 3'd7 : 3'd0;
            default:                    counted_word = 3'd0;
        endcase
        case (commit_status)
            STATUS_KEPT, STATUS_BEYOND, STATUS_DUPLICATE,
            STATUS_REFUSED, STATUS_MALFORMED: counted_high = 1'b1;
            default:                          counted_high = 1'b0;
        endcase
    end

endmodule

`default_nettype wire
