// ---------------------------------------------------------------------------
// decap_drain.v  Decap window drain loop and inner packet parser
// ---------------------------------------------------------------------------

`default_nettype none

// Kept as its own module in synthesis. The LUT mapper takes a block-RAM
// output as ready at the clock edge, so in a flat lane it lets the cones
// from the slot memory grow to the depth of the longest cone in the window.
(* keep_hierarchy *)
module decap_drain (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    // Slot metadata, slot k in bits [k*W +: W]
    input  wire [10:0]  walk_length,
    input  wire [3:0]   walk_next,
    input  wire [10:0]  walk_offset,
    output wire [3:0]   skip_address,
    input  wire [3:0]   skip_next,
    output wire [3:0]   follow_slot,
    input  wire [1:0]   follow_state,
    input  wire         chain_changed,

    // Fresh entry of a drainable slot
    input  wire         start_valid,
    input  wire [3:0]   start_slot,
    input  wire [10:0]  start_position,
    output wire         start_ready,

    // Slot memory read port
    output wire         read_enable,
    output wire [11:0]  read_address,
    input  wire [63:0]  read_raw,
    input  wire [63:0]  read_data,
    input  wire         read_flagged,
    input  wire         read_uncorrectable,
    output wire         word_corrected,
    output wire         word_uncorrectable,

    // Outcomes, one cycle each
    output reg          release_valid,
    output reg  [3:0]   release_slot,
    output reg          wait_valid,
    output reg          wait_block,
    output reg  [3:0]   wait_slot,
    output reg  [10:0]  wait_position,
    output reg          lost_valid,
    output reg  [3:0]   lost_slot,
    output reg  [15:0]  lost_length,
    output reg          sent_valid,
    output reg          malformed_valid,
    output reg  [1:0]   malformed_reason,

    // Segments to the realigner
    output wire         segment_valid,
    output wire [76:0]  segment,
    input  wire         segment_full
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    // State after a slot, as kept by the slot table
    localparam [1:0] FOLLOW_HELD    = 2'd0;
    localparam [1:0] FOLLOW_LOST    = 2'd1;

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_PREP = 2'd1;
    localparam [1:0] MODE_RUN  = 2'd2;
    localparam [1:0] MODE_SKIP = 2'd3;

    localparam [15:0] IPV4_MINIMUM = 16'd20;
    localparam [15:0] IPV4_MAXIMUM = 16'd1500;
    localparam [15:0] IPV6_MAXIMUM = 16'd1460;

    // Drop reasons of a packet start, as offsets from status 0x1A
    localparam [1:0] REASON_MALFORMED = 2'd0;
    localparam [1:0] REASON_OFFSET    = 2'd1;
    localparam [1:0] REASON_LARGE     = 2'd2;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [1:0]  mode;
    reg  [3:0]  slot;
    reg  [10:0] length;          // data bytes of the current slot
    reg  [7:0]  word;            // word of the current slot under parse
    reg         peek;            // the word under parse is word 0 of the successor
    reg  [11:0] address;         // address of the last read
    reg  [15:0] start;           // next packet start, or end of the current packet
    reg         in_packet;
    reg         first_word;      // the word under parse starts a packet
    reg  [2:0]  first_lane;
    reg         first_ipv6;
    reg         packet_error;

    // Length fetch across words
    reg         fetch;
    reg         fetch_ipv6;
    reg         fetch_have_high;
    reg  [7:0]  fetch_high;
    reg  [15:0] fetch_position;  // position of the next length byte

    // Chain of held successors
    reg         walking;
    reg         chain_ready;
    reg  [3:0]  walk_slot;
    reg  [3:0]  walk_hops;
    reg  [15:0] walk_total;
    reg  [15:0] chain_total;
    reg  [1:0]  chain_end;
    reg  [3:0]  chain_hops;
    reg  [3:0]  skip_slot;
    reg  [3:0]  skip_left;
    reg  [3:0]  successor;
    reg  [10:0] successor_length;
    reg  [10:0] successor_offset;
    reg  [1:0]  follow;

    // Lengths that a packet from the next start may have. It may end in
    // the current payload (limit), or run on with exactly the successor's
    // block offset left (target), and both are capped at the largest
    // packet. The IPv6 forms are less its 40-byte header.
    reg  [15:0] limit;
    reg  [15:0] limit_ipv6;
    reg         limit_ipv6_valid;
    reg  [15:0] target;
    reg  [15:0] target_ipv6;
    reg         target_fits;
    reg         target_ipv6_fits;
    reg         room_ready;
    reg  [15:0] start_ipv6;
    reg  [15:0] start_rebased;
    reg  [15:0] start_ipv6_rebased;
    reg         moved;

    // ------------------------------------------------------------------------
    // Word geometry, from registers only
    // ------------------------------------------------------------------------

    // Data lengths are 4 modulo 8, so the last word of a slot holds 4 bytes
    wire        last_word   = !peek && ({word, 3'b100} == length);
    wire [3:0]  word_top    = last_word ? 4'd4 : 4'd8;
    wire [15:0] word_base   = peek ? {5'd0, length} : {5'd0, word, 3'd0};
    wire [15:0] word_end    = word_base + {12'd0, word_top};
    wire [3:0]  end_lane    = start[3:0] - word_base[3:0];
    wire [2:0]  start_lane  = end_lane[2:0];
    wire [16:0] end_distance = {1'b0, word_end} - {1'b0, start};
    wire        start_here  = !end_distance[16] && (end_distance[15:0] != 16'd0);
    wire        ends_here   = in_packet && !end_distance[16];

    // A new packet starts inside this word
    wire        parse_here  = !first_word && !fetch && start_here;

    wire        ipv4_high_here = ({1'b0, start_lane} + 4'd2) < word_top;
    wire        ipv6_high_here = ({1'b0, start_lane} + 4'd4) < word_top;

    // Length bytes during a fetch, where a peek maps position D+j to lane j
    wire [2:0]  fetch_lane     = fetch_position[2:0] - word_base[2:0];
    wire        fetch_complete = fetch_have_high || ({1'b0, fetch_lane} + 4'd1 < word_top);

    wire        decision_word  = parse_here || fetch;

    // Hold the loop, re-reading the same word, when the realigner is full or
    // the room for the next packet has not settled after a walk.
    wire        hold = (mode == MODE_RUN) && (segment_full || (decision_word && !room_ready));

    // ------------------------------------------------------------------------
    // Next read address, from registers only
    // ------------------------------------------------------------------------

    // The decisions taken on the word only choose whether the word read next
    // is used, never which word it is, so the slot memory stays off the address.
    wire        rewind_address = (mode == MODE_PREP) || (fetch && fetch_complete) || peek;
    wire [11:0] next_address = hold           ? address :
                               rewind_address ? {slot, start[10:3]} :
                               last_word      ? {successor, 8'd0} :
                                                {slot, word + 8'd1};

    assign read_enable  = (mode == MODE_RUN) || (mode == MODE_PREP && room_ready);
    assign read_address = next_address;

    // ------------------------------------------------------------------------
    // Word under parse
    // ------------------------------------------------------------------------

    // The parse takes the word before correction. A word with a nonzero
    // syndrome stalls the loop for a cycle and is parsed from its corrected
    // copy in the next, which keeps the decoder off the loop. The address
    // chosen in the stalled cycle is chosen again, so no read is lost.
    reg         fixed_valid;
    reg  [63:0] fixed_word;
    reg         fixed_error;

    wire [63:0] word_data  = fixed_valid ? fixed_word : read_raw;
    wire        fix_needed = (mode == MODE_RUN) && !fixed_valid && read_flagged;

    // Counted once per stall. The word read in the stalled cycle and words
    // read again under a hold are never parsed raw, so they are not counted.
    assign word_corrected     = fix_needed && !read_uncorrectable;
    assign word_uncorrectable = fix_needed && read_uncorrectable;

    // ------------------------------------------------------------------------
    // Parse
    // ------------------------------------------------------------------------

    // Per-lane tests, taken straight from the word and selected afterwards by
    // one-hot lanes that depend on registers only, to keep the parse shallow.
    reg  [7:0]  lane_pad;
    reg  [7:0]  lane_ipv4;
    reg  [7:0]  lane_ipv6;
    reg  [4:0]  ipv4_valid_at;
    reg  [4:0]  ipv4_fits_at;
    reg  [4:0]  ipv4_match_at;
    reg  [4:0]  ipv4_large_at;
    reg  [2:0]  ipv6_fits_at;
    reg  [2:0]  ipv6_match_at;
    reg  [2:0]  ipv6_large_at;
    reg  [3:0]  pair_valid_at;
    reg  [3:0]  pair_fits_at;
    reg  [15:0] pair;
    integer     lane;

    wire        fetch_bound_valid = !fetch_ipv6 || limit_ipv6_valid;

    // Tests against a constant bound are written bit by bit, because yosys
    // maps a comparison with a constant to a full carry chain
    function above;
        input [15:0] value;
        input [15:0] bound;
        integer bit_index;
        reg     equal;
        begin
            above = 1'b0;
            equal = 1'b1;
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
                if (!bound[bit_index])
                    above = above | (equal & value[bit_index]);
                equal = equal & (value[bit_index] == bound[bit_index]);
            end
        end
    endfunction

    // Lengths at bytes 0 to 3 are tested against the fetch bounds during a
    // fetch and against the IPv4 bounds otherwise, so one comparison serves
    // both. A length fits when the bound is not below it. That is written as
    // a less-than, which maps to the carry chain alone, because a
    // less-or-equal adds a 16-bit equality test in LUTs beside the chain.
    wire        low_ipv6   = fetch && fetch_ipv6;
    wire [15:0] low_limit  = low_ipv6 ? limit_ipv6 : limit;
    wire [15:0] low_target = low_ipv6 ? target_ipv6 : target;
    reg  [3:0]  low_fits_at;
    reg  [3:0]  low_match_at;
    reg  [3:0]  low_large_at;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_pad[lane]  = (word_data[63 - 8*lane -: 4] == 4'd0);
            lane_ipv4[lane] = (word_data[63 - 8*lane -: 4] == 4'd4);
            lane_ipv6[lane] = (word_data[63 - 8*lane -: 4] == 4'd6);
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            pair = word_data[63 - 8*lane -: 16];
            low_fits_at[lane]  = !(low_limit < pair);
            low_match_at[lane] = (pair == low_target);
            low_large_at[lane] = low_ipv6 ? above(pair, IPV6_MAXIMUM) : above(pair, IPV4_MAXIMUM);
        end
        for (lane = 0; lane < 5; lane = lane + 1) begin
            pair = word_data[47 - 8*lane -: 16];
            ipv4_valid_at[lane] = (pair >= IPV4_MINIMUM);
            ipv4_fits_at[lane]  = (lane < 2) ? low_fits_at[lane + 2] : !(limit < pair);
            ipv4_match_at[lane] = (lane < 2) ? low_match_at[lane + 2] : (pair == target);
            ipv4_large_at[lane] = (lane < 2) ? low_large_at[lane + 2] : above(pair, IPV4_MAXIMUM);
        end
        for (lane = 0; lane < 3; lane = lane + 1) begin
            pair = word_data[31 - 8*lane -: 16];
            ipv6_fits_at[lane]  = limit_ipv6_valid && !(limit_ipv6 < pair);
            ipv6_match_at[lane] = (pair == target_ipv6);
            ipv6_large_at[lane] = above(pair, IPV6_MAXIMUM);
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            pair = word_data[63 - 8*lane -: 16];
            pair_valid_at[lane] = fetch_ipv6 || (pair >= IPV4_MINIMUM);
            pair_fits_at[lane]  = fetch_bound_valid && low_fits_at[lane];
        end
    end

    wire [15:0] joined        = {fetch_high, word_data[63:56]};
    wire        joined_valid  = fetch_ipv6 || (joined >= IPV4_MINIMUM);
    wire        joined_fits   = fetch_bound_valid && !(low_limit < joined);
    wire        joined_match  = (joined == low_target);
    wire        joined_large  = fetch_ipv6 ? above(joined, IPV6_MAXIMUM) : above(joined, IPV4_MAXIMUM);

    // One-hot lanes, and per lane whether the whole length is in the word
    wire [7:0]  start_select = 8'd1 << start_lane;
    wire [3:0]  fetch_select = 4'd1 << fetch_lane[1:0];
    wire [7:0]  ipv4_whole   = last_word ? 8'b0000_0001 : 8'b0001_1111;
    wire [7:0]  ipv6_whole   = last_word ? 8'b0000_0000 : 8'b0000_0111;

    // Outcome of a packet start at each lane, then selected. A length is
    // sent when it ends in the payload, or runs on with exactly the held
    // successor's block offset left. Otherwise it is dropped when it is
    // above the largest packet or the successor is held, and else lost or
    // waited on. The register terms are folded in ahead of the select.
    wire        held = (follow == FOLLOW_HELD);

    function [2:0] outcome;
        input fits;
        input match;
        input beyond;
        input match_fits;
        begin
            outcome[0] = fits || (match && match_fits);
            outcome[1] = beyond || (!fits && !match && held);
            outcome[2] = !beyond && !fits && (match ? !match_fits : !held);
        end
    endfunction

    reg  [2:0]  ipv4_outcome [0:4];
    reg  [2:0]  ipv6_outcome [0:2];
    reg  [7:0]  send_at;
    reg  [7:0]  drop_at;
    reg  [7:0]  short_at;
    reg  [7:0]  large_at;

    wire [7:0]  known_ipv4   = lane_ipv4 & ipv4_whole;
    wire [7:0]  known_ipv6   = lane_ipv6 & ipv6_whole;
    wire [7:0]  invalid_at   = known_ipv4 & {3'd0, ~ipv4_valid_at};
    wire [7:0]  deferred_at  = (lane_ipv4 & ~ipv4_whole) | (lane_ipv6 & ~ipv6_whole);
    wire [7:0]  stop_at      = lane_pad | ~(lane_pad | lane_ipv4 | lane_ipv6) | invalid_at;

    always @(*) begin
        for (lane = 0; lane < 5; lane = lane + 1)
            ipv4_outcome[lane] = outcome(ipv4_fits_at[lane], ipv4_match_at[lane], ipv4_large_at[lane],
                                         target_fits);
        for (lane = 0; lane < 3; lane = lane + 1)
            ipv6_outcome[lane] = outcome(ipv6_fits_at[lane], ipv6_match_at[lane], ipv6_large_at[lane],
                                         target_ipv6_fits);
        send_at  = 8'd0;
        drop_at  = 8'd0;
        short_at = 8'd0;
        large_at = 8'd0;
        for (lane = 0; lane < 5; lane = lane + 1)
            if (known_ipv4[lane] && ipv4_valid_at[lane]) begin
                send_at[lane]  = ipv4_outcome[lane][0];
                drop_at[lane]  = ipv4_outcome[lane][1];
                short_at[lane] = ipv4_outcome[lane][2];
                large_at[lane] = ipv4_large_at[lane];
            end
        for (lane = 0; lane < 3; lane = lane + 1)
            if (known_ipv6[lane]) begin
                send_at[lane]  = ipv6_outcome[lane][0];
                drop_at[lane]  = ipv6_outcome[lane][1];
                short_at[lane] = ipv6_outcome[lane][2];
                large_at[lane] = ipv6_large_at[lane];
            end
    end

    wire        version_ipv6   = |(start_select & lane_ipv6);
    wire        version_known  = |(start_select & (lane_ipv4 | lane_ipv6));
    wire        start_send     = |(start_select & send_at);
    wire        start_drop     = |(start_select & drop_at);
    wire        start_short    = |(start_select & short_at);
    wire        start_large    = |(start_select & large_at);
    wire        start_deferred = |(start_select & deferred_at);
    wire        start_stop     = |(start_select & stop_at);
    wire        start_pad      = |(start_select & lane_pad);

    wire        fetch_valid  = fetch_have_high ? joined_valid : |(fetch_select & pair_valid_at);
    wire        fetch_fits   = fetch_have_high ? joined_fits  : |(fetch_select & pair_fits_at);
    wire        fetch_match  = fetch_have_high ? joined_match : |(fetch_select & low_match_at);
    wire        fetch_large  = fetch_have_high ? joined_large : |(fetch_select & low_large_at);
    wire [2:0]  fetch_result = outcome(fetch_fits, fetch_match, fetch_large,
                                       fetch_ipv6 ? target_ipv6_fits : target_fits);

    // Length value for the start update, through a byte rotator off the
    // decision path
    wire [2:0]  rotation    = fetch ? fetch_lane : start_lane;
    wire [63:0] rotate_one  = rotation[0] ? {word_data[55:0], word_data[63:56]} : word_data;
    wire [63:0] rotate_two  = rotation[1] ? {rotate_one[47:0], rotate_one[63:48]} : rotate_one;
    wire [63:16] parsed     = rotation[2] ? {rotate_two[31:0], rotate_two[63:48]} : rotate_two[63:16];

    wire [15:0] fetched_length = fetch_have_high ? {fetch_high, parsed[63:56]} : parsed[63:48];
    // Packet length of the events, with one adder for the IPv6 header
    wire [15:0] header_length  = fetch ? fetched_length : (version_ipv6 ? parsed[31:16] : parsed[47:32]);
    wire        header_ipv6    = fetch ? fetch_ipv6 : version_ipv6;
    wire [15:0] packet_length  = header_length + (header_ipv6 ? 16'd40 : 16'd0);

    // Start sums for each header kind, selected by the version afterwards,
    // which keeps the version test off the adders
    wire [15:0] after_fetch    = (fetch_ipv6 ? start_ipv6 : start) + fetched_length;
    wire [15:0] after_ipv4     = start + parsed[47:32];
    wire [15:0] after_ipv6     = start_ipv6 + parsed[31:16];
    wire [15:0] crossed_fetch  = (fetch_ipv6 ? start_ipv6_rebased : start_rebased) + fetched_length;
    wire [15:0] crossed_ipv4   = start_rebased + parsed[47:32];
    wire [15:0] crossed_ipv6   = start_ipv6_rebased + parsed[31:16];

    // Outcomes of a decision word
    wire        fetch_decide      = fetch && fetch_complete;
    wire        parse_known       = parse_here && start_send;
    wire        parse_deferred    = parse_here && start_deferred;
    wire        decide_send       = parse_known || (fetch_decide && fetch_valid && fetch_result[0]);
    wire        decide_malformed  = (parse_here && start_stop && !start_pad) || (fetch_decide && !fetch_valid);
    wire        decide_over       = (parse_here && start_drop) || (fetch_decide && fetch_valid && fetch_result[1]);
    wire        decide_short      = (parse_here && start_short) || (fetch_decide && fetch_valid && fetch_result[2]);
    wire        decide_large      = fetch ? fetch_large : start_large;
    wire        decide_drop       = decide_malformed || decide_over;
    wire        decide_lost       = decide_short && (chain_end == FOLLOW_LOST);
    wire        decide_wait       = decide_short && (chain_end != FOLLOW_LOST);

    // A length that runs past the last word needs the successor
    wire        fetch_continues   = parse_deferred || (fetch && !fetch_complete);
    wire        fetch_successor   = fetch_continues && last_word;
    wire        fetch_lost        = fetch_successor && (follow == FOLLOW_LOST);
    wire        fetch_wait        = fetch_successor && (follow != FOLLOW_LOST) && (follow != FOLLOW_HELD);
    wire        high_here         = version_ipv6 ? ipv6_high_here : ipv4_high_here;

    // Segment of the word that continues the current packet
    wire        body_valid = in_packet && !first_word && !peek && !fetch;
    wire        body_last  = body_valid && ends_here;
    wire [3:0]  body_top   = body_last ? end_lane : word_top;

    // Segment that starts a packet in this word
    wire        head_valid = first_word || parse_known;
    wire [2:0]  head_lane  = first_word ? first_lane : start_lane;
    wire        head_ipv6  = first_word ? first_ipv6 : version_ipv6;

    // The slot ends with this word
    wire        body_slot_end = body_last && last_word && (end_lane == 4'd4);
    wire        slot_done     = body_slot_end || (parse_here && start_stop) || decide_drop;

    wire        word_error = fixed_valid && fixed_error;

    wire        run = (mode == MODE_RUN) && !hold && !fix_needed;

    // Corrected copy of a flagged word
    always @(posedge clk) begin
        if (reset) begin
            fixed_valid <= 1'b0;
            fixed_word  <= 64'd0;
            fixed_error <= 1'b0;
        end else if (clock_enable) begin
            if (fix_needed) begin
                fixed_valid <= 1'b1;
                fixed_word  <= read_data;
                fixed_error <= read_uncorrectable;
            end else if (run) begin
                fixed_valid <= 1'b0;
            end
        end
    end

    // Every word that runs is queued, and the realigner passes over the
    // ones that carry no bytes, to keep the parse off the queue write.
    assign segment_valid = run;
    assign segment = {word_data,
                      body_valid, body_top, body_last, packet_error || word_error,
                      head_valid, head_lane, last_word, head_ipv6};

    // ------------------------------------------------------------------------
    // Loop update
    // ------------------------------------------------------------------------

    wire        to_successor = run && last_word &&
                               (first_word || (body_valid && !ends_here) || parse_known);
    wire        stop_release = run && (slot_done || decide_lost || fetch_lost);
    wire        stop_wait    = run && (decide_wait || fetch_wait);
    wire        skip_chain   = decide_lost && (chain_hops != 4'd0);

    // Start for the next word, formed for a sent packet and for none, so
    // that the send decision is the last select. A fetch and a packet start
    // never share a word, so the move to the successor is known early for
    // either outcome. After a move the start is in the successor's own
    // positions, and the rebased starts are registered copies, valid when
    // the room is.
    wire        moves_unsent = last_word && (first_word || (body_valid && !ends_here));
    wire [15:0] start_sent   = fetch        ? (moves_unsent ? crossed_fetch : after_fetch) :
                               last_word    ? (version_ipv6 ? crossed_ipv6 : crossed_ipv4) :
                                              (version_ipv6 ? after_ipv6 : after_ipv4);
    wire [15:0] start_unsent = moves_unsent ? start - {5'd0, length} : start;
    wire [15:0] start_next   = decide_send ? start_sent : start_unsent;

    // Starts are refused while an outcome is reported, so that a start never
    // acts on slot state from before that outcome
    assign start_ready  = (mode == MODE_IDLE) && !release_valid && !wait_valid;

    always @(posedge clk) begin
        if (reset) begin
            mode            <= MODE_IDLE;
            slot            <= 4'd0;
            word            <= 8'd0;
            peek            <= 1'b0;
            address         <= 12'd0;
            start           <= 16'd0;
            in_packet       <= 1'b0;
            first_word      <= 1'b0;
            first_lane      <= 3'd0;
            first_ipv6      <= 1'b0;
            packet_error    <= 1'b0;
            fetch           <= 1'b0;
            fetch_ipv6      <= 1'b0;
            fetch_have_high <= 1'b0;
            fetch_high      <= 8'd0;
            fetch_position  <= 16'd0;
            release_valid   <= 1'b0;
            release_slot    <= 4'd0;
            wait_valid      <= 1'b0;
            wait_block      <= 1'b0;
            wait_slot       <= 4'd0;
            wait_position   <= 11'd0;
            lost_valid      <= 1'b0;
            lost_slot       <= 4'd0;
            lost_length     <= 16'd0;
            sent_valid      <= 1'b0;
            malformed_valid <= 1'b0;
            malformed_reason <= REASON_MALFORMED;
        end else if (clock_enable) begin
            release_valid   <= 1'b0;
            wait_valid      <= 1'b0;
            lost_valid      <= 1'b0;
            sent_valid      <= 1'b0;
            malformed_valid <= 1'b0;

            // Outcome fields follow the slot every cycle, only the strobes
            // depend on the parse
            release_slot    <= (mode == MODE_SKIP) ? skip_slot : slot;
            wait_slot       <= slot;
            wait_position   <= start[10:0];
            wait_block      <= !chain_changed;
            lost_slot       <= slot;
            lost_length     <= (fetch_lost || (!fetch && !version_known)) ? 16'd0 : packet_length;
            malformed_reason <= decide_malformed ? REASON_MALFORMED :
                                decide_large     ? REASON_LARGE : REASON_OFFSET;

            if (read_enable)
                address <= next_address;

            case (mode)
                MODE_IDLE: begin
                    if (start_valid && start_ready) begin
                        slot       <= start_slot;
                        start      <= {5'd0, start_position};
                        word       <= start_position[10:3];
                        peek       <= 1'b0;
                        in_packet  <= 1'b0;
                        first_word <= 1'b0;
                        fetch      <= 1'b0;
                        mode       <= MODE_PREP;
                    end
                end

                MODE_PREP: begin
                    // A payload that only continues a packet is skipped whole
                    if (chain_ready && start >= {5'd0, length}) begin
                        release_valid <= 1'b1;
                        mode          <= MODE_IDLE;
                    end else if (room_ready) begin
                        mode <= MODE_RUN;
                    end
                end

                MODE_SKIP: begin
                    // Release the rest of the chain that a lost packet spans
                    release_valid <= 1'b1;
                    if (skip_left == 4'd1)
                        mode <= MODE_IDLE;
                end

                default: begin
                    if (run) begin
                        if (head_valid) begin
                            packet_error <= word_error;
                            first_word   <= 1'b0;
                        end else if (body_valid) begin
                            packet_error <= packet_error || word_error;
                        end

                        start <= start_next;

                        if (decide_send) begin
                            sent_valid <= 1'b1;
                            in_packet  <= 1'b1;
                        end else if (body_last) begin
                            in_packet  <= 1'b0;
                        end

                        // Length fetch
                        if (fetch_continues) begin
                            fetch <= 1'b1;
                            if (parse_deferred) begin
                                fetch_ipv6      <= version_ipv6;
                                fetch_have_high <= high_here;
                                fetch_high      <= version_ipv6 ? parsed[31:24] : parsed[47:40];
                                fetch_position  <= start + {13'd0, version_ipv6, !version_ipv6, high_here};
                            end else begin
                                // Only the high byte fits in the last word
                                fetch_have_high <= 1'b1;
                                fetch_high      <= parsed[63:56];
                                fetch_position  <= fetch_position + 16'd1;
                            end
                        end else if (fetch_decide) begin
                            fetch <= 1'b0;
                        end

                        // A fetched length rewinds to the packet start
                        if (fetch && fetch_complete) begin
                            peek <= 1'b0;
                            word <= start[10:3];
                            if (decide_send) begin
                                first_word <= 1'b1;
                                first_lane <= start[2:0];
                                first_ipv6 <= fetch_ipv6;
                            end
                        end else if (fetch_successor && follow == FOLLOW_HELD) begin
                            peek <= 1'b1;
                        end else if (!last_word) begin
                            word <= word + 8'd1;
                        end

                        if (decide_lost || fetch_lost)
                            lost_valid <= 1'b1;

                        if (decide_drop)
                            malformed_valid <= 1'b1;

                        // Move to the successor in mid-packet
                        if (to_successor) begin
                            release_valid <= 1'b1;
                            slot          <= successor;
                            word          <= 8'd0;
                        end

                        if (stop_release) begin
                            release_valid <= 1'b1;
                            fetch         <= 1'b0;
                            in_packet     <= 1'b0;
                            mode          <= skip_chain ? MODE_SKIP : MODE_IDLE;
                        end else if (stop_wait) begin
                            // A change in this cycle may have ended the wait, so
                            // the resume point is kept but the entry is not blocked
                            wait_valid    <= 1'b1;
                            fetch         <= 1'b0;
                            in_packet     <= 1'b0;
                            mode          <= MODE_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Chain walk
    // ------------------------------------------------------------------------

    // The walk sums the data lengths of the current slot and of every held
    // successor, one slot per cycle.
    wire [1:0]  walk_follow  = follow_state;
    wire [15:0] walk_sum     = walk_total + {5'd0, walk_length};

    assign follow_slot = walk_slot;

    // The walk after a move to the successor starts a cycle later, from
    // the updated slot, which keeps the parse off the walk registers. A
    // skip keeps the walk stopped.
    wire        walk_restart = (chain_changed || moved ||
                                (mode == MODE_IDLE && start_valid && start_ready)) && (mode != MODE_SKIP);
    wire [3:0]  walk_first   = (mode == MODE_IDLE) ? start_slot : slot;

    always @(posedge clk) begin
        if (reset) begin
            walking          <= 1'b0;
            chain_ready      <= 1'b0;
            walk_slot        <= 4'd0;
            walk_hops        <= 4'd0;
            walk_total       <= 16'd0;
            chain_total      <= 16'd0;
            chain_end        <= FOLLOW_LOST;
            chain_hops       <= 4'd0;
            successor        <= 4'd0;
            successor_length <= 11'd0;
            successor_offset <= 11'd0;
            follow           <= FOLLOW_LOST;
            length           <= 11'd0;
        end else if (clock_enable) begin
            if (walk_restart) begin
                walking     <= 1'b1;
                chain_ready <= 1'b0;
                walk_slot   <= walk_first;
                walk_hops   <= 4'd0;
                walk_total  <= 16'd0;
            end else if (walking) begin
                if (walk_hops == 4'd0) begin
                    length    <= walk_length;
                    successor <= walk_next;
                    follow    <= walk_follow;
                end
                if (walk_hops == 4'd1) begin
                    successor_length <= walk_length;
                    successor_offset <= walk_offset;
                end

                if (walk_follow == FOLLOW_HELD && walk_hops != 4'd15) begin
                    walk_slot  <= walk_next;
                    walk_hops  <= walk_hops + 4'd1;
                    walk_total <= walk_sum;
                end else begin
                    walking     <= 1'b0;
                    chain_ready <= 1'b1;
                    chain_total <= walk_sum;
                    chain_hops  <= walk_hops;
                    chain_end   <= walk_follow;
                end
            end

            // The walk restarts from the successor in the next cycle
            if (to_successor)
                length <= successor_length;
        end
    end

    // Skip pointer along the chain of a lost packet
    assign skip_address = skip_slot;

    always @(posedge clk) begin
        if (reset) begin
            skip_slot <= 4'd0;
            skip_left <= 4'd0;
        end else if (clock_enable) begin
            if (mode == MODE_SKIP) begin
                skip_slot <= skip_next;
                skip_left <= skip_left - 4'd1;
            end else begin
                skip_slot <= successor;
                skip_left <= chain_hops;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Room for the next packet
    // ------------------------------------------------------------------------

    wire [15:0] room_next   = chain_total - start;
    wire [15:0] limit_next  = {5'd0, length} - start;
    wire [15:0] target_next = limit_next + {5'd0, successor_offset};
    wire        limit_large = above(limit_next, IPV4_MAXIMUM);
    wire        target_held = (follow == FOLLOW_HELD) && !above(target_next, IPV4_MAXIMUM) &&
                              !(room_next < target_next);

    always @(posedge clk) begin
        if (reset) begin
            limit            <= 16'd0;
            limit_ipv6       <= 16'd0;
            limit_ipv6_valid <= 1'b0;
            target           <= 16'd0;
            target_ipv6      <= 16'd0;
            target_fits      <= 1'b0;
            target_ipv6_fits <= 1'b0;
            room_ready         <= 1'b0;
            start_ipv6         <= 16'd0;
            start_rebased      <= 16'd0;
            start_ipv6_rebased <= 16'd0;
            moved              <= 1'b0;
        end else if (clock_enable) begin
            limit            <= limit_large ? IPV4_MAXIMUM : limit_next;
            limit_ipv6       <= limit_large ? IPV6_MAXIMUM : limit_next - 16'd40;
            limit_ipv6_valid <= above(limit_next, 16'd39);
            target           <= target_next;
            target_ipv6      <= target_next - 16'd40;
            target_fits      <= target_held;
            target_ipv6_fits <= target_held && above(target_next, 16'd39);
            start_ipv6         <= start + 16'd40;
            start_rebased      <= start - {5'd0, length};
            start_ipv6_rebased <= start + 16'd40 - {5'd0, length};
            moved              <= to_successor;
            // Room is taken as unsettled after every decision word
            room_ready         <= chain_ready && !walk_restart && !(run && (decision_word || last_word)) &&
                                  !moved && (mode != MODE_IDLE);
        end
    end

endmodule

`default_nettype wire
