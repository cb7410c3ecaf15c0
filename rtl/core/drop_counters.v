// ---------------------------------------------------------------------------
// drop_counters.v  Per-SA drop-reason counters and counter trigger
// ---------------------------------------------------------------------------

module drop_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    // Merged record stream
    input  wire         record_valid,
    input  wire [127:0] record,

    // Same stream after the update pipeline, with the trigger result
    output reg          delayed_valid,
    output reg  [127:0] delayed_record,
    output reg          counter_match,

    // Counter trigger settings
    input  wire [8:0]   trigger_sa,
    input  wire [31:0]  trigger_mask,
    input  wire [31:0]  trigger_threshold,

    // Counter window, four-phase; address is the offset from 0xC000
    input  wire         reg_request,
    input  wire         reg_write,
    input  wire [13:0]  reg_address,
    output reg          reg_done,
    output reg  [7:0]   reg_status,
    output reg  [31:0]  reg_read_data,

    // Host clear of one SA, four-phase
    input  wire         clear_request,
    input  wire [7:0]   clear_sa,
    output reg          clear_done,

    // Status
    output reg          clearing,
    output reg  [31:0]  ecc_corrected,
    output reg  [31:0]  ecc_uncorrected
);

    localparam [7:0] EVENT_FRAME_RECEIVED    = 8'h01;
    localparam [7:0] EVENT_PACKET_DROPPED    = 8'h03;
    localparam [7:0] EVENT_PAYLOAD_DISCARDED = 8'h04;
    localparam [7:0] EVENT_GAP_DECLARED      = 8'h10;
    localparam [7:0] EVENT_WINDOW_MOVED      = 8'h11;
    localparam [7:0] EVENT_WINDOW_FLUSHED    = 8'h13;
    localparam [7:0] EVENT_PACKET_LOST       = 8'h14;
    localparam [7:0] EVENT_DECAP_DROPPED     = 8'h15;
    localparam [7:0] EVENT_REKEY_NEEDED      = 8'h20;

    localparam [7:0] STATUS_DONE    = 8'h00;
    localparam [7:0] STATUS_REFUSED = 8'h01;
    localparam [7:0] STATUS_NO_SUCH = 8'h02;

    localparam [1:0] OP_UPDATE = 2'd0;
    localparam [1:0] OP_CLEAR  = 2'd1;
    localparam [1:0] OP_READ   = 2'd2;

    // =======================================================================
    // Record to reason index
    // =======================================================================
    wire [7:0]  record_type     = record[95:88];
    wire [7:0]  record_status   = record[87:80];
    wire [7:0]  record_sa       = record[79:72];
    wire [3:0]  record_port     = record[71:68];
    wire        record_known    = record[64];
    wire [15:0] record_length   = record[31:16];
    wire [15:0] record_argument = record[15:0];

    reg        reason_found;
    reg [4:0]  reason;
    reg [31:0] increment;

    always @(*) begin
        reason_found = 1'b1;
        reason       = 5'd0;
        increment    = 32'd1;
        case (record_type)
            EVENT_FRAME_RECEIVED:
                case (record_status)
                    8'h01:   reason_found = !record_argument[0];
                    8'h05:   reason = 5'd1;
                    8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19:
                             reason = 5'd18 + {1'b0, record_status[3:0]} - 5'd2;
                    default: reason_found = 1'b0;
                endcase
            EVENT_PACKET_DROPPED:
                case (record_status)
                    8'h01:   reason = 5'd0;
                    8'h05:   reason = 5'd1;
                    8'h06:   reason = 5'd2;
                    8'h07:   reason = 5'd3;
                    default: reason_found = 1'b0;
                endcase
            EVENT_PAYLOAD_DISCARDED: begin
                reason       = 5'd4;
                reason_found = record_status == 8'h07;
            end
            EVENT_REKEY_NEEDED: begin
                reason       = 5'd5;
                reason_found = record_status == 8'h06;
            end
            EVENT_GAP_DECLARED, EVENT_WINDOW_MOVED, EVENT_WINDOW_FLUSHED: begin
                reason    = 5'd16;
                increment = {record_argument, record_length};
            end
            EVENT_PACKET_LOST:
                reason = 5'd17;
            EVENT_DECAP_DROPPED:
                case (record_status)
                    8'h1A:   reason = 5'd26;
                    8'h1B:   reason = 5'd27;
                    8'h1C:   reason = 5'd28;
                    default: reason_found = 1'b0;
                endcase
            default: reason_found = 1'b0;
        endcase
    end

    // A record with count 0 changes no counter and cannot cross a threshold
    wire record_counts = record_valid && record_known && record_port != 4'hF &&
                         reason_found && increment != 32'd0;

    wire record_selected = (trigger_sa[8] || record_sa == trigger_sa[7:0]) &&
                           trigger_mask[reason];

    // =======================================================================
    // Operation issue
    // =======================================================================
    // Records take stage 0 in every cycle they count; host clears and then
    // host reads use the cycles between them.
    reg        clear_busy;
    reg [7:0]  clear_target;
    reg [2:0]  clear_word;
    reg        read_busy;
    reg        read_issued;
    reg [11:0] read_counter;

    wire       issue_clear = !record_counts && clear_busy;
    wire       issue_read  = !record_counts && !clear_busy && read_busy && !read_issued;
    wire       issue       = record_counts || issue_clear || issue_read;
    wire [1:0] issue_op    = record_counts ? OP_UPDATE : issue_clear ? OP_CLEAR : OP_READ;
    wire [10:0] issue_address = record_counts ? {record_sa, reason[3:1]} :
                                issue_clear   ? {clear_target, clear_word} :
                                                read_counter[11:1];
    wire       issue_half  = record_counts ? reason[0] : read_counter[0];

    // =======================================================================
    // Counter memory
    // =======================================================================
    reg  [10:0] clear_pointer;

    // Stage registers
    reg         fetch_valid;
    reg  [1:0]  fetch_op;
    reg  [10:0] fetch_address;
    reg         fetch_half;
    reg  [31:0] fetch_increment;
    reg         fetch_selected;
    reg         fetch_zero;
    reg         fetch_from_memory;

    reg         update_valid;
    reg  [1:0]  update_op;
    reg  [10:0] update_address;
    reg         update_half;
    reg  [31:0] update_increment;
    reg         update_selected;
    reg         update_zero;
    reg         update_from_memory;
    reg  [63:0] update_memory_word;
    reg         update_corrected;
    reg         update_uncorrectable;
    reg         update_near;
    reg         update_far;

    // Words written in the last two cycles
    reg         written_valid;
    reg  [10:0] written_address;
    reg  [63:0] written_word;
    reg  [63:0] earlier_word;

    wire        update_writes = update_valid && update_op != OP_READ;

    // Write port: a write-back goes ahead of the reset clear
    wire [63:0] new_word;
    wire        memory_write         = update_writes || clearing;
    wire [10:0] memory_write_address = update_writes ? update_address : clear_pointer;
    wire [63:0] memory_write_word    = update_writes ? new_word : 64'd0;

    // Words at or above the clear pointer read as zero. A read of the word
    // being written in the same cycle is not issued, because the macro
    // returns X for it, and the word is forwarded instead.
    wire issue_zero  = clearing && issue_address >= clear_pointer;
    wire issue_fetch = issue && issue_op != OP_CLEAR && !issue_zero &&
                       !(memory_write && memory_write_address == issue_address);

    wire [63:0] memory_word;
    wire        memory_corrected;
    wire        memory_uncorrectable;

    sram_1r1w_ecc #(
        .DEPTH         (2048),
        .ADDRESS_WIDTH (11),
        .SHARED_ROWS   (1)
    ) store (
        .clk                (clk),
        .write_enable       (clock_enable && memory_write),
        .write_address      (memory_write_address),
        .write_data         (memory_write_word),
        .read_enable        (clock_enable && issue_fetch),
        .read_address       (issue_address),
        .read_data          (memory_word),
        .read_corrected     (memory_corrected),
        .read_uncorrectable (memory_uncorrectable)
    );

    // =======================================================================
    // Add and write back
    // =======================================================================
    wire [63:0] base_word = update_near ? written_word :
                            update_far  ? earlier_word :
                            (update_zero || !update_from_memory || update_uncorrectable) ? 64'd0 :
                                          update_memory_word;
    wire [31:0] old_count = update_half ? base_word[63:32] : base_word[31:0];
    wire [32:0] new_count = {1'b0, old_count} + {1'b0, update_increment};

    assign new_word = update_op == OP_CLEAR ? 64'd0 :
                      update_half ? {new_count[31:0], base_word[31:0]} :
                                    {base_word[63:32], new_count[31:0]};

    // The sum is kept to 33 bits, so an update that passes the threshold and
    // wraps past 2^32 still matches, and a wrapped low value never does
    wire threshold_crossed = trigger_threshold != 32'd0 && old_count < trigger_threshold &&
                             {1'b0, trigger_threshold} <= new_count;

    wire memory_used = update_valid && update_op != OP_CLEAR && !update_near && !update_far &&
                       !update_zero && update_from_memory;

    // =======================================================================
    // Pipeline
    // =======================================================================
    reg         stage_1_valid;
    reg [127:0] stage_1_record;
    reg         stage_2_valid;
    reg [127:0] stage_2_record;

    always @(posedge clk) begin
        if (reset) begin
            clearing           <= 1'b1;
            clear_pointer      <= 11'd0;
            fetch_valid        <= 1'b0;
            update_valid       <= 1'b0;
            written_valid      <= 1'b0;
            stage_1_valid      <= 1'b0;
            stage_2_valid      <= 1'b0;
            delayed_valid      <= 1'b0;
            counter_match      <= 1'b0;
            ecc_corrected      <= 32'd0;
            ecc_uncorrected    <= 32'd0;
        end else if (clock_enable) begin
            // Reset clear, held for a write-back to another word
            if (clearing && (!update_writes || update_address == clear_pointer)) begin
                clear_pointer <= clear_pointer + 11'd1;
                if (clear_pointer == 11'd2047)
                    clearing <= 1'b0;
            end

            // Stage 0 to fetch
            fetch_valid <= issue;
            if (issue) begin
                fetch_op          <= issue_op;
                fetch_address     <= issue_address;
                fetch_half        <= issue_half;
                fetch_increment   <= increment;
                fetch_selected    <= record_counts && record_selected;
                fetch_zero        <= issue_zero;
                fetch_from_memory <= issue_fetch;
            end

            // Fetch to update, with the forwarding choice made a cycle early
            update_valid <= fetch_valid;
            if (fetch_valid) begin
                update_op            <= fetch_op;
                update_address       <= fetch_address;
                update_half          <= fetch_half;
                update_increment     <= fetch_increment;
                update_selected      <= fetch_selected;
                update_zero          <= fetch_zero;
                update_from_memory   <= fetch_from_memory;
                update_memory_word   <= memory_word;
                update_corrected     <= memory_corrected;
                update_uncorrectable <= memory_uncorrectable;
                update_near          <= update_writes && update_address == fetch_address;
                update_far           <= written_valid && written_address == fetch_address;
            end

            // Write history
            written_valid <= update_writes;
            if (update_writes) begin
                written_address <= update_address;
                written_word    <= new_word;
            end
            earlier_word <= written_word;

            // ECC counts
            if (memory_used && update_corrected)
                ecc_corrected <= ecc_corrected + 32'd1;
            if (memory_used && update_uncorrectable)
                ecc_uncorrected <= ecc_uncorrected + 32'd1;

            // Delayed stream and trigger
            stage_1_valid  <= record_valid;
            stage_2_valid  <= stage_1_valid;
            delayed_valid  <= stage_2_valid;
            counter_match  <= update_valid && update_op == OP_UPDATE && update_selected &&
                              threshold_crossed;
        end
    end

    always @(posedge clk) begin
        if (clock_enable) begin
            stage_1_record <= record;
            stage_2_record <= stage_1_record;
            delayed_record <= stage_2_record;
        end
    end

    // =======================================================================
    // Host access
    // =======================================================================
    wire host_start = reg_request && !reg_done && !read_busy;
    wire read_ready = update_valid && update_op == OP_READ;

    always @(posedge clk) begin
        if (reset) begin
            reg_done      <= 1'b0;
            reg_status    <= STATUS_DONE;
            reg_read_data <= 32'd0;
            read_busy     <= 1'b0;
            read_issued   <= 1'b0;
            read_counter  <= 12'd0;
            clear_done    <= 1'b0;
            clear_busy    <= 1'b0;
            clear_target  <= 8'd0;
            clear_word    <= 3'd0;
        end else if (clock_enable) begin
            // Counter read
            if (host_start) begin
                if (reg_address[1:0] != 2'b00) begin
                    reg_done      <= 1'b1;
                    reg_status    <= STATUS_NO_SUCH;
                    reg_read_data <= 32'd0;
                end else if (reg_write) begin
                    reg_done      <= 1'b1;
                    reg_status    <= STATUS_REFUSED;
                    reg_read_data <= 32'd0;
                end else begin
                    read_busy    <= 1'b1;
                    read_counter <= reg_address[13:2];
                end
            end
            if (issue_read)
                read_issued <= 1'b1;
            if (read_ready) begin
                read_busy     <= 1'b0;
                read_issued   <= 1'b0;
                reg_done      <= 1'b1;
                reg_status    <= STATUS_DONE;
                reg_read_data <= old_count;
            end
            if (reg_done && !reg_request)
                reg_done <= 1'b0;

            // SA clear, refused without effect during the reset clear
            if (clear_request && !clear_done && !clear_busy) begin
                if (clearing) begin
                    clear_done <= 1'b1;
                end else begin
                    clear_busy   <= 1'b1;
                    clear_target <= clear_sa;
                    clear_word   <= 3'd0;
                end
            end
            if (issue_clear) begin
                clear_word <= clear_word + 3'd1;
                if (clear_word == 3'd7) begin
                    clear_busy <= 1'b0;
                    clear_done <= 1'b1;
                end
            end
            if (clear_done && !clear_request)
                clear_done <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // An update written above the clear pointer would be zeroed by the clear
    // later. The SA context grants no lookup during its own clear, which
    // starts in the same cycle, so no record of a known SA can arrive then.
    always @(posedge clk) begin
        if (!reset && clock_enable && clearing && update_writes &&
            update_address > clear_pointer) begin
            $display("ERROR: %m: update of word %0d above the clear pointer %0d at %0t",
                     update_address, clear_pointer, $time);
            $stop;
        end
    end
`endif

endmodule
