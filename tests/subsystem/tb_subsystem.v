// ---------------------------------------------------------------------------
// tb_subsystem.v  Subsystem under test with its observed outputs
// ---------------------------------------------------------------------------

module tb_subsystem #(
    parameter OBSERVED_WIDTH = 8*64 + 4*8 + 8*3 + 1 + 8 + 32 + 1 + 2 + 128
                             + 8 + 8*48 + 8 + 4
) (
    input  wire              clk,
    input  wire              reset,

    input  wire [8*64-1:0]   rx_data,
    input  wire [7:0]        rx_last,
    input  wire [8*3-1:0]    rx_bytes,
    input  wire [7:0]        rx_error,
    input  wire [7:0]        rx_valid,
    output wire [7:0]        rx_ready,

    output wire [8*64-1:0]   tx_data,
    output wire [7:0]        tx_last,
    output wire [8*3-1:0]    tx_bytes,
    output wire [7:0]        tx_error,
    output wire [7:0]        tx_valid,
    input  wire [7:0]        tx_ready,

    input  wire [7:0]        link_up,
    input  wire [7:0]        rx_in_reset,
    output wire [7:0]        port_counter_request,
    output wire [3:0]        port_counter_index,
    input  wire [7:0]        port_counter_done,
    input  wire [8*32-1:0]   port_counter_data,

    input  wire              reg_request,
    input  wire              reg_write,
    input  wire [15:0]       reg_address,
    input  wire [31:0]       reg_write_data,
    output wire              reg_done,
    output wire [7:0]        reg_status,
    output wire [31:0]       reg_read_data,

    output wire              store_valid,
    output wire [1:0]        store_kind,
    output wire [127:0]      store_record,
    output wire [7:0]        pause_enable,

    output wire              gate_probes,
    output wire [5:0]        gate_open,
    output wire [4:0]        gate_enable,
    output wire              register_phase,

    output wire [OBSERVED_WIDTH-1:0] observed
);

    wire [8*48-1:0] station_address;

    iptfs_subsystem subsystem (
        .clk                (clk),
        .reset              (reset),
        .rx_data            (rx_data),
        .rx_last            (rx_last),
        .rx_bytes           (rx_bytes),
        .rx_error           (rx_error),
        .rx_valid           (rx_valid),
        .rx_ready           (rx_ready),
        .tx_data            (tx_data),
        .tx_last            (tx_last),
        .tx_bytes           (tx_bytes),
        .tx_error           (tx_error),
        .tx_valid           (tx_valid),
        .tx_ready           (tx_ready),
        .link_up            (link_up),
        .pause_enable       (pause_enable),
        .station_address    (station_address),
        .port_counter_request (port_counter_request),
        .port_counter_index (port_counter_index),
        .port_counter_done  (port_counter_done),
        .port_counter_data  (port_counter_data),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_done           (reg_done),
        .reg_status         (reg_status),
        .reg_read_data      (reg_read_data),
        .pll_locked         (2'b11),
        .tx_in_reset        (1'b0),
        .sdram_in_reset     (1'b0),
        .rx_in_reset        (rx_in_reset),
        .store_valid        (store_valid),
        .store_kind         (store_kind),
        .store_record       (store_record),
        .store_ready        (1'b1),
        .store_lost_valid   (1'b0),
        .store_lost_count   (16'd0),
        .ring_write_pointer (23'd0),
        .ring_read_pointer  (23'd0),
        .ring_ready         (1'b1),
        .ring_full          (1'b0)
    );

    // Gate and register clock state, counted by the harness and not hashed.
    // A synthesized netlist need not keep these names, so its bench is built
    // with NO_GATE_PROBES, and the harness then reports the probes missing.
`ifndef NO_GATE_PROBES
    assign gate_probes    = 1'b1;
    assign gate_open      = subsystem.gate_open;
    assign gate_enable    = subsystem.clock_gate_enable;
    assign register_phase = subsystem.register_phase;
`else
    assign gate_probes    = 1'b0;
    assign gate_open      = 6'h3F;
    assign gate_enable    = 5'h00;
    assign register_phase = 1'b0;
`endif

    // Every core-domain output, hashed by the harness each cycle
    assign observed = {tx_data, tx_last, tx_error, tx_valid, rx_ready,
                       tx_bytes, reg_done, reg_status, reg_read_data,
                       store_valid, store_kind, store_record, pause_enable,
                       station_address, port_counter_request,
                       port_counter_index};

`ifndef NO_GATE_PROBES
    // -----------------------------------------------------------------------
    // Drain waits
    // -----------------------------------------------------------------------

    // Drain runs started while another SA of the lane waits for a payload,
    // reported per lane for the run checks
    genvar wait_lane;
    generate
        for (wait_lane = 0; wait_lane < 4; wait_lane = wait_lane + 1) begin : wait_monitor
            integer starts = 0;
            integer waits = 0;

            always @(posedge clk)
                if (!reset) begin
                    if (subsystem.decap[wait_lane].unit.drain.wait_valid)
                        waits = waits + 1;
                    if (subsystem.decap[wait_lane].unit.drain.start_valid &&
                        subsystem.decap[wait_lane].unit.drain.start_ready &&
                        subsystem.decap[wait_lane].unit.window.entry_blocked != 16'd0)
                        starts = starts + 1;
                end

            final
                $display("drain lane %0d: waits %0d starts while an SA waits %0d",
                         wait_lane, waits, starts);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // SA known bit of the decap lane records
    // -----------------------------------------------------------------------

    // Window, packet and quiesce records, and frame records past the SA
    // tests, must carry bit 64. A frame cut in its header must not.
    genvar known_lane;
    generate
        for (known_lane = 0; known_lane < 4; known_lane = known_lane + 1) begin : known_monitor
            integer known = 0;
            integer unknown = 0;
            integer wrong = 0;

            wire        valid  = subsystem.decap[known_lane].unit.event_valid;
            wire [95:0] record = subsystem.decap[known_lane].unit.event_record;
            wire [7:0]  event_type = record[95:88];
            wire [7:0]  status = record[87:80];
            wire        frame_counted = (status >= 8'h10 && status <= 8'h14) || status == 8'h18 ||
                                        status == 8'h19;

            always @(posedge clk)
                if (!reset && valid) begin
                    if (record[64])
                        known = known + 1;
                    else
                        unknown = unknown + 1;
                    if (event_type == 8'h01 ? (frame_counted && !record[64]) ||
                                              (record[64] && (status == 8'h15 || status == 8'h16) &&
                                               record[79:72] == 8'd0 && record[63:32] == 32'd0)
                                            : (event_type != 8'h12 && !record[64]))
                        wrong = wrong + 1;
                end

            final
                $display("decap known lane %0d: records with SA known %0d without %0d wrong %0d",
                         known_lane, known, unknown, wrong);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Replay tests against a stale word 2
    // -----------------------------------------------------------------------

    // Head of every SA as last written to word 2 of the SA context
    reg  [32:0] home_head [0:255];

    always @(posedge clk)
        if (subsystem.sa.store.write_enable && subsystem.sa.store.write_address[2:0] == 3'd2)
            home_head[subsystem.sa.store.write_address[10:3]] <= subsystem.sa.store.write_data[32:0];

    // Header tests whose sequence number lies below the lane's head register
    // but not below word 2, so that a test against word 2 would pass the frame
    genvar stale_lane;
    generate
        for (stale_lane = 0; stale_lane < 4; stale_lane = stale_lane + 1) begin : stale_monitor
            integer tests = 0;
            integer stale = 0;

            wire        deciding = subsystem.decap[stale_lane].unit.clock_enable &&
                                   subsystem.decap[stale_lane].unit.window.header_state == 3'd4 &&
                                   !subsystem.decap[stale_lane].unit.window.engine_busy &&
                                   subsystem.decap[stale_lane].unit.window.info_on_header;
            wire [32:0] tested   = {1'b0, subsystem.decap[stale_lane].unit.window.header_sequence};
            wire [32:0] register = subsystem.decap[stale_lane].unit.window.info_head;
            wire [32:0] home     = home_head[subsystem.decap[stale_lane].unit.window.header_sa];

            always @(posedge clk)
                if (!reset && deciding) begin
                    tests = tests + 1;
                    if (tested < register && tested >= home)
                        stale = stale + 1;
                end

            final
                $display("stale head lane %0d: header tests %0d below the register and not below word 2 %0d",
                         stale_lane, tests, stale);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Event counter memory rows
    // -----------------------------------------------------------------------

    // Yosys maps the 256 x 32 counter memory to one 512x36 block, whose row
    // holds one entry, and delays its write by a clock with a bypass in the
    // fabric. A read whose data is used may therefore meet the row written
    // in its own clock or the one before only on the same entry, and a
    // counter read of the entry written in its own clock must take the
    // forwarded value. +counter_row_entries=2 checks the 2048x9 row instead.
    integer counter_row_entries = 1;
    integer counter_same_now = 0;
    integer counter_same_before = 0;
    integer counter_host_same = 0;
    integer counter_idle = 0;
    reg       counter_write_before;
    reg [7:0] counter_address_before;
    reg       counter_forward_due;
    reg [7:0] counter_read_entry;
    reg       counter_read_used;
    reg       counter_read_host;

    initial begin
        if (!$value$plusargs("counter_row_entries=%d", counter_row_entries))
            counter_row_entries = 1;
        counter_write_before = 1'b0;
        counter_forward_due  = 1'b0;
    end

    task counter_row_meet;
        input       write_valid;
        input [7:0] write_entry;
        input       same_clock;
        begin
            if (write_valid && counter_read_entry / counter_row_entries ==
                               write_entry / counter_row_entries) begin
                if (!counter_read_used) begin
                    counter_idle = counter_idle + 1;
                end else if (counter_read_entry != write_entry) begin
                    $display("ERROR: counter memory read of entry %0d meets the write of entry %0d in its row",
                             counter_read_entry, write_entry);
                    $stop;
                end else if (counter_read_host) begin
                    counter_host_same = counter_host_same + 1;
                end else if (same_clock) begin
                    counter_same_now = counter_same_now + 1;
                    counter_forward_due = 1'b1;
                end else begin
                    counter_same_before = counter_same_before + 1;
                end
            end
        end
    endtask

    always @(posedge subsystem.counters.clk)
        if (subsystem.counters.reset) begin
            counter_write_before = 1'b0;
            counter_forward_due  = 1'b0;
        end else if (subsystem.counters.clock_enable) begin
            if (counter_forward_due && (!subsystem.counters.update_valid ||
                subsystem.counters.current_value != subsystem.counters.write_data)) begin
                $display("ERROR: counter memory entry %0d read while written is not forwarded",
                         subsystem.counters.update_address);
                $stop;
            end
            counter_forward_due = 1'b0;

            counter_read_entry = subsystem.counters.memory_read_address;
            counter_read_host  = subsystem.counters.host_take;
            counter_read_used  = subsystem.counters.record_counts ||
                                 (subsystem.counters.host_take &&
                                  subsystem.counters.lane_slot == 4'd15);
            counter_row_meet(subsystem.counters.memory_write_enable,
                             subsystem.counters.memory_write_address, 1'b1);
            counter_row_meet(counter_write_before, counter_address_before, 1'b0);

            counter_write_before   = subsystem.counters.memory_write_enable;
            counter_address_before = subsystem.counters.memory_write_address;
        end

    final
        $display("counter rows: used reads of the entry written in the same clock %0d, in the clock before %0d, by the host %0d, unused reads %0d",
                 counter_same_now, counter_same_before, counter_host_same, counter_idle);
`endif

`ifdef DECAP_ECC_INJECT
    // -----------------------------------------------------------------------
    // Drain ECC monitor
    // -----------------------------------------------------------------------

    // Each lane reports its stalls, the words its counters counted, the
    // cycles a corrected word waited other than for a hold, and how often the
    // flipped bit of a corrected word lay in a version nibble or a length
    // field that the parse read, or in the last word of a slot.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : ecc_monitor
            reg  [63:0] raw_word;
            reg  [63:0] flipped;
            integer     stalls = 0;
            integer     waits = 0;
            integer     versions = 0;
            integer     lengths = 0;
            integer     ends = 0;
            integer     position;
            integer     first;

            always @(posedge clk) begin
                if (reset) begin
                    stalls = 0;
                    waits = 0;
                end else begin
                    if (subsystem.decap[lane].unit.drain.fix_needed) begin
                        stalls = stalls + 1;
                        raw_word <= subsystem.decap[lane].unit.drain.read_raw;
                    end
                    if (subsystem.decap[lane].unit.drain.fixed_valid &&
                        !subsystem.decap[lane].unit.drain.run &&
                        !subsystem.decap[lane].unit.drain.hold)
                        waits = waits + 1;
                    if (subsystem.decap[lane].unit.drain.fixed_valid &&
                        subsystem.decap[lane].unit.drain.run) begin
                        flipped = raw_word ^ subsystem.decap[lane].unit.drain.fixed_word;
                        first = subsystem.decap[lane].unit.drain.fetch ?
                                subsystem.decap[lane].unit.drain.fetch_lane :
                                subsystem.decap[lane].unit.drain.start_lane;
                        for (position = 0; position < 64; position = position + 1)
                            if (flipped[63 - position]) begin
                                if (subsystem.decap[lane].unit.drain.parse_here &&
                                    position / 8 == first && position % 8 < 4)
                                    versions = versions + 1;
                                if ((subsystem.decap[lane].unit.drain.parse_here &&
                                     (subsystem.decap[lane].unit.drain.version_ipv6 ?
                                      (position / 8 == first + 4 || position / 8 == first + 5) :
                                      (position / 8 == first + 2 || position / 8 == first + 3))) ||
                                    (subsystem.decap[lane].unit.drain.fetch &&
                                     position / 8 >= first && position / 8 <= first + 1))
                                    lengths = lengths + 1;
                            end
                        if (subsystem.decap[lane].unit.drain.last_word)
                            ends = ends + 1;
                    end
                end
            end

            final
                $display("decap_ecc lane %0d: stalls %0d counted %0d waits %0d versions %0d lengths %0d ends %0d",
                         lane, stalls,
                         subsystem.decap[lane].unit.reads_corrected +
                         subsystem.decap[lane].unit.reads_uncorrectable,
                         waits, versions, lengths, ends);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Uncorrectable length field
    // -----------------------------------------------------------------------

    // +decap_ecc_double=<lane> replaces the flip patterns by one stored
    // double-bit error. Once the lane has sent +decap_ecc_double_after
    // packets (4 by default), the next IPv4 packet start that lies two or
    // more words ahead of the drain, in byte 1 to 4 of its word, and whose
    // packet ends inside its slot gets the two low bits of its total length
    // flipped. Every read of that word carries the flips until the slot word
    // is written again.
    integer     double_lane;
    integer     double_after;
    integer     double_sent = 0;
    integer     double_stalls = 0;
    integer     double_uncorrectable = 0;
    reg         double_chosen = 1'b0;
    reg         double_active = 1'b0;
    reg  [11:0] double_address;
    reg  [71:0] double_mask;
    reg  [39:0] double_label;
    reg  [10:0] double_start;
    reg  [15:0] double_length;

    initial begin
        if (!$value$plusargs("decap_ecc_double=%d", double_lane))
            double_lane = -1;
        if (!$value$plusargs("decap_ecc_double_after=%d", double_after))
            double_after = 4;
    end

    wire [3:0]  double_candidate;
    wire [3:0]  double_sent_now;
    wire [3:0]  double_written;
    wire [3:0]  double_stalled;
    wire [3:0]  double_flagged;
    wire [3:0]  double_enabled;
    wire [11:0] double_candidate_address [0:3];
    wire [39:0] double_candidate_label [0:3];
    wire [15:0] double_candidate_start [0:3];
    wire [15:0] double_candidate_length [0:3];

    genvar double_index;
    generate
        for (double_index = 0; double_index < 4; double_index = double_index + 1) begin : double_inject
            always @(*)
                if (double_lane >= 0)
                    force subsystem.decap[double_index].unit.inject_mask =
                        (double_lane == double_index && double_active &&
                         subsystem.decap[double_index].unit.inject_address == double_address)
                        ? double_mask : 72'd0;

            wire        running   = subsystem.decap[double_index].unit.drain.mode == 2'd2 &&
                                    !subsystem.decap[double_index].unit.drain.fetch &&
                                    !subsystem.decap[double_index].unit.drain.first_word &&
                                    !subsystem.decap[double_index].unit.drain.peek;
            wire [3:0]  slot      = subsystem.decap[double_index].unit.drain.slot;
            wire [15:0] start     = subsystem.decap[double_index].unit.drain.start;
            wire [10:0] length    = subsystem.decap[double_index].unit.drain.length;
            wire [7:0]  word      = subsystem.decap[double_index].unit.drain.word;
            wire [2:0]  lane      = start[2:0];
            wire [71:0] stored    = subsystem.decap[double_index].unit.slots.memory[{slot, start[10:3]}];
            wire [3:0]  version   = stored[63 - 8*lane -: 4];
            wire [15:0] ip_length = stored[47 - 8*lane -: 16];

            assign double_candidate[double_index] =
                running && lane >= 3'd1 && lane <= 3'd4 && start[15:11] == 5'd0 &&
                start[10:3] >= word + 8'd2 && version == 4'd4 &&
                start + ip_length + 16'd20 <= {5'd0, length};
            assign double_candidate_address[double_index] = {slot, start[10:3]};
            assign double_candidate_label[double_index]   =
                subsystem.decap[double_index].unit.window.slot_label[slot];
            assign double_candidate_start[double_index]   = start;
            assign double_candidate_length[double_index]  = ip_length;
            assign double_enabled[double_index]  = subsystem.decap[double_index].unit.clock_enable;
            assign double_sent_now[double_index] = subsystem.decap[double_index].unit.sent_valid;
            assign double_written[double_index]  =
                subsystem.decap[double_index].unit.write_enable &&
                subsystem.decap[double_index].unit.write_address == double_address;
            assign double_stalled[double_index]  =
                subsystem.decap[double_index].unit.inject_address == double_address &&
                subsystem.decap[double_index].unit.drain.fix_needed;
            assign double_flagged[double_index]  =
                subsystem.decap[double_index].unit.drain.word_uncorrectable;
        end
    endgenerate

    always @(posedge clk)
        if (!reset && double_lane >= 0 && double_lane < 4 && double_enabled[double_lane]) begin
            if (double_sent_now[double_lane])
                double_sent = double_sent + 1;
            if (!double_chosen && double_sent >= double_after && double_candidate[double_lane]) begin
                double_chosen  <= 1'b1;
                double_active  <= 1'b1;
                double_address <= double_candidate_address[double_lane];
                double_mask    <= 72'd3 << (32 - 8*double_candidate_start[double_lane][2:0]);
                double_label   <= double_candidate_label[double_lane];
                double_start   <= double_candidate_start[double_lane][10:0];
                double_length  <= double_candidate_length[double_lane];
            end
            if (double_active && double_written[double_lane])
                double_active <= 1'b0;
            if (double_active && double_stalled[double_lane]) begin
                double_stalls = double_stalls + 1;
                if (double_flagged[double_lane])
                    double_uncorrectable = double_uncorrectable + 1;
            end
        end

    final
        if (double_lane >= 0) begin
            if (double_chosen)
                $display("decap_ecc double lane %0d: sa %0d sequence %0d start %0d length %0d flipped %0d stalls %0d uncorrectable %0d",
                         double_lane, double_label[39:32], double_label[31:0], double_start,
                         double_length, double_length ^ 16'd3, double_stalls, double_uncorrectable);
            else
                $display("decap_ecc double lane %0d: no packet start chosen", double_lane);
        end
`endif

`ifdef DRAIN_ENTRY
    // -----------------------------------------------------------------------
    // Drain entries
    // -----------------------------------------------------------------------

    // Each lane compares the cycles from a stop of the drain to the next
    // start, and from that start to the first word parsed, with the least
    // counts of the specification's drain section. A start comes 2 cycles
    // after the stop, or 3 plus 2 for each nonzero sent and lost tally when
    // the run left counts. The first word comes 4 cycles after the start
    // plus one for each held payload that follows it in the chain.
    genvar entry_lane;
    generate
        for (entry_lane = 0; entry_lane < 4; entry_lane = entry_lane + 1) begin : entry_monitor
            // Counts by cycles beyond the least, from -4 in entry 0 to 8 or
            // more in entry 12
            integer start_beyond [0:12];
            integer word_beyond  [0:12];
            integer now = 0;
            integer stop_cycle = 0;
            integer start_cycle = 0;
            integer least_start = 0;
            integer skipped = 0;
            integer index;
            reg     stopped = 1'b0;
            reg     started = 1'b0;
            reg     was_idle = 1'b1;

            function integer bin;
                input integer beyond;
                bin = (beyond < -4) ? 0 : (beyond > 8) ? 12 : beyond + 4;
            endfunction

            initial
                for (index = 0; index < 13; index = index + 1) begin
                    start_beyond[index] = 0;
                    word_beyond[index]  = 0;
                end

            always @(posedge clk) begin
                if (reset) begin
                    stopped  = 1'b0;
                    started  = 1'b0;
                    was_idle = 1'b1;
                end else begin
                    if (subsystem.decap[entry_lane].unit.drain.mode == 2'd0 && !was_idle) begin
                        stopped     = 1'b1;
                        stop_cycle  = now - 1;
                        least_start = 2;
                    end

                    // The window's tallies include the outcomes of the stop
                    // two cycles after it
                    if (stopped && now == stop_cycle + 2)
                        least_start = !subsystem.decap[entry_lane].unit.window.tally_valid ? 2 :
                                      3 + 2 * ((subsystem.decap[entry_lane].unit.window.tally_sent != 16'd0) +
                                               (subsystem.decap[entry_lane].unit.window.tally_lost != 16'd0));

                    if (started) begin
                        if (subsystem.decap[entry_lane].unit.drain.run) begin
                            index = bin(now - start_cycle - 4 - subsystem.decap[entry_lane].unit.drain.chain_hops);
                            word_beyond[index] = word_beyond[index] + 1;
                            started = 1'b0;
                        end else if (subsystem.decap[entry_lane].unit.drain.mode == 2'd0) begin
                            skipped = skipped + 1;
                            started = 1'b0;
                        end
                    end

                    if (subsystem.decap[entry_lane].unit.drain.start_valid &&
                        subsystem.decap[entry_lane].unit.drain.start_ready) begin
                        if (stopped) begin
                            index = bin(now - stop_cycle - least_start);
                            start_beyond[index] = start_beyond[index] + 1;
                        end
                        stopped     = 1'b0;
                        started     = 1'b1;
                        start_cycle = now;
                    end

                    was_idle = (subsystem.decap[entry_lane].unit.drain.mode == 2'd0);
                end
                now = now + 1;
            end

            final begin
                $write("drain entry lane %0d: starts", entry_lane);
                for (index = 0; index < 13; index = index + 1)
                    $write(" %0d", start_beyond[index]);
                $write(" words");
                for (index = 0; index < 13; index = index + 1)
                    $write(" %0d", word_beyond[index]);
                $display(" skipped %0d", skipped);
            end
        end
    endgenerate
`endif

`ifdef SLOT_FILL
    // -----------------------------------------------------------------------
    // Unwritten slot words
    // -----------------------------------------------------------------------

    // Every slot word starts as +slot_fill=<72-bit hex>, as an ASIC macro
    // may after power-up, and every successor pointer of the slot table,
    // which has no reset, as +slot_next=<slot>. Each lane reports the reads
    // of words not written since then, how many of those the drain checked
    // because it was running when the word returned, its stalls and the
    // words its counters counted.
    genvar fill_lane;
    generate
        for (fill_lane = 0; fill_lane < 4; fill_lane = fill_lane + 1) begin : fill_monitor
            reg  [71:0]   pattern;
            reg  [3:0]    successor;
            reg  [4095:0] written;
            reg           pending;
            integer       unwritten_reads = 0;
            integer       unwritten_checked = 0;
            integer       stalls = 0;
            integer       index;

            initial begin
                if (!$value$plusargs("slot_fill=%h", pattern))
                    pattern = 72'd0;
                written = 4096'd0;
                pending = 1'b0;
                for (index = 0; index < 4096; index = index + 1)
                    subsystem.decap[fill_lane].unit.slots.memory[index] = pattern;
                if ($value$plusargs("slot_next=%d", successor))
                    for (index = 0; index < 16; index = index + 1)
                        subsystem.decap[fill_lane].unit.window.slot_next[index] = successor;
            end

            always @(posedge clk) begin
                if (subsystem.decap[fill_lane].unit.slots.write_enable)
                    written[subsystem.decap[fill_lane].unit.slots.write_address] <= 1'b1;
                if (pending && subsystem.decap[fill_lane].unit.drain.mode == 2'd2)
                    unwritten_checked = unwritten_checked + 1;
                pending = subsystem.decap[fill_lane].unit.slots.read_enable &&
                          !written[subsystem.decap[fill_lane].unit.slots.read_address];
                if (pending)
                    unwritten_reads = unwritten_reads + 1;
                if (subsystem.decap[fill_lane].unit.drain.fix_needed)
                    stalls = stalls + 1;
            end

            final
                $display("slot_fill lane %0d: unwritten reads %0d checked %0d stalls %0d counted %0d",
                         fill_lane, unwritten_reads, unwritten_checked, stalls,
                         subsystem.decap[fill_lane].unit.reads_corrected +
                         subsystem.decap[fill_lane].unit.reads_uncorrectable);
        end
    endgenerate
`endif

endmodule
