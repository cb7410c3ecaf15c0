// ---------------------------------------------------------------------------
// port_counter_bank.v  MAC counter totals in distributed RAM
// ---------------------------------------------------------------------------
module port_counter_bank (
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire [4:0]  rx_events,
    input  wire        tx_clk,
    input  wire        tx_reset,
    input  wire [3:0]  tx_events,

    input  wire        core_clk,
    input  wire        core_reset,
    input  wire [2:0]  core_events,
    input  wire        rx_hold,
    input  wire        tx_hold,

    input  wire        read_request,
    input  wire [3:0]  read_index,
    output reg         read_done,
    output reg  [31:0] read_data
);

    // =======================================================================
    // Counter map
    // =======================================================================
    // Counter k is word k of the totals and port register 0x08 + 4k.
    //
    //   k   counter            event            count bits
    //   0   RX_FRAMES          rx_events[0]     3
    //   1   RX_OCTETS          rx_events[1]     7
    //   2   RX_FCS_ERRORS      rx_events[2]     3
    //   3   RX_LENGTH_ERRORS   rx_events[3]     5
    //   4   RX_OVERFLOW_DROPS  rx_events[4]     5
    //   5   RX_ABORTED         core_events[0]   3
    //   6   TX_FRAMES          tx_events[0]     3
    //   7   TX_OCTETS          tx_events[1]     7
    //   8   TX_UNDERRUNS       tx_events[2]     3
    //   9   TX_DROPPED         core_events[1]   3
    //   10  PAUSE_SENT         tx_events[3]     3
    //   11  PAUSE_RECEIVED     core_events[2]   3
    localparam       COUNTERS    = 12;
    localparam [3:0] ROUND       = COUNTERS;
    localparam [3:0] LAST_INDEX  = COUNTERS - 1;
    localparam       COUNT_WIDTH = 7;

    localparam SIDE_CORE = 0;
    localparam SIDE_RX   = 1;
    localparam SIDE_TX   = 2;

    function integer counter_side;
        input integer k;
        begin
            if (k <= 4)
                counter_side = SIDE_RX;
            else if (k == 5 || k == 9 || k == 11)
                counter_side = SIDE_CORE;
            else
                counter_side = SIDE_TX;
        end
    endfunction

    function integer source_bit;
        input integer k;
        begin
            case (k)
                5, 6:    source_bit = 0;
                7, 9:    source_bit = 1;
                8, 11:   source_bit = 2;
                10:      source_bit = 3;
                default: source_bit = k;
            endcase
        end
    endfunction

    function integer counter_width;
        input integer k;
        begin
            case (k)
                1, 7:    counter_width = 7;
                3, 4:    counter_width = 5;
                default: counter_width = 3;
            endcase
        end
    endfunction

    function [COUNT_WIDTH-1:0] width_mask;
        input [3:0] k;
        begin
            case (k)
                4'd1, 4'd7: width_mask = 7'h7F;
                4'd3, 4'd4: width_mask = 7'h1F;
                default:    width_mask = 7'h07;
            endcase
        end
    endfunction

    // =======================================================================
    // Visit sequence
    // =======================================================================
    // One counter is visited every core cycle in a fixed round of twelve,
    // so the read of word k never meets the write of word k.
    reg  [3:0] visit_index;
    reg        clearing;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            visit_index <= 4'd0;
            clearing    <= 1'b1;
        end else begin
            visit_index <= (visit_index == LAST_INDEX) ? 4'd0 : visit_index + 4'd1;
            if (visit_index == LAST_INDEX)
                clearing <= 1'b0;
        end
    end

    // =======================================================================
    // Freeze per side
    // =======================================================================
    // The source counts restart from zero at every reset of their domain
    // and at a core reset. While a side's FIFO holds, its counts are not
    // taken in, and the visits add what was seen before the hold. A freeze
    // lasts at least one round, so every counter of the side is visited in
    // it. The first visit after the freeze then counts from zero.
    wire rx_core_reset;
    wire tx_core_reset;

    reset_release rx_count_release (
        .clk   (rx_clk),
        .hold  (core_reset),
        .reset (rx_core_reset)
    );

    reset_release tx_count_release (
        .clk   (tx_clk),
        .hold  (core_reset),
        .reset (tx_core_reset)
    );

    // Each side takes its source reset from one local flop, released one
    // clock after the later of its two resets. Taken straight from the OR,
    // the port's transmit release flop reached the crossings through a LUT
    // and up to 7 ns of routing on the full device.
    wire rx_source_hold = rx_reset | rx_core_reset;
    wire tx_source_hold = tx_reset | tx_core_reset;
    reg  rx_source_reset;
    reg  tx_source_reset;

    always @(posedge rx_clk or posedge rx_source_hold)
        if (rx_source_hold)
            rx_source_reset <= 1'b1;
        else
            rx_source_reset <= 1'b0;

    always @(posedge tx_clk or posedge tx_source_hold)
        if (tx_source_hold)
            tx_source_reset <= 1'b1;
        else
            tx_source_reset <= 1'b0;

    wire [2:1] side_hold = {tx_hold, rx_hold};
    wire [2:0] side_frozen;
    reg  [2:0] side_frozen_previous;
    wire [2:0] side_thawing = ~side_frozen & side_frozen_previous;

    genvar side;
    generate
        for (side = SIDE_RX; side <= SIDE_TX; side = side + 1) begin : freeze
            reg [3:0] remaining;

            always @(posedge core_clk or posedge core_reset) begin
                if (core_reset)
                    remaining <= ROUND;
                else if (side_hold[side] && !side_frozen_previous[side])
                    remaining <= ROUND;
                else if (remaining != 4'd0)
                    remaining <= remaining - 4'd1;
            end

            assign side_frozen[side] = side_hold[side] | (remaining != 4'd0);
        end
    endgenerate

    assign side_frozen[SIDE_CORE] = 1'b0;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset)
            side_frozen_previous <= 3'b110;
        else
            side_frozen_previous <= side_frozen;
    end

    // =======================================================================
    // Counts
    // =======================================================================
    // Every count is held in gray code and decoded once, after the visit
    // selects it. A count zero-extended in gray code decodes to the same
    // count zero-extended.
    function [COUNT_WIDTH-1:0] to_binary;
        input [COUNT_WIDTH-1:0] gray;
        integer i;
        begin
            to_binary[COUNT_WIDTH-1] = gray[COUNT_WIDTH-1];
            for (i = COUNT_WIDTH - 2; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i+1] ^ gray[i];
        end
    endfunction

    wire [COUNT_WIDTH-1:0] held [0:15];
    wire [15:0]            rebase;

    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : counter
            localparam       SIDE  = counter_side(k);
            localparam       WIDTH = counter_width(k);
            localparam       BIT   = source_bit(k);
            localparam [3:0] INDEX = k;

            wire [WIDTH-1:0] count;
            reg              rebase_pending;

            if (SIDE == SIDE_CORE) begin : local_count
                reg [WIDTH-1:0] events_seen;

                always @(posedge core_clk or posedge core_reset) begin
                    if (core_reset)
                        events_seen <= {WIDTH{1'b0}};
                    else if (core_events[BIT])
                        events_seen <= events_seen + 1'b1;
                end

                assign count = events_seen ^ (events_seen >> 1);
            end else if (SIDE == SIDE_RX) begin : from_rx
                cdc_stat_counter #(.WIDTH(WIDTH)) crossing (
                    .src_clk    (rx_clk),
                    .src_reset  (rx_source_reset),
                    .src_event  (rx_events[BIT]),
                    .dst_clk    (core_clk),
                    .dst_reset  (core_reset),
                    .dst_enable (~side_frozen[SIDE_RX]),
                    .dst_gray   (count)
                );
            end else begin : from_tx
                cdc_stat_counter #(.WIDTH(WIDTH)) crossing (
                    .src_clk    (tx_clk),
                    .src_reset  (tx_source_reset),
                    .src_event  (tx_events[BIT]),
                    .dst_clk    (core_clk),
                    .dst_reset  (core_reset),
                    .dst_enable (~side_frozen[SIDE_TX]),
                    .dst_gray   (count)
                );
            end

            always @(posedge core_clk or posedge core_reset) begin
                if (core_reset)
                    rebase_pending <= 1'b1;
                else if (side_thawing[SIDE])
                    rebase_pending <= 1'b1;
                else if (visit_index == INDEX)
                    rebase_pending <= 1'b0;
            end

            if (WIDTH == COUNT_WIDTH) begin : full_width
                assign held[k] = count;
            end else begin : zero_extended
                assign held[k] = {{(COUNT_WIDTH-WIDTH){1'b0}}, count};
            end

            assign rebase[k] = rebase_pending;
        end

        for (k = COUNTERS; k < 16; k = k + 1) begin : spare
            assign held[k]   = {COUNT_WIDTH{1'b0}};
            assign rebase[k] = 1'b0;
        end
    endgenerate

    // =======================================================================
    // Totals
    // =======================================================================
    // Each word holds the total and the count seen at the last visit.
    reg [COUNT_WIDTH+31:0] words [0:15];

    wire [COUNT_WIDTH+31:0] word_read = words[visit_index];

    // No reset here, so the clears can use the synchronous clear of the
    // flops. The core reset lasts many cycles, which clear these too.
    reg  [3:0]             stage_index;
    reg  [COUNT_WIDTH-1:0] stage_held;
    reg  [COUNT_WIDTH-1:0] stage_last;
    reg  [COUNT_WIDTH-1:0] stage_mask;
    reg  [31:0]            stage_total;

    always @(posedge core_clk) begin
        stage_index <= visit_index;
        stage_held  <= to_binary(held[visit_index]);
        stage_mask  <= width_mask(visit_index);

        if (rebase[visit_index])
            stage_last <= {COUNT_WIDTH{1'b0}};
        else
            stage_last <= word_read[COUNT_WIDTH+31:32];

        if (clearing)
            stage_total <= 32'd0;
        else
            stage_total <= word_read[31:0];
    end

    wire [COUNT_WIDTH-1:0] increment = (stage_held - stage_last) & stage_mask;
    wire [31:0]            stage_sum = stage_total + {{(32-COUNT_WIDTH){1'b0}}, increment};

    always @(posedge core_clk) begin
        words[stage_index] <= {stage_held, stage_sum};
    end

    // =======================================================================
    // Host read, four-phase
    // =======================================================================
    // The answer is the total written by the next visit of the counter, so
    // it is a snapshot of one core cycle and waits at most one round.
    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            read_done <= 1'b0;
            read_data <= 32'd0;
        end else if (read_done) begin
            if (!read_request)
                read_done <= 1'b0;
        end else if (read_request && read_index == stage_index) begin
            read_done <= 1'b1;
            read_data <= stage_sum;
        end
    end

endmodule
