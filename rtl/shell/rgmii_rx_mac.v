// ---------------------------------------------------------------------------
// rgmii_rx_mac.v  Receive MAC, FCS check and FIFO writer
// ---------------------------------------------------------------------------
module rgmii_rx_mac #(
    parameter [11:0] MAX_FRAME = 12'd1518,
    parameter ADDR_WIDTH = 10
) (
    input  wire                clk,
    input  wire                reset,

    input  wire                sample_valid,
    input  wire [3:0]          rx_data_rise,
    input  wire [3:0]          rx_data_fall,
    input  wire                rx_ctl_rise,
    input  wire                rx_ctl_fall,

    output reg                 fifo_valid,
    output reg  [35:0]         fifo_data,
    output reg                 fifo_publish,
    output reg                 fifo_rewind,
    input  wire [ADDR_WIDTH:0] fifo_free,
    input  wire                fifo_hold,

    output reg                 pause_valid,
    output reg  [15:0]         pause_quanta,
    input  wire                pause_ready,

    output reg                 link_status,

    output reg                 event_octet,
    output reg                 event_frame,
    output reg                 event_fcs_error,
    output reg                 event_length_error,
    output reg                 event_overflow
);

    localparam [31:0] CRC_RESIDUE  = 32'hDEBB20E3;
    localparam [7:0]  PREAMBLE     = 8'h55;
    localparam [7:0]  SFD          = 8'hD5;
    localparam [15:0] CONTROL_TYPE = 16'h8808;
    localparam [15:0] PAUSE_OPCODE = 16'h0001;

    // One-hot frame state. Idle and preamble behave alike, so they share
    // the waiting state.
    localparam WAIT    = 0;
    localparam FRAME   = 1;
    localparam END     = 2;
    localparam DISCARD = 3;

    localparam [3:0] STATE_WAIT    = 4'b0001;
    localparam [3:0] STATE_FRAME   = 4'b0010;
    localparam [3:0] STATE_END     = 4'b0100;
    localparam [3:0] STATE_DISCARD = 4'b1000;

    // =======================================================================
    // Pin sample
    // =======================================================================
    // Every state below advances only on a clock that follows a sample
    reg [7:0]  byte_in;
    reg [31:0] byte_term;
    reg        data_valid;
    reg        data_error;
    reg        step;
    reg        byte_step;

    wire [7:0]  sample_byte = {rx_data_fall, rx_data_rise};
    wire [31:0] sample_term;

    // The FCS is linear in its state and its data, so the share of each
    // byte is computed here, a clock ahead of the loop that adds it
    crc32_d8 byte_crc (
        .crc_in  (32'd0),
        .data    (sample_byte),
        .crc_out (sample_term)
    );

    always @(posedge clk or posedge reset) begin
        // Reset as if in mid-frame, so a frame start is only taken after
        // RX_CTL has been seen low
        if (reset) begin
            byte_in    <= 8'd0;
            data_valid <= 1'b1;
            data_error <= 1'b0;
            step       <= 1'b0;
            byte_step  <= 1'b0;
        end else begin
            step      <= sample_valid;
            byte_step <= sample_valid & rx_ctl_rise;
            if (sample_valid) begin
                byte_in    <= sample_byte;
                data_valid <= rx_ctl_rise;
                data_error <= rx_ctl_rise ^ rx_ctl_fall;
            end
        end
    end

    // Used only with byte_step, which needs a sample first
    always @(posedge clk) begin
        if (sample_valid)
            byte_term <= sample_term;
    end

    // =======================================================================
    // Frame state
    // =======================================================================
    reg [3:0]  state;
    reg [11:0] byte_count;
    reg        byte_limit;
    reg [5:0]  header_at;
    reg        long_enough;
    reg [31:0] crc;
    reg        crc_match;
    reg [31:0] delay_line;
    reg [3:0]  delay_fill;
    reg [23:0] pack_word;      // last three bytes; the fourth goes straight to pending_word
    reg [1:0]  pack_count;
    reg [31:0] pending_word;
    reg        pending_valid;
    reg        words_written;
    reg        truncated;
    reg        symbol_error;
    reg        control_frame;
    reg        type_high_match;
    reg        opcode_high_match;
    reg        pause_opcode;
    reg [11:0] octets_pending;

    wire [31:0] crc_shifted;

    crc32_d8 frame_crc (
        .crc_in  (crc),
        .data    (8'd0),
        .crc_out (crc_shifted)
    );

    wire in_frame    = step & state[FRAME];
    wire frame_byte  = byte_step & state[FRAME] & ~byte_limit;
    wire frame_ends  = in_frame & ~(data_valid & ~byte_limit);
    wire byte_exits  = frame_byte & delay_fill[3] & ~control_frame;
    wire [7:0] exit_byte = delay_line[31:24];

    // A data word needs room for itself and for the closing word, so an
    // overflowing frame can always be ended with its error flag. The room
    // flags trail the writes by three clocks, which is safe because data
    // words are at least four clocks apart and the closing word uses the
    // spare word.
    reg room_for_data;
    reg room_for_last;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            room_for_data <= 1'b0;
            room_for_last <= 1'b0;
        end else begin
            room_for_data <= |fifo_free[ADDR_WIDTH:1];
            room_for_last <= (fifo_free != {(ADDR_WIDTH+1){1'b0}});
        end
    end

    wire push_pending  = byte_exits & (pack_count == 2'd0) & pending_valid;
    wire overflow      = push_pending & ~room_for_data;

    wire length_error  = truncated | ~long_enough;
    wire fcs_error     = ~crc_match | symbol_error;
    wire frame_error   = length_error | fcs_error;
    wire end_has_data  = (pack_count != 2'd0) | pending_valid;

    // A frame that starts while the FIFO handshake is still running is kept
    // unless it needs to write before the handshake ends. The test is split
    // by state so that the end-of-frame decisions do not wait for the
    // packing logic.
    wire hold_in_frame = fifo_hold & (words_written | push_pending);
    wire hold_at_end   = fifo_hold & (words_written | (~control_frame & end_has_data));

    // Count, header flags and FCS restart between frames, and a reset only
    // ever leaves through the waiting state, so they need no reset. The
    // enable leaves out the late hold test, which is safe because a dropped
    // frame is never read. The header flags are a shift register, so that
    // no field capture compares the count.
    always @(posedge clk) begin
        if (state[WAIT]) begin
            byte_count  <= 12'd0;
            byte_limit  <= 1'b0;
            header_at   <= 6'd0;
            long_enough <= 1'b0;
            crc         <= 32'hFFFFFFFF;
        end else if (frame_byte) begin
            byte_count  <= byte_count + 12'd1;
            byte_limit  <= (byte_count == MAX_FRAME - 12'd1);
            header_at   <= {header_at[4:0], byte_count == 12'd11};
            long_enough <= long_enough | (byte_count == 12'd63);
            crc         <= crc_shifted ^ byte_term;
        end
    end

    // Bytes shift into the packing word from the right, so that its 24 flops
    // share one enable and need no reset or byte decode; the closing word
    // left-aligns a part word below. A frame always starts a new word, and
    // the hold test is left out of the enable for the same reason as above.
    always @(posedge clk) begin
        if (byte_exits)
            pack_word <= {pack_word[15:0], exit_byte};
    end

    // Part word of the closing word, first byte in bits 31:24 and the unused
    // bytes zero
    reg [31:0] pack_aligned;

    always @(*) begin
        case (pack_count)
            2'd1:    pack_aligned = {pack_word[7:0], 24'd0};
            2'd2:    pack_aligned = {pack_word[15:0], 16'd0};
            default: pack_aligned = {pack_word[23:0], 8'd0};
        endcase
    end

    // =======================================================================
    // Frame contents
    // =======================================================================
    // These registers follow the bytes whether or not the hold ends the
    // frame, because a dropped frame goes to the discard state and the
    // waiting state clears them before the next frame.
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            delay_line        <= 32'd0;
            delay_fill        <= 4'd0;
            pack_count        <= 2'd0;
            pending_word      <= 32'd0;
            pending_valid     <= 1'b0;
            words_written     <= 1'b0;
            truncated         <= 1'b0;
            symbol_error      <= 1'b0;
            control_frame     <= 1'b0;
            type_high_match   <= 1'b0;
            opcode_high_match <= 1'b0;
            pause_opcode      <= 1'b0;
            pause_quanta      <= 16'd0;
        end else if (state[WAIT]) begin
            delay_fill        <= 4'd0;
            pack_count        <= 2'd0;
            pending_valid     <= 1'b0;
            words_written     <= 1'b0;
            truncated         <= 1'b0;
            symbol_error      <= 1'b0;
            control_frame     <= 1'b0;
            pause_opcode      <= 1'b0;
        end else begin
            if (frame_byte) begin
                delay_line <= {delay_line[23:0], byte_in};
                delay_fill <= {delay_fill[2:0], 1'b1};
                if (data_error)
                    symbol_error <= 1'b1;
            end

            // Header fields
            if (frame_byte && header_at[0])
                type_high_match <= (byte_in == CONTROL_TYPE[15:8]);
            if (frame_byte && header_at[1] && type_high_match && byte_in == CONTROL_TYPE[7:0])
                control_frame <= 1'b1;
            if (frame_byte && header_at[2])
                opcode_high_match <= (byte_in == PAUSE_OPCODE[15:8]);
            if (frame_byte && header_at[3])
                pause_opcode <= opcode_high_match & (byte_in == PAUSE_OPCODE[7:0]);
            if (frame_byte && header_at[4])
                pause_quanta[15:8] <= byte_in;
            if (frame_byte && header_at[5])
                pause_quanta[7:0] <= byte_in;

            // Packing
            if (byte_exits) begin
                pack_count <= pack_count + 2'd1;
                if (pack_count == 2'd3) begin
                    pending_word  <= {pack_word[23:0], exit_byte};
                    pending_valid <= 1'b1;
                end else if (pack_count == 2'd0) begin
                    pending_valid <= 1'b0;
                end
            end

            if (push_pending && room_for_data)
                words_written <= 1'b1;

            if (frame_ends && data_valid)
                truncated <= 1'b1;
        end
    end

    // =======================================================================
    // FIFO writes, PAUSE and events
    // =======================================================================
    // Octets of good frames are counted out one per clock. The count is
    // topped up on the clock after a good frame and drained on the others.
    // Both go through one adder, the drain adding all ones, and octets_busy
    // is registered, so the adder input is one LUT from the flops.
    reg octets_busy;

    wire type_is_control = type_high_match & (byte_in == CONTROL_TYPE[7:0]);

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state              <= STATE_DISCARD;
            crc_match          <= 1'b0;
            octets_pending     <= 12'd0;
            octets_busy        <= 1'b0;
            pause_valid        <= 1'b0;
            fifo_valid         <= 1'b0;
            fifo_data          <= 36'd0;
            fifo_publish       <= 1'b1;
            fifo_rewind        <= 1'b0;
            link_status        <= 1'b0;
            event_octet        <= 1'b0;
            event_frame        <= 1'b0;
            event_fcs_error    <= 1'b0;
            event_length_error <= 1'b0;
            event_overflow     <= 1'b0;
        end else begin
            fifo_valid         <= 1'b0;
            fifo_rewind        <= 1'b0;
            pause_valid        <= 1'b0;
            event_frame        <= 1'b0;
            event_fcs_error    <= 1'b0;
            event_length_error <= 1'b0;
            event_overflow     <= 1'b0;
            crc_match          <= (crc == CRC_RESIDUE);

            // Octet count
            event_octet <= octets_busy & ~event_frame;
            octets_busy <= event_frame | (|octets_pending[11:1]);
            octets_pending <= octets_pending + (event_frame ? byte_count : {12{octets_busy}});

            // Word for the FIFO, loaded on every clock and qualified by
            // fifo_valid, so that it has no enable
            if (state[END])
                fifo_data <= (pack_count != 2'd0)
                             ? {1'b1, frame_error, pack_count, pack_aligned}
                             : {1'b1, frame_error, 2'd0, pending_word};
            else
                fifo_data <= {~room_for_data, ~room_for_data, 2'd0, pending_word};

            if (step) begin
                // In-band status between frames
                if (!data_valid && !data_error)
                    link_status <= byte_in[0];

                if (state[WAIT]) begin
                    if (!data_valid)
                        state <= STATE_WAIT;
                    else if (byte_in == SFD)
                        state <= STATE_FRAME;
                    else if (byte_in == PREAMBLE)
                        state <= STATE_WAIT;
                    else
                        state <= STATE_DISCARD;

                    // Hold the new frame back until its type is known
                    fifo_publish <= ~(data_valid & (byte_in == SFD));
                end

                if (state[FRAME]) begin
                    if (hold_in_frame) begin
                        state        <= STATE_DISCARD;
                        fifo_publish <= 1'b1;
                    end else begin
                        if (frame_byte && header_at[1]) begin
                            if (type_is_control)
                                fifo_rewind  <= 1'b1;
                            else
                                fifo_publish <= 1'b1;
                        end

                        // Data word, or the closing word of an overflow
                        if (push_pending) begin
                            if (!overflow) begin
                                fifo_valid     <= 1'b1;
                            end else begin
                                fifo_valid     <= words_written & room_for_last;
                                fifo_publish   <= 1'b1;
                                event_overflow <= 1'b1;
                                state          <= STATE_DISCARD;
                            end
                        end

                        if (frame_ends)
                            state <= STATE_END;
                    end
                end

                if (state[END]) begin
                    fifo_publish <= 1'b1;
                    if (hold_at_end) begin
                        state <= STATE_DISCARD;
                    end else begin
                        state <= truncated ? STATE_DISCARD : STATE_WAIT;

                        if (control_frame) begin
                            if (frame_error) begin
                                event_length_error <= length_error;
                                event_fcs_error    <= ~length_error;
                            end else if (pause_opcode) begin
                                pause_valid <= pause_ready;
                            end
                        end else if (end_has_data && room_for_last) begin
                            fifo_valid         <= 1'b1;
                            event_frame        <= ~frame_error;
                            event_length_error <= length_error;
                            event_fcs_error    <= ~length_error & fcs_error;
                        end else if (end_has_data) begin
                            event_overflow     <= 1'b1;
                        end else begin
                            event_length_error <= 1'b1;
                        end
                    end
                end

                if (state[DISCARD]) begin
                    fifo_publish <= 1'b1;
                    if (!data_valid)
                        state <= STATE_WAIT;
                end
            end
        end
    end

endmodule
