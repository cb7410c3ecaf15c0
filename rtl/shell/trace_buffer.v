// ---------------------------------------------------------------------------
// trace_buffer.v  Trace record crossing, SDRAM ring and readout
// ---------------------------------------------------------------------------

module trace_buffer #(
    parameter RING_ADDRESS_WIDTH = 22,
    parameter RECORD_FIFO_WIDTH  = 9,
    parameter READOUT_FIFO_WIDTH = 10,
    parameter READ_BATCH         = 16,
    parameter WRITE_PRIORITY     = 256,
    parameter CAS_LATENCY        = 2,
    parameter CAPTURE_CYCLES     = 3,
    parameter INIT_CYCLES        = 20000,
    parameter REFRESH_CYCLES     = 740
) (
    // Core side
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         store_valid,
    input  wire [1:0]   store_kind,
    input  wire [127:0] store_record,
    output wire         store_ready,
    output wire         store_lost_valid,
    output wire [15:0]  store_lost_count,
    output reg  [22:0]  ring_write_pointer,
    output reg  [22:0]  ring_read_pointer,
    output wire         ring_ready,
    output reg          ring_full,

    // SDRAM side
    input  wire         sdram_clk,
    input  wire         sdram_reset,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [12:0]  sdram_addr,
    output wire [1:0]   sdram_ba,
    output wire [3:0]   sdram_dqm,
    output wire [31:0]  sdram_dq_out,
    output wire         sdram_dq_oe,
    input  wire [31:0]  sdram_dq_in,

    // Readout to the host bridge
    input  wire         usb_clk,
    input  wire         usb_reset,
    input  wire         readout_request,
    input  wire [15:0]  readout_count,
    output wire         readout_valid,
    output wire [31:0]  readout_data,
    input  wire         readout_take,
    output wire         readout_hold
);

    localparam [1:0] KIND_RECORD      = 2'd0;
    localparam [1:0] KIND_PRE_TRIGGER = 2'd1;
    localparam [1:0] KIND_CLEAR       = 2'd2;

    localparam [22:0] RING_RECORDS  = 23'd1 << RING_ADDRESS_WIDTH;

    localparam [7:0] READOUT_DONE      = 8'h00;
    localparam [7:0] READOUT_NOT_READY = 8'h01;

    // =======================================================================
    // Ring reset
    // =======================================================================
    // The ring and its controller release one clock after the SDRAM pins,
    // from a copy of the domain reset that is placed among their own loads.
    // The shared release flop sits between the pins and the ring, and its
    // route alone took 6 ns of the 10 ns clock to the record FIFO's clear.
    // The controller has a copy of its own, because from the ring's copy the
    // route to its bank state took 6.7 ns (seed 1 of commit 407720e).
    (* keep *) reg ring_reset;
    (* keep *) reg controller_reset;

    always @(posedge sdram_clk or posedge sdram_reset)
        if (sdram_reset) begin
            ring_reset       <= 1'b1;
            controller_reset <= 1'b1;
        end else begin
            ring_reset       <= 1'b0;
            controller_reset <= 1'b0;
        end

    // =======================================================================
    // Record FIFO, core to SDRAM
    // =======================================================================
    wire         fifo_valid;
    wire [143:0] fifo_entry;
    wire         fifo_take;
    reg          record_valid;
    reg  [129:0] record_entry;
    wire         record_take;
    wire         record_commit;
    wire         record_hold;
    wire [RECORD_FIFO_WIDTH:0] record_fill;
    wire         core_hold;
    wire [RECORD_FIFO_WIDTH:0] core_free;
    wire [RECORD_FIFO_WIDTH:0] lost_count;

    trace_fifo #(
        .WIDTH         (144),
        .ADDRESS_WIDTH (RECORD_FIFO_WIDTH)
    ) record_fifo (
        .write_clk        (core_clk),
        .write_reset      (core_reset),
        .write_valid      (store_valid),
        .write_data       ({14'd0, store_kind, store_record}),
        .write_ready      (store_ready),
        .write_hold       (core_hold),
        .write_free       (core_free),
        .write_lost_valid (store_lost_valid),
        .write_lost_count (lost_count),
        .read_clk         (sdram_clk),
        .read_reset       (ring_reset),
        .read_valid       (fifo_valid),
        .read_data        (fifo_entry),
        .read_take        (fifo_take),
        .read_commit      (record_commit),
        .read_hold        (record_hold),
        .read_fill        (record_fill)
    );

    assign store_lost_count = {{(15 - RECORD_FIFO_WIDTH){1'b0}}, lost_count};

    // Head register after the block RAM, whose output is too late at
    // 133 MHz for the choice of the next request. The head reloads only
    // once it is empty, so its 130-bit load never waits on that choice.
    // A record can leave every second clock, and a burst takes four.
    assign fifo_take = fifo_valid && !record_valid;

    always @(posedge sdram_clk) begin
        if (ring_reset || record_hold) begin
            record_valid <= 1'b0;
            record_entry <= 130'd0;
        end else if (fifo_take) begin
            record_valid <= 1'b1;
            record_entry <= fifo_entry[129:0];
        end else if (record_take) begin
            record_valid <= 1'b0;
        end
    end

    // =======================================================================
    // SDRAM controller
    // =======================================================================
    reg          request_valid;
    wire         request_ready;
    reg          request_write;
    reg  [21:0]  request_address;
    reg  [127:0] request_data;
    reg  [1:0]   request_kind;
    wire         read_valid;
    wire [31:0]  read_data;
    wire         initialised;

    // A normal record waits while the ring is full, and a pre-trigger record
    // pushes the oldest one out instead.
    localparam [21:0] RING_MASK = (22'd1 << RING_ADDRESS_WIDTH) - 22'd1;

    reg  [22:0] write_pointer;
    reg  [22:0] read_pointer;
    reg  [22:0] pre_limit;
    reg  [22:0] used;
    reg         full;
    wire        may_write  = request_kind == KIND_PRE_TRIGGER || !full;
    wire        offer      = request_valid && (!request_write || may_write);

    sdram_controller #(
        .CAS_LATENCY    (CAS_LATENCY),
        .CAPTURE_CYCLES (CAPTURE_CYCLES),
        .INIT_CYCLES    (INIT_CYCLES),
        .REFRESH_CYCLES (REFRESH_CYCLES)
    ) controller (
        .clk             (sdram_clk),
        .reset           (controller_reset),
        .request_valid   (offer),
        .request_ready   (request_ready),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .initialised     (initialised),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_addr      (sdram_addr),
        .sdram_ba        (sdram_ba),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq_out    (sdram_dq_out),
        .sdram_dq_oe     (sdram_dq_oe),
        .sdram_dq_in     (sdram_dq_in)
    );

    // =======================================================================
    // Readout FIFO, SDRAM to USB
    // =======================================================================
    reg         answer_push;
    reg  [31:0] answer_word;
    wire        answer_ready;
    wire        sdram_answer_hold;
    wire [READOUT_FIFO_WIDTH:0] answer_free;

    /* verilator lint_off PINCONNECTEMPTY */
    trace_fifo #(
        .WIDTH         (32),
        .ADDRESS_WIDTH (READOUT_FIFO_WIDTH)
    ) readout_fifo (
        .write_clk        (sdram_clk),
        .write_reset      (ring_reset),
        .write_valid      (answer_push),
        .write_data       (answer_word),
        .write_ready      (answer_ready),
        .write_hold       (sdram_answer_hold),
        .write_free       (answer_free),
        .write_lost_valid (),
        .write_lost_count (),
        .read_clk         (usb_clk),
        .read_reset       (usb_reset),
        .read_valid       (readout_valid),
        .read_data        (readout_data),
        .read_take        (readout_take),
        .read_commit      (readout_take && readout_valid),
        .read_hold        (readout_hold),
        .read_fill        ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Readout request, USB to SDRAM
    // =======================================================================
    // The count is steady while the request is high, and the SDRAM side uses
    // its sample only after seeing the request through the synchronizer.
    // The sample register is the only sdram_clk flop behind the count, so
    // the crossing bound covers a single route.
    wire        readout_request_sync;
    reg  [15:0] readout_count_sample;

    always @(posedge sdram_clk)
        readout_count_sample <= readout_count;

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) readout_request_crossing (
        .clk      (sdram_clk),
        .reset    (ring_reset),
        .data_in  (readout_request),
        .data_out (readout_request_sync)
    );

    // =======================================================================
    // Ring writer and reader
    // =======================================================================
    reg         request_seen;
    reg         reading;
    reg         filling;
    reg         discarding;
    reg  [15:0] read_remaining;
    reg  [4:0]  reads_in_flight;
    reg  [1:0]  fill_word;
    reg         read_mode;
    reg  [4:0]  batch_count;
    reg         write_first;
    reg         used_nonzero;
    reg         remaining_nonzero;
    reg         commit_pending;

    // The request register is reloaded only once it is empty, so no choice
    // below waits on the controller's accept in the same clock. Bursts are
    // four clocks apart, which leaves the clock for the reload.
    wire accept       = request_valid && request_ready;
    wire request_free = !request_valid;
    wire read_accept  = accept && !request_write;
    wire write_accept = accept && request_write;
    wire bump_ready   = request_kind == KIND_PRE_TRIGGER && (used >= pre_limit || full);
    wire bump         = write_accept && bump_ready;

    // Every outcome of the controller's accept is prepared from registers,
    // so the accept, which comes late from the controller's row compare,
    // only selects.
    // The request in the register decides whether the count rises or falls,
    // so one adder serves both directions
    wire [22:0] write_pointer_step = write_pointer + 23'd1;
    wire [22:0] read_pointer_step  = read_pointer + 23'd1;
    wire [22:0] used_step          = used + {{22{!request_write}}, 1'b1};
    wire        grows              = write_accept && !bump_ready;

    wire [22:0] write_pointer_next = write_accept ? write_pointer_step : write_pointer;
    wire [22:0] read_pointer_next  = (read_accept || bump) ? read_pointer_step : read_pointer;
    wire [22:0] used_next          = (read_accept || grows) ? used_step : used;
    wire        full_next          = (read_accept || grows) ? used_step == RING_RECORDS
                                                            : used == RING_RECORDS;

    wire [15:0] used_clipped = used[22:16] != 7'd0 ? 16'hFFFF : used[15:0];
    wire [15:0] answer_count = readout_count_sample < used_clipped ? readout_count_sample
                                                                   : used_clipped;
    wire        answer_some  = readout_count_sample != 16'd0 && used_nonzero;
    wire        start        = readout_request_sync && !request_seen && !sdram_answer_hold &&
                               !reading && !discarding;

    // Space for every word already asked for, the burst in the request
    // register and one more burst
    wire [7:0] words_promised = {1'b0, reads_in_flight, 2'b00} +
                                {5'd0, request_valid && !request_write, 2'b00} +
                                {7'd0, answer_push} + 8'd4;
    wire       room_next      = answer_free >= {{(READOUT_FIFO_WIDTH - 7){1'b0}}, words_promised + 8'd8};

    // Registered, with eight words to spare for the clock it is late
    reg        read_room;

    wire head_is_clear = record_valid && record_entry[129:128] == KIND_CLEAR;
    wire want_write    = record_valid && !head_is_clear && initialised;
    wire want_read     = reading && !filling && remaining_nonzero && read_room &&
                         used_nonzero && !sdram_answer_hold;

    // Write or read next, with a batch of reads so that a readout does not
    // turn the bus round on every burst
    wire batch_open   = batch_count != READ_BATCH[4:0];
    wire choose_read  = want_read && (read_mode ? batch_open || !want_write : !want_write) &&
                        !write_first;
    wire choose_write = want_write && !choose_read;
    wire take_clear   = head_is_clear && !request_valid;

    assign record_take   = (request_free && choose_write) || take_clear;
    assign record_commit = commit_pending;

    // Zero flags of the count and the fill, prepared beside them so that the
    // choice of the next request reads single registers
    wire used_nonzero_next = take_clear  ? 1'b0 :
                             read_accept ? used != 23'd1 :
                             grows       ? 1'b1 : used_nonzero;
    wire fill_push         = filling && !read_valid && reads_in_flight == 5'd0 &&
                             !(request_valid && !request_write) && answer_ready && !answer_push;
    wire remaining_drop    = read_accept || (fill_push && fill_word == 2'd3);

    always @(posedge sdram_clk) begin
        if (ring_reset) begin
            request_valid   <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 22'd0;
            request_data    <= 128'd0;
            request_kind    <= KIND_RECORD;
            write_pointer   <= 23'd0;
            read_pointer    <= 23'd0;
            used            <= 23'd0;
            full            <= 1'b0;
            pre_limit       <= 23'd0;
            request_seen    <= 1'b1;
            reading         <= 1'b0;
            filling         <= 1'b0;
            discarding      <= 1'b0;
            read_remaining  <= 16'd0;
            reads_in_flight <= 5'd0;
            fill_word       <= 2'd0;
            read_mode       <= 1'b0;
            batch_count     <= 5'd0;
            answer_push     <= 1'b0;
            answer_word     <= 32'd0;
            read_room         <= 1'b0;
            write_first       <= 1'b0;
            used_nonzero      <= 1'b0;
            remaining_nonzero <= 1'b0;
            commit_pending    <= 1'b0;
        end else begin
            read_room      <= room_next;
            write_first    <= record_fill >= WRITE_PRIORITY[RECORD_FIFO_WIDTH:0];
            used_nonzero   <= used_nonzero_next;
            commit_pending <= write_accept || take_clear;
            if (remaining_drop)
                remaining_nonzero <= read_remaining != 16'd1;
            answer_push    <= 1'b0;
            write_pointer <= write_pointer_next;
            read_pointer  <= read_pointer_next;
            used          <= used_next;
            full          <= full_next;
            if (read_accept)
                read_remaining <= read_remaining - 16'd1;

            // Request register
            if (accept)
                request_valid <= 1'b0;
            if (request_free && choose_write) begin
                request_valid   <= 1'b1;
                request_write   <= 1'b1;
                request_address <= write_pointer[21:0] & RING_MASK;
                request_data    <= record_entry[127:0];
                request_kind    <= record_entry[129:128];
                read_mode       <= 1'b0;
                batch_count     <= 5'd0;
            end else if (request_free && choose_read) begin
                request_valid   <= 1'b1;
                request_write   <= 1'b0;
                request_address <= read_pointer[21:0] & RING_MASK;
                request_kind    <= KIND_RECORD;
                read_mode       <= 1'b1;
                if (batch_open)
                    batch_count <= batch_count + 5'd1;
            end

            // Ring clear, in order with the records
            if (take_clear) begin
                read_pointer <= write_pointer;
                used         <= 23'd0;
                full         <= 1'b0;
                pre_limit    <= record_entry[22:0];
                if (reading)
                    filling <= 1'b1;
            end

            // Readout start, header word first
            if (!readout_request_sync)
                request_seen <= 1'b0;
            if (start) begin
                request_seen <= 1'b1;
                answer_push  <= 1'b1;
                fill_word    <= 2'd0;
                if (initialised) begin
                    answer_word       <= {READOUT_DONE, 8'd0, answer_count};
                    read_remaining    <= answer_count;
                    remaining_nonzero <= answer_some;
                    reading           <= answer_some;
                end else begin
                    answer_word <= {READOUT_NOT_READY, 24'd0};
                end
            end

            // Bursts in flight
            case ({read_accept, read_valid && fill_word == 2'd3})
                2'b10:   reads_in_flight <= reads_in_flight + 5'd1;
                2'b01:   reads_in_flight <= reads_in_flight - 5'd1;
                default: ;
            endcase

            // Record words as the SDRAM returns them
            if (read_valid) begin
                answer_push <= !discarding;
                answer_word <= read_data;
                fill_word   <= fill_word + 2'd1;
            end

            // Zero records for what a clear took away
            if (fill_push) begin
                answer_push <= 1'b1;
                answer_word <= 32'd0;
                fill_word   <= fill_word + 2'd1;
                if (fill_word == 2'd3)
                    read_remaining <= read_remaining - 16'd1;
            end

            if (reading && read_remaining == 16'd0 && reads_in_flight == 5'd0 &&
                !(request_valid && !request_write)) begin
                reading <= 1'b0;
                filling <= 1'b0;
            end

            // The USB side restarted, so the rest of the answer has nowhere to go
            if (sdram_answer_hold && (reading || reads_in_flight != 5'd0)) begin
                reading    <= 1'b0;
                filling    <= 1'b0;
                discarding <= 1'b1;
                if (request_valid && !request_write && !accept)
                    request_valid <= 1'b0;
            end
            if (discarding && reads_in_flight == 5'd0 && !(request_valid && !request_write))
                discarding <= 1'b0;
        end
    end

    // =======================================================================
    // Ring state, SDRAM to core
    // =======================================================================
    // The SDRAM side holds a snapshot until the core side has taken it and
    // echoed the toggle back, so the bus is steady whenever it is sampled.
    reg  [47:0] snapshot;
    reg         snapshot_toggle;
    wire        snapshot_ack;
    wire        core_snapshot_toggle;
    reg         core_snapshot_echo;
    reg         core_initialised;

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) snapshot_ack_crossing (
        .clk      (sdram_clk),
        .reset    (ring_reset),
        .data_in  (core_snapshot_echo),
        .data_out (snapshot_ack)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) snapshot_toggle_crossing (
        .clk      (core_clk),
        .reset    (core_reset),
        .data_in  (snapshot_toggle),
        .data_out (core_snapshot_toggle)
    );

    always @(posedge sdram_clk) begin
        if (ring_reset) begin
            snapshot        <= 48'd0;
            snapshot_toggle <= 1'b0;
        end else if (snapshot_ack == snapshot_toggle) begin
            snapshot        <= {initialised, full, write_pointer, read_pointer};
            snapshot_toggle <= !snapshot_toggle;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            core_snapshot_echo <= 1'b0;
            core_initialised   <= 1'b0;
            ring_full          <= 1'b0;
            ring_write_pointer <= 23'd0;
            ring_read_pointer  <= 23'd0;
        end else if (core_snapshot_toggle != core_snapshot_echo) begin
            core_snapshot_echo <= core_snapshot_toggle;
            {core_initialised, ring_full, ring_write_pointer, ring_read_pointer} <= snapshot;
        end
    end

    assign ring_ready = core_initialised && !core_hold;

    // Core-side free space is not needed outside the FIFO
    wire unused = &{1'b0, core_free, fifo_entry[143:130]};

endmodule
