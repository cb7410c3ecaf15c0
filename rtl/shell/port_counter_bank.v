// ---------------------------------------------------------------------------
// port_counter_bank.v  MAC counter totals in distributed RAM
// ---------------------------------------------------------------------------
module port_counter_bank (
    input  wire        rx_clk,
    input  wire [4:0]  rx_events,
    input  wire        tx_clk,
    input  wire [3:0]  tx_events,

    input  wire        core_clk,
    input  wire        core_reset,
    input  wire [2:0]  core_events,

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
    // Source counts
    // =======================================================================
    // The source counts restart from zero at a core reset only. A lone
    // receive or transmit reset leaves them running, so the totals never
    // see a count fall back to zero. The MAC clears its event outputs
    // asynchronously at such a reset, so each event is retimed once before
    // it reaches the gray count and its parity.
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

    reg [4:0] rx_events_taken;
    reg [3:0] tx_events_taken;

    always @(posedge rx_clk or posedge rx_core_reset)
        if (rx_core_reset)
            rx_events_taken <= 5'd0;
        else
            rx_events_taken <= rx_events;

    always @(posedge tx_clk or posedge tx_core_reset)
        if (tx_core_reset)
            tx_events_taken <= 4'd0;
        else
            tx_events_taken <= tx_events;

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
                    .src_reset  (rx_core_reset),
                    .src_event  (rx_events_taken[BIT]),
                    .dst_clk    (core_clk),
                    .dst_reset  (core_reset),
                    .dst_gray   (count)
                );
            end else begin : from_tx
                cdc_stat_counter #(.WIDTH(WIDTH)) crossing (
                    .src_clk    (tx_clk),
                    .src_reset  (tx_core_reset),
                    .src_event  (tx_events_taken[BIT]),
                    .dst_clk    (core_clk),
                    .dst_reset  (core_reset),
                    .dst_gray   (count)
                );
            end

            always @(posedge core_clk or posedge core_reset) begin
                if (core_reset)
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
