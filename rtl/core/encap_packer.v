// ---------------------------------------------------------------------------
// encap_packer.v  Open payloads, byte packing, splits and rollback
// ---------------------------------------------------------------------------

module encap_packer (
    input  wire        clk,
    input  wire        reset,
    input  wire        clock_enable,

    input  wire [63:0] in_data,
    input  wire        in_last,
    input  wire [2:0]  in_bytes,
    input  wire        in_error,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [7:0]  in_sa,
    input  wire [10:0] in_length,

    input  wire        outer_link_up,
    input  wire [23:0] idle_cycles,
    input  wire [23:0] age_cycles,
    input  wire        flush_request,
    input  wire        quiesce_request,
    input  wire [7:0]  quiesce_sa,
    output reg         quiesce_closed,

    input  wire        sequence_pending,
    output wire        state_request,
    output wire        state_word,
    output wire [7:0]  state_sa,
    input  wire        state_accept,
    input  wire        state_response,
    input  wire        state_enabled,
    input  wire        state_stopped,
    input  wire [8:0]  state_size_words,

    output wire        drop_request,
    output wire [7:0]  drop_sa,
    output wire [7:0]  drop_status,
    output wire [10:0] drop_length,
    input  wire        drop_ready,

    output reg         memory_write_enable,
    output reg  [12:0] memory_write_address,
    output reg  [63:0] memory_write_data,

    output reg         close_push,
    output reg  [42:0] close_entry,
    input  wire        close_full,

    input  wire [17:0] free_by_transmitter,
    input  wire [17:0] free_by_closer,

    output wire [4:0]  buffers_in_use,
    output wire [3:0]  open_payloads,
    output reg         packet_packed,
    output wire        idle
);

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------

    localparam BUFFERS = 18;

    localparam [3:0] S_IDLE            = 4'd0,
                     S_CLOSE           = 4'd1,
                     S_LOOKUP          = 4'd2,
                     S_READ_STATE      = 4'd3,
                     S_READ_STATE_WAIT = 4'd4,
                     S_READ_SIZE       = 4'd5,
                     S_READ_SIZE_WAIT  = 4'd6,
                     S_CHECK           = 4'd7,
                     S_OPEN            = 4'd8,
                     S_STREAM          = 4'd9,
                     S_END             = 4'd10,
                     S_END_MIDDLE      = 4'd11,
                     S_END_LAST        = 4'd12,
                     S_DROP            = 4'd13,
                     S_DROP_WAIT       = 4'd14,
                     S_QUIESCE         = 4'd15;

    localparam [2:0] REASON_FULL      = 3'd0,
                     REASON_IDLE      = 3'd1,
                     REASON_EVICT     = 3'd2,
                     REASON_FLUSH     = 3'd3,
                     REASON_LINK_DOWN = 3'd4,
                     REASON_DISABLE   = 3'd5,
                     REASON_ROLLBACK  = 3'd6,
                     REASON_AGE       = 3'd7;

    localparam [7:0] STATUS_ERROR     = 8'h01,
                     STATUS_DISABLED  = 8'h05,
                     STATUS_STOPPED   = 8'h06,
                     STATUS_LINK_DOWN = 8'h07;

    localparam [8:0] SIZE_WORDS_MIN = 9'd64,
                     SIZE_WORDS_MAX = 9'd256;

    // -----------------------------------------------------------------------
    // Functions
    // -----------------------------------------------------------------------

    function [2:0] lowest8;
        input [7:0] vector;
        integer i;
        begin
            lowest8 = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (vector[i])
                    lowest8 = i[2:0];
        end
    endfunction

    function [4:0] lowest18;
        input [17:0] vector;
        integer i;
        begin
            lowest18 = 5'd0;
            for (i = 17; i >= 0; i = i - 1)
                if (vector[i])
                    lowest18 = i[4:0];
        end
    endfunction

    function [4:0] popcount18;
        input [17:0] vector;
        integer i;
        begin
            popcount18 = 5'd0;
            for (i = 0; i < 18; i = i + 1)
                popcount18 = popcount18 + {4'd0, vector[i]};
        end
    endfunction

    function [17:0] onehot18;
        input [4:0] index;
        begin
            onehot18 = 18'd1 << index;
        end
    endfunction

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    reg [3:0]  state;

    // Open payload table, with every access but the SA match and the idle
    // scan at slot_index
    reg [7:0]  slot_valid;
    reg [7:0]  slot_expired;
    reg [7:0]  slot_aged;
    reg [7:0]  slot_sa     [0:7];
    reg [31:0] slot_record [0:7];
    reg [24:0] slot_stamp  [0:7];
    reg [24:0] slot_opened [0:7];
    reg [63:8] slot_hold   [0:7];
    // Slot SAs again, read at slot_index for close entries without a wide mux
    reg [7:0]  slot_sa_memory [0:7];
    reg [2:0]  slot_index;

    reg [2:0]  lru_order [0:7];
    reg [17:0] free_mask;

    // Current packet
    reg [7:0]  cur_sa;
    reg [10:0] cur_length;
    reg [8:0]  cur_size;
    reg [4:0]  cur_buffer;
    reg [11:0] position;
    reg [63:8] hold_bytes;
    wire [63:0] hold = {hold_bytes, 8'd0};
    reg [10:0] remaining;
    reg [2:0]  split_count;
    reg [4:0]  middle_buffer [0:3];
    reg [1:0]  end_index;
    reg        ended;
    reg        packet_error;
    reg        overrun;

    // Lookup and close selection
    reg        lookup_hit;
    reg [2:0]  close_reason;
    reg [3:0]  close_return;

    // SA state read before an open
    reg        open_enabled;
    reg        open_stopped;
    reg [8:0]  open_size;

    // Host requests
    reg [7:0]  flush_mask;
    reg        quiesce_pending;
    reg [7:0]  quiesce_target;

    reg [7:0]  drop_status_code;

    // Idle timer
    reg [24:0] now;
    reg [2:0]  idle_index;
    reg [24:0] split_stamp;

    // -----------------------------------------------------------------------
    // Slot lookup and close candidates
    // -----------------------------------------------------------------------

    // A pending quiesce is served before any lookup, so both share one set
    // of comparators.
    wire [7:0] match_sa = quiesce_pending ? quiesce_target : in_sa;
    reg  [7:0] sa_match;
    integer    k;

    always @* begin
        for (k = 0; k < 8; k = k + 1)
            sa_match[k] = slot_valid[k] && (slot_sa[k] == match_sa);
    end

    wire [7:0] quiesce_match = sa_match;

    // Record: buffer, write position, size in words modulo 256, packets
    // ended. A recorded payload is never full, so its position is below
    // 2,048, and sizes are 64 to 256 words, so a size of 0 stands for 256.
    wire [31:0] record_read   = slot_record[slot_index];
    wire [4:0]  slot_buffer   = record_read[31:27];
    wire [11:0] slot_position = {1'b0, record_read[26:16]};
    wire [8:0]  slot_size     = {record_read[15:8] == 8'd0, record_read[15:8]};
    wire [7:0]  slot_packets  = record_read[7:0];
    wire [63:0] hold_read     = {slot_hold[slot_index], 8'd0};

    wire [7:0] expired_valid = slot_valid & slot_expired;
    wire [7:0] aged_valid    = slot_valid & slot_aged;
    wire [7:0] flush_valid   = slot_valid & flush_mask;
    wire [2:0] lru_tail      = lru_order[7];

    reg       idle_close;
    reg [2:0] idle_close_slot;
    reg [2:0] idle_close_reason;

    // The candidates of the first class that has one, then its lowest slot
    reg [7:0] idle_candidates;

    always @* begin
        idle_candidates   = aged_valid;
        idle_close_reason = REASON_AGE;
        if (!outer_link_up) begin
            idle_candidates   = slot_valid;
            idle_close_reason = REASON_LINK_DOWN;
        end else if (|flush_valid) begin
            idle_candidates   = flush_valid;
            idle_close_reason = REASON_FLUSH;
        end else if (quiesce_pending && |quiesce_match) begin
            idle_candidates   = quiesce_match;
            idle_close_reason = REASON_DISABLE;
        end else if (|expired_valid) begin
            idle_candidates   = expired_valid;
            idle_close_reason = REASON_IDLE;
        end
        idle_close      = |idle_candidates;
        idle_close_slot = lowest8(idle_candidates);
    end

    // -----------------------------------------------------------------------
    // Byte merge
    // -----------------------------------------------------------------------

    wire        any_free     = |free_mask;
    wire [4:0]  free_lowest  = lowest18(free_mask);
    wire        stream_full  = (position[11:3] == cur_size);
    wire [2:0]  remainder    = position[2:0];
    wire [3:0]  in_count     = (in_last && in_bytes != 3'd0) ? {1'b0, in_bytes} : 4'd8;
    wire [11:0] block_offset = {1'b0, remaining} + {9'd0, remainder};

    // Input word rotated right by the write offset. Bytes above the offset
    // complete the word and the rest carry into the next one.
    wire [63:0]  rotate_half    = remainder[2] ? {in_data[31:0], in_data[63:32]} : in_data;
    wire [63:0]  rotate_quarter = remainder[1] ? {rotate_half[15:0], rotate_half[63:16]} : rotate_half;
    wire [63:0]  merge_rotated  = remainder[0] ? {rotate_quarter[7:0], rotate_quarter[63:8]} :
                                                 rotate_quarter;
    wire [7:0]   keep_bytes     = ~(8'hFF >> remainder);
    wire         merge_complete = ({1'b0, remainder} + in_count) > 4'd7;

    // A split puts the AGGFRAG header of the new buffer ahead of the bytes
    // left over from the word that filled the old one.
    wire [63:0]  split_word     = {16'h0000, 4'h0, block_offset, hold[63:32]};
    wire         split_complete = remainder[2];
    wire [11:0]  split_position = {9'd0, remainder} + 12'd4;

    wire         would_overrun = {7'd0, in_count} > remaining;

    // -----------------------------------------------------------------------
    // Step conditions
    // -----------------------------------------------------------------------

    wire do_close  = (state == S_CLOSE) && !close_full;
    wire do_open   = (state == S_OPEN) && any_free;
    wire do_hit    = (state == S_LOOKUP) && outer_link_up && lookup_hit;
    wire do_split  = (state == S_STREAM) && stream_full && (remainder != 3'd0 || !ended) && any_free;
    wire do_accept = (state == S_STREAM) && !stream_full && !ended && in_valid;
    wire do_merge  = do_accept && !overrun && !would_overrun;

    wire end_error = packet_error || overrun || (remaining != 11'd0);

    assign in_ready     = (state == S_DROP) || ((state == S_STREAM) && !stream_full && !ended);
    // Word 2 is read only after every queued close has taken its sequence
    // number, so that a stop seen here follows from the packet order alone.
    assign state_request = (state == S_READ_STATE) || (state == S_READ_SIZE && !sequence_pending);
    assign state_word    = (state == S_READ_SIZE);
    assign state_sa      = cur_sa;
    assign drop_request = (state == S_DROP_WAIT);
    assign drop_sa      = cur_sa;
    assign drop_status  = drop_status_code;
    assign drop_length  = cur_length;

    // Below 64 is bits 8:6 clear and above 256 is bit 8 with any lower bit
    wire       size_small   = (state_size_words[8:6] == 3'd0);
    wire       size_large   = state_size_words[8] && (state_size_words[7:0] != 8'd0);
    wire [8:0] size_clamped = size_small ? SIZE_WORDS_MIN :
                              size_large ? SIZE_WORDS_MAX : state_size_words;

    // Modulo 2,048, so that P = 2,048 gives 2,044
    wire [10:0] full_length = {cur_size[7:0] - 8'd1, 3'b100};
    wire [10:0] slot_length = {slot_position[10:2] - 9'd1, slot_position[1:0]};

    // -----------------------------------------------------------------------
    // Close queue entries
    // -----------------------------------------------------------------------

    // Entry: buffer, SA, reason, data length, size in words modulo 256,
    // packets ended.
    // From lookup to the last close of a packet the slot record and SA
    // match the current packet, and its buffer is the current one until
    // the first split.
    reg [4:0]  entry_buffer;
    reg [2:0]  entry_reason;
    reg [10:0] entry_length;
    reg [7:0]  entry_packets;

    always @* begin
        close_push    = 1'b0;
        entry_buffer  = slot_buffer;
        entry_reason  = REASON_FULL;
        entry_length  = full_length;
        entry_packets = slot_packets;
        case (state)
            S_CLOSE: begin
                close_push   = 1'b1;
                entry_reason = close_reason;
                entry_length = slot_length;
            end
            S_END: begin
                if (end_error) begin
                    close_push   = (split_count != 3'd0);
                    entry_reason = REASON_ROLLBACK;
                    entry_length = slot_length;
                end else if (split_count == 3'd0) begin
                    close_push    = stream_full;
                    entry_packets = slot_packets + 8'd1;
                end else begin
                    close_push = 1'b1;
                end
            end
            S_END_MIDDLE: begin
                close_push    = 1'b1;
                entry_buffer  = middle_buffer[end_index];
                entry_packets = 8'd0;
            end
            S_END_LAST: begin
                close_push    = stream_full;
                entry_buffer  = cur_buffer;
                entry_packets = 8'd1;
            end
            default: begin
                close_push = 1'b0;
            end
        endcase
        close_entry = {entry_buffer, slot_sa_memory[slot_index], entry_reason, entry_length,
                       slot_size[7:0], entry_packets};
        if (close_full)
            close_push = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Buffer and slot bookkeeping requests
    // -----------------------------------------------------------------------

    reg        lru_touch;
    reg        lru_retire;
    wire [2:0] lru_index = slot_index;
    reg [17:0] allocate_onehot;
    reg [17:0] free_by_packer;
    reg [17:0] continuation_buffers;

    always @* begin
        lru_touch       = do_hit || do_open;
        lru_retire      = do_close;
        allocate_onehot = (do_open || do_split) ? onehot18(free_lowest) : 18'd0;
        free_by_packer  = 18'd0;

        if (state == S_END && end_error && split_count != 3'd0 && !close_full) begin
            lru_retire     = 1'b1;
            free_by_packer = continuation_buffers;
        end
        if (close_push && stream_full &&
            ((state == S_END && !end_error && split_count == 3'd0) || state == S_END_LAST))
            lru_retire = 1'b1;
    end

    // -----------------------------------------------------------------------
    // LRU order, most recent first, free slots gathered at the tail
    // -----------------------------------------------------------------------

    reg [7:0] lru_match;
    integer   p;
    integer   q;

    always @* begin
        for (q = 0; q < 8; q = q + 1)
            lru_match[q] = (lru_order[q] == lru_index);
    end

    always @(posedge clk) begin
        if (reset) begin
            for (p = 0; p < 8; p = p + 1)
                lru_order[p] <= p[2:0];
        end else if (clock_enable) begin
            if (lru_touch) begin
                for (p = 1; p < 8; p = p + 1)
                    if ((lru_match >> p) != 8'd0)
                        lru_order[p] <= lru_order[p-1];
                lru_order[0] <= lru_index;
            end else if (lru_retire) begin
                for (p = 0; p < 7; p = p + 1)
                    if ((lru_match << (7 - p)) != 8'd0)
                        lru_order[p] <= lru_order[p+1];
                lru_order[7] <= lru_index;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Free buffers
    // -----------------------------------------------------------------------

    // Buffers opened for the current packet after its first one
    always @(posedge clk) begin
        if (reset || (clock_enable && state == S_LOOKUP))
            continuation_buffers <= 18'd0;
        else if (clock_enable && do_split)
            continuation_buffers <= continuation_buffers | allocate_onehot;
    end

    always @(posedge clk) begin
        if (reset)
            free_mask <= {BUFFERS{1'b1}};
        else if (clock_enable)
            free_mask <= (free_mask & ~allocate_onehot) | free_by_transmitter |
                         free_by_closer | free_by_packer;
    end

    assign buffers_in_use = 5'd18 - popcount18(free_mask);

    reg [3:0] open_count;
    integer   n;
    always @* begin
        open_count = 4'd0;
        for (n = 0; n < 8; n = n + 1)
            open_count = open_count + {3'd0, slot_valid[n]};
    end
    assign open_payloads = open_count;

    // Nothing open, closed or queued, and no step under way
    assign idle = (state == S_IDLE) && (slot_valid == 8'd0) && (flush_mask == 8'd0) &&
                  (free_mask == {BUFFERS{1'b1}}) && !quiesce_pending && !quiesce_closed &&
                  !packet_packed && !memory_write_enable;

    // -----------------------------------------------------------------------
    // Slot records, partial words and write stamps
    // -----------------------------------------------------------------------

    // One write port each, so that they fit distributed RAM
    wire commit_end  = (state == S_END) && !end_error && split_count == 3'd0 && !stream_full;
    wire commit_last = (state == S_END_LAST) && !stream_full;

    reg        record_write;
    reg [31:0] record_data;
    always @* begin
        record_write = do_open || commit_end || commit_last;
        if (do_open)
            record_data = {free_lowest, 11'd4, open_size[7:0], 8'd0};
        else if (commit_end)
            record_data = {cur_buffer, position[10:0], slot_size[7:0], slot_packets + 8'd1};
        else
            record_data = {cur_buffer, position[10:0], slot_size[7:0], 8'd1};
    end

    wire        hold_write = do_open || commit_end || commit_last;
    wire [63:8] hold_data  = hold_bytes;
    wire        stamp_write = do_open || commit_end || commit_last ||
                              ((state == S_END) && end_error && split_count == 3'd0);

    // A continuation payload is as old as the split that opened it
    wire        opened_write = do_open || commit_last;
    wire [24:0] opened_data  = do_open ? now : split_stamp;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (record_write)
                slot_record[slot_index] <= record_data;
            if (hold_write)
                slot_hold[slot_index] <= hold_data;
            if (stamp_write)
                slot_stamp[slot_index] <= now;
            if (opened_write)
                slot_opened[slot_index] <= opened_data;
            if (do_open)
                slot_sa_memory[slot_index] <= cur_sa;
        end
    end

    // -----------------------------------------------------------------------
    // Partial word and memory write data
    // -----------------------------------------------------------------------

    // Cleared bytes use the flip-flop reset, which leaves one data input
    // per bit. The partial word of a new slot is cleared at lookup, so it
    // is already zero when the slot is opened and saved. Bits 7:0 are the
    // last byte of a word, which is never below the write offset, so they
    // are not stored and read as zero.

    // Lookup and close take the saved word, a split its header word and a
    // merge the rotated input
    wire        in_stream   = (state == S_STREAM);
    wire [63:0] stream_word = !in_stream ? hold_read : stream_full ? split_word : merge_rotated;

    reg  [7:1]  hold_load;
    reg  [7:1]  hold_clear;
    wire [63:8] hold_next = {(in_stream && stream_full && split_complete) ? hold[31:0] :
                             stream_word[63:32], stream_word[31:8]};

    always @* begin
        hold_load  = 7'h00;
        hold_clear = 7'h00;
        if (state == S_LOOKUP) begin
            hold_load  = do_hit ? 7'h7F : 7'h00;
            hold_clear = do_hit ? 7'h00 : 7'h7F;
        end else if (do_split) begin
            hold_load  = split_complete ? 7'h78 : 7'h7F;
            hold_clear = split_complete ? 7'h07 : 7'h00;
        end else if (do_merge) begin
            hold_load  = merge_complete ? keep_bytes[7:1] : ~keep_bytes[7:1];
            hold_clear = merge_complete ? ~keep_bytes[7:1] : 7'h00;
        end
    end

    genvar h;
    generate
        for (h = 1; h < 8; h = h + 1) begin : hold_byte
            always @(posedge clk) begin
                if (reset || (clock_enable && hold_clear[h]))
                    hold_bytes[8*h +: 8] <= 8'd0;
                else if (clock_enable && hold_load[h])
                    hold_bytes[8*h +: 8] <= hold_next[8*h +: 8];
            end
        end
    endgenerate

    wire write_close = do_close && (slot_position[2:0] != 3'd0);
    wire write_split = do_split && split_complete;
    wire write_merge = do_merge && merge_complete;

    // A completed merge keeps the bytes already held below the offset
    reg [63:0] write_next;
    integer    w;
    always @* begin
        for (w = 0; w < 8; w = w + 1)
            write_next[8*w +: 8] = (in_stream && !stream_full && keep_bytes[w]) ? hold[8*w +: 8] :
                                   stream_word[8*w +: 8];
    end

    always @(posedge clk) begin
        if (reset)
            memory_write_data <= 64'd0;
        else if (clock_enable && (write_close || write_split || write_merge))
            memory_write_data <= write_next;
    end

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    wire [24:0] idle_age = now - slot_stamp[idle_index];
    wire [24:0] open_age = now - slot_opened[idle_index];
    integer     r;

    always @(posedge clk) begin
        if (reset) begin
            state                <= S_IDLE;
            slot_valid           <= 8'd0;
            slot_expired         <= 8'd0;
            slot_aged            <= 8'd0;
            split_stamp          <= 25'd0;
            for (r = 0; r < 8; r = r + 1)
                slot_sa[r]       <= 8'd0;
            slot_index           <= 3'd0;
            for (r = 0; r < 4; r = r + 1)
                middle_buffer[r] <= 5'd0;
            cur_sa               <= 8'd0;
            cur_length           <= 11'd0;
            cur_size             <= 9'd0;
            cur_buffer           <= 5'd0;
            position             <= 12'd0;
            remaining            <= 11'd0;
            split_count          <= 3'd0;
            end_index            <= 2'd0;
            ended                <= 1'b0;
            packet_error         <= 1'b0;
            overrun              <= 1'b0;
            lookup_hit           <= 1'b0;
            close_reason         <= 3'd0;
            close_return         <= S_IDLE;
            flush_mask           <= 8'd0;
            open_enabled         <= 1'b0;
            open_stopped         <= 1'b0;
            open_size            <= 9'd0;
            quiesce_pending      <= 1'b0;
            quiesce_target       <= 8'd0;
            quiesce_closed       <= 1'b0;
            drop_status_code     <= 8'd0;
            now                  <= 25'd0;
            idle_index           <= 3'd0;
            memory_write_enable  <= 1'b0;
            memory_write_address <= 13'd0;
            packet_packed        <= 1'b0;
        end else if (clock_enable) begin
            memory_write_enable <= 1'b0;
            quiesce_closed      <= 1'b0;
            packet_packed       <= 1'b0;

            // Idle timer, one slot per cycle
            now        <= now + 25'd1;
            idle_index <= idle_index + 3'd1;
            if (slot_valid[idle_index] && idle_cycles != 24'd0 && idle_age >= {1'b0, idle_cycles})
                slot_expired[idle_index] <= 1'b1;
            if (slot_valid[idle_index] && age_cycles != 24'd0 && open_age >= {1'b0, age_cycles})
                slot_aged[idle_index] <= 1'b1;

            // Host strobes
            if (flush_request)
                flush_mask <= slot_valid;
            if (quiesce_request) begin
                quiesce_pending <= 1'b1;
                quiesce_target  <= quiesce_sa;
            end

            case (state)

                S_IDLE: begin
                    if (idle_close) begin
                        slot_index   <= idle_close_slot;
                        close_reason <= idle_close_reason;
                        close_return <= (idle_close_reason == REASON_DISABLE) ? S_QUIESCE : S_IDLE;
                        state        <= S_CLOSE;
                    end else if (quiesce_pending) begin
                        state <= S_QUIESCE;
                    end else if (in_valid) begin
                        lookup_hit   <= |sa_match;
                        slot_index   <= (|sa_match) ? lowest8(sa_match) : lru_tail;
                        cur_sa       <= in_sa;
                        cur_length   <= in_length;
                        state        <= S_LOOKUP;
                    end
                end

                S_CLOSE: begin
                    if (!close_full) begin
                        if (slot_position[2:0] != 3'd0) begin
                            memory_write_enable  <= 1'b1;
                            memory_write_address <= {slot_buffer, slot_position[10:3]};
                        end
                        slot_valid[slot_index]   <= 1'b0;
                        slot_expired[slot_index] <= 1'b0;
                        slot_aged[slot_index]    <= 1'b0;
                        flush_mask[slot_index]   <= 1'b0;
                        state                    <= close_return;
                    end
                end

                S_QUIESCE: begin
                    quiesce_closed <= 1'b1;
                    if (!quiesce_request)
                        quiesce_pending <= 1'b0;
                    state <= S_IDLE;
                end

                S_LOOKUP: begin
                    remaining    <= cur_length;
                    split_count  <= 3'd0;
                    ended        <= 1'b0;
                    packet_error <= 1'b0;
                    overrun      <= 1'b0;
                    if (!outer_link_up) begin
                        drop_status_code <= STATUS_LINK_DOWN;
                        state            <= S_DROP;
                    end else if (lookup_hit) begin
                        cur_size   <= slot_size;
                        cur_buffer <= slot_buffer;
                        position   <= slot_position;
                        state      <= S_STREAM;
                    end else begin
                        state <= S_READ_STATE;
                    end
                end

                // Words 0 and 2 decide the drop before any eviction
                S_READ_STATE: begin
                    if (state_accept)
                        state <= S_READ_STATE_WAIT;
                end

                S_READ_STATE_WAIT: begin
                    if (state_response) begin
                        open_enabled <= state_enabled;
                        state        <= S_READ_SIZE;
                    end
                end

                S_READ_SIZE: begin
                    if (state_accept)
                        state <= S_READ_SIZE_WAIT;
                end

                S_READ_SIZE_WAIT: begin
                    if (state_response) begin
                        open_stopped <= state_stopped;
                        open_size    <= size_clamped;
                        state        <= S_CHECK;
                    end
                end

                S_CHECK: begin
                    if (!open_enabled) begin
                        drop_status_code <= STATUS_DISABLED;
                        state            <= S_DROP;
                    end else if (open_stopped) begin
                        drop_status_code <= STATUS_STOPPED;
                        state            <= S_DROP;
                    end else if (slot_valid[slot_index]) begin
                        close_reason <= REASON_EVICT;
                        close_return <= S_OPEN;
                        state        <= S_CLOSE;
                    end else begin
                        state <= S_OPEN;
                    end
                end

                S_OPEN: begin
                    if (any_free) begin
                        slot_valid[slot_index]   <= 1'b1;
                        slot_expired[slot_index] <= 1'b0;
                        slot_aged[slot_index]    <= 1'b0;
                        flush_mask[slot_index]   <= 1'b0;
                        slot_sa[slot_index]      <= cur_sa;
                        cur_size                <= open_size;
                        cur_buffer              <= free_lowest;
                        position                <= 12'd4;
                        state                   <= S_STREAM;
                    end
                end

                S_STREAM: begin
                    if (do_split) begin
                        if (split_complete) begin
                            memory_write_enable  <= 1'b1;
                            memory_write_address <= {free_lowest, 8'd0};
                        end
                        position <= split_position;
                        if (split_count != 3'd0)
                            middle_buffer[split_count[1:0] - 2'd1] <= cur_buffer;
                        cur_buffer  <= free_lowest;
                        split_count <= split_count + 3'd1;
                        split_stamp <= now;
                    end else if (stream_full) begin
                        if (ended && remainder == 3'd0)
                            state <= S_END;
                    end else if (ended) begin
                        state <= S_END;
                    end else if (do_accept) begin
                        if (overrun || would_overrun) begin
                            overrun <= 1'b1;
                        end else begin
                            if (merge_complete) begin
                                memory_write_enable  <= 1'b1;
                                memory_write_address <= {cur_buffer, position[10:3]};
                            end
                            position <= position + {8'd0, in_count};
                            remaining <= remaining - {7'd0, in_count};
                        end
                        if (in_last) begin
                            ended        <= 1'b1;
                            packet_error <= in_error;
                        end
                    end
                end

                S_END: begin
                    if (end_error) begin
                        drop_status_code <= STATUS_ERROR;
                        if (split_count == 3'd0) begin
                            slot_expired[slot_index] <= 1'b0;
                            state                  <= S_DROP_WAIT;
                        end else if (!close_full) begin
                            slot_valid[slot_index]   <= 1'b0;
                            slot_expired[slot_index] <= 1'b0;
                            slot_aged[slot_index]    <= 1'b0;
                            flush_mask[slot_index]   <= 1'b0;
                            state                  <= S_DROP_WAIT;
                        end
                    end else if (split_count == 3'd0) begin
                        if (!stream_full) begin
                            slot_expired[slot_index]  <= 1'b0;
                            packet_packed           <= 1'b1;
                            state                   <= S_IDLE;
                        end else if (!close_full) begin
                            slot_valid[slot_index]   <= 1'b0;
                            slot_expired[slot_index] <= 1'b0;
                            slot_aged[slot_index]    <= 1'b0;
                            flush_mask[slot_index]   <= 1'b0;
                            packet_packed          <= 1'b1;
                            state                  <= S_IDLE;
                        end
                    end else if (!close_full) begin
                        end_index     <= 2'd0;
                        packet_packed <= 1'b1;
                        state         <= (split_count > 3'd1) ? S_END_MIDDLE : S_END_LAST;
                    end
                end

                S_END_MIDDLE: begin
                    if (!close_full) begin
                        end_index <= end_index + 2'd1;
                        if ({1'b0, end_index} + 3'd2 == split_count)
                            state <= S_END_LAST;
                    end
                end

                S_END_LAST: begin
                    if (!stream_full) begin
                        slot_expired[slot_index]  <= 1'b0;
                        slot_aged[slot_index]     <= 1'b0;
                        flush_mask[slot_index]    <= 1'b0;
                        state                   <= S_IDLE;
                    end else if (!close_full) begin
                        slot_valid[slot_index]   <= 1'b0;
                        slot_expired[slot_index] <= 1'b0;
                        slot_aged[slot_index]    <= 1'b0;
                        flush_mask[slot_index]   <= 1'b0;
                        state                  <= S_IDLE;
                    end
                end

                S_DROP: begin
                    if (in_valid && in_last)
                        state <= S_DROP_WAIT;
                end

                S_DROP_WAIT: begin
                    if (drop_ready)
                        state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end

            endcase
        end
    end

endmodule
