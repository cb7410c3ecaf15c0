// ---------------------------------------------------------------------------
// trace_merge.v  Event queues and round-robin merge with timestamps
// ---------------------------------------------------------------------------

module trace_merge #(
    parameter SOURCES = 13,
    // Queue entries per source, five bits each: classifiers 4, encap and
    // decap lanes 16, SA context 4, from the largest burst of each source
    // in one round of the merge
    parameter [SOURCES*5-1:0] DEPTHS = {5'd4, {8{5'd16}}, {4{5'd4}}},
    // Event bits stored per source, and the value of the bits left out
    parameter [SOURCES*96-1:0] STORED = {SOURCES{96'hFFFFFFF1FFFFFFFFFFFFFFFF}},
    parameter [SOURCES*96-1:0] FIXED  = {SOURCES*96{1'b0}},
    // Low timestamp bits stored with an event, 32 for all
    parameter TIMESTAMP_BITS = 32
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  clock_enable,

    input  wire [31:0]           timestamp,
    input  wire [SOURCES-1:0]    event_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [SOURCES*96-1:0] event_record,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                   record_valid,
    output reg  [127:0]          record,
    input  wire                  record_ready,

    output reg  [31:0]           records_lost
);

    localparam [7:0] EVENT_RECORDS_LOST = 8'h3F;

    localparam HEAD_BITS = 96 + TIMESTAMP_BITS;

    // Stored bits of a mask below a bit position
    function integer stored_below;
        input [95:0]  mask;
        input integer position;
        integer       bit_index;
        begin
            stored_below = 0;
            for (bit_index = 0; bit_index < position; bit_index = bit_index + 1)
                if (mask[bit_index])
                    stored_below = stored_below + 1;
        end
    endfunction

    // =======================================================================
    // Per-source queues
    // =======================================================================
    // An event carries the cycle it was raised in, so merge delay does not
    // move it in time. A one-entry queue is a plain register. Deeper queues
    // map to distributed RAM, four bits of an entry per DPR16X4 cell. An
    // entry holds only the bits of its source's STORED mask and the low
    // timestamp bits, and the head is rebuilt with the FIXED bits.
    wire [SOURCES-1:0]           waiting;
    wire [SOURCES*HEAD_BITS-1:0] head;
    wire [SOURCES-1:0]           dropped;
    wire [SOURCES-1:0]           last_entry;
    reg  [SOURCES-1:0]           take;

    genvar source;
    genvar field_bit;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : queue
            localparam [4:0]   SIZE       = DEPTHS[source*5 +: 5];
            localparam integer INDEX_BITS = SIZE > 5'd8 ? 4 : SIZE > 5'd4 ? 3 : SIZE > 5'd2 ? 2 : 1;
            localparam [INDEX_BITS-1:0] LAST = SIZE[INDEX_BITS-1:0] - 1'b1;
            localparam [95:0]  KEEP       = STORED[source*96 +: 96];
            localparam [95:0]  VALUE      = FIXED[source*96 +: 96];
            localparam integer WIDTH      = stored_below(KEEP, 96) + TIMESTAMP_BITS;

            // Pack and unpack
            wire [WIDTH-1:0] arriving;
            wire [WIDTH-1:0] stored_head;

            assign arriving[WIDTH-1 -: TIMESTAMP_BITS] = timestamp[TIMESTAMP_BITS-1:0];
            assign head[source*HEAD_BITS + 96 +: TIMESTAMP_BITS] = stored_head[WIDTH-1 -: TIMESTAMP_BITS];

            for (field_bit = 0; field_bit < 96; field_bit = field_bit + 1) begin : field
                if (KEEP[field_bit]) begin : stored
                    localparam integer POSITION = stored_below(KEEP, field_bit);
                    assign arriving[POSITION] = event_record[source*96 + field_bit];
                    assign head[source*HEAD_BITS + field_bit] = stored_head[POSITION];
                end else begin : fixed
                    assign head[source*HEAD_BITS + field_bit] = VALUE[field_bit];
                end
            end

            if (SIZE > 5'd1) begin : entries
                reg [WIDTH-1:0]      entry [0:SIZE-1];
                reg [INDEX_BITS-1:0] write_index;
                reg [INDEX_BITS-1:0] read_index;
                reg [4:0]            count;

                // A full queue whose head is taken in this cycle accepts the
                // event into the entry that the head frees
                wire full   = count == SIZE;
                wire accept = event_valid[source] && (!full || take[source]);

                wire [INDEX_BITS-1:0] write_next = write_index == LAST ? {INDEX_BITS{1'b0}}
                                                                       : write_index + 1'b1;
                wire [INDEX_BITS-1:0] read_next  = read_index == LAST ? {INDEX_BITS{1'b0}}
                                                                      : read_index + 1'b1;

                always @(posedge clk) begin
                    if (clock_enable && accept)
                        entry[write_index] <= arriving;
                end

                always @(posedge clk) begin
                    if (reset) begin
                        write_index <= {INDEX_BITS{1'b0}};
                        read_index  <= {INDEX_BITS{1'b0}};
                        count       <= 5'd0;
                    end else if (clock_enable) begin
                        if (accept)
                            write_index <= write_next;
                        if (take[source])
                            read_index <= read_next;
                        if (accept && !take[source])
                            count <= count + 5'd1;
                        else if (take[source] && !accept)
                            count <= count - 5'd1;
                    end
                end

                assign waiting[source]    = count != 5'd0;
                assign stored_head        = entry[read_index];
                assign dropped[source]    = event_valid[source] && full && !take[source];
                assign last_entry[source] = count == 5'd1;

`ifndef SYNTHESIS
                reg [31:0] raised_at [0:SIZE-1];

                always @(posedge clk) begin
                    if (clock_enable && accept)
                        raised_at[write_index] <= timestamp;
                end

                always @(posedge clk) begin
                    if (!reset && clock_enable && take[source] &&
                        TIMESTAMP_BITS < 32 && timestamp - raised_at[read_index] >= 32'd1 << TIMESTAMP_BITS) begin
                        $display("ERROR: %m: head raised at %0d taken at %0d, beyond %0d timestamp bits",
                                 raised_at[read_index], timestamp, TIMESTAMP_BITS);
                        $stop;
                    end
                end
`endif
            end else begin : one_entry
                reg [WIDTH-1:0] entry;
                reg             full;

                always @(posedge clk) begin
                    if (clock_enable && event_valid[source] && !full)
                        entry <= arriving;
                end

                always @(posedge clk) begin
                    if (reset)
                        full <= 1'b0;
                    else if (clock_enable) begin
                        if (event_valid[source] && !full)
                            full <= 1'b1;
                        else if (take[source])
                            full <= 1'b0;
                    end
                end

                assign waiting[source]    = full;
                assign stored_head        = entry;
                assign dropped[source]    = event_valid[source] && full;
                assign last_entry[source] = 1'b1;

`ifndef SYNTHESIS
                reg [31:0] raised_at;

                always @(posedge clk) begin
                    if (clock_enable && event_valid[source] && !full)
                        raised_at <= timestamp;
                end

                always @(posedge clk) begin
                    if (!reset && clock_enable && take[source] &&
                        TIMESTAMP_BITS < 32 && timestamp - raised_at >= 32'd1 << TIMESTAMP_BITS) begin
                        $display("ERROR: %m: head raised at %0d taken at %0d, beyond %0d timestamp bits",
                                 raised_at, timestamp, TIMESTAMP_BITS);
                        $stop;
                    end
                end
`endif
            end

`ifndef SYNTHESIS
            // A bit left out of the queue must carry its fixed value
            always @(posedge clk) begin
                if (!reset && clock_enable && event_valid[source] &&
                    ((event_record[source*96 +: 96] ^ VALUE) & ~KEEP) != 96'd0) begin
                    $display("ERROR: %m: event %h of source %0d differs from %h in unstored bits %h",
                             event_record[source*96 +: 96], source, VALUE,
                             (event_record[source*96 +: 96] ^ VALUE) & ~KEEP);
                    $stop;
                end
            end
`endif
        end
    endgenerate

    // =======================================================================
    // Merge
    // =======================================================================
    // The grant is registered one-hot and its head taken in the next cycle,
    // so no cycle holds both the round-robin choice and the wide AND-OR of
    // the heads. The next grant already leaves out a source whose last entry
    // is being taken, which keeps one record a cycle.
    reg [SOURCES-1:0] grant;
    reg [SOURCES-1:0] last_grant;
    reg [15:0]        lost_pending;

    wire output_free = !record_valid || record_ready;

    always @(*) begin
        take = grant & {SOURCES{output_free}};
    end

    wire [SOURCES-1:0] eligible    = waiting & ~(take & last_entry);
    wire [SOURCES-1:0] above_last  = ~((last_grant << 1) - 1'b1) & ~last_grant;
    wire [SOURCES-1:0] upper       = eligible & above_last;
    wire [SOURCES-1:0] upper_first = upper & (~upper + 1'b1);
    wire [SOURCES-1:0] lower_first = eligible & (~eligible + 1'b1);
    wire [SOURCES-1:0] choice      = (upper != 0) ? upper_first : lower_first;

    reg [HEAD_BITS-1:0] selected;
    integer index;
    always @(*) begin
        selected = {HEAD_BITS{1'b0}};
        for (index = 0; index < SOURCES; index = index + 1)
            selected = selected | (head[index*HEAD_BITS +: HEAD_BITS] & {HEAD_BITS{grant[index]}});
    end

    // Timestamp rebuild
    // The high timestamp bits are taken from the current time, one less when
    // the low bits have wrapped since the event. This holds while every head
    // is taken within 2^TIMESTAMP_BITS cycles, which needs record_ready high.
    wire [127:0] selected_record;

    generate
        if (TIMESTAMP_BITS < 32) begin : rebuild
            wire [TIMESTAMP_BITS-1:0]  raised_low  = selected[96 +: TIMESTAMP_BITS];
            wire                       wrapped     = raised_low > timestamp[TIMESTAMP_BITS-1:0];
            wire [31-TIMESTAMP_BITS:0] raised_high = timestamp[31:TIMESTAMP_BITS] -
                                                     {{(31-TIMESTAMP_BITS){1'b0}}, wrapped};

            assign selected_record = {raised_high, selected};
        end else begin : whole
            assign selected_record = selected;
        end
    endgenerate

    // Losses this cycle
    reg [4:0] dropped_count;
    always @(*) begin
        dropped_count = 5'd0;
        for (index = 0; index < SOURCES; index = index + 1)
            dropped_count = dropped_count + {4'd0, dropped[index]};
    end

    wire        send_lost = output_free && grant == 0 && lost_pending != 16'd0;
    wire [16:0] lost_sum  = {1'b0, lost_pending} + {12'd0, dropped_count};

    always @(posedge clk) begin
        if (reset) begin
            grant        <= {SOURCES{1'b0}};
            last_grant   <= {{(SOURCES-1){1'b0}}, 1'b1} << (SOURCES - 1);
            record_valid <= 1'b0;
            record       <= 128'd0;
            records_lost <= 32'd0;
            lost_pending <= 16'd0;
        end else if (clock_enable) begin
            if (record_valid && record_ready)
                record_valid <= 1'b0;

            // Grant and take
            if (output_free) begin
                grant <= choice;
                if (choice != 0)
                    last_grant <= choice;
            end
            if (output_free && grant != 0) begin
                record_valid <= 1'b1;
                record       <= selected_record;
            end else if (send_lost) begin
                record_valid <= 1'b1;
                record       <= {timestamp, EVENT_RECORDS_LOST, 8'h00, 8'h00, 4'hF, 4'h0,
                                 32'd0, lost_pending, 16'd0};
            end

            // Loss count
            records_lost <= records_lost + {27'd0, dropped_count};
            if (send_lost)
                lost_pending <= {11'd0, dropped_count};
            else if (lost_sum[16])
                lost_pending <= 16'hFFFF;
            else
                lost_pending <= lost_sum[15:0];
        end
    end

endmodule
