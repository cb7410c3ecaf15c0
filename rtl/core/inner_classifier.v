// ---------------------------------------------------------------------------
// inner_classifier.v  Inner frame parser, rule search and SA check
// ---------------------------------------------------------------------------

module inner_classifier #(
    parameter TUNNEL = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    // Frames from the inner port
    input  wire [63:0]  in_data,
    input  wire         in_last,
    input  wire [2:0]   in_bytes,
    input  wire         in_error,
    input  wire         in_valid,
    output wire         in_ready,

    // IP packets to the encap lane
    output reg  [63:0]  out_data,
    output reg          out_last,
    output reg  [2:0]   out_bytes,
    output reg          out_error,
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [7:0]   out_sa,
    output reg  [10:0]  out_length,

    // SA context requester
    output reg          sa_req_valid,
    input  wire         sa_req_ready,
    output wire [2:0]   sa_req_op,
    output wire [7:0]   sa_req_sa,
    output wire [2:0]   sa_req_word,
    output wire [63:0]  sa_req_data,
    output wire [63:0]  sa_req_mask,
    input  wire         sa_rsp_valid,
    input  wire [63:0]  sa_rsp_data,
    input  wire         sa_rsp_refused,

    // Rules
    input  wire         rule_write,
    input  wire [3:0]   rule_index,
    input  wire [159:0] rule_data,
    input  wire         default_sa_enable,
    input  wire [7:0]   default_sa,

    output reg          event_valid,
    output reg  [95:0]  event_record,

    output wire [191:0] counters
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [7:0] STATUS_FORWARDED  = 8'h00;
    localparam [7:0] STATUS_ERROR      = 8'h01;
    localparam [7:0] STATUS_NOT_IP     = 8'h02;
    localparam [7:0] STATUS_MALFORMED  = 8'h03;
    localparam [7:0] STATUS_NO_RULE    = 8'h04;
    localparam [7:0] STATUS_SA_REFUSED = 8'h05;

    localparam [7:0]  EVENT_FRAME   = 8'h01;
    localparam [15:0] TYPE_IPV4     = 16'h0800;
    localparam [15:0] TYPE_IPV6     = 16'h86DD;
    localparam [10:0] MAX_IP_LENGTH = 11'd1500;

    localparam [1:0]  TUNNEL_BITS   = TUNNEL;
    localparam [3:0]  PORT_NUMBER   = TUNNEL;

    localparam FIFO_DEPTH = 32;

    // ------------------------------------------------------------------------
    // Frame FIFO
    // ------------------------------------------------------------------------

    // The frame waits here while its header is classified. Every word keeps
    // its last, bytes and error fields.
    reg  [68:0] fifo_memory [0:FIFO_DEPTH-1];
    reg  [4:0]  fifo_write_pointer;
    reg  [4:0]  fifo_read_pointer;
    reg  [5:0]  fifo_count;

    wire [68:0] fifo_head  = fifo_memory[fifo_read_pointer];
    wire [63:0] head_data  = fifo_head[63:0];
    wire        head_last  = fifo_head[64];
    wire [2:0]  head_bytes = fifo_head[67:65];
    wire        head_error = fifo_head[68];

    wire        fifo_pop;

    // Key handoff from parser to search
    reg         key_valid;
    reg         key_emitted;

    assign in_ready = !reset && (fifo_count != FIFO_DEPTH) && !(key_valid && !key_emitted);

    wire accept = in_valid && in_ready;

    always @(posedge clk) begin
        if (clock_enable && accept)
            fifo_memory[fifo_write_pointer] <= {in_error, in_bytes, in_last, in_data};
    end

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                fifo_write_pointer <= 5'd0;
                fifo_read_pointer  <= 5'd0;
                fifo_count         <= 6'd0;
            end else begin
                if (accept)
                    fifo_write_pointer <= fifo_write_pointer + 5'd1;
                if (fifo_pop)
                    fifo_read_pointer <= fifo_read_pointer + 5'd1;
                fifo_count <= fifo_count + {5'd0, accept} - {5'd0, fifo_pop};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Header parser
    // ------------------------------------------------------------------------

    reg  [2:0]   parse_word;
    reg  [15:0]  parse_type;
    reg  [7:0]   parse_byte0;
    reg  [5:0]   parse_byte1;
    reg  [15:0]  parse_ipv4_length;
    reg  [15:0]  parse_ipv6_payload;
    reg  [15:0]  parse_ipv4_high;
    reg  [79:0]  parse_ipv6_high;

    // Values as known with the current word
    wire [15:0]  frame_type   = (parse_word == 3'd1) ? in_data[31:16] : parse_type;
    wire [3:0]   class_high   = (parse_word == 3'd1) ? in_data[11:8]  : parse_byte0[3:0];
    wire [5:0]   class_low    = (parse_word == 3'd1) ? in_data[7:2]   : parse_byte1;
    wire         type_ipv4    = (frame_type == TYPE_IPV4);
    wire         type_ipv6    = (frame_type == TYPE_IPV6);

    wire [16:0]  ipv6_length  = {1'b0, parse_ipv6_payload} + 17'd40;
    wire         ipv4_bad     = (parse_byte0[7:4] != 4'd4) || (parse_byte0[3:0] < 4'd5) ||
                                (parse_ipv4_length < 16'd20) || (parse_ipv4_length > {5'd0, MAX_IP_LENGTH});
    wire         ipv6_bad     = (parse_byte0[7:4] != 4'd6) || (ipv6_length > {6'd0, MAX_IP_LENGTH});

    // The key is complete at word 1 for other types, word 4 for IPv4 and
    // word 6 for IPv6, or at the last word of a shorter frame.
    wire         key_word     = ((parse_word == 3'd1) && !type_ipv4 && !type_ipv6) ||
                                ((parse_word == 3'd4) && type_ipv4) ||
                                ((parse_word == 3'd6) && type_ipv6);
    wire         key_now      = accept && !key_emitted && (key_word || in_last);
    wire         key_complete = key_word && !(parse_word == 3'd0);

    reg  [7:0]   emit_status;

    always @(*) begin
        if (parse_word == 3'd0 || (!type_ipv4 && !type_ipv6))
            emit_status = STATUS_NOT_IP;
        else if (!key_complete)
            emit_status = STATUS_MALFORMED;
        else if (type_ipv4 ? ipv4_bad : ipv6_bad)
            emit_status = STATUS_MALFORMED;
        else
            emit_status = STATUS_FORWARDED;
    end

    reg  [7:0]   key_status;
    reg          key_ipv6;
    reg  [5:0]   key_dscp;
    reg  [127:0] key_destination;
    reg  [10:0]  key_length;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                parse_word  <= 3'd0;
                key_emitted <= 1'b0;
            end else if (accept) begin
                if (in_last) begin
                    parse_word  <= 3'd0;
                    key_emitted <= 1'b0;
                end else begin
                    if (parse_word != 3'd7)
                        parse_word <= parse_word + 3'd1;
                    if (key_now)
                        key_emitted <= 1'b1;
                end

                // Header fields by word
                case (parse_word)
                    3'd1: begin
                        parse_type  <= in_data[31:16];
                        parse_byte0 <= in_data[15:8];
                        parse_byte1 <= in_data[7:2];
                    end
                    3'd2: begin
                        parse_ipv4_length  <= in_data[63:48];
                        parse_ipv6_payload <= in_data[47:32];
                    end
                    3'd3: parse_ipv4_high         <= in_data[15:0];
                    3'd4: parse_ipv6_high[79:64]  <= in_data[15:0];
                    3'd5: parse_ipv6_high[63:0]   <= in_data;
                    default: ;
                endcase
            end
        end
    end

    // Key register
    wire search_take;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                key_valid <= 1'b0;
            end else if (key_now) begin
                key_valid       <= 1'b1;
                key_status      <= emit_status;
                key_ipv6        <= type_ipv6;
                key_dscp        <= type_ipv6 ? {class_high, class_low[5:4]} : class_low;
                key_length      <= type_ipv6 ? ipv6_length[10:0] : parse_ipv4_length[10:0];
                key_destination <= type_ipv6 ? {parse_ipv6_high, in_data[63:16]}
                                             : {parse_ipv4_high, in_data[63:48], 96'd0};
            end else if (search_take) begin
                key_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rule memory
    // ------------------------------------------------------------------------

    // A rule is valid only once written after reset, so the memory itself
    // needs no clear.
    reg  [15:0]  rule_written;
    wire         issue_read;
    reg  [3:0]   search_index;
    wire [159:0] rule;

    sram_macro_1r1w #(
        .DEPTH         (16),
        .ADDRESS_WIDTH (4),
        .WIDTH         (160)
    ) rules (
        .clk           (clk),
        .write_enable  (clock_enable && rule_write),
        .write_address (rule_index),
        .write_data    (rule_data),
        .read_enable   (clock_enable && issue_read),
        .read_address  (search_index),
        .read_data     (rule)
    );

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset)
                rule_written <= 16'd0;
            else if (rule_write)
                rule_written[rule_index] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Rule search
    // ------------------------------------------------------------------------

    reg          search_busy;
    reg          search_done;
    reg  [7:0]   search_status;
    reg          search_ipv6;
    reg  [5:0]   search_dscp;
    reg  [127:0] search_destination;
    reg  [10:0]  search_length;
    reg          search_all_read;
    reg          read_valid;
    reg  [3:0]   read_index;
    reg          compare_valid;
    reg  [3:0]   compare_index;
    reg          compare_written;
    reg  [152:0] compare_rule;      // rule bits 159:135 and 127:0
    reg          match_found;
    reg  [7:0]   match_sa;

    // The rule read from the memory is registered before it is compared, so
    // that the compare starts from flops and not from the block RAM's output.
    // The written flag is taken in the same cycle as the rule, as the compare
    // took it before the register was added: a rule written in the cycle
    // after its read is not seen by that compare.
    wire [24:0]  compare_fields = compare_rule[152:128];
    wire [127:0] compare_address = compare_rule[127:0];

    // Prefix mask from the rule's length, IPv4 limited to 32 bits. Bit i of
    // the mask (from the top) is set when the length exceeds i, taken as whole
    // bytes below the length plus a partial byte, so that no comparator chain
    // is built for each of the 128 bits.
    wire [7:0]   prefix_length = compare_fields[15:8];     // rule bits 150:143
    reg  [15:0]  whole_bytes;
    reg  [7:0]   partial_bits;
    reg  [127:0] prefix_mask;
    integer      bit_number;

    always @(*) begin
        whole_bytes = ~(16'hFFFF << prefix_length[7:3]);
        case (prefix_length[2:0])
            3'd0:    partial_bits = 8'b00000000;
            3'd1:    partial_bits = 8'b10000000;
            3'd2:    partial_bits = 8'b11000000;
            3'd3:    partial_bits = 8'b11100000;
            3'd4:    partial_bits = 8'b11110000;
            3'd5:    partial_bits = 8'b11111000;
            3'd6:    partial_bits = 8'b11111100;
            default: partial_bits = 8'b11111110;
        endcase
        for (bit_number = 0; bit_number < 128; bit_number = bit_number + 1)
            prefix_mask[127 - bit_number] = (search_ipv6 || bit_number < 32) &&
                (whole_bytes[bit_number / 8] ||
                 ((prefix_length[7:3] == bit_number[7:3]) && partial_bits[7 - bit_number % 8]));
    end

    // compare_fields bit k is rule bit 135 + k
    wire rule_match = compare_valid && compare_written && compare_fields[24] &&
                      (compare_fields[23] == search_ipv6) &&
                      (((compare_address ^ search_destination) & prefix_mask) == 128'd0) &&
                      (!compare_fields[22] || (compare_fields[21:16] == search_dscp));
    wire [7:0] compare_sa = compare_fields[7:0];               // rule bits 142:135

    // Search result and SA stage handoff
    reg          lookup_valid;
    wire         lookup_take;

    assign search_take = key_valid && !search_busy && !search_done;

    // Reads are held in a cycle with a rule write, so a rule is never read
    // while it is written.
    assign issue_read = search_busy && !search_all_read && !rule_write;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                search_busy   <= 1'b0;
                search_done   <= 1'b0;
                read_valid    <= 1'b0;
                compare_valid <= 1'b0;
            end else begin
                read_valid      <= issue_read;
                read_index      <= search_index;
                compare_valid   <= read_valid;
                compare_index   <= read_index;
                compare_written <= rule_written[read_index];
                compare_rule    <= {rule[159:135], rule[127:0]};

                if (search_take) begin
                    search_status      <= key_status;
                    search_ipv6        <= key_ipv6;
                    search_dscp        <= key_dscp;
                    search_destination <= key_destination;
                    search_length      <= key_length;
                    search_index       <= 4'd0;
                    search_all_read    <= 1'b0;
                    match_found        <= 1'b0;
                    if (key_status == STATUS_FORWARDED)
                        search_busy <= 1'b1;
                    else
                        search_done <= 1'b1;
                end

                if (issue_read) begin
                    search_index <= search_index + 4'd1;
                    if (search_index == 4'd15)
                        search_all_read <= 1'b1;
                end

                if (rule_match && !match_found) begin
                    match_found <= 1'b1;
                    match_sa    <= compare_sa;
                end

                // Last compare of the sixteen
                if (search_busy && compare_valid && compare_index == 4'd15) begin
                    search_busy <= 1'b0;
                    search_done <= 1'b1;
                    if (!(rule_match || match_found)) begin
                        match_sa <= default_sa;
                        if (!default_sa_enable)
                            search_status <= STATUS_NO_RULE;
                    end else if (rule_match && !match_found) begin
                        match_sa <= compare_sa;
                    end
                end

                if (lookup_take)
                    search_done <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SA check
    // ------------------------------------------------------------------------

    reg  [7:0]   lookup_status;
    reg  [7:0]   lookup_sa;
    reg  [10:0]  lookup_length;
    reg          lookup_waiting;
    reg          lookup_known;

    wire         decision_full;
    reg          decision_push;
    reg  [7:0]   decision_status;

    assign lookup_take = search_done && !lookup_valid;

    assign sa_req_op   = 3'd0;
    assign sa_req_sa   = lookup_sa;
    assign sa_req_word = 3'd0;
    assign sa_req_data = 64'd0;
    assign sa_req_mask = 64'd0;

    // An SA is known once word 0 names this tunnel and the encap direction,
    // enabled or not
    wire sa_known  = !sa_rsp_data[62] && (sa_rsp_data[61:60] == TUNNEL_BITS);
    wire sa_usable = sa_rsp_data[63] && sa_known;

    // The answer is kept in lookup_status, so a full decision queue never
    // loses a response strobe.
    always @(*) begin
        decision_push   = lookup_valid && !decision_full && !sa_req_valid && !lookup_waiting;
        decision_status = lookup_status;
    end

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                lookup_valid   <= 1'b0;
                lookup_waiting <= 1'b0;
                sa_req_valid   <= 1'b0;
            end else begin
                if (lookup_take) begin
                    lookup_valid  <= 1'b1;
                    lookup_status <= search_status;
                    lookup_sa     <= (search_status == STATUS_FORWARDED) ? match_sa : 8'd0;
                    lookup_length <= search_length;
                    lookup_known  <= 1'b0;
                    sa_req_valid  <= (search_status == STATUS_FORWARDED);
                end

                if (sa_req_valid && sa_req_ready) begin
                    sa_req_valid   <= 1'b0;
                    lookup_waiting <= 1'b1;
                end

                if (lookup_waiting && sa_rsp_valid) begin
                    lookup_waiting <= 1'b0;
                    lookup_status  <= sa_usable ? STATUS_FORWARDED : STATUS_SA_REFUSED;
                    lookup_known   <= sa_known;
                end

                if (decision_push)
                    lookup_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision queue
    // ------------------------------------------------------------------------

    reg  [27:0]  decision_memory [0:3];
    reg  [1:0]   decision_write_pointer;
    reg  [1:0]   decision_read_pointer;
    reg  [2:0]   decision_count;
    wire         decision_pop;

    wire [27:0]  decision_head   = decision_memory[decision_read_pointer];
    assign       decision_full   = (decision_count == 3'd4);

    // Only the word 0 fields checked above are used. A read is never refused,
    // and rule bits 134:128 are reserved.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_inputs = &{1'b0, sa_rsp_refused, sa_rsp_data[59:0], rule[134:128]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (clock_enable && decision_push)
            decision_memory[decision_write_pointer] <= {lookup_known, decision_status, lookup_sa, lookup_length};
    end

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                decision_write_pointer <= 2'd0;
                decision_read_pointer  <= 2'd0;
                decision_count         <= 3'd0;
            end else begin
                if (decision_push)
                    decision_write_pointer <= decision_write_pointer + 2'd1;
                if (decision_pop)
                    decision_read_pointer <= decision_read_pointer + 2'd1;
                decision_count <= decision_count + {2'd0, decision_push} - {2'd0, decision_pop};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet output
    // ------------------------------------------------------------------------

    reg          frame_active;
    reg          frame_known;
    reg  [7:0]   frame_status;
    reg  [7:0]   frame_sa;
    reg  [10:0]  frame_length;
    reg  [12:0]  frame_word;
    reg  [15:0]  carry;
    reg  [10:0]  ip_sent;
    reg          packet_done;
    reg  [63:0]  held_data;
    reg  [2:0]   held_bytes;
    reg          tail_pending;
    reg  [15:0]  tail_data;
    reg  [2:0]   tail_bytes;
    reg          tail_error;

    wire         slot_free = !out_valid || out_ready;
    wire         forward   = (frame_status == STATUS_FORWARDED);

    assign decision_pop = !frame_active && !tail_pending && (decision_count != 3'd0);
    assign fifo_pop     = frame_active && (fifo_count != 6'd0) && slot_free;

    // Bytes of the packet still to send before this word
    wire [10:0]  remaining     = frame_length - ip_sent;
    wire [3:0]   head_count    = (head_bytes == 3'd0) ? 4'd8 : {1'b0, head_bytes};
    wire [63:0]  candidate     = {carry, head_data[63:16]};
    wire         past_header   = (frame_word >= 13'd2);
    wire [4:0]   available     = 5'd2 + {1'b0, head_count};
    wire         final_word    = (remaining <= 11'd8);
    wire         tail_case     = !final_word && (remaining <= 11'd10) &&
                                 (available >= remaining[4:0]);
    wire         short_final   = final_word && (available < remaining[4:0]);

    // Frame status as reported
    wire         short_frame   = forward && (!past_header || (!packet_done && !final_word && !tail_case) ||
                                             (!packet_done && short_final));
    wire [7:0]   report_status = head_error ? STATUS_ERROR :
                                 !forward   ? frame_status :
                                 short_frame ? STATUS_MALFORMED : STATUS_FORWARDED;
    wire [15:0]  frame_bytes   = {frame_word, 3'd0} + {12'd0, head_count};

    // An errored frame of a forwarded packet has already reached the encap
    // lane, whose packet-dropped record counts the drop. Argument bit 0 marks
    // it so that the frame record is not counted as well.
    wire         passed_on     = forward && head_error;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (reset) begin
                frame_active <= 1'b0;
                tail_pending <= 1'b0;
                out_valid    <= 1'b0;
                event_valid  <= 1'b0;
            end else begin
                event_valid <= 1'b0;
                if (out_ready)
                    out_valid <= 1'b0;

                // Frame start
                if (decision_pop) begin
                    frame_active <= 1'b1;
                    frame_known  <= decision_head[27];
                    frame_status <= decision_head[26:19];
                    frame_sa     <= decision_head[18:11];
                    frame_length <= decision_head[10:0];
                    frame_word   <= 13'd0;
                    ip_sent      <= 11'd0;
                    packet_done  <= 1'b0;
                end

                // Second word of a last input word
                if (tail_pending && slot_free) begin
                    tail_pending <= 1'b0;
                    out_valid    <= 1'b1;
                    out_data     <= {tail_data, 48'd0};
                    out_last     <= 1'b1;
                    out_bytes    <= tail_bytes;
                    out_error    <= tail_error;
                end

                if (fifo_pop) begin
                    frame_word <= frame_word + 13'd1;

                    if (forward) begin
                        carry <= head_data[15:0];
                        if (past_header && !packet_done) begin
                            if (!final_word) begin
                                // Full word of the packet
                                out_valid  <= 1'b1;
                                out_data   <= candidate;
                                out_last   <= head_last && !tail_case;
                                out_bytes  <= 3'd0;
                                out_error  <= head_last && !tail_case;
                                out_sa     <= frame_sa;
                                out_length <= frame_length;
                                ip_sent    <= ip_sent + 11'd8;
                                if (head_last && tail_case) begin
                                    tail_pending <= 1'b1;
                                    tail_data    <= head_data[15:0];
                                    tail_bytes   <= remaining[2:0];
                                    tail_error   <= head_error;
                                end
                            end else if (head_last) begin
                                // Final word with the frame end
                                out_valid  <= 1'b1;
                                out_data   <= candidate;
                                out_last   <= 1'b1;
                                out_bytes  <= remaining[2:0];
                                out_error  <= head_error || short_final;
                                out_sa     <= frame_sa;
                                out_length <= frame_length;
                            end else begin
                                // Final word, held until the frame ends
                                packet_done <= 1'b1;
                                held_data   <= candidate;
                                held_bytes  <= remaining[2:0];
                            end
                        end else if (packet_done && head_last) begin
                            out_valid  <= 1'b1;
                            out_data   <= held_data;
                            out_last   <= 1'b1;
                            out_bytes  <= held_bytes;
                            out_error  <= head_error;
                            out_sa     <= frame_sa;
                            out_length <= frame_length;
                        end
                    end

                    // Frame end
                    if (head_last) begin
                        frame_active <= 1'b0;
                        event_valid  <= 1'b1;
                        event_record <= {EVENT_FRAME, report_status, frame_sa, PORT_NUMBER, 3'd0,
                                         frame_known, 32'd0, frame_bytes, 15'd0, passed_on};
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // One counter per frame status 0x00 to 0x05, in status order
    genvar counter;
    generate
        for (counter = 0; counter < 6; counter = counter + 1) begin : status_counter
            reg [31:0] count;

            always @(posedge clk) begin
                if (clock_enable) begin
                    if (reset)
                        count <= 32'd0;
                    else if (event_valid && event_record[87:80] == counter)
                        count <= count + 32'd1;
                end
            end

            assign counters[counter*32 +: 32] = count;
        end
    endgenerate

endmodule
