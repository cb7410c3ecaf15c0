// ---------------------------------------------------------------------------
// rgmii_port.v  RGMII port bridge between PHY and core streams
// ---------------------------------------------------------------------------

// Kept as its own module in synthesis. The LUT mapper sets one depth target
// for the whole module it maps, so in the flat design it lets the tx_clk
// cones grow to the depth of the deepest core_clk cone.
(* keep_hierarchy *)
module rgmii_port #(
    // PORT only names the instance in netlists and reports
    /* verilator lint_off UNUSEDPARAM */
    parameter PORT          = 0,
    /* verilator lint_on UNUSEDPARAM */
    parameter MAX_FRAME     = 1518,
    parameter RX_FIFO_BYTES = 4096
) (
    input  wire         rgmii_rxc,
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire         rgmii_txc,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,

    input  wire         tx_clk,
    input  wire         core_clk,
    input  wire         rx_reset,
    input  wire         tx_reset,
    input  wire         core_reset,
    output wire         rx_clk,

    output wire [63:0]  rx_data,
    output wire         rx_last,
    output wire [2:0]   rx_bytes,
    output wire         rx_error,
    output wire         rx_valid,
    input  wire         rx_ready,

    input  wire [63:0]  tx_data,
    input  wire         tx_last,
    input  wire [2:0]   tx_bytes,
    input  wire         tx_error,
    input  wire         tx_valid,
    output wire         tx_ready,

    output wire         link_up,
    input  wire         pause_enable,
    input  wire [47:0]  station_address,
    input  wire         counter_request,
    input  wire [3:0]   counter_index,
    output wire         counter_done,
    output wire [31:0]  counter_data
);

    // =======================================================================
    // Sizes and PAUSE thresholds
    // =======================================================================
    localparam RX_ADDR_WIDTH = $clog2(RX_FIFO_BYTES / 4);
    localparam RX_DEPTH      = 1 << RX_ADDR_WIDTH;
    localparam TX_ADDR_WIDTH = 9;
    localparam [11:0] FRAME_LIMIT = MAX_FRAME[11:0];

    // A frame is released to the transmitter at its last word or once this
    // many words are queued, whichever comes first.
    localparam TX_START_WORDS = 32;

    // XOFF must leave room for what can still arrive: a frame leaving this
    // transmitter, the PAUSE frame, the partner reaction, the PHY and cable
    // round trip and a frame from the partner. It is raised once more than
    // RX_FIFO_BYTES - HEADROOM_BYTES are held. Where the FIFO is smaller than
    // the headroom, PAUSE cannot protect it and XOFF is raised at half full.
    // LOOP_BYTES moves the inner XOFF from 131 to 125 words, which leaves
    // room for 64 byte times from the pins to the transmitter's decision
    // (44 measured, plus 5 for a frame's first word) and still holds the 480
    // bytes of a stream stopped for the 3.84 us counter clear below XOFF.
    localparam LOOP_BYTES     = 24;
    localparam HEADROOM_BYTES = 2 * (MAX_FRAME + 20) + 72 + 128 + 300 + LOOP_BYTES;
    localparam XOFF_WORDS     = (RX_FIFO_BYTES > HEADROOM_BYTES)
                                ? (RX_FIFO_BYTES - HEADROOM_BYTES) / 4 + 1 : RX_DEPTH / 2;
    localparam XON_WORDS      = XOFF_WORDS / 2;

    localparam [RX_ADDR_WIDTH:0] XOFF_FILL = XOFF_WORDS[RX_ADDR_WIDTH:0];
    localparam [RX_ADDR_WIDTH:0] XON_FILL  = XON_WORDS[RX_ADDR_WIDTH:0];

    // =======================================================================
    // Pins
    // =======================================================================
    wire [3:0] rx_data_rise;
    wire [3:0] rx_data_fall;
    wire       rx_ctl_rise;
    wire       rx_ctl_fall;
    wire [3:0] tx_data_rise;
    wire [3:0] tx_data_fall;
    wire       tx_ctl_rise;
    wire       tx_ctl_fall;

    assign rx_clk = rgmii_rxc;

    rgmii_io pins (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .tx_clk       (tx_clk),
        .rx_data_rise (rx_data_rise),
        .rx_data_fall (rx_data_fall),
        .rx_ctl_rise  (rx_ctl_rise),
        .rx_ctl_fall  (rx_ctl_fall),
        .tx_data_rise (tx_data_rise),
        .tx_data_fall (tx_data_fall),
        .tx_ctl_rise  (tx_ctl_rise),
        .tx_ctl_fall  (tx_ctl_fall)
    );

    // =======================================================================
    // Receive samples (rx_clk to tx_clk)
    // =======================================================================
    // Only the pin capture, the sample buffer write side and the clock
    // presence divider run on the receive clock, so that its skew on general
    // routing touches a few flops and no block RAM.
    wire       receive_reset;
    wire       sample_valid;
    wire [3:0] sample_data_rise;
    wire [3:0] sample_data_fall;
    wire       sample_ctl_rise;
    wire       sample_ctl_fall;

    reset_release receive_release (
        .clk   (tx_clk),
        .hold  (rx_reset),
        .reset (receive_reset)
    );

    rgmii_rx_elastic sample_buffer (
        .rx_clk           (rgmii_rxc),
        .rx_reset         (rx_reset),
        .rx_data_rise     (rx_data_rise),
        .rx_data_fall     (rx_data_fall),
        .rx_ctl_rise      (rx_ctl_rise),
        .rx_ctl_fall      (rx_ctl_fall),
        .clk              (tx_clk),
        .reset            (receive_reset),
        .sample_valid     (sample_valid),
        .sample_data_rise (sample_data_rise),
        .sample_data_fall (sample_data_fall),
        .sample_ctl_rise  (sample_ctl_rise),
        .sample_ctl_fall  (sample_ctl_fall)
    );

    // Free-running divider for the clock presence check
    reg [2:0] rx_divider;

    always @(posedge rgmii_rxc or posedge rx_reset) begin
        if (rx_reset)
            rx_divider <= 3'd0;
        else
            rx_divider <= rx_divider + 3'd1;
    end

    // =======================================================================
    // Receive MAC (tx_clk)
    // =======================================================================
    wire                   rx_write_valid;
    wire [35:0]            rx_write_data;
    wire                   rx_write_publish;
    wire                   rx_write_rewind;
    wire [RX_ADDR_WIDTH:0] rx_write_free;
    wire                   rx_write_hold;
    wire                   rx_write_ready;
    wire                   rx_pause_valid;
    wire [15:0]            rx_pause_quanta;
    wire                   rx_pause_ready;
    wire                   rx_link_status;
    wire                   rx_event_octet;
    wire                   rx_event_frame;
    wire                   rx_event_fcs_error;
    wire                   rx_event_length_error;
    wire                   rx_event_overflow;

    rgmii_rx_mac #(
        .MAX_FRAME  (FRAME_LIMIT),
        .ADDR_WIDTH (RX_ADDR_WIDTH)
    ) receiver (
        .clk                (tx_clk),
        .reset              (receive_reset),
        .sample_valid       (sample_valid),
        .rx_data_rise       (sample_data_rise),
        .rx_data_fall       (sample_data_fall),
        .rx_ctl_rise        (sample_ctl_rise),
        .rx_ctl_fall        (sample_ctl_fall),
        .fifo_valid         (rx_write_valid),
        .fifo_data          (rx_write_data),
        .fifo_publish       (rx_write_publish),
        .fifo_rewind        (rx_write_rewind),
        .fifo_free          (rx_write_free),
        .fifo_hold          (rx_write_hold),
        .pause_valid        (rx_pause_valid),
        .pause_quanta       (rx_pause_quanta),
        .pause_ready        (rx_pause_ready),
        .link_status        (rx_link_status),
        .event_octet        (rx_event_octet),
        .event_frame        (rx_event_frame),
        .event_fcs_error    (rx_event_fcs_error),
        .event_length_error (rx_event_length_error),
        .event_overflow     (rx_event_overflow)
    );

    // =======================================================================
    // Receive FIFO (tx_clk to core_clk)
    // =======================================================================
    wire                   rx_read_valid;
    wire [35:0]            rx_read_data;
    wire                   rx_read_ready;
    wire [RX_ADDR_WIDTH:0] rx_read_fill;
    wire [RX_ADDR_WIDTH:0] rx_read_words;
    wire                   rx_read_hold;
    wire                   rx_read_mark_pending;

    async_fifo #(
        .WIDTH      (36),
        .ADDR_WIDTH (RX_ADDR_WIDTH)
    ) receive_fifo (
        .wr_clk          (tx_clk),
        .wr_reset        (receive_reset),
        .wr_valid        (rx_write_valid),
        .wr_data         (rx_write_data),
        .wr_ready        (rx_write_ready),
        .wr_publish      (rx_write_publish),
        .wr_rewind       (rx_write_rewind),
        .wr_mark         (1'b0),
        .wr_free         (rx_write_free),
        .wr_hold         (rx_write_hold),
        .rd_clk          (core_clk),
        .rd_reset        (core_reset),
        .rd_valid        (rx_read_valid),
        .rd_data         (rx_read_data),
        .rd_ready        (rx_read_ready),
        .rd_mark_pending (rx_read_mark_pending),
        .rd_mark_take    (1'b0),
        .rd_fill         (rx_read_fill),
        .rd_words        (rx_read_words),
        .rd_hold         (rx_read_hold)
    );

    // =======================================================================
    // Receive stream (core_clk)
    // =======================================================================
    reg  [31:0] rx_high_word;
    reg         rx_high_valid;
    reg  [63:0] rx_out_data;
    reg         rx_out_last;
    reg  [2:0]  rx_out_bytes;
    reg         rx_out_error;
    reg         rx_out_valid;
    reg         rx_stream_open;
    reg         rx_abort_pending;
    reg         rx_abort_event;

    wire        rx_word_last  = rx_read_data[35];
    wire        rx_word_error = rx_read_data[34];
    wire [1:0]  rx_word_count = rx_read_data[33:32];
    wire        rx_load_free  = ~rx_out_valid | rx_ready;

    wire rx_take_high = rx_read_valid & ~rx_abort_pending & ~rx_high_valid & ~rx_word_last;
    wire rx_take_out  = rx_read_valid & ~rx_abort_pending & rx_load_free & (rx_high_valid | rx_word_last);

    assign rx_read_ready = rx_take_high | rx_take_out;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            rx_high_word     <= 32'd0;
            rx_high_valid    <= 1'b0;
            rx_out_last      <= 1'b0;
            rx_out_bytes     <= 3'd0;
            rx_out_error     <= 1'b0;
            rx_out_valid     <= 1'b0;
            rx_stream_open   <= 1'b0;
            rx_abort_pending <= 1'b0;
            rx_abort_event   <= 1'b0;
        end else begin
            rx_abort_event <= 1'b0;

            if (rx_out_valid && rx_ready)
                rx_out_valid <= 1'b0;

            if (rx_abort_pending) begin
                // Close the open frame with one empty word carrying the error
                if (rx_load_free) begin
                    rx_out_last      <= 1'b1;
                    rx_out_bytes     <= 3'd0;
                    rx_out_error     <= 1'b1;
                    rx_out_valid     <= 1'b1;
                    rx_stream_open   <= 1'b0;
                    rx_abort_pending <= 1'b0;
                    rx_abort_event   <= 1'b1;
                end
            end else if (rx_read_hold) begin
                rx_high_valid    <= 1'b0;
                rx_abort_pending <= rx_stream_open;
            end else if (rx_take_high) begin
                rx_high_word  <= rx_read_data[31:0];
                rx_high_valid <= 1'b1;
            end else if (rx_take_out) begin
                rx_high_valid  <= 1'b0;
                rx_out_valid   <= 1'b1;
                rx_out_last    <= rx_word_last;
                rx_out_error   <= rx_word_last & rx_word_error;
                rx_stream_open <= ~rx_word_last;
                if (rx_high_valid)
                    rx_out_bytes <= (rx_word_last && rx_word_count != 2'd0)
                                    ? {1'b1, rx_word_count} : 3'd0;
                else
                    rx_out_bytes <= {rx_word_count == 2'd0, rx_word_count};
            end
        end
    end

    // Qualified by rx_out_valid, so no reset, and the zero halves come from
    // the synchronous clear of the flops
    always @(posedge core_clk) begin
        if (rx_abort_pending) begin
            if (rx_load_free)
                rx_out_data <= 64'd0;
        end else if (!rx_read_hold && rx_take_out) begin
            if (rx_high_valid)
                rx_out_data <= {rx_high_word, rx_read_data[31:0]};
            else
                rx_out_data <= {rx_read_data[31:0], 32'd0};
        end
    end

    assign rx_data  = rx_out_data;
    assign rx_last  = rx_out_last;
    assign rx_bytes = rx_out_bytes;
    assign rx_error = rx_out_error;
    assign rx_valid = rx_out_valid;

    // =======================================================================
    // Link status (core_clk)
    // =======================================================================
    wire       rx_link_seen;
    wire       rx_divider_seen;
    reg        rx_divider_previous;
    reg  [3:0] rx_clock_timeout;

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) sync_link (
        .clk      (core_clk),
        .reset    (core_reset),
        .data_in  (rx_link_status),
        .data_out (rx_link_seen)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) sync_rx_divider (
        .clk      (core_clk),
        .reset    (core_reset),
        .data_in  (rx_divider[2]),
        .data_out (rx_divider_seen)
    );

    // The divided receive clock changes every 32 ns, so 15 core clocks
    // without a change means the clock has stopped.
    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            rx_divider_previous <= 1'b0;
            rx_clock_timeout    <= 4'd0;
        end else begin
            rx_divider_previous <= rx_divider_seen;
            if (rx_divider_seen != rx_divider_previous)
                rx_clock_timeout <= 4'd15;
            else if (rx_clock_timeout != 4'd0)
                rx_clock_timeout <= rx_clock_timeout - 4'd1;
        end
    end

    assign link_up = (rx_clock_timeout != 4'd0) & ~rx_read_hold & rx_link_seen;

    // =======================================================================
    // PAUSE requests and received quanta (core_clk)
    // =======================================================================
    reg         xoff_level;
    reg  [15:0] pause_quanta_latest;
    reg         pause_quanta_sequence;
    wire        core_pause_valid;
    wire [15:0] core_pause_quanta;

    // The thresholds are taken on the FIFO fill, the stored words plus the
    // output register. Both compares are made on the stored words against
    // constants, so they map to a few LUTs and the fill needs no adder.
    function at_least;
        input [RX_ADDR_WIDTH:0] value;
        input [RX_ADDR_WIDTH:0] limit;
        integer i;
        reg     above;
        reg     equal;
        begin
            above = 1'b0;
            equal = 1'b1;
            for (i = RX_ADDR_WIDTH; i >= 0; i = i - 1) begin
                above = above | (equal & value[i] & ~limit[i]);
                equal = equal & (value[i] == limit[i]);
            end
            at_least = above | equal;
        end
    endfunction

    wire fill_at_xoff = at_least(rx_read_words, XOFF_FILL)
                      | (rx_read_valid & at_least(rx_read_words, XOFF_FILL - 1'b1));
    wire fill_at_xon  = at_least(rx_read_words, XON_FILL)
                      | (rx_read_valid & at_least(rx_read_words, XON_FILL - 1'b1));

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            xoff_level <= 1'b0;
        end else if (!pause_enable) begin
            xoff_level <= 1'b0;
        end else if (fill_at_xoff) begin
            xoff_level <= 1'b1;
        end else if (!fill_at_xon) begin
            xoff_level <= 1'b0;
        end
    end

    cdc_handshake #(.WIDTH(16)) receive_quanta (
        .src_clk   (tx_clk),
        .src_reset (receive_reset),
        .src_valid (rx_pause_valid),
        .src_data  (rx_pause_quanta),
        .src_ready (rx_pause_ready),
        .dst_clk   (core_clk),
        .dst_reset (core_reset),
        .dst_valid (core_pause_valid),
        .dst_data  (core_pause_quanta)
    );

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            pause_quanta_latest   <= 16'd0;
            pause_quanta_sequence <= 1'b0;
        end else if (core_pause_valid && pause_enable) begin
            pause_quanta_latest   <= core_pause_quanta;
            pause_quanta_sequence <= ~pause_quanta_sequence;
        end
    end

    // =======================================================================
    // Settings to the transmitter (core_clk to tx_clk)
    // =======================================================================
    // Station address and the latest received quanta are sent round and
    // round, so a change reaches the transmitter within two round trips.
    wire        settings_ready;
    wire        settings_valid;
    wire [64:0] settings_data;
    wire        xoff_seen;

    cdc_handshake #(.WIDTH(65)) settings (
        .src_clk   (core_clk),
        .src_reset (core_reset),
        .src_valid (1'b1),
        .src_data  ({station_address, pause_quanta_latest, pause_quanta_sequence}),
        .src_ready (settings_ready),
        .dst_clk   (tx_clk),
        .dst_reset (tx_reset),
        .dst_valid (settings_valid),
        .dst_data  (settings_data)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) sync_xoff (
        .clk      (tx_clk),
        .reset    (tx_reset),
        .data_in  (xoff_level),
        .data_out (xoff_seen)
    );

    // The first settings word after a transmit reset only sets the baseline
    reg tx_settings_primed;
    reg tx_quanta_sequence;
    reg tx_quanta_valid;

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            tx_settings_primed <= 1'b0;
            tx_quanta_sequence <= 1'b0;
            tx_quanta_valid    <= 1'b0;
        end else begin
            tx_quanta_valid <= 1'b0;
            if (settings_valid) begin
                tx_settings_primed <= 1'b1;
                tx_quanta_sequence <= settings_data[0];
                tx_quanta_valid    <= tx_settings_primed & (settings_data[0] != tx_quanta_sequence);
            end
        end
    end

    // =======================================================================
    // Transmit stream (core_clk)
    // =======================================================================
    reg  [63:0] tx_buffer_data;
    reg         tx_buffer_last;
    reg  [2:0]  tx_buffer_bytes;
    reg         tx_buffer_error;
    reg         tx_buffer_valid;
    reg         tx_buffer_low;
    reg         tx_frame_open;
    reg         tx_drop;
    reg         tx_drop_event;
    reg         tx_hold_previous;
    reg  [5:0]  tx_frame_words;
    reg         tx_frame_released;

    wire                   tx_write_ready;
    wire                   tx_write_hold;
    wire [TX_ADDR_WIDTH:0] tx_write_free;

    // A last word of up to four bytes ends in its upper half
    wire tx_high_final = tx_buffer_last
                       & (tx_buffer_bytes == 3'd4 || (tx_buffer_bytes != 3'd0 && !tx_buffer_bytes[2]));
    wire tx_half_final = tx_buffer_low | tx_high_final;
    wire [35:0] tx_write_data = tx_buffer_low
        ? {tx_buffer_last, tx_buffer_error, tx_buffer_bytes[1:0], tx_buffer_data[31:0]}
        : {tx_high_final, tx_high_final & tx_buffer_error,
           tx_high_final ? tx_buffer_bytes[1:0] : 2'd0, tx_buffer_data[63:32]};
    wire tx_write_accept = tx_buffer_valid & tx_write_ready;
    wire tx_write_mark   = tx_write_accept & ~tx_frame_released
                         & ((tx_half_final & tx_buffer_last)
                            | (tx_frame_words == TX_START_WORDS - 1));

    // The rest of a frame that was open when the transmit side went into
    // reset is taken and thrown away, so the sender is never held mid-frame.
    assign tx_ready = tx_drop
                    | ~tx_write_hold & (~tx_buffer_valid | (tx_write_accept & tx_half_final));

    wire tx_accept = tx_valid & tx_ready;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            tx_buffer_data    <= 64'd0;
            tx_buffer_last    <= 1'b0;
            tx_buffer_bytes   <= 3'd0;
            tx_buffer_error   <= 1'b0;
            tx_buffer_valid   <= 1'b0;
            tx_buffer_low     <= 1'b0;
            tx_frame_open     <= 1'b0;
            tx_drop           <= 1'b0;
            tx_drop_event     <= 1'b0;
            tx_hold_previous  <= 1'b0;
            tx_frame_words    <= 6'd0;
            tx_frame_released <= 1'b0;
        end else begin
            tx_hold_previous <= tx_write_hold;
            tx_drop_event    <= tx_write_hold & ~tx_hold_previous
                              & (tx_frame_open | tx_buffer_valid);

            // Words from the stream
            if (tx_accept)
                tx_frame_open <= ~tx_last;

            if (tx_drop) begin
                if (tx_accept && tx_last)
                    tx_drop <= 1'b0;
            end else if (tx_write_hold) begin
                tx_drop <= tx_frame_open;
            end

            if (tx_write_hold) begin
                // Whatever was queued has been flushed with the FIFO
                tx_buffer_valid   <= 1'b0;
                tx_buffer_low     <= 1'b0;
                tx_frame_words    <= 6'd0;
                tx_frame_released <= 1'b0;
            end else begin
                // Halves into the FIFO
                if (tx_write_accept) begin
                    tx_buffer_low <= ~tx_half_final;
                    if (tx_half_final)
                        tx_buffer_valid <= 1'b0;
                    if (tx_half_final && tx_buffer_last) begin
                        tx_frame_words    <= 6'd0;
                        tx_frame_released <= 1'b0;
                    end else begin
                        if (tx_frame_words != 6'h3F)
                            tx_frame_words <= tx_frame_words + 6'd1;
                        if (tx_write_mark)
                            tx_frame_released <= 1'b1;
                    end
                end

                if (tx_accept && !tx_drop) begin
                    tx_buffer_data  <= tx_data;
                    tx_buffer_last  <= tx_last;
                    tx_buffer_bytes <= tx_bytes;
                    tx_buffer_error <= tx_error;
                    tx_buffer_valid <= 1'b1;
                    tx_buffer_low   <= 1'b0;
                end
            end
        end
    end

    // =======================================================================
    // Transmit FIFO (core_clk to tx_clk)
    // =======================================================================
    wire        tx_read_valid;
    wire [35:0] tx_read_data;
    wire        tx_read_ready;
    wire        tx_read_hold;
    wire        tx_read_mark_pending;
    wire        tx_read_mark_take;
    wire [TX_ADDR_WIDTH:0] tx_read_fill;

    async_fifo #(
        .WIDTH      (36),
        .ADDR_WIDTH (TX_ADDR_WIDTH),
        .PUBLISH    (0)
    ) transmit_fifo (
        .wr_clk          (core_clk),
        .wr_reset        (core_reset),
        .wr_valid        (tx_buffer_valid),
        .wr_data         (tx_write_data),
        .wr_ready        (tx_write_ready),
        .wr_publish      (1'b1),
        .wr_rewind       (1'b0),
        .wr_mark         (tx_write_mark),
        .wr_free         (tx_write_free),
        .wr_hold         (tx_write_hold),
        .rd_clk          (tx_clk),
        .rd_reset        (tx_reset),
        .rd_valid        (tx_read_valid),
        .rd_data         (tx_read_data),
        .rd_ready        (tx_read_ready),
        .rd_mark_pending (tx_read_mark_pending),
        .rd_mark_take    (tx_read_mark_take),
        .rd_fill         (tx_read_fill),
        .rd_words        (),
        .rd_hold         (tx_read_hold)
    );

    // =======================================================================
    // Transmit MAC (tx_clk)
    // =======================================================================
    wire        pause_request;
    wire [15:0] pause_request_quanta;
    wire        pause_started;
    wire        pause_started_xoff;
    wire        transmit_paused;
    wire        tx_event_octet;
    wire        tx_event_frame;
    wire        tx_event_bad_fcs;
    wire        tx_event_pause;

    pause_control flow_control (
        .tx_clk          (tx_clk),
        .tx_reset        (tx_reset),
        .xoff_request    (xoff_seen),
        .send_request    (pause_request),
        .send_quanta     (pause_request_quanta),
        .send_started    (pause_started),
        .send_was_xoff   (pause_started_xoff),
        .quanta_valid    (tx_quanta_valid),
        .quanta          (settings_data[16:1]),
        .transmit_paused (transmit_paused)
    );

    rgmii_tx_mac transmitter (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset),
        .fifo_valid           (tx_read_valid),
        .fifo_data            (tx_read_data),
        .fifo_ready           (tx_read_ready),
        .fifo_mark_pending    (tx_read_mark_pending),
        .fifo_mark_take       (tx_read_mark_take),
        .fifo_hold            (tx_read_hold),
        .pause_request        (pause_request),
        .pause_request_quanta (pause_request_quanta),
        .pause_started        (pause_started),
        .pause_started_xoff   (pause_started_xoff),
        .transmit_paused      (transmit_paused),
        .station_address      (settings_data[64:17]),
        .tx_data_rise         (tx_data_rise),
        .tx_data_fall         (tx_data_fall),
        .tx_ctl_rise          (tx_ctl_rise),
        .tx_ctl_fall          (tx_ctl_fall),
        .event_octet          (tx_event_octet),
        .event_frame          (tx_event_frame),
        .event_bad_fcs        (tx_event_bad_fcs),
        .event_pause          (tx_event_pause)
    );

    // =======================================================================
    // Counters (core_clk)
    // =======================================================================
    port_counter_bank counter_bank (
        .rx_clk        (tx_clk),
        .rx_events     ({rx_event_overflow, rx_event_length_error, rx_event_fcs_error,
                         rx_event_octet, rx_event_frame}),
        .tx_clk        (tx_clk),
        .tx_events     ({tx_event_pause, tx_event_bad_fcs, tx_event_octet, tx_event_frame}),
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .core_events   ({core_pause_valid & pause_enable, tx_drop_event, rx_abort_event}),
        .read_request  (counter_request),
        .read_index    (counter_index),
        .read_done     (counter_done),
        .read_data     (counter_data)
    );

    // FIFO and handshake outputs that this port does not need
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, rx_write_ready, rx_read_mark_pending, settings_ready,
                    tx_write_free, tx_read_fill, rx_read_fill};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
