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
