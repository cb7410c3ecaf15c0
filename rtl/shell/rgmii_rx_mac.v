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

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_PREAMBLE = 3'd1;
    localparam [2:0] STATE_FRAME    = 3'd2;
    localparam [2:0] STATE_END      = 3'd3;
    localparam [2:0] STATE_DISCARD  = 3'd4;

    // =======================================================================
    // Pin sample
    // =======================================================================
    // Every state below advances only on a clock that follows a sample
    reg [7:0] byte_in;
    reg       data_valid;
    reg       data_error;
    reg       step;
    reg       byte_step;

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
                byte_in    <= {rx_data_fall, rx_data_rise};
                data_valid <= rx_ctl_rise;
                data_error <= rx_ctl_rise ^ rx_ctl_fall;
            end
        end
    end

    // =======================================================================
    // Frame state
    // =======================================================================
    reg [2:0]  state;
    reg [11:0] byte_count;
    reg        byte_limit;
    reg [31:0] crc;
    reg        crc_match;
    reg [31:0] delay_line;
    reg [2:0]  delay_count;
    reg [31:0] pack_word;
    reg [1:0]  pack_count;
    reg [31:0] pending_word;
    reg        pending_valid;
    reg        words_written;
    reg        truncated;
    reg        symbol_error;
    reg        control_frame;
    reg [7:0]  header_byte;
    reg        pause_opcode;
    reg [11:0] octets_pending;

    wire [31:0] crc_next;

    crc32_d8 frame_crc (
        .crc_in  (crc),
        .data    (byte_in),
        .crc_out (crc_next)
    );

    wire in_frame    = step & (state == STATE_FRAME);
    wire frame_byte  = byte_step & (state == STATE_FRAME) & ~byte_limit;
    wire frame_ends  = in_frame & ~(data_valid & ~byte_limit);
    wire byte_exits  = frame_byte & (delay_count == 3'd4) & ~control_frame;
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
            room_for_data <= (fifo_free > {{ADDR_WIDTH{1'b0}}, 1'b1});
            room_for_last <= (fifo_free != {(ADDR_WIDTH+1){1'b0}});
        end
    end

    wire push_pending  = byte_exits & (pack_count == 2'd0) & pending_valid;
    wire overflow      = push_pending & ~room_for_data;

    wire length_error  = truncated | (byte_count[11:6] == 6'd0);
    wire fcs_error     = ~crc_match | symbol_error;
    wire frame_error   = length_error | fcs_error;
    wire end_has_data  = (pack_count != 2'd0) | pending_valid;

    // A frame that starts while the FIFO handshake is still running is kept
    // unless it needs to write before the handshake ends.
    wire write_due     = push_pending | ((state == STATE_END) & ~control_frame & end_has_data);
    wire hold_drops    = step & fifo_hold & ((state == STATE_FRAME) | (state == STATE_END))
                                   & (words_written | write_due);

    // Count and FCS restart between frames, and a reset only ever leaves
    // through STATE_IDLE, so they need no reset. The enable leaves out the
    // late hold_drops, which is safe because a dropped frame is never read.
    always @(posedge clk) begin
        if (state == STATE_IDLE || state == STATE_PREAMBLE) begin
            byte_count <= 12'd0;
            byte_limit <= 1'b0;
            crc        <= 32'hFFFFFFFF;
        end else if (frame_byte) begin
            byte_count <= byte_count + 12'd1;
            byte_limit <= (byte_count == MAX_FRAME - 12'd1);
            crc        <= crc_next;
        end
    end

    // The first byte of a word clears the rest of it, and a frame always
    // starts a new word, so the packing word needs no reset. hold_drops is
    // left out of the enable for the same reason as above.
    always @(posedge clk) begin
        if (byte_exits) begin
            case (pack_count)
                2'd0:    pack_word <= {exit_byte, 24'd0};
                2'd1:    pack_word[23:16] <= exit_byte;
                2'd2:    pack_word[15:8]  <= exit_byte;
                default: pack_word[7:0]   <= exit_byte;
            endcase
        end
    end

    // Octet count, drained by one and topped up in one adder
    wire        octets_busy  = (octets_pending != 12'd0);
    wire [11:0] octets_drain = octets_pending - {11'd0, octets_busy};
    wire [11:0] octets_add   = event_frame ? byte_count : 12'd0;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state              <= STATE_DISCARD;
            crc_match          <= 1'b0;
            delay_line         <= 32'd0;
            delay_count        <= 3'd0;
            pack_count         <= 2'd0;
            pending_word       <= 32'd0;
            pending_valid      <= 1'b0;
            words_written      <= 1'b0;
            truncated          <= 1'b0;
            symbol_error       <= 1'b0;
            control_frame      <= 1'b0;
            header_byte        <= 8'd0;
            pause_opcode       <= 1'b0;
            octets_pending     <= 12'd0;
            pause_quanta       <= 16'd0;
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

            // Octets of good frames, counted out one per clock
            event_octet    <= octets_busy;
            octets_pending <= octets_drain + octets_add;

            if (step) begin
                // In-band status between frames
                if (!data_valid && !data_error)
                    link_status <= byte_in[0];

                if (hold_drops) begin
                    state        <= STATE_DISCARD;
                    fifo_publish <= 1'b1;
                end else begin
                    case (state)

                    STATE_IDLE, STATE_PREAMBLE: begin
                        if (!data_valid)
                            state <= STATE_IDLE;
                        else if (byte_in == SFD)
                            state <= STATE_FRAME;
                        else if (byte_in == PREAMBLE)
                            state <= STATE_PREAMBLE;
                        else
                            state <= STATE_DISCARD;

                        delay_count   <= 3'd0;
                        pack_count    <= 2'd0;
                        pending_valid <= 1'b0;
                        words_written <= 1'b0;
                        truncated     <= 1'b0;
                        symbol_error  <= 1'b0;
                        control_frame <= 1'b0;
                        pause_opcode  <= 1'b0;

                        // Hold the new frame back until its type is known
                        fifo_publish  <= ~(data_valid & (byte_in == SFD));
                    end

                    STATE_FRAME: begin
                        if (frame_byte) begin
                            delay_line <= {delay_line[23:0], byte_in};
                            if (delay_count != 3'd4)
                                delay_count <= delay_count + 3'd1;
                            if (data_error)
                                symbol_error <= 1'b1;

                            // Header fields
                            case (byte_count)
                                12'd12: header_byte <= byte_in;
                                12'd13: begin
                                    if ({header_byte, byte_in} == CONTROL_TYPE) begin
                                        control_frame <= 1'b1;
                                        fifo_rewind   <= 1'b1;
                                    end else begin
                                        fifo_publish  <= 1'b1;
                                    end
                                end
                                12'd14: header_byte <= byte_in;
                                12'd15: pause_opcode <= ({header_byte, byte_in} == PAUSE_OPCODE);
                                12'd16: pause_quanta[15:8] <= byte_in;
                                12'd17: pause_quanta[7:0]  <= byte_in;
                                default: ;
                            endcase
                        end

                        // Packing
                        if (byte_exits) begin
                            pack_count <= pack_count + 2'd1;
                            if (pack_count == 2'd3) begin
                                pending_word  <= {pack_word[31:8], exit_byte};
                                pending_valid <= 1'b1;
                            end else if (pack_count == 2'd0) begin
                                pending_valid <= 1'b0;
                            end
                        end

                        // Data word, or the closing word of an overflow
                        if (push_pending) begin
                            if (!overflow) begin
                                fifo_valid    <= 1'b1;
                                fifo_data     <= {1'b0, 1'b0, 2'd0, pending_word};
                                words_written <= 1'b1;
                            end else begin
                                fifo_valid     <= words_written & room_for_last;
                                fifo_data      <= {1'b1, 1'b1, 2'd0, pending_word};
                                fifo_publish   <= 1'b1;
                                event_overflow <= 1'b1;
                                state          <= STATE_DISCARD;
                            end
                        end

                        if (frame_ends) begin
                            state <= STATE_END;
                            if (data_valid)
                                truncated <= 1'b1;
                        end
                    end

                    STATE_END: begin
                        state        <= truncated ? STATE_DISCARD : STATE_IDLE;
                        fifo_publish <= 1'b1;

                        if (control_frame) begin
                            if (frame_error) begin
                                event_length_error <= length_error;
                                event_fcs_error    <= ~length_error;
                            end else if (pause_opcode) begin
                                pause_valid <= pause_ready;
                            end
                        end else if (end_has_data && room_for_last) begin
                            fifo_valid         <= 1'b1;
                            fifo_data          <= (pack_count != 2'd0)
                                                  ? {1'b1, frame_error, pack_count, pack_word}
                                                  : {1'b1, frame_error, 2'd0, pending_word};
                            event_frame        <= ~frame_error;
                            event_length_error <= length_error;
                            event_fcs_error    <= ~length_error & fcs_error;
                        end else if (end_has_data) begin
                            event_overflow     <= 1'b1;
                        end else begin
                            event_length_error <= 1'b1;
                        end
                    end

                    default: begin
                        fifo_publish <= 1'b1;
                        if (!data_valid)
                            state <= STATE_IDLE;
                    end

                    endcase
                end
            end
        end
    end

endmodule
