// ---------------------------------------------------------------------------
// sa_context.v  SA context store, arbiter and update pipeline
// ---------------------------------------------------------------------------

module sa_context (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    // Requester ports, port n in bits n*W+W-1 : n*W
    input  wire [12:0]  req_valid,
    output wire [12:0]  req_ready,
    input  wire [38:0]  req_op,
    input  wire [103:0] req_sa,
    input  wire [38:0]  req_word,
    input  wire [831:0] req_data,
    input  wire [831:0] req_mask,
    output reg  [12:0]  rsp_valid,
    output wire [831:0] rsp_data,
    output wire [12:0]  rsp_refused,

    // Quiesce handshake, lane n in bit n and in bits n*8+7 : n*8 of quiesce_sa
    output reg  [7:0]   quiesce_request,
    output wire [63:0]  quiesce_sa,
    input  wire [7:0]   quiesce_done,
    output wire         quiesce_outstanding,

    output wire [95:0]  counters,

    output reg          event_valid,
    output reg  [95:0]  event_record
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam PORTS         = 13;
    localparam HOST_PORT     = 12;
    localparam [3:0] HOST_INDEX = 4'd12;

    localparam OP_READ       = 3'd0;
    localparam OP_WRITE      = 3'd1;
    localparam OP_ADD        = 3'd2;
    localparam OP_NEXT_SEQ   = 3'd3;

    localparam BIT_ENABLED   = 63;
    localparam BIT_DIRECTION = 62;
    localparam BIT_QUIESCED  = 58;
    localparam BIT_STOPPED   = 31;

    localparam EVENT_REKEY   = 8'h20;
    localparam STATUS_STOPPED = 8'h06;

    // Counter bus
    localparam COUNTER_REFUSED_WRITES     = 0;
    localparam COUNTER_ECC_CORRECTED      = 1;
    localparam COUNTER_ECC_UNCORRECTABLE  = 2;

    genvar port;

    // ------------------------------------------------------------------------
    // Reset clear
    // ------------------------------------------------------------------------

    // Every word is written with zero after reset, so every SA starts disabled
    // with valid check bits whatever the macro held at power-up.
    reg        clear_active;
    reg [10:0] clear_address;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                clear_active  <= 1'b1;
                clear_address <= 11'd0;
            end else if (clear_active) begin
                clear_address <= clear_address + 11'd1;
                if (clear_address == 11'd2047)
                    clear_active <= 1'b0;
            end
        end
    end

    wire accepting = !reset && !clear_active;

    // ------------------------------------------------------------------------
    // Quiesce state
    // ------------------------------------------------------------------------

    // Each lane has one quiesce outstanding at most, for lane_sa, from its
    // request until the internal word 0 write after its acknowledge is
    // issued. A disable waits in waiting_entry, with the lane of the SA at
    // the disable, until the scanner finds that lane free.
    reg  [7:0] lane_busy;
    reg  [7:0] lane_acked;
    reg  [7:0] lane_cancelled;
    reg  [7:0] lane_hold;
    reg  [7:0] lane_sa      [0:7];
    reg  [7:0] lane_sa_copy [0:7];
    reg  [3:0] waiting_entry [0:255];
    reg  [8:0] waiting_count;
    reg  [7:0] scan_pointer;
    reg        scan_checked;

    // Internal word 0 write, which takes the next slot when pending
    reg        internal_pending;
    reg  [2:0] internal_lane;
    wire [7:0] quiesce_pending_sa;

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    // The ports above the last grant are held as a mask, set from the grant
    // itself, so that no subtraction sits in front of the grant.
    reg  [PORTS-1:0] above_mask;
    wire [PORTS-1:0] valid_above    = req_valid & above_mask;
    wire [PORTS-1:0] pick_from      = (|valid_above) ? valid_above : req_valid;
    wire [PORTS-1:0] lowest         = pick_from & (~pick_from + 13'd1);
    wire [PORTS-1:0] grant          = (accepting && !internal_pending) ? lowest : {PORTS{1'b0}};

    // Ports above the granted one
    reg [PORTS-1:0] above_grant;
    integer bit_index;
    always @(*) begin
        above_grant[0] = 1'b0;
        for (bit_index = 1; bit_index < PORTS; bit_index = bit_index + 1)
            above_grant[bit_index] = above_grant[bit_index-1] | lowest[bit_index-1];
    end

    assign req_ready = grant;

    wire host_word0_granted = grant[HOST_PORT] && (req_op[HOST_PORT*3 +: 3] == OP_WRITE) &&
                              (req_word[HOST_PORT*3 +: 3] == 3'd0);

    // Granted request
    reg [3:0]  grant_index;
    reg [2:0]  grant_op;
    reg [7:0]  grant_sa;
    reg [2:0]  grant_word;
    reg [63:0] grant_data;
    reg [63:0] grant_mask;
    integer    index;

    always @(*) begin
        grant_index = 4'd0;
        grant_op    = 3'd0;
        grant_sa    = 8'd0;
        grant_word  = 3'd0;
        grant_data  = 64'd0;
        grant_mask  = 64'd0;
        for (index = 0; index < PORTS; index = index + 1) begin
            grant_index = grant_index | ({4{lowest[index]}} & index[3:0]);
            grant_op    = grant_op    | ({3{lowest[index]}}  & req_op[index*3 +: 3]);
            grant_sa    = grant_sa    | ({8{lowest[index]}}  & req_sa[index*8 +: 8]);
            grant_word  = grant_word  | ({3{lowest[index]}}  & req_word[index*3 +: 3]);
            grant_data  = grant_data  | ({64{lowest[index]}} & req_data[index*64 +: 64]);
            grant_mask  = grant_mask  | ({64{lowest[index]}} & req_mask[index*64 +: 64]);
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    // Read stage
    reg        read_valid;
    reg        read_internal;
    reg [3:0]  read_port;
    reg [2:0]  read_op;
    reg [10:0] read_address;
    reg [63:0] read_operand;
    reg [63:0] read_mask;
    reg        read_host_word0;

    // Decode stage
    reg        decode_valid;
    reg        decode_internal;
    reg [3:0]  decode_port;
    reg [2:0]  decode_op;
    reg [10:0] decode_address;
    reg [63:0] decode_operand;
    reg [63:0] decode_mask;
    reg        decode_host_word0;
    reg        decode_after_write;
    reg        decode_forwarded;
    reg [63:0] decode_forward_data;

    // Compute stage
    reg        compute_valid;
    reg        compute_internal;
    reg [3:0]  compute_port;
    reg [2:0]  compute_op;
    reg [10:0] compute_address;
    reg [63:0] compute_operand;
    reg [63:0] compute_mask;
    reg        compute_host_word0;
    reg        compute_chained;
    reg [63:0] compute_decoded;
    reg        compute_use_earlier;
    reg [63:0] compute_earlier;
    reg        compute_corrected;
    reg        compute_uncorrectable;

    // Write stage
    reg        write_valid;
    reg [10:0] write_address;
    reg [63:0] write_value;
    reg        write_disabling;
    reg        write_enabling;

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    // A read that meets the write of its own word is not issued. The word is
    // taken from the write stage instead, because the macro returns X then.
    wire read_collides = write_valid && (write_address == read_address);

    wire [63:0] memory_data;
    wire        memory_corrected;
    wire        memory_uncorrectable;

    // Consecutive operations can read and write neighbouring words
    sram_1r1w_ecc #(
        .DEPTH         (2048),
        .ADDRESS_WIDTH (11),
        .SHARED_ROWS   (1)
    ) store (
        .clk                (clk),
        .write_enable       (clock_enable && (clear_active || write_valid)),
        .write_address      (clear_active ? clear_address : write_address),
        .write_data         (clear_active ? 64'd0 : write_value),
        .read_enable        (clock_enable && read_valid && !read_collides),
        .read_address       (read_address),
        .read_data          (memory_data),
        .read_corrected     (memory_corrected),
        .read_uncorrectable (memory_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Operation
    // ------------------------------------------------------------------------

    // Enabled bit of every SA, for the refusal test of words 1 to 7. It is a
    // small memory rather than flops, cleared with the store after reset.
    // Four SAs share a word, which is rewritten whole with its own read,
    // so that the memory is four bits wide and a quarter as deep.
    reg  [3:0]  enabled_shadow [0:63];

    // The word as left by every earlier operation. An operation two or three
    // ahead on the same word replaces the memory's word, and the one just
    // ahead, in the write stage by then, replaces both. The choice is made in
    // the compute stage, to keep it off the path through the decoder.
    wire        from_memory   = !decode_after_write && !decode_forwarded;
    wire [63:0] earlier_value = decode_after_write ? write_value : decode_forward_data;
    wire [63:0] old_value     = compute_chained     ? write_value :
                                compute_use_earlier ? compute_earlier : compute_decoded;

    wire        host_request = !compute_internal && (compute_port == HOST_INDEX);
    wire        word_zero    = (compute_address[2:0] == 3'd0);
    wire [7:0]  compute_sa   = compute_address[10:3];

    wire [63:0] merged       = (old_value & ~compute_mask) | (compute_operand & compute_mask);
    wire [63:0] field_change = (old_value ^ compute_operand) & compute_mask &
                               ~(64'd1 << BIT_QUIESCED) & ~(64'd1 << BIT_ENABLED);

    wire        enable_change = old_value[BIT_ENABLED] != merged[BIT_ENABLED];
    wire        disabling     = old_value[BIT_ENABLED] && !merged[BIT_ENABLED];

    wire        host_write    = host_request && (compute_op == OP_WRITE);
    wire [3:0]  enabled_group      = enabled_shadow[compute_sa[7:2]];
    wire        enabled_shadow_bit = enabled_group[compute_sa[1:0]];
    // A word 0 write to an enabled SA may change only enabled, whether it
    // keeps the SA enabled or disables it
    wire        refused       = host_write &&
                                (word_zero ? (old_value[BIT_ENABLED] && (|field_change))
                                           : enabled_shadow_bit);
    wire        quiesce_now   = host_write && word_zero && !refused && disabling;
    wire        enable_now    = host_write && word_zero && !refused && enable_change && !disabling;

    // Host writes to word 0 keep quiesced, and clear it on either enable change
    wire [63:0] host_word0    = {merged[63:BIT_QUIESCED+1],
                                 enable_change ? 1'b0 : old_value[BIT_QUIESCED],
                                 merged[BIT_QUIESCED-1:0]};

    wire        sequence_end  = (old_value[63:32] == 32'hFFFFFFFF);
    wire        stopping      = (compute_op == OP_NEXT_SEQ) && !old_value[BIT_STOPPED] && sequence_end;

    // A next-sequence operation is given an operand of one in its high word
    // at the grant, so that it shares the high-word adder of OP_ADD
    wire [31:0] high_sum      = old_value[63:32] + compute_operand[63:32];

    reg  [63:0] new_value;

    always @(*) begin
        if (compute_internal) begin
            new_value = old_value;
            if (!old_value[BIT_ENABLED])
                new_value[BIT_QUIESCED] = 1'b1;
        end else begin
            case (compute_op)
                OP_WRITE: begin
                    if (refused)
                        new_value = old_value;
                    else if (host_request && word_zero)
                        new_value = host_word0;
                    else
                        new_value = merged;
                end
                OP_ADD: begin
                    new_value[63:32] = high_sum;
                    new_value[31:0]  = old_value[31:0]  + compute_operand[31:0];
                end
                OP_NEXT_SEQ: begin
                    new_value = old_value;
                    if (!old_value[BIT_STOPPED]) begin
                        if (sequence_end)
                            new_value[BIT_STOPPED] = 1'b1;
                        else
                            new_value[63:32] = high_sum;
                    end
                end
                default: new_value = old_value;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                above_mask    <= {PORTS{1'b0}};
                read_valid    <= 1'b0;
                decode_valid  <= 1'b0;
                compute_valid <= 1'b0;
                compute_corrected     <= 1'b0;
                compute_uncorrectable <= 1'b0;
                write_valid   <= 1'b0;
                read_host_word0    <= 1'b0;
                decode_host_word0  <= 1'b0;
                compute_host_word0 <= 1'b0;
                write_disabling    <= 1'b0;
                write_enabling     <= 1'b0;
            end else begin
                // Grant
                if (internal_pending && accepting) begin
                    read_valid      <= 1'b1;
                    read_internal   <= 1'b1;
                    read_port       <= 4'd0;
                    read_op         <= OP_READ;
                    read_address    <= {quiesce_pending_sa, 3'd0};
                    read_operand    <= 64'd0;
                    read_mask       <= 64'd0;
                    read_host_word0 <= 1'b0;
                end else begin
                    read_valid      <= |grant;
                    read_internal   <= 1'b0;
                    read_port       <= grant_index;
                    read_op         <= grant_op;
                    read_address    <= {grant_sa, grant_word};
                    read_operand    <= (grant_op == OP_NEXT_SEQ) ? 64'h00000001_00000000 : grant_data;
                    read_mask       <= grant_mask;
                    read_host_word0 <= host_word0_granted;
                    if (|grant)
                        above_mask <= above_grant;
                end

                // Read to decode
                decode_valid        <= read_valid;
                decode_internal     <= read_internal;
                decode_port         <= read_port;
                decode_op           <= read_op;
                decode_address      <= read_address;
                decode_operand      <= read_operand;
                decode_mask         <= read_mask;
                decode_host_word0   <= read_host_word0;
                decode_after_write  <= compute_valid && (compute_address == read_address);
                decode_forwarded    <= read_collides;
                decode_forward_data <= write_value;

                // Decode to compute
                compute_valid    <= decode_valid;
                compute_internal <= decode_internal;
                compute_port     <= decode_port;
                compute_op       <= decode_op;
                compute_address  <= decode_address;
                compute_operand  <= decode_operand;
                compute_mask     <= decode_mask;
                compute_host_word0 <= decode_host_word0;
                compute_chained  <= compute_valid && (compute_address == decode_address);
                compute_decoded  <= memory_data;
                compute_earlier  <= earlier_value;
                compute_use_earlier <= !from_memory;

                // Check flags are counted one stage later, off the decode path
                compute_corrected     <= decode_valid && from_memory && memory_corrected;
                compute_uncorrectable <= decode_valid && from_memory && memory_uncorrectable;

                // Compute to write, every operation writes its word back
                write_valid     <= compute_valid;
                write_address   <= compute_address;
                write_value     <= new_value;
                write_disabling <= compute_valid && quiesce_now;
                write_enabling  <= compute_valid && enable_now;
            end
        end
    end

    // Enabled bits
    reg [3:0] enabled_update;

    always @(*) begin
        enabled_update = enabled_group;
        enabled_update[compute_sa[1:0]] = new_value[BIT_ENABLED];
    end

    always @(posedge clk) begin
        if (clock_enable) begin
            if (clear_active)
                enabled_shadow[clear_address[7:2]] <= 4'd0;
            else if (compute_valid && word_zero)
                enabled_shadow[compute_sa[7:2]] <= enabled_update;
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    reg [63:0] response_data;
    reg        response_refused;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                rsp_valid        <= {PORTS{1'b0}};
                response_refused <= 1'b0;
            end else begin
                rsp_valid        <= (compute_valid && !compute_internal) ? (13'd1 << compute_port) : {PORTS{1'b0}};
                response_data    <= old_value;
                response_refused <= compute_valid && refused;
            end
        end
    end

    generate
        for (port = 0; port < PORTS; port = port + 1) begin : response_bus
            assign rsp_data[port*64 +: 64] = response_data;
            if (port == HOST_PORT) begin : host
                assign rsp_refused[port] = response_refused;
            end else begin : lane
                assign rsp_refused[port] = 1'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Quiesce
    // ------------------------------------------------------------------------

    // Disables and enables act from the write stage, in the cycle of their
    // response. Every disable is parked in waiting_entry, and the scanner
    // sends it to its lane. The scanner stands still from the grant of a host
    // write of word 0 to its write stage, so that it never sends a disable
    // that an enable granted before it drops.
    wire       write_event = write_disabling || write_enabling;
    wire [7:0] write_sa    = write_address[10:3];
    wire [2:0] write_lane  = {write_value[BIT_DIRECTION], write_value[61:60]};
    wire [7:0] match_sa    = write_event ? write_sa : scan_pointer;

    // Lanes holding the SA of the compute stage or of the scanner, a cycle
    // later, so that an enable finds them in its write stage
    wire [7:0] hold_sa = compute_host_word0 ? compute_sa : scan_pointer;

    always @(posedge clk) begin : hold_check
        integer lane;
        if (clock_enable) begin
            for (lane = 0; lane < 8; lane = lane + 1)
                lane_hold[lane] <= lane_busy[lane] && (lane_sa[lane] == hold_sa);
        end
    end

    // Scanner, one entry in two cycles: the hold check, then the decision.
    // An SA is never sent while a lane still holds it.
    wire       host_word0_busy = read_host_word0 || decode_host_word0 || compute_host_word0;
    wire [3:0] entry           = waiting_entry[match_sa];
    wire [2:0] entry_lane      = entry[2:0];
    wire       scan_allowed    = (waiting_count != 9'd0) && !write_event && !host_word0_busy;
    wire       scan_decide     = scan_allowed && scan_checked;
    wire       scan_issue      = scan_decide && entry[3] && !lane_busy[entry_lane] && !(|lane_hold);
    wire       entry_dropped   = write_enabling && entry[3];

    // Waiting disables. The reset clear zeroes them through the scan
    // pointer, and an enable drops the SA's waiting disable.
    always @(posedge clk) begin
        if (clock_enable && (clear_active || write_event || scan_issue))
            waiting_entry[match_sa] <= write_disabling ? {1'b1, write_lane} : 4'd0;
    end

    // A disable parked into an empty set starts the scan at its own SA
    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                waiting_count  <= 9'd0;
                scan_pointer   <= 8'd0;
                scan_checked   <= 1'b0;
            end else begin
                if (write_disabling || scan_issue || entry_dropped)
                    waiting_count <= waiting_count + {{8{!write_disabling}}, 1'b1};

                if (write_disabling && waiting_count == 9'd0)
                    scan_pointer <= write_sa;
                else if (clear_active || scan_decide)
                    scan_pointer <= scan_pointer + 8'd1;

                scan_checked <= scan_allowed && !scan_checked;
            end
        end
    end

    // Lanes. An enable cancels the quiesce of its SA, so that the acknowledge
    // of a quiesce overtaken by an enable and a new disable sets nothing.
    wire       internal_issue = internal_pending && accepting;
    wire [7:0] internal_taken = internal_issue ? (8'd1 << internal_lane) : 8'd0;
    wire [7:0] cancel_hit     = write_enabling ? (lane_hold & lane_busy) : 8'd0;
    wire [7:0] issue_taken    = scan_issue ? (8'd1 << entry_lane) : 8'd0;
    wire [7:0] acked_next     = (lane_acked | (lane_busy & ~lane_cancelled & quiesce_done)) &
                                ~internal_taken & ~cancel_hit;

    always @(posedge clk) begin : lane_state
        integer lane;
        if (clock_enable) begin
            if (reset) begin
                lane_busy       <= 8'd0;
                lane_acked      <= 8'd0;
                lane_cancelled  <= 8'd0;
                quiesce_request <= 8'd0;
            end else begin
                quiesce_request <= issue_taken;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (internal_taken[lane] ||
                        (cancel_hit[lane] && (lane_acked[lane] || quiesce_done[lane])) ||
                        (lane_busy[lane] && lane_cancelled[lane] && quiesce_done[lane])) begin
                        lane_busy[lane]      <= 1'b0;
                        lane_acked[lane]     <= 1'b0;
                        lane_cancelled[lane] <= 1'b0;
                    end else if (cancel_hit[lane]) begin
                        lane_cancelled[lane] <= 1'b1;
                    end else if (lane_busy[lane] && quiesce_done[lane]) begin
                        lane_acked[lane] <= 1'b1;
                    end else if (issue_taken[lane]) begin
                        lane_busy[lane] <= 1'b1;
                        lane_sa[lane]   <= scan_pointer;
                    end
                end
            end
        end
    end

    generate
        for (port = 0; port < 8; port = port + 1) begin : lane_sa_bus
            assign quiesce_sa[port*8 +: 8] = lane_sa[port];
        end
    endgenerate

    assign quiesce_outstanding = (|lane_busy) || (waiting_count != 9'd0);

    // Internal word 0 write, one per acknowledge. It sets quiesced only if
    // the SA is still disabled when it computes. A host enable and a new
    // disable of the SA cannot both be granted ahead of it, because the host
    // port has one request outstanding at most, and the enable cancels the
    // lane in the cycle of its response. The SA is read from a copy of
    // lane_sa in a small memory, which takes fewer LUTs than an eight-way
    // multiplexer.
    reg  [2:0] next_lane;
    integer    pick;

    always @(*) begin
        next_lane = 3'd0;
        for (pick = 7; pick >= 0; pick = pick - 1)
            if (acked_next[pick])
                next_lane = pick[2:0];
    end

    always @(posedge clk) begin
        if (clock_enable && scan_issue)
            lane_sa_copy[entry_lane] <= scan_pointer;
    end

    assign quiesce_pending_sa = lane_sa_copy[internal_lane];

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                internal_pending <= 1'b0;
            end else begin
                internal_pending <= |acked_next;
                internal_lane    <= next_lane;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rekey event
    // ------------------------------------------------------------------------

    wire [3:0] event_port = (compute_port >= 4'd4 && compute_port <= 4'd7) ? compute_port : 4'd15;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                event_valid <= 1'b0;
            end else begin
                event_valid  <= compute_valid && !compute_internal && stopping;
                event_record <= {EVENT_REKEY, STATUS_STOPPED, compute_sa, event_port, 4'd0,
                                 32'hFFFFFFFF, 16'd0, 16'd0};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg [31:0] refused_writes;
    reg [31:0] ecc_corrected;
    reg [31:0] ecc_uncorrectable;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                refused_writes    <= 32'd0;
                ecc_corrected     <= 32'd0;
                ecc_uncorrectable <= 32'd0;
            end else begin
                if (compute_valid && refused)
                    refused_writes <= refused_writes + 32'd1;
                if (compute_corrected)
                    ecc_corrected <= ecc_corrected + 32'd1;
                if (compute_uncorrectable)
                    ecc_uncorrectable <= ecc_uncorrectable + 32'd1;
            end
        end
    end

    assign counters[COUNTER_REFUSED_WRITES*32 +: 32]    = refused_writes;
    assign counters[COUNTER_ECC_CORRECTED*32 +: 32]     = ecc_corrected;
    assign counters[COUNTER_ECC_UNCORRECTABLE*32 +: 32] = ecc_uncorrectable;

endmodule
