// ---------------------------------------------------------------------------
// rgmii_tx_mac.v  Transmit MAC, framing, padding and FCS
// ---------------------------------------------------------------------------
module rgmii_tx_mac (
    input  wire        tx_clk,
    input  wire        tx_reset,

    input  wire        fifo_valid,
    input  wire [35:0] fifo_data,
    output wire        fifo_ready,
    input  wire        fifo_mark_pending,
    output reg         fifo_mark_take,
    input  wire        fifo_hold,

    input  wire        pause_request,
    input  wire [15:0] pause_request_quanta,
    output reg         pause_started,
    output reg         pause_started_xoff,
    input  wire        transmit_paused,
    input  wire [47:0] station_address,

    output wire [3:0]  tx_data_rise,
    output wire [3:0]  tx_data_fall,
    output wire        tx_ctl_rise,
    output wire        tx_ctl_fall,

    output reg         event_octet,
    output reg         event_frame,
    output reg         event_bad_fcs,
    output reg         event_pause
);

    localparam [7:0] PREAMBLE    = 8'h55;
    localparam [7:0] SFD         = 8'hD5;
    localparam [5:0] MIN_PAYLOAD = 6'd60;
    localparam [3:0] GAP_BYTES   = 4'd12;

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_PREAMBLE = 3'd1;
    localparam [2:0] STATE_DATA     = 3'd2;
    localparam [2:0] STATE_CONTROL  = 3'd3;
    localparam [2:0] STATE_PAD      = 3'd4;
    localparam [2:0] STATE_FCS      = 3'd5;
    localparam [2:0] STATE_GAP      = 3'd6;

    localparam [1:0] KIND_PREAMBLE = 2'd0;
    localparam [1:0] KIND_BODY     = 2'd1;
    localparam [1:0] KIND_FCS      = 2'd2;

    // =======================================================================
    // Byte sequencer
    // =======================================================================
    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [1:0]  lane;
    reg  [5:0]  body_count;
    reg  [11:0] frame_length;
    reg  [11:0] octets_pending;
    reg         body_short;
    reg         invert_fcs;
    reg         discard;
    reg  [15:0] control_quanta;

    // Outcome of the frame on the wire
    localparam [1:0] OUTCOME_FRAME    = 2'd0;
    localparam [1:0] OUTCOME_ERROR    = 2'd1;
    localparam [1:0] OUTCOME_UNDERRUN = 2'd2;
    localparam [1:0] OUTCOME_PAUSE    = 2'd3;
    reg  [1:0]  outcome;

    reg         next_enable;
    reg  [7:0]  next_byte;
    reg  [1:0]  next_kind;
    reg  [1:0]  next_fcs_index;

    // Word being sent, held locally so the block RAM output only feeds a
    // register at the transmit clock rate
    reg  [35:0] current_word;
    reg         current_valid;

    wire        current_last  = current_word[35];
    wire        current_error = current_word[34];
    wire [1:0]  current_count = current_word[33:32];
    wire        lane_final    = current_last ? (lane == current_count - 2'd1) : (lane == 2'd3);
    wire        sending       = (state == STATE_DATA) & ~fifo_hold & current_valid;

    wire        take_first    = (state == STATE_PREAMBLE) & (outcome != OUTCOME_PAUSE) & ~current_valid;
    wire        take_next     = sending & lane_final & ~current_last;
    wire        take_discard  = (state == STATE_IDLE) & discard & ~(current_valid & current_last);

    assign fifo_ready = fifo_valid & ~fifo_hold & (take_first | take_next | take_discard);

    // The word buffer loads on every clock in which the sequencer would take
    // a word, whether the FIFO offers one or not, so that its 36 enables see
    // only the sequencer's own flops and not the FIFO's valid and hold. The
    // buffer is dead on each such clock: take_first wants it empty, the
    // step for take_next sends its last lane, and take_discard drops it;
    // current_valid alone says whether the loaded word is one.
    wire        word_load     = take_first | take_discard
                              | ((state == STATE_DATA) & current_valid & lane_final & ~current_last);

    reg  [7:0]  word_byte;
    always @(*) begin
        case (lane)
            2'd0:    word_byte = current_word[31:24];
            2'd1:    word_byte = current_word[23:16];
            2'd2:    word_byte = current_word[15:8];
            default: word_byte = current_word[7:0];
        endcase
    end

    // PAUSE frame bytes, looked up one clock ahead of the sequencer so that
    // the lookup is off the paths into next_byte. The step is one ahead of
    // body_count in STATE_CONTROL and zero before it.
    reg  [4:0]  control_step;
    reg  [7:0]  control_next;
    wire        control_ahead = (state == STATE_CONTROL) | ((state == STATE_PREAMBLE) & (step == 4'd7));

    reg  [7:0]  control_byte;
    always @(*) begin
        case (control_step)
            5'd0:    control_byte = 8'h01;
            5'd1:    control_byte = 8'h80;
            5'd2:    control_byte = 8'hC2;
            5'd3:    control_byte = 8'h00;
            5'd4:    control_byte = 8'h00;
            5'd5:    control_byte = 8'h01;
            5'd6:    control_byte = station_address[47:40];
            5'd7:    control_byte = station_address[39:32];
            5'd8:    control_byte = station_address[31:24];
            5'd9:    control_byte = station_address[23:16];
            5'd10:   control_byte = station_address[15:8];
            5'd11:   control_byte = station_address[7:0];
            5'd12:   control_byte = 8'h88;
            5'd13:   control_byte = 8'h08;
            5'd14:   control_byte = 8'h00;
            5'd15:   control_byte = 8'h01;
            5'd16:   control_byte = control_quanta[15:8];
            default: control_byte = control_quanta[7:0];
        endcase
    end

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            control_step <= 5'd0;
            control_next <= 8'h01;
        end else begin
            control_step <= control_ahead ? control_step + 5'd1 : 5'd0;
            control_next <= control_byte;
        end
    end

    // Octets of good data frames are counted out one per clock. The count
    // is topped up by the length plus one on the clock after a good frame
    // and drained on the others. Both go through one adder, the drain adding
    // all ones. The low bits of event_frame in octets_step add the one of
    // the top-up as a carry.
    reg         octets_busy;
    wire [11:0] octets_added = event_frame ? frame_length : {12{octets_busy}};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] octets_step  = {octets_pending, event_frame} + {octets_added, event_frame};
    /* verilator lint_on UNUSEDSIGNAL */

    wire start_control = pause_request;
    wire start_data    = ~transmit_paused & fifo_mark_pending & fifo_valid & ~discard;

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            state             <= STATE_IDLE;
            step              <= 4'd0;
            lane              <= 2'd0;
            body_count        <= 6'd0;
            octets_pending    <= 12'd0;
            octets_busy       <= 1'b0;
            event_octet       <= 1'b0;
            body_short        <= 1'b1;
            invert_fcs        <= 1'b0;
            discard           <= 1'b0;
            control_quanta    <= 16'd0;
            outcome           <= OUTCOME_FRAME;
            current_word      <= 36'd0;
            current_valid     <= 1'b0;
            fifo_mark_take    <= 1'b0;
            pause_started     <= 1'b0;
            pause_started_xoff <= 1'b0;
            next_enable       <= 1'b0;
            next_byte         <= 8'd0;
            next_kind         <= KIND_PREAMBLE;
            next_fcs_index    <= 2'd0;
            event_frame       <= 1'b0;
            event_bad_fcs     <= 1'b0;
            event_pause       <= 1'b0;
        end else begin
            fifo_mark_take    <= 1'b0;
            pause_started     <= 1'b0;
            next_enable       <= 1'b0;
            next_kind         <= KIND_PREAMBLE;
            event_frame       <= 1'b0;
            event_bad_fcs     <= 1'b0;
            event_pause       <= 1'b0;

            // Octet count
            event_octet <= octets_busy & ~event_frame;
            octets_busy <= event_frame | (|octets_pending[11:1]);
            octets_pending <= octets_step[12:1];

            // Word buffer. Words of a frame being discarded also pass through
            // it, so that the block RAM output only ever feeds a register.
            if (word_load)
                current_word <= fifo_data;

            if (fifo_hold) begin
                current_valid <= 1'b0;
            end else if (fifo_ready) begin
                current_valid <= 1'b1;
            end else if ((sending && lane_final) || take_discard) begin
                current_valid <= 1'b0;
            end

            if (fifo_hold)
                discard <= 1'b0;
            else if ((state == STATE_IDLE) && current_valid && current_last)
                discard <= 1'b0;

            if ((state == STATE_IDLE) && discard && current_valid && current_last)
                current_valid <= 1'b0;

            case (state)

            STATE_IDLE: begin
                step       <= 4'd0;
                lane       <= 2'd0;
                body_count <= 6'd0;
                body_short <= 1'b1;
                invert_fcs <= 1'b0;

                if (discard) begin
                    // Rest of a frame cut short by an underrun
                end else if (start_control) begin
                    state          <= STATE_PREAMBLE;
                    outcome        <= OUTCOME_PAUSE;
                    control_quanta <= pause_request_quanta;
                    pause_started  <= 1'b1;
                    pause_started_xoff <= (pause_request_quanta != 16'd0);
                end else if (start_data && !fifo_hold) begin
                    state          <= STATE_PREAMBLE;
                    outcome        <= OUTCOME_FRAME;
                    fifo_mark_take <= 1'b1;
                end
            end

            STATE_PREAMBLE: begin
                next_enable <= 1'b1;
                next_kind   <= KIND_PREAMBLE;
                next_byte   <= (step == 4'd7) ? SFD : PREAMBLE;
                step        <= step + 4'd1;
                if (step == 4'd7)
                    state <= (outcome == OUTCOME_PAUSE) ? STATE_CONTROL : STATE_DATA;
            end

            STATE_DATA: begin
                next_enable <= 1'b1;
                if (!sending) begin
                    // Underrun or flush: close the frame with a bad FCS now
                    next_kind      <= KIND_FCS;
                    next_fcs_index <= 2'd0;
                    invert_fcs     <= 1'b1;
                    outcome        <= OUTCOME_UNDERRUN;
                    discard        <= ~fifo_hold;
                    step           <= 4'd1;
                    state          <= STATE_FCS;
                end else begin
                    next_kind <= KIND_BODY;
                    next_byte <= word_byte;
                    lane      <= lane + 2'd1;
                    if (body_short)
                        body_count <= body_count + 6'd1;
                    if (body_count == MIN_PAYLOAD - 6'd1)
                        body_short <= 1'b0;
                    if (lane_final) begin
                        lane <= 2'd0;
                        if (current_last) begin
                            invert_fcs <= current_error;
                            outcome    <= current_error ? OUTCOME_ERROR : OUTCOME_FRAME;
                            step       <= 4'd0;
                            state      <= (body_short && body_count != MIN_PAYLOAD - 6'd1)
                                          ? STATE_PAD : STATE_FCS;
                        end
                    end
                end
            end

            STATE_CONTROL: begin
                next_enable <= 1'b1;
                next_kind   <= KIND_BODY;
                next_byte   <= control_next;
                body_count  <= body_count + 6'd1;
                if (body_count == 6'd17)
                    state <= STATE_PAD;
            end

            STATE_PAD: begin
                next_enable <= 1'b1;
                next_kind   <= KIND_BODY;
                next_byte   <= 8'd0;
                body_count  <= body_count + 6'd1;
                step        <= 4'd0;
                if (body_count == MIN_PAYLOAD - 6'd1) begin
                    body_short <= 1'b0;
                    state      <= STATE_FCS;
                end
            end

            STATE_FCS: begin
                next_enable    <= 1'b1;
                next_kind      <= KIND_FCS;
                next_fcs_index <= step[1:0];
                step           <= step + 4'd1;
                if (step == 4'd3) begin
                    step              <= 4'd0;
                    state             <= STATE_GAP;
                    event_frame       <= (outcome == OUTCOME_FRAME);
                    event_bad_fcs     <= (outcome == OUTCOME_ERROR) | (outcome == OUTCOME_UNDERRUN);
                    event_pause       <= (outcome == OUTCOME_PAUSE);
                end
            end

            // The decision cycle in STATE_IDLE is the last byte of the gap
            default: begin
                step <= step + 4'd1;
                if (step == GAP_BYTES - 4'd2)
                    state <= STATE_IDLE;
            end

            endcase
        end
    end

    // Frame length from destination address to FCS. The reset leaves the
    // sequencer idle, which clears the length, so it needs no reset.
    always @(posedge tx_clk) begin
        if (next_enable && next_kind != KIND_PREAMBLE)
            frame_length <= frame_length + 12'd1;
        else if (state == STATE_IDLE)
            frame_length <= 12'd0;
    end

    // =======================================================================
    // FCS stage
    // =======================================================================
    reg         fcs_enable;
    reg  [7:0]  fcs_byte;
    reg  [1:0]  fcs_kind;
    reg  [1:0]  fcs_index;
    reg         fcs_invert;
    reg  [31:0] fcs_term;
    reg  [31:0] crc;
    wire [31:0] next_term;
    wire [31:0] crc_shifted;

    // The FCS is linear in its state and its data, so each byte's share is
    // registered with the byte and added in the loop below
    crc32_d8 byte_crc (
        .crc_in  (32'd0),
        .data    (next_byte),
        .crc_out (next_term)
    );

    crc32_d8 frame_crc (
        .crc_in  (crc),
        .data    (8'd0),
        .crc_out (crc_shifted)
    );

    // Used only with the byte that loads it
    always @(posedge tx_clk) begin
        fcs_term <= next_term;
    end

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            fcs_enable <= 1'b0;
            fcs_byte   <= 8'd0;
            fcs_kind   <= KIND_PREAMBLE;
            fcs_index  <= 2'd0;
            fcs_invert <= 1'b0;
        end else begin
            fcs_enable <= next_enable;
            fcs_byte   <= next_byte;
            fcs_kind   <= next_kind;
            fcs_index  <= next_fcs_index;
            fcs_invert <= invert_fcs;
        end
    end

    // The reset sets fcs_kind to KIND_PREAMBLE, which loads the FCS
    always @(posedge tx_clk) begin
        if (fcs_kind == KIND_PREAMBLE)
            crc <= 32'hFFFFFFFF;
        else if (fcs_kind == KIND_BODY && fcs_enable)
            crc <= crc_shifted ^ fcs_term;
    end

    // =======================================================================
    // Output stage
    // =======================================================================
    reg         out_enable;
    reg  [7:0]  out_byte;
    reg  [7:0]  crc_byte;

    always @(*) begin
        case (fcs_index)
            2'd0:    crc_byte = crc[7:0];
            2'd1:    crc_byte = crc[15:8];
            2'd2:    crc_byte = crc[23:16];
            default: crc_byte = crc[31:24];
        endcase
    end

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            out_enable  <= 1'b0;
            out_byte    <= 8'd0;
        end else begin
            out_enable  <= fcs_enable;
            if (fcs_kind == KIND_FCS)
                out_byte <= fcs_invert ? crc_byte : ~crc_byte;
            else
                out_byte <= fcs_byte;
        end
    end

    assign tx_data_rise = out_byte[3:0];
    assign tx_data_fall = out_byte[7:4];
    assign tx_ctl_rise  = out_enable;
    assign tx_ctl_fall  = out_enable;

endmodule
