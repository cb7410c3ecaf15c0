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
`endif

endmodule
