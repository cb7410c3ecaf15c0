// ---------------------------------------------------------------------------
// tb_trace_merge.v  Packed merge queues against full-width queues
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_trace_merge;

    parameter TIMESTAMP_BITS = 8;
    parameter CYCLES         = 72000;

    localparam SOURCES = 13;

    // Masks and fixed values as iptfs_subsystem sets them
    localparam [95:0] CLASSIFIER_STORED = {8'h00, 8'h07, 8'hFF, 4'h0, 4'h1, 32'h00000000, 16'hFFFF, 16'h0001};
    localparam [95:0] ENCAP_STORED      = {8'h27, 8'h27, 8'hFF, 4'h0, 4'h0, 32'hFFFFFFFF, 16'h07FF, 16'h001F};
    localparam [95:0] DECAP_STORED      = {8'h37, 8'h1F, 8'hFF, 4'h0, 4'h1, 32'hFFFFFFFF, 16'hFFFF, 16'hFFFF};
    localparam [95:0] SA_CONTEXT_STORED = {8'h00, 8'h00, 8'hFF, 4'hB, 4'h0, 32'h00000000, 16'h0000, 16'h0000};

    localparam [SOURCES*96-1:0] STORED = {SA_CONTEXT_STORED, {4{DECAP_STORED}},
                                          {4{ENCAP_STORED}}, {4{CLASSIFIER_STORED}}};

    localparam [SOURCES*96-1:0] FIXED = {
        {8'h20, 8'h06, 8'h00, 4'h4, 4'h0, 32'hFFFFFFFF, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h7, 4'h0, 32'h00000000, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h6, 4'h0, 32'h00000000, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h5, 4'h0, 32'h00000000, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h4, 4'h0, 32'h00000000, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h7, 4'h1, 32'h00000000, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h6, 4'h1, 32'h00000000, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h5, 4'h1, 32'h00000000, 16'h0000, 16'h0000},
        {8'h00, 8'h00, 8'h00, 4'h4, 4'h1, 32'h00000000, 16'h0000, 16'h0000},
        {8'h01, 8'h00, 8'h00, 4'h3, 4'h0, 32'h00000000, 16'h0000, 16'h0000},
        {8'h01, 8'h00, 8'h00, 4'h2, 4'h0, 32'h00000000, 16'h0000, 16'h0000},
        {8'h01, 8'h00, 8'h00, 4'h1, 4'h0, 32'h00000000, 16'h0000, 16'h0000},
        {8'h01, 8'h00, 8'h00, 4'h0, 4'h0, 32'h00000000, 16'h0000, 16'h0000}
    };

    // Longest wait of a queue head with the output always ready
    localparam AGE_BOUND = 13 * 16 + 1;

    // =======================================================================
    // Clock, reset and timestamp
    // =======================================================================
    reg        clk = 1'b0;
    reg        reset = 1'b1;
    reg        clock_enable = 1'b1;
    reg        record_ready = 1'b1;
    reg [31:0] timestamp;

    always #10.0 clk = !clk;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Starts near a wrap of bit 31, so the rebuild crosses it early
    always @(posedge clk) begin
        if (reset)
            timestamp <= 32'hFFFF_F000;
        else if (clock_enable)
            timestamp <= timestamp + 32'd1;
    end

    // =======================================================================
    // Units
    // =======================================================================
    reg  [SOURCES-1:0]    event_valid;
    reg  [SOURCES*96-1:0] event_record;
    reg  [SOURCES*96-1:0] packed_event_record;

    wire         full_valid;
    wire [127:0] full_record;
    wire [31:0]  full_lost;
    wire         packed_valid;
    wire [127:0] packed_record;
    wire [31:0]  packed_lost;

    trace_merge #(
        .SOURCES      (SOURCES)
    ) full_merge (
        .clk          (clk),
        .reset        (reset),
        .clock_enable (clock_enable),
        .timestamp    (timestamp),
        .event_valid  (event_valid),
        .event_record (event_record),
        .record_valid (full_valid),
        .record       (full_record),
        .record_ready (record_ready),
        .records_lost (full_lost)
    );

    trace_merge #(
        .SOURCES        (SOURCES),
        .STORED         (STORED),
        .FIXED          (FIXED),
        .TIMESTAMP_BITS (TIMESTAMP_BITS)
    ) packed_merge (
        .clk          (clk),
        .reset        (reset),
        .clock_enable (clock_enable),
        .timestamp    (timestamp),
        .event_valid  (event_valid),
        .event_record (packed_event_record),
        .record_valid (packed_valid),
        .record       (packed_record),
        .record_ready (record_ready),
        .records_lost (packed_lost)
    );

    // =======================================================================
    // Event sources
    // =======================================================================
    // Every fourth phase keeps all sources busy, which gives the longest
    // wait, and the one after it is light, so that records-lost records are
    // sent. The others give each source its own rate, from idle to one
    // event a cycle.
    integer    plant;
    integer    random_state;
    integer    source;
    integer    rate [0:SOURCES-1];
    reg [95:0] value;
    reg        planted;

    function integer next_random;
        input integer state;
        begin
            next_random = state * 1103515245 + 12345;
        end
    endfunction

    always @(posedge clk) begin
        if (cycle % 3000 == 0) begin
            for (source = 0; source < SOURCES; source = source + 1) begin
                random_state = next_random(random_state);
                if (cycle % 12000 == 0)
                    random_state[18:16] = 3'd7;
                else if (cycle % 12000 == 3000)
                    random_state[18:17] = 2'd0;
                case (random_state[18:16])
                    3'd0, 3'd1: rate[source] = 0;
                    3'd2:       rate[source] = 2;
                    3'd3:       rate[source] = 8;
                    3'd4:       rate[source] = 20;
                    3'd5:       rate[source] = 64;
                    default:    rate[source] = 256;
                endcase
            end
        end

        for (source = 0; source < SOURCES; source = source + 1) begin
            random_state = next_random(random_state);
            event_valid[source] <= random_state[23:16] < rate[source];
            random_state = next_random(random_state);
            value[31:0] = random_state;
            random_state = next_random(random_state);
            value[63:32] = random_state;
            random_state = next_random(random_state);
            value[95:64] = random_state;
            value = (value & STORED[source*96 +: 96]) | FIXED[source*96 +: 96];
            event_record[source*96 +: 96]        <= value;
            packed_event_record[source*96 +: 96] <= value;
        end

        // Planted faults: a port bit outside the mask, and a stored bit
        // given to the packed unit only
        if (!planted && cycle == 20000 && plant == 1) begin
            planted = 1'b1;
            event_valid[6] <= 1'b1;
            event_record[6*96 +: 96]        <= FIXED[6*96 +: 96] ^ (96'd1 << 69);
            packed_event_record[6*96 +: 96] <= FIXED[6*96 +: 96] ^ (96'd1 << 69);
        end
        if (!planted && cycle == 20000 && plant == 3) begin
            planted = 1'b1;
            event_valid[9] <= 1'b1;
            event_record[9*96 +: 96]        <= FIXED[9*96 +: 96];
            packed_event_record[9*96 +: 96] <= FIXED[9*96 +: 96] ^ (96'd1 << 40);
        end
    end

    // Output stall, and clock enable low in some phases
    always @(posedge clk) begin
        random_state = next_random(random_state);
        clock_enable <= (cycle / 5000) % 3 != 1 || random_state[20:18] != 3'd0;
        record_ready <= !(plant == 2 && cycle >= 30000 && cycle < 30400);
    end

    // =======================================================================
    // Comparison
    // =======================================================================
    integer passed;
    integer failed;
    integer mismatches;
    integer records;
    integer lost_records;
    integer age;
    integer oldest;

    always @(posedge clk) begin
        if (!reset) begin
            if (packed_valid !== full_valid || packed_record !== full_record ||
                packed_lost !== full_lost) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("mismatch cycle %0d: valid %b %b record %h %h lost %0d %0d", cycle,
                             full_valid, packed_valid, full_record, packed_record, full_lost,
                             packed_lost);
            end

            if (clock_enable && full_valid && record_ready) begin
                records = records + 1;
                if (full_record[95:88] == 8'h3F) begin
                    lost_records = lost_records + 1;
                end else begin
                    age = timestamp - 32'd1 - full_record[127:96];
                    if (age > oldest)
                        oldest = age;
                end
            end
        end
    end

    task check;
        input [8*48-1:0] name;
        input            condition;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;
        mismatches = 0;
        records = 0;
        lost_records = 0;
        oldest = 0;
        planted = 1'b0;
        random_state = 7;
        event_valid = {SOURCES{1'b0}};
        event_record = {SOURCES*96{1'b0}};
        packed_event_record = {SOURCES*96{1'b0}};
        for (source = 0; source < SOURCES; source = source + 1)
            rate[source] = 0;
        if (!$value$plusargs("plant=%d", plant))
            plant = 0;

        // Traffic, with a reset in mid-traffic
        while (cycle < CYCLES) begin
            @(posedge clk);
            reset <= cycle < 4 || (cycle >= CYCLES / 2 && cycle < CYCLES / 2 + 3);
        end

        $display("records %0d, lost records %0d, merge lost %0d, oldest head %0d cycles",
                 records, lost_records, full_lost, oldest);
        check("outputs equal in every cycle", mismatches == 0);
        check("records carried", records > CYCLES / 2);
        check("queues overflowed", full_lost != 0);
        check("records-lost records sent", lost_records != 0);
        check("oldest head within its bound", oldest <= AGE_BOUND);
        check("oldest head near its bound", oldest >= AGE_BOUND - 20);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
