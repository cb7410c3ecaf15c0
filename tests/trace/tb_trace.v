// ---------------------------------------------------------------------------
// tb_trace.v  Trace path bench with SDRAM model and host readout
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_trace;

    // Assumed board and pad delays, as in the trace document
    parameter real CLOCK_SHIFT    = 6.0;
    parameter real OUTPUT_DELAY   = 3.5;
    parameter real CLOCK_DELAY    = 3.25;
    parameter real INPUT_DELAY    = 1.45;
    parameter      CAS_LATENCY    = 2;
    parameter      CAPTURE_CYCLES = 3;
    parameter      RATE_MICRONS   = 1000;
    parameter      SOURCES        = 8;
    parameter      INIT_CYCLES    = 20000;

    localparam MAX_RECORDS = 40000;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg core_clk  = 1'b0;
    reg sdram_clk = 1'b0;
    reg shift_clk = 1'b0;
    reg usb_clk   = 1'b0;
    reg core_reset  = 1'b1;
    reg sdram_reset = 1'b1;
    reg usb_reset   = 1'b1;

    always #10.0 core_clk = !core_clk;
    always #5.0  sdram_clk = !sdram_clk;
    always @(sdram_clk) shift_clk <= #(CLOCK_SHIFT) sdram_clk;
    always #8.333 usb_clk = !usb_clk;

    // =======================================================================
    // Event sources
    // =======================================================================
    reg  [SOURCES-1:0]    event_valid;
    reg  [SOURCES*96-1:0] event_record;
    wire                  trace_valid;
    wire [127:0]          trace_record;
    wire [31:0]           timestamp;
    wire [31:0]           merge_lost;
    wire                  delayed_valid;
    wire [127:0]          delayed_record;
    wire                  counter_match;
    wire [8:0]            counter_trigger_sa;
    wire [31:0]           counter_trigger_mask;
    wire [31:0]           counter_trigger_threshold;

    reg                   trace_reg_request;
    reg                   trace_reg_write;
    reg  [7:0]            trace_reg_address;
    reg  [31:0]           trace_reg_write_data;
    wire                  trace_reg_done;
    wire [7:0]            trace_reg_status;
    wire [31:0]           trace_reg_read_data;

    wire                  store_valid;
    wire [1:0]            store_kind;
    wire [127:0]          store_record;
    wire                  store_ready;
    wire                  store_lost_valid;
    wire [15:0]           store_lost_count;
    wire [22:0]           ring_write_pointer;
    wire [22:0]           ring_read_pointer;
    wire                  ring_ready;
    wire                  ring_full;

    trace_capture #(
        .SOURCES        (SOURCES),
        .TIMESTAMP_BITS (8)
    ) capture (
        .clk                  (core_clk),
        .reset                (core_reset),
        .clock_enable         (1'b1),
        .event_valid          (event_valid),
        .event_record         (event_record),
        .trace_valid          (trace_valid),
        .trace_record         (trace_record),
        .trace_ready          (1'b1),
        .timestamp            (timestamp),
        .records_lost         (merge_lost),
        .delayed_valid        (delayed_valid),
        .delayed_record       (delayed_record),
        .counter_match        (counter_match),
        .counter_trigger_sa        (counter_trigger_sa),
        .counter_trigger_mask      (counter_trigger_mask),
        .counter_trigger_threshold (counter_trigger_threshold),
        .trace_reg_request    (trace_reg_request),
        .trace_reg_write      (trace_reg_write),
        .trace_reg_address    (trace_reg_address),
        .trace_reg_write_data (trace_reg_write_data),
        .trace_reg_done       (trace_reg_done),
        .trace_reg_status     (trace_reg_status),
        .trace_reg_read_data  (trace_reg_read_data),
        .store_valid          (store_valid),
        .store_kind           (store_kind),
        .store_record         (store_record),
        .store_ready          (store_ready),
        .store_lost_valid     (store_lost_valid),
        .store_lost_count     (store_lost_count),
        .ring_write_pointer   (ring_write_pointer),
        .ring_read_pointer    (ring_read_pointer),
        .ring_ready           (ring_ready),
        .ring_full            (ring_full)
    );

    // The tap takes the stream through the drop counter pipeline, as in the
    // subsystem; the counters themselves are not read here
    drop_counters counters (
        .clk               (core_clk),
        .reset             (core_reset),
        .clock_enable      (1'b1),
        .record_valid      (trace_valid),
        .record            (trace_record),
        .delayed_valid     (delayed_valid),
        .delayed_record    (delayed_record),
        .counter_match     (counter_match),
        .trigger_sa        (counter_trigger_sa),
        .trigger_mask      (counter_trigger_mask),
        .trigger_threshold (counter_trigger_threshold),
        .reg_request       (1'b0),
        .reg_write         (1'b0),
        .reg_address       (14'd0),
        .reg_done          (),
        .reg_status        (),
        .reg_read_data     (),
        .clear_request     (1'b0),
        .clear_sa          (8'd0),
        .clear_done        (),
        .clearing          (),
        .ecc_corrected     (),
        .ecc_uncorrected   ()
    );

    // =======================================================================
    // Trace buffer, SDRAM controller, pins and SDRAM
    // =======================================================================
    wire        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    wire [12:0] addr;
    wire [1:0]  ba;
    wire [3:0]  dqm;
    wire [31:0] dq_out, dq_in;

    wire        readout_request;
    wire [15:0] readout_count;
    wire        readout_valid;
    wire [31:0] readout_data;
    wire        readout_take;
    wire        readout_hold;

    trace_buffer #(
        .CAS_LATENCY    (CAS_LATENCY),
        .CAPTURE_CYCLES (CAPTURE_CYCLES),
        .INIT_CYCLES    (INIT_CYCLES)
    ) buffer (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .store_valid        (store_valid),
        .store_kind         (store_kind),
        .store_record       (store_record),
        .store_ready        (store_ready),
        .store_lost_valid   (store_lost_valid),
        .store_lost_count   (store_lost_count),
        .ring_write_pointer (ring_write_pointer),
        .ring_read_pointer  (ring_read_pointer),
        .ring_ready         (ring_ready),
        .ring_full          (ring_full),
        .sdram_clk          (sdram_clk),
        .sdram_reset        (sdram_reset),
        .sdram_cke          (cke),
        .sdram_cs_n         (cs_n),
        .sdram_ras_n        (ras_n),
        .sdram_cas_n        (cas_n),
        .sdram_we_n         (we_n),
        .sdram_addr         (addr),
        .sdram_ba           (ba),
        .sdram_dqm          (dqm),
        .sdram_dq_out       (dq_out),
        .sdram_dq_oe        (dq_oe),
        .sdram_dq_in        (dq_in),
        .usb_clk            (usb_clk),
        .usb_reset          (usb_reset),
        .readout_request    (readout_request),
        .readout_count      (readout_count),
        .readout_valid      (readout_valid),
        .readout_data       (readout_data),
        .readout_take       (readout_take),
        .readout_hold       (readout_hold)
    );

    wire        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
    wire [12:0] pin_addr;
    wire [1:0]  pin_ba;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq;

    sdram_io pins (
        .clk         (sdram_clk),
        .clk_shift   (shift_clk),
        .reset       (sdram_reset),
        .cke         (cke),
        .cs_n        (cs_n),
        .ras_n       (ras_n),
        .cas_n       (cas_n),
        .we_n        (we_n),
        .addr        (addr),
        .ba          (ba),
        .dqm         (dqm),
        .dq_out      (dq_out),
        .dq_oe       (dq_oe),
        .dq_in       (dq_in),
        .sdram_clk   (pin_clk),
        .sdram_cke   (pin_cke),
        .sdram_cs_n  (pin_cs_n),
        .sdram_ras_n (pin_ras_n),
        .sdram_cas_n (pin_cas_n),
        .sdram_we_n  (pin_we_n),
        .sdram_addr  (pin_addr),
        .sdram_ba    (pin_ba),
        .sdram_dqm   (pin_dqm),
        .sdram_dq    (pin_dq)
    );

    // Pad and board delays. The data bus is joined through two delayed
    // one-way copies, each released while the other side drives.
    wire        device_clk;
    wire        device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n;
    wire [12:0] device_addr;
    wire [1:0]  device_ba;
    wire [3:0]  device_dqm;
    wire [31:0] device_dq;

    assign #(CLOCK_DELAY) device_clk = pin_clk;
    assign #(OUTPUT_DELAY) {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n,
                            device_addr, device_ba, device_dqm} =
                           {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n,
                            pin_addr, pin_ba, pin_dqm};

    wire        fpga_drives = !pins.data_register[0].data_tristate;
    wire [31:0] fpga_value;
    wire [31:0] device_value;
    wire        device_drives = device.drive_enable;
    assign #(OUTPUT_DELAY) fpga_value = fpga_drives ? pin_dq : 32'bz;
    assign #(INPUT_DELAY) device_value = device_drives ? device_dq : 32'bz;
    assign device_dq = fpga_value;
    assign pin_dq    = device_value;

    sdram_model #(
        .T_POWER_UP (INIT_CYCLES * 10.0)
    ) device (
        .clk   (device_clk),
        .cke   (device_cke),
        .cs_n  (device_cs_n),
        .ras_n (device_ras_n),
        .cas_n (device_cas_n),
        .we_n  (device_we_n),
        .addr  (device_addr),
        .ba    (device_ba),
        .dqm   (device_dqm),
        .dq    (device_dq)
    );

    // =======================================================================
    // Host bridge and a 245-style FIFO chip
    // =======================================================================
    reg  [7:0]  host_queue [0:255];
    integer     host_head;
    integer     host_tail;
    wire [7:0]  usb_data;
    wire [7:0]  usb_data_held;
    wire [7:0]  usb_data_next;
    wire        usb_release_next;
    wire        usb_rd_n_next, usb_wr_n_next, usb_oe_n_next, usb_siwu_n_next;
    wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire [11:0] soft_reset_request;
    wire        usb_rxf_n = host_head == host_tail;
    reg         usb_txe_n;

    wire        reg_request;
    wire        reg_write;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data;
    reg         reg_done;

    host_bridge host (
        .usb_clk            (usb_clk),
        .usb_reset          (usb_reset),
        .usb_rxf_n          (usb_rxf_n),
        .usb_txe_n          (usb_txe_n),
        .usb_data_held      (usb_data_held),
        .usb_data_next      (usb_data_next),
        .usb_release_next   (usb_release_next),
        .usb_rd_n_next      (usb_rd_n_next),
        .usb_wr_n_next      (usb_wr_n_next),
        .usb_oe_n_next      (usb_oe_n_next),
        .usb_siwu_n_next    (usb_siwu_n_next),
        .soft_reset_request (soft_reset_request),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_done           (reg_done),
        .reg_status         (8'h02),
        .reg_read_data      (32'd0),
        .readout_request    (readout_request),
        .readout_count      (readout_count),
        .readout_valid      (readout_valid),
        .readout_data       (readout_data),
        .readout_take       (readout_take),
        .readout_hold       (readout_hold)
    );

    usb_io usb_pins (
        .clk          (usb_clk),
        .reset        (usb_reset),
        .data_next    (usb_data_next),
        .release_next (usb_release_next),
        .rd_n_next    (usb_rd_n_next),
        .wr_n_next    (usb_wr_n_next),
        .oe_n_next    (usb_oe_n_next),
        .siwu_n_next  (usb_siwu_n_next),
        .data_held    (usb_data_held),
        .usb_data     (usb_data),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .usb_siwu_n   (usb_siwu_n)
    );

    // The stub can hold an access open, so that a core reset meets it
    reg         bus_stall = 1'b0;
    reg         bus_request_seen = 1'b0;
    integer     bus_requests = 0;
    integer     requests_before;
    integer     wait_cycles;

    always @(posedge core_clk) begin
        reg_done <= reg_request && !bus_stall;
        bus_request_seen <= reg_request;
        if (reg_request && !bus_request_seen)
            bus_requests = bus_requests + 1;
    end

    assign usb_data = usb_oe_n ? 8'bz : host_queue[host_head[7:0]];

    reg  [7:0]  answer_queue [0:2097151];
    integer     answer_count;
    integer     txe_pattern;

    always @(posedge usb_clk) begin
        if (!usb_rd_n && !usb_rxf_n)
            host_head <= host_head + 1;
        if (!usb_wr_n && !usb_txe_n) begin
            answer_queue[answer_count] <= usb_data;
            answer_count <= answer_count + 1;
        end
        // The chip is busy one clock in sixteen
        txe_pattern <= txe_pattern + 1;
        usb_txe_n   <= (txe_pattern % 16) == 15;
    end

    // =======================================================================
    // Checks and counts
    // =======================================================================
    integer passed;
    integer failed;
    integer verbose;

    task check;
        input            condition;
        input [8*72-1:0] name;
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

    // Records on the unfiltered stream, in order
    reg [127:0] seen [0:MAX_RECORDS-1];
    integer     seen_count;
    always @(posedge core_clk)
        if (trace_valid) begin
            if (seen_count < MAX_RECORDS)
                seen[seen_count] <= trace_record;
            seen_count <= seen_count + 1;
        end

    // Records read back, in order
    reg [127:0] read_back [0:MAX_RECORDS-1];
    integer     read_count;

    // Bus activity on the controller side
    integer sdram_cycles;
    integer data_cycles;
    integer refresh_commands;
    integer activate_commands;
    integer fifo_high_water;
    reg     counting;
    always @(posedge sdram_clk) begin
        if (counting) begin
            sdram_cycles <= sdram_cycles + 1;
            if (!cs_n && ras_n && !cas_n)
                data_cycles <= data_cycles + 4;
            if (!cs_n && !ras_n && !cas_n && we_n)
                refresh_commands <= refresh_commands + 1;
            if (!cs_n && !ras_n && cas_n && we_n)
                activate_commands <= activate_commands + 1;
        end
    end
    always @(posedge core_clk)
        if (counting && 512 - buffer.core_free > fifo_high_water)
            fifo_high_water <= 512 - buffer.core_free;

    // A readout word offered to a full FIFO would be lost
    integer answer_drops;
    always @(posedge sdram_clk)
        if (buffer.answer_push && !buffer.answer_ready && !buffer.sdram_answer_hold)
            answer_drops <= answer_drops + 1;
    always @(posedge sdram_clk)
        if (verbose > 1 && buffer.read_valid)
            $display("debug %0t: read word %h dq_in %h pin %h", $time, buffer.read_data, dq_in, pin_dq);
    always @(posedge sdram_clk)
        if (verbose > 1 && !cs_n && ras_n && !cas_n)
            $display("debug %0t: %s bank %0d column %0d", $time, we_n ? "READ" : "WRITE", ba, addr);

    // =======================================================================
    // Stimulus
    // =======================================================================
    reg         generating;
    integer     rate_numerator;
    integer     phase [0:SOURCES-1];
    reg [31:0]  sequence_number [0:SOURCES-1];
    reg         inject_valid;
    reg [95:0]  inject_record;
    reg [7:0]   pattern_type;
    reg         pattern_mode;
    integer     source;
    integer     random_state;

    always @(posedge core_clk) begin
        if (inject_valid) begin
            event_valid[0]      <= 1'b1;
            event_record[95:0]  <= inject_record;
            inject_valid        <= 1'b0;
        end
        for (source = inject_valid ? 1 : 0; source < SOURCES; source = source + 1) begin
            event_valid[source] <= 1'b0;
            if (generating) begin
                if (phase[source] + rate_numerator >= 50000000) begin
                    phase[source] <= phase[source] + rate_numerator - 50000000;
                    event_valid[source] <= 1'b1;
                    sequence_number[source] <= sequence_number[source] + 1;
                    random_state = random_state * 1103515245 + 12345;
                    event_record[source*96 +: 96] <= {
                        pattern_mode ? pattern_type : 8'h01,
                        random_state[23:16] & 8'h1F,
                        random_state[15:8],
                        source[3:0], 4'h0,
                        sequence_number[source],
                        16'd60,
                        random_state[31:16]};
                end else begin
                    phase[source] <= phase[source] + rate_numerator;
                end
            end
        end
    end

    // =======================================================================
    // Register and host tasks
    // =======================================================================
    task register_write;
        input [7:0]  address;
        input [31:0] data;
        begin
            @(posedge core_clk);
            trace_reg_address    <= address;
            trace_reg_write_data <= data;
            trace_reg_write      <= 1'b1;
            trace_reg_request    <= 1'b1;
            wait (trace_reg_done);
            @(posedge core_clk);
            trace_reg_request <= 1'b0;
            wait (!trace_reg_done);
        end
    endtask

    task register_read;
        input  [7:0]  address;
        output [31:0] data;
        begin
            @(posedge core_clk);
            trace_reg_address <= address;
            trace_reg_write   <= 1'b0;
            trace_reg_request <= 1'b1;
            wait (trace_reg_done);
            data = trace_reg_read_data;
            @(posedge core_clk);
            trace_reg_request <= 1'b0;
            wait (!trace_reg_done);
        end
    endtask

    // One 0xA3 command, answer appended to read_back
    reg [127:0] assembled;
    integer answer_status;
    integer answer_records;
    task readout;
        input [15:0] count;
        integer start;
        integer index;
        integer byte_index;
        integer timeout;
        begin
            start = answer_count;
            @(posedge usb_clk);
            host_queue[host_tail[7:0]]       = 8'hA3;
            host_queue[(host_tail + 1) % 256] = count[15:8];
            host_queue[(host_tail + 2) % 256] = count[7:0];
            host_tail = host_tail + 3;
            timeout = 0;
            while (answer_count < start + 3 && timeout < 200000) begin
                @(posedge usb_clk);
                timeout = timeout + 1;
            end
            answer_status  = answer_queue[start];
            answer_records = {answer_queue[start + 1], answer_queue[start + 2]};
            if (verbose)
                $display("readout at %0t: status %0d, %0d records", $time, answer_status,
                         answer_records);
            while (answer_count < start + 3 + 16 * answer_records && timeout < 2000000) begin
                @(posedge usb_clk);
                timeout = timeout + 1;
            end
            if (timeout >= 2000000)
                $display("readout: timed out, %0d of %0d bytes; reader %b remaining %0d in flight %0d request %b/%b free %0d head %b parse %0d left %0d bytes %0d valid %b hold %b",
                         answer_count - start, 3 + 16 * answer_records,
                         buffer.reading, buffer.read_remaining, buffer.reads_in_flight,
                         buffer.request_valid, buffer.request_write, buffer.answer_free,
                         buffer.record_valid, host.parse_state, host.trace_bytes_left,
                         host.trace_word_bytes, readout_valid, readout_hold);
            @(posedge usb_clk);
            for (index = 0; index < answer_records; index = index + 1) begin
                for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1)
                    assembled = {assembled[119:0], answer_queue[start + 3 + 16 * index + byte_index]};
                read_back[read_count] = assembled;
                read_count = read_count + 1;
            end
        end
    endtask

    // One 0xA1 write or 0xA2 read through the bridge to the stub register
    // bus, which answers status 0x02
    reg [15:0] bus_address;
    reg [31:0] bus_data;
    reg        bus_write;
    task host_access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        integer start;
        integer length;
        integer timeout;
        begin
            start  = answer_count;
            length = write ? 1 : 5;
            @(posedge usb_clk);
            host_queue[host_tail[7:0]]        = write ? 8'hA1 : 8'hA2;
            host_queue[(host_tail + 1) % 256] = address[15:8];
            host_queue[(host_tail + 2) % 256] = address[7:0];
            if (write) begin
                host_queue[(host_tail + 3) % 256] = data[31:24];
                host_queue[(host_tail + 4) % 256] = data[23:16];
                host_queue[(host_tail + 5) % 256] = data[15:8];
                host_queue[(host_tail + 6) % 256] = data[7:0];
            end
            host_tail = host_tail + (write ? 7 : 3);
            timeout = 0;
            while (answer_count < start + length && timeout < 20000) begin
                @(posedge usb_clk);
                timeout = timeout + 1;
            end
            answer_status = answer_queue[start];
        end
    endtask

    always @(posedge core_clk)
        if (reg_request && !reg_done) begin
            bus_address <= reg_address;
            bus_data    <= reg_write_data;
            bus_write   <= reg_write;
        end

    // Read the whole ring back in commands of up to 512 records. No phase
    // of the bench writes more than 32,768 records, so a drain that needs
    // more commands has lost its framing and fails instead of running on.
    task drain;
        reg [31:0] pointers;
        integer    commands;
        begin
            answer_records = 1;
            commands = 0;
            while (answer_records != 0 && commands < 64) begin
                readout(16'd512);
                commands = commands + 1;
                if (answer_status != 0)
                    answer_records = 0;
            end
            if (answer_records != 0)
                check(1'b0, "ring drained within 64 readout commands");
        end
    endtask

    // =======================================================================
    // Comparison tasks
    // =======================================================================
    integer mismatches;
    integer compare_index;
    integer lost_sum;
    integer expected_index;

    // Read-back records must equal the seen records from first_seen on,
    // exactly and in order
    task compare_exact;
        input integer first_seen;
        input integer first_read;
        input integer records;
        begin
            mismatches = 0;
            for (compare_index = 0; compare_index < records; compare_index = compare_index + 1)
                if (read_back[first_read + compare_index] !== seen[first_seen + compare_index]) begin
                    if (mismatches < 4)
                        $display("mismatch at record %0d: read %h, sent %h", compare_index,
                                 read_back[first_read + compare_index], seen[first_seen + compare_index]);
                    mismatches = mismatches + 1;
                end
        end
    endtask

    // Read-back records other than records-lost must be an in-order
    // subsequence of the seen records; records-lost counts are summed
    task compare_subsequence;
        input integer first_seen;
        input integer first_read;
        input integer records;
        begin
            mismatches     = 0;
            lost_sum       = 0;
            expected_index = first_seen;
            for (compare_index = 0; compare_index < records; compare_index = compare_index + 1) begin
                if (read_back[first_read + compare_index][95:88] == 8'h3F &&
                    read_back[first_read + compare_index][71:68] == 4'hF) begin
                    lost_sum = lost_sum + read_back[first_read + compare_index][31:16];
                end else begin
                    while (expected_index < seen_count &&
                           seen[expected_index] !== read_back[first_read + compare_index])
                        expected_index = expected_index + 1;
                    if (expected_index >= seen_count) begin
                        if (mismatches < 4)
                            $display("record %0d not found in order: %h", compare_index,
                                     read_back[first_read + compare_index]);
                        mismatches = mismatches + 1;
                    end else begin
                        expected_index = expected_index + 1;
                    end
                end
            end
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    reg [31:0] value;
    reg [31:0] written_before;
    reg [31:0] lost_before;
    integer    first_seen;
    integer    first_read;
    integer    records_expected;
    integer    plant;
    integer    quick;
    real       efficiency;
    real       rate;
    integer    index;

    // A change of the request address while the request is up must stop
    // the run in the bridge's own check
    reg [15:0] planted_address;
    initial begin
        wait (plant == 2 && host.cross_request);
        @(posedge usb_clk);
        planted_address = ~host.cross_address;
        force host.cross_address = planted_address;
    end

    // The same change just ahead of the core's sample, with the usb side
    // check held off so that the core side check is seen alone
    initial begin
        wait (plant == 3 && host.core_request_sync);
        force host.request_usb = 1'b0;
        planted_address = ~host.cross_address;
        force host.cross_address = planted_address;
    end

    initial begin
        passed = 0;
        failed = 0;
        answer_drops = 0;
        host_head = 0;
        host_tail = 0;
        answer_count = 0;
        txe_pattern = 0;
        usb_txe_n = 1'b1;
        seen_count = 0;
        read_count = 0;
        counting = 1'b0;
        sdram_cycles = 0;
        data_cycles = 0;
        refresh_commands = 0;
        activate_commands = 0;
        fifo_high_water = 0;
        generating = 1'b0;
        inject_valid = 1'b0;
        inject_record = 96'd0;
        pattern_mode = 1'b0;
        pattern_type = 8'h01;
        random_state = 1;
        event_valid = {SOURCES{1'b0}};
        event_record = {SOURCES*96{1'b0}};
        trace_reg_request = 1'b0;
        trace_reg_write = 1'b0;
        trace_reg_address = 8'd0;
        trace_reg_write_data = 32'd0;
        reg_done = 1'b0;
        for (index = 0; index < SOURCES; index = index + 1) begin
            phase[index] = index * 6250000;
            sequence_number[index] = 32'd1000 * index;
        end
        if (!$value$plusargs("plant=%d", plant))
            plant = 0;
        if (!$value$plusargs("verbose=%d", verbose))
            verbose = 0;
        if (!$value$plusargs("quick=%d", quick))
            quick = 0;

        #200;
        @(posedge core_clk) core_reset <= 1'b0;
        @(posedge sdram_clk) sdram_reset <= 1'b0;
        @(posedge usb_clk) usb_reset <= 1'b0;

        // -------------------------------------------------------------------
        // Reset values and the power-up wait
        // -------------------------------------------------------------------
        register_read(8'h00, value);
        check(value == 32'h1, "control reads enable after reset");
        register_read(8'h08, value);
        check(value == 32'hFFFF, "port filter open after reset");
        register_read(8'h04, value);
        check(value[1] && !value[3], "triggered, ring not ready during SDRAM power-up");
        readout(16'd4);
        check(answer_status == 1 && answer_records == 0, "readout refused before SDRAM is ready");
        register_write(8'h30, 32'd5);
        check(trace_reg_status == 8'h01, "write to a counter refused");
        register_read(8'h0C, value);
        check(trace_reg_status == 8'h02, "unmapped offset answers no such register");
        host_access(1'b1, 16'h8123, 32'h5A5AC3C3);
        check(answer_status == 8'h02 && bus_write && bus_address == 16'h8123 &&
              bus_data == 32'h5A5AC3C3, "register write crosses the bridge");
        host_access(1'b0, 16'h0456, 32'd0);
        check(answer_status == 8'h02 && !bus_write && bus_address == 16'h0456,
              "register read crosses the bridge");

        // Core reset with a register access in flight: the bridge holds its
        // request, so the access runs again after the release and is answered
        bus_stall = 1'b1;
        requests_before = bus_requests;
        fork
            host_access(1'b1, 16'h8124, 32'hC3C35A5A);
            begin
                // Bounded, so that a bridge that never raises the request
                // fails the check below instead of stopping the bench
                wait_cycles = 0;
                while (!reg_request && wait_cycles < 20000) begin
                    @(posedge core_clk);
                    wait_cycles = wait_cycles + 1;
                end
                repeat (4) @(posedge core_clk);
                core_reset <= 1'b1;
                repeat (8) @(posedge core_clk);
                core_reset <= 1'b0;
                bus_stall = 1'b0;
            end
        join
        check(answer_status == 8'h02 && bus_requests == requests_before + 2 && bus_write &&
              bus_address == 16'h8124 && bus_data == 32'hC3C35A5A,
              "access in flight at a core reset runs again after the release");
        $display("access in flight: %0d requests on the register bus, answer 0x%02h",
                 bus_requests - requests_before, answer_status[7:0]);
        wait (buffer.initialised);
        repeat (20) @(posedge core_clk);
        register_read(8'h04, value);
        check(value[3], "ring ready after SDRAM initialisation");

        // -------------------------------------------------------------------
        // Line-rate run: 8 x 1,488,095 records a second
        // -------------------------------------------------------------------
        rate_numerator = 1488095;
        first_seen = seen_count;
        counting = 1'b1;
        generating = 1'b1;
        #(RATE_MICRONS * 1000.0);
        generating = 1'b0;
        repeat (200) @(posedge sdram_clk);
        counting = 1'b0;
        records_expected = seen_count - first_seen;
        rate = records_expected * 16.0 / (RATE_MICRONS * 1.0);
        $display("rate: %0d records in %0d us, %0.1f MB/s offered", records_expected,
                 RATE_MICRONS, rate);
        $display("rate: %0d SDRAM cycles, %0d data cycles, %0d refreshes, %0d activates, FIFO high-water %0d records",
                 sdram_cycles, data_cycles, refresh_commands, activate_commands, fifo_high_water);
        check(rate > 190.0, "offered record rate at least 190 MB/s");
        check(refresh_commands >= RATE_MICRONS / 8 - 1, "refreshes ran every 7.8 us");
        check(activate_commands >= records_expected / 128, "row changed every 2 KB");
        register_read(8'h34, value);
        check(value == 0, "no record lost at line rate");
        register_read(8'h30, value);
        check(value == records_expected, "records written equals records sent");
        register_read(8'h60, value);
        check(value == records_expected, "write pointer equals records sent");

        if (plant == 1)
            device.memory[24'd4096 + 24'd1] = ~device.memory[24'd4096 + 24'd1];

        first_read = read_count;
        drain;
        if (verbose > 0)
            device.report;
        check(read_count - first_read == records_expected, "every record read back");
        compare_exact(first_seen, first_read, records_expected);
        check(mismatches == 0, "read-back equals the records sent, in order");
        register_read(8'h64, value);
        check(value == records_expected, "read pointer caught up with the write pointer");
        if (quick) begin
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end

        // -------------------------------------------------------------------
        // Saturation: one record offered every core clock
        // -------------------------------------------------------------------
        register_read(8'h30, written_before);
        register_read(8'h34, lost_before);
        rate_numerator = 50000000 / SOURCES;
        sdram_cycles = 0;
        data_cycles = 0;
        refresh_commands = 0;
        first_seen = seen_count;
        generating = 1'b1;
        #(10000.0);
        counting = 1'b1;
        #(50000.0);
        counting = 1'b0;
        generating = 1'b0;
        #(20000.0);
        efficiency = 100.0 * data_cycles / sdram_cycles;
        $display("saturation: %0d data cycles of %0d, bus efficiency %0.1f %%, %0d refreshes",
                 data_cycles, sdram_cycles, efficiency, refresh_commands);
        check(efficiency > 95.0, "bus efficiency above 95 % with the FIFO never empty");
        register_read(8'h34, value);
        $display("saturation: %0d records lost", value - lost_before);
        check(value > lost_before, "overflow counted under saturation");
        first_read = read_count;
        drain;
        compare_subsequence(first_seen, first_read, read_count - first_read);
        check(mismatches == 0, "saturated read-back is an in-order subsequence");
        check(lost_sum == value - lost_before, "records-lost events sum to the overflow count");
        register_read(8'h30, value);
        check(value - written_before == read_count - first_read,
              "records written equals records read back");

        // -------------------------------------------------------------------
        // Filters: port 3 and 5 only, event 0x02 only, SAs 0 to 31 only
        // -------------------------------------------------------------------
        register_write(8'h08, 32'h0028);
        register_write(8'h10, 32'h00000004);
        register_write(8'h14, 32'h00000000);
        for (index = 0; index < 8; index = index + 1)
            register_write(8'h40 + 4 * index, index == 0 ? 32'hFFFFFFFF : 32'd0);
        pattern_mode = 1'b1;
        pattern_type = 8'h02;
        rate_numerator = 1488095;
        first_seen = seen_count;
        generating = 1'b1;
        #(50000.0);
        generating = 1'b0;
        #(2000.0);
        records_expected = 0;
        for (index = first_seen; index < seen_count; index = index + 1)
            if ((seen[index][71:68] == 3 || seen[index][71:68] == 5) && seen[index][79:72] < 32)
                records_expected = records_expected + 1;
        first_read = read_count;
        drain;
        compare_subsequence(first_seen, first_read, read_count - first_read);
        mismatches = mismatches + (read_count - first_read != records_expected);
        for (index = first_read; index < read_count; index = index + 1)
            if (!((read_back[index][71:68] == 3 || read_back[index][71:68] == 5) &&
                  read_back[index][79:72] < 32))
                mismatches = mismatches + 1;
        $display("filter: %0d of %0d records pass", read_count - first_read, seen_count - first_seen);
        check(mismatches == 0 && records_expected > 0, "port, event and SA filters");
        register_write(8'h08, 32'hFFFF);
        register_write(8'h10, 32'hFFFFFFFF);
        register_write(8'h14, 32'hFFFFFFFF);
        for (index = 0; index < 8; index = index + 1)
            register_write(8'h40 + 4 * index, 32'hFFFFFFFF);

        // -------------------------------------------------------------------
        // Triggers: start on event 0x10 of SA 0x55, 8 records before it,
        // stop on event 0x13, 5 records after it
        // -------------------------------------------------------------------
        register_write(8'h18, 32'h8010_0055);
        register_write(8'h1C, 32'h0000_00FF);
        register_write(8'h20, 32'h8013_0000);
        register_write(8'h24, 32'h0000_0000);
        register_write(8'h28, 32'd8);
        register_write(8'h2C, 32'd5);
        register_write(8'h00, 32'h3);
        register_read(8'h04, value);
        check(value[0] && !value[1], "armed after arm");
        pattern_type = 8'h01;
        rate_numerator = 1488095;
        first_seen = seen_count;
        generating = 1'b1;
        #(3000.0);
        // start trigger, a few records, stop trigger, records after it
        @(posedge core_clk);
        generating = 1'b0;
        #(200.0);
        inject_record = {8'h10, 8'h00, 8'h55, 4'h0, 4'h0, 32'd77, 16'd0, 16'd0};
        inject_valid  = 1'b1;
        wait (!inject_valid);
        generating = 1'b1;
        #(2000.0);
        generating = 1'b0;
        #(200.0);
        inject_record = {8'h13, 8'h00, 8'h11, 4'h0, 4'h0, 32'd78, 16'd0, 16'd0};
        inject_valid  = 1'b1;
        wait (!inject_valid);
        generating = 1'b1;
        #(2000.0);
        generating = 1'b0;
        #(2000.0);
        register_read(8'h04, value);
        check(value[2], "stopped after stop trigger and post count");
        // Expected: 8 before the start, start to stop, 5 after the stop
        begin : trigger_expectation
            integer start_index;
            integer stop_index;
            start_index = -1;
            stop_index = -1;
            for (index = first_seen; index < seen_count; index = index + 1) begin
                if (seen[index][95:88] == 8'h10 && start_index < 0)
                    start_index = index;
                if (seen[index][95:88] == 8'h13 && stop_index < 0)
                    stop_index = index;
            end
            first_read = read_count;
            drain;
            records_expected = 8 + (stop_index - start_index + 1) + 5;
            if (read_count - first_read == records_expected)
                compare_exact(start_index - 8, first_read, records_expected);
            else
                mismatches = 1;
            $display("trigger: %0d records read, %0d expected", read_count - first_read,
                     records_expected);
            check(mismatches == 0, "pre-trigger, trigger window and post-trigger records");
        end
        register_write(8'h18, 32'h0);
        register_write(8'h20, 32'h0);
        register_write(8'h00, 32'h3);
        register_read(8'h04, value);
        check(value[1], "arm without a start trigger captures at once");

        // -------------------------------------------------------------------
        // Readout while capture runs
        // -------------------------------------------------------------------
        rate_numerator = 1488095;
        first_seen = seen_count;
        first_read = read_count;
        generating = 1'b1;
        for (index = 0; index < 3; index = index + 1) begin
            #(10000.0);
            readout(16'd100);
            check(answer_status == 0 && answer_records <= 100, "readout during capture answered");
        end
        generating = 1'b0;
        #(2000.0);
        drain;
        records_expected = seen_count - first_seen;
        check(read_count - first_read == records_expected,
              "readouts during capture return every record once");
        compare_exact(first_seen, first_read, records_expected);
        check(mismatches == 0, "readouts during capture keep the record order");

        // -------------------------------------------------------------------
        // SDRAM reset in traffic
        // -------------------------------------------------------------------
        register_read(8'h34, lost_before);
        generating = 1'b1;
        #(10000.0);
        @(posedge sdram_clk) sdram_reset <= 1'b1;
        index = seen_count;
        #(3000.0);
        check(seen_count > index, "core stream runs while the SDRAM domain is in reset");
        register_read(8'h04, value);
        check(!value[3], "ring not ready while the SDRAM domain is in reset");
        @(posedge sdram_clk) sdram_reset <= 1'b0;
        first_seen = seen_count;
        wait (buffer.initialised);
        #(20000.0);
        generating = 1'b0;
        #(2000.0);
        register_read(8'h34, value);
        $display("sdram reset: %0d records lost", value - lost_before);
        check(value > lost_before, "records in flight and during reset counted lost");
        first_read = read_count;
        drain;
        compare_subsequence(first_seen, first_read, read_count - first_read);
        check(mismatches == 0 && read_count > first_read,
              "ring after the SDRAM reset holds only later records, in order");
        check(lost_sum == value - lost_before, "records-lost events after the SDRAM reset sum to the loss");

        // -------------------------------------------------------------------
        // Core reset, access in the first cycle after it
        // -------------------------------------------------------------------
        register_write(8'h08, 32'h0001);
        @(posedge core_clk) core_reset <= 1'b1;
        repeat (4) @(posedge core_clk);
        core_reset <= 1'b0;
        register_read(8'h08, value);
        check(value == 32'hFFFF, "core reset restores the filters");
        register_read(8'h30, value);
        check(value == 0, "core reset clears the counts");

        // -------------------------------------------------------------------
        // Result
        // -------------------------------------------------------------------
        device.report;
        check(device.errors == 0, "SDRAM model timing and protocol checks");
        check(answer_drops == 0, "no readout word offered to a full FIFO");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

endmodule
