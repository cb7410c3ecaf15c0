// ---------------------------------------------------------------------------
// host_bridge.v  USB FIFO bridge, command parser, register crossing
// ---------------------------------------------------------------------------

module host_bridge #(
    parameter FIFO_DEPTH        = 512,
    parameter RESET_HOLD_CYCLES = 64
) (
    // USB FIFO bridge, through the pin registers of usb_io
    input  wire        usb_clk,
    input  wire        usb_reset,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    input  wire [7:0]  usb_data_held,
    output wire [7:0]  usb_data_next,
    output wire        usb_release_next,
    output wire        usb_rd_n_next,
    output wire        usb_wr_n_next,
    output wire        usb_oe_n_next,
    output wire        usb_siwu_n_next,

    // Soft reset requests, usb domain, level
    output reg  [11:0] soft_reset_request,

    // Register bus, core domain, four-phase
    input  wire        core_clk,
    input  wire        core_reset,
    output reg         reg_request,
    output reg         reg_write,
    output reg  [15:0] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire        reg_done,
    input  wire [7:0]  reg_status,
    input  wire [31:0] reg_read_data,

    // Trace readout, usb domain
    output reg         readout_request,
    output reg  [15:0] readout_count,
    input  wire        readout_valid,
    input  wire [31:0] readout_data,
    output wire        readout_take,
    input  wire        readout_hold
);

    localparam POINTER_WIDTH = $clog2(FIFO_DEPTH);

    localparam [7:0] COMMAND_WRITE   = 8'hA1;
    localparam [7:0] COMMAND_READ    = 8'hA2;
    localparam [7:0] COMMAND_TRACE   = 8'hA3;
    localparam [7:0] STATUS_DONE     = 8'h00;
    localparam [7:0] STATUS_REFUSED  = 8'h01;
    localparam [7:0] STATUS_UNKNOWN  = 8'hFF;
    localparam [15:0] SOFT_RESET_ADDRESS = 16'h0008;

    // Crossing, core side
    reg core_request_meta;
    reg core_request_sync;
    reg core_done_level;
    reg [7:0]  cross_status;
    reg [31:0] cross_read_data;

    // =======================================================================
    // Command FIFO
    // =======================================================================
    reg  [7:0]             command_memory [0:FIFO_DEPTH-1];
    reg  [POINTER_WIDTH:0] command_write_pointer;
    reg  [POINTER_WIDTH:0] command_read_pointer;
    wire [POINTER_WIDTH:0] command_count = command_write_pointer - command_read_pointer;
    wire                   command_empty = command_count == 0;
    reg  [7:0]             command_byte;
    reg                    command_byte_valid;
    wire                   command_pop;

    // =======================================================================
    // Response FIFO, bit 8 marks the last byte of an answer
    // =======================================================================
    reg  [8:0]             response_memory [0:FIFO_DEPTH-1];
    reg  [POINTER_WIDTH:0] response_write_pointer;
    reg  [POINTER_WIDTH:0] response_read_pointer;
    wire [POINTER_WIDTH:0] response_count = response_write_pointer - response_read_pointer;
    wire                   response_empty = response_count == 0;
    reg                    response_push;
    reg  [8:0]             response_push_data;

    // =======================================================================
    // Bus phases
    // =======================================================================
    // Every bridge output leaves from a register in its I/O cell, loaded
    // with the next value below, and the fabric keeps a copy of each for the
    // protocol. The data bytes from the chip are caught in input registers
    // and written one clock later.
    localparam [1:0] BUS_IDLE  = 2'd0;
    localparam [1:0] BUS_READ  = 2'd1;
    localparam [1:0] BUS_TURN  = 2'd2;
    localparam [1:0] BUS_WRITE = 2'd3;

    reg [1:0] bus_state;
    reg       read_strobe_n;
    reg       write_strobe_n;
    reg       output_enable_n;
    reg       data_drive;
    reg       out_valid;
    reg [7:0] out_byte;
    reg       out_last;
    reg       taken_held;

    // No byte is taken from the chip between a soft reset command and the
    // end of its hold, so a command sent after the answer waits for the
    // bridge reset instead of being discarded by it
    reg       reads_held;

    // Response prefetch, the block RAM's output register, and a spare
    // entry between it and the output byte
    reg       next_valid;
    reg [8:0] next_byte;
    reg       spare_valid;
    reg [8:0] spare_byte;

    // Both FIFOs map to 2048x9 blocks, which keep two entries in one row,
    // and the block's result for a read of one entry while the other is
    // written is not documented. Where yosys cannot show that a read never
    // meets a write to its entry, it delays the block's write by a clock and
    // bypasses it in the fabric. A read therefore waits while its row is
    // written in this clock or the last, which covers both forms.
    reg                     command_written_last;
    reg [POINTER_WIDTH-2:0] command_row_last;
    reg                     response_written_last;
    reg [POINTER_WIDTH-2:0] response_row_last;

    wire command_row_written  =
        (taken_held && command_read_pointer[POINTER_WIDTH-1:1] ==
                       command_write_pointer[POINTER_WIDTH-1:1]) ||
        (command_written_last && command_read_pointer[POINTER_WIDTH-1:1] == command_row_last);
    wire response_row_written =
        (response_push && response_read_pointer[POINTER_WIDTH-1:1] ==
                          response_write_pointer[POINTER_WIDTH-1:1]) ||
        (response_written_last && response_read_pointer[POINTER_WIDTH-1:1] == response_row_last);

    wire command_space = command_count < FIFO_DEPTH - 4;
    wire byte_taken    = !read_strobe_n && !usb_rxf_n;
    wire byte_given    = !write_strobe_n && !usb_txe_n;
    // The prefetch registers follow the response FIFO within a clock, so
    // the pointer compare stays off the paths to the pin registers
    wire want_write    = out_valid || spare_valid || next_valid;

    // The block RAM is read whenever the spare or the prefetch register is
    // free, so that TXE# reaches only fabric registers beside its pin and
    // not the enable of a block that may sit at the end of its row. The
    // spare takes the prefetched byte when the output register does not.
    wire response_load  = bus_state == BUS_WRITE && (spare_valid || next_valid) &&
                          (!out_valid || byte_given);
    wire out_valid_next = response_load || (out_valid && !byte_given);
    wire next_fetch     = !response_empty && !response_row_written && !(next_valid && spare_valid);
    wire spare_load     = next_valid && (spare_valid ? response_load : !response_load);
    wire next_leaves    = next_valid && (response_load || !spare_valid);

    wire [8:0] load_byte     = spare_valid ? spare_byte : next_byte;
    wire [7:0] out_byte_next = response_load ? load_byte[7:0] : out_byte;
    wire       out_last_next = response_load ? load_byte[8] : out_last;

    // The send-immediate pin is on the far side of the die from TXE#, so
    // its pulse is taken from a fabric register one clock later
    reg        wake_pending;
    wire       wake_n_next   = !wake_pending;

    reg [1:0] bus_state_next;
    reg       read_strobe_n_next;
    reg       write_strobe_n_next;
    reg       output_enable_n_next;
    reg       data_drive_next;

    always @(*) begin
        bus_state_next       = bus_state;
        read_strobe_n_next   = read_strobe_n;
        write_strobe_n_next  = write_strobe_n;
        output_enable_n_next = output_enable_n;
        data_drive_next      = data_drive;
        case (bus_state)
            BUS_IDLE: begin
                if (want_write && !usb_txe_n) begin
                    bus_state_next  = BUS_WRITE;
                    data_drive_next = 1'b1;
                end else if (!usb_rxf_n && command_space && !reads_held) begin
                    bus_state_next       = BUS_READ;
                    output_enable_n_next = 1'b0;
                end
            end
            BUS_READ: begin
                // OE# leads RD# by one clock
                if ((want_write && !usb_txe_n) || !command_space || usb_rxf_n || reads_held) begin
                    read_strobe_n_next   = 1'b1;
                    output_enable_n_next = 1'b1;
                    bus_state_next       = BUS_TURN;
                end else begin
                    read_strobe_n_next = 1'b0;
                end
            end
            BUS_TURN: begin
                bus_state_next = BUS_IDLE;
            end
            default: begin
                // BUS_WRITE holds the byte while the chip is full
                write_strobe_n_next = !out_valid_next;
                if (!out_valid_next) begin
                    data_drive_next = 1'b0;
                    bus_state_next  = BUS_TURN;
                end
            end
        endcase
    end

    always @(posedge usb_clk) begin
        if (usb_reset) begin
            bus_state              <= BUS_IDLE;
            read_strobe_n          <= 1'b1;
            write_strobe_n         <= 1'b1;
            output_enable_n        <= 1'b1;
            data_drive             <= 1'b0;
            out_valid              <= 1'b0;
            out_byte               <= 8'd0;
            out_last               <= 1'b0;
            taken_held             <= 1'b0;
            command_written_last   <= 1'b0;
            command_row_last       <= 0;
            wake_pending           <= 1'b0;
            next_valid             <= 1'b0;
            spare_valid            <= 1'b0;
            command_write_pointer  <= 0;
            response_read_pointer  <= 0;
        end else begin
            bus_state       <= bus_state_next;
            read_strobe_n   <= read_strobe_n_next;
            write_strobe_n  <= write_strobe_n_next;
            output_enable_n <= output_enable_n_next;
            data_drive      <= data_drive_next;
            out_valid       <= out_valid_next;
            out_byte        <= out_byte_next;
            out_last        <= out_last_next;
            wake_pending    <= byte_given && out_last;

            // Bytes from the chip
            taken_held <= byte_taken;
            command_written_last <= taken_held;
            command_row_last     <= command_write_pointer[POINTER_WIDTH-1:1];
            if (taken_held) begin
                command_memory[command_write_pointer[POINTER_WIDTH-1:0]] <= usb_data_held;
                command_write_pointer <= command_write_pointer + 1'b1;
            end

            // Bytes to the chip
            if (spare_load) begin
                spare_valid <= 1'b1;
                spare_byte  <= next_byte;
            end else if (response_load)
                spare_valid <= 1'b0;
            if (next_fetch) begin
                next_byte             <= response_memory[response_read_pointer[POINTER_WIDTH-1:0]];
                next_valid            <= 1'b1;
                response_read_pointer <= response_read_pointer + 1'b1;
            end else if (next_leaves) begin
                next_valid <= 1'b0;
            end
        end
    end

    assign usb_data_next    = out_byte_next;
    assign usb_release_next = !data_drive_next;
    assign usb_rd_n_next    = read_strobe_n_next;
    assign usb_wr_n_next    = write_strobe_n_next;
    assign usb_oe_n_next    = output_enable_n_next;
    assign usb_siwu_n_next  = wake_n_next;

    // =======================================================================
    // Command parser
    // =======================================================================
    localparam [2:0] PARSE_COMMAND  = 3'd0;
    localparam [2:0] PARSE_ARGUMENT = 3'd1;
    localparam [2:0] PARSE_ACCESS   = 3'd2;
    localparam [2:0] PARSE_WAIT     = 3'd3;
    localparam [2:0] PARSE_ANSWER   = 3'd4;
    localparam [2:0] PARSE_TRACE    = 3'd5;
    localparam [2:0] PARSE_RECORDS  = 3'd6;

    reg [2:0]  parse_state;
    reg [7:0]  parse_command;
    reg [2:0]  argument_count;
    reg [47:0] argument;
    reg [2:0]  answer_count;
    reg [39:0] answer;

    // Soft reset waits for its answer to leave
    reg [11:0] reset_pending;
    reg [7:0]  reset_hold;

    // Crossing to the core, usb side
    reg        cross_request;
    reg        cross_write;
    reg [15:0] cross_address;
    reg [31:0] cross_write_data;
    reg        cross_done_meta;
    reg        cross_done_sync;

    wire response_space = response_count < FIFO_DEPTH - 8;
    assign command_pop  = (parse_state == PARSE_COMMAND || parse_state == PARSE_ARGUMENT) &&
                          command_byte_valid;

    wire [15:0] argument_address = argument[47:32];
    wire [31:0] argument_data    = argument[31:0];

    // Trace answer bytes, most significant first
    reg [31:0] trace_word;
    reg [2:0]  trace_word_bytes;
    reg [19:0] trace_bytes_left;

    wire trace_byte_ready = parse_state == PARSE_RECORDS && response_space &&
                            trace_word_bytes != 3'd0;
    wire trace_word_load  = parse_state == PARSE_RECORDS && trace_word_bytes == 3'd0 &&
                            trace_bytes_left != 20'd0;
    assign readout_take   = (trace_word_load || (parse_state == PARSE_TRACE)) && readout_valid &&
                            !readout_hold;

    always @(posedge usb_clk) begin
        if (usb_reset) begin
            command_read_pointer   <= 0;
            command_byte_valid     <= 1'b0;
            command_byte           <= 8'h00;
            response_write_pointer <= 0;
            response_push          <= 1'b0;
            response_written_last  <= 1'b0;
            response_row_last      <= 0;
            response_push_data     <= 9'd0;
            parse_state            <= PARSE_COMMAND;
            parse_command          <= 8'h00;
            argument_count         <= 3'd0;
            argument               <= 48'd0;
            answer_count           <= 3'd0;
            answer                 <= 40'd0;
            reset_pending          <= 12'd0;
            reset_hold             <= 8'd0;
            reads_held             <= 1'b0;
            soft_reset_request     <= 12'd0;
            cross_request          <= 1'b0;
            cross_write            <= 1'b0;
            cross_address          <= 16'd0;
            cross_write_data       <= 32'd0;
            cross_done_meta        <= 1'b0;
            cross_done_sync        <= 1'b0;
            readout_request        <= 1'b0;
            readout_count          <= 16'd0;
            trace_word             <= 32'd0;
            trace_word_bytes       <= 3'd0;
            trace_bytes_left       <= 20'd0;
        end else begin
            cross_done_meta <= core_done_level;
            cross_done_sync <= cross_done_meta;

            // Command byte prefetch
            if (command_pop || !command_byte_valid) begin
                if (!command_empty && !command_row_written &&
                    !(command_byte_valid && !command_pop)) begin
                    command_byte       <= command_memory[command_read_pointer[POINTER_WIDTH-1:0]];
                    command_byte_valid <= 1'b1;
                    command_read_pointer <= command_read_pointer + 1'b1;
                end else if (command_pop) begin
                    command_byte_valid <= 1'b0;
                end
            end

            // Response push
            response_written_last <= response_push;
            response_row_last     <= response_write_pointer[POINTER_WIDTH-1:1];
            if (response_push) begin
                response_memory[response_write_pointer[POINTER_WIDTH-1:0]] <= response_push_data;
                response_write_pointer <= response_write_pointer + 1'b1;
            end
            response_push <= 1'b0;

            case (parse_state)
                PARSE_COMMAND: begin
                    if (command_byte_valid) begin
                        parse_command  <= command_byte;
                        argument_count <= 3'd0;
                        if (command_byte == COMMAND_WRITE || command_byte == COMMAND_READ ||
                            command_byte == COMMAND_TRACE) begin
                            parse_state <= PARSE_ARGUMENT;
                        end else begin
                            answer       <= {STATUS_UNKNOWN, 32'd0};
                            answer_count <= 3'd1;
                            parse_state  <= PARSE_ANSWER;
                        end
                    end
                end
                PARSE_ARGUMENT: begin
                    if (command_byte_valid) begin
                        argument       <= {argument[39:0], command_byte};
                        argument_count <= argument_count + 1'b1;
                        if ((parse_command == COMMAND_WRITE && argument_count == 3'd5) ||
                            (parse_command != COMMAND_WRITE && argument_count == 3'd1))
                            parse_state <= PARSE_ACCESS;
                    end
                end
                PARSE_ACCESS: begin
                    // Read arguments end up in the low bytes
                    if (parse_command == COMMAND_TRACE) begin
                        readout_request <= 1'b1;
                        readout_count   <= argument[15:0];
                        parse_state     <= PARSE_TRACE;
                    end else if (parse_command == COMMAND_WRITE &&
                        argument_address == SOFT_RESET_ADDRESS) begin
                        reset_pending <= reset_pending | argument_data[11:0];
                        answer        <= {STATUS_DONE, 32'd0};
                        answer_count  <= 3'd1;
                        parse_state   <= PARSE_ANSWER;
                    end else if (parse_command == COMMAND_READ &&
                                 argument[15:0] == SOFT_RESET_ADDRESS) begin
                        answer       <= {STATUS_DONE, 32'd0};
                        answer_count <= 3'd5;
                        parse_state  <= PARSE_ANSWER;
                    end else if (!cross_done_sync) begin
                        cross_request    <= 1'b1;
                        cross_write      <= parse_command == COMMAND_WRITE;
                        cross_address    <= parse_command == COMMAND_WRITE ?
                                            argument_address : argument[15:0];
                        cross_write_data <= argument_data;
                        parse_state      <= PARSE_WAIT;
                    end
                end
                PARSE_WAIT: begin
                    if (cross_done_sync && cross_request) begin
                        cross_request <= 1'b0;
                        answer        <= {cross_status,
                                          cross_status == STATUS_DONE ? cross_read_data : 32'd0};
                        answer_count  <= cross_write ? 3'd1 : 3'd5;
                        parse_state   <= PARSE_ANSWER;
                    end
                end
                PARSE_TRACE: begin
                    // Header word, or a refusal when the SDRAM side restarts
                    if (readout_hold || readout_valid) begin
                        readout_request  <= 1'b0;
                        trace_word       <= readout_hold ? {STATUS_REFUSED, 24'd0}
                                                         : {readout_data[31:24], readout_data[15:0], 8'h00};
                        trace_word_bytes <= 3'd3;
                        trace_bytes_left <= readout_hold ? 20'd3
                                                         : {readout_data[15:0], 4'b0000} + 20'd3;
                        parse_state      <= PARSE_RECORDS;
                    end
                end
                PARSE_RECORDS: begin
                    // A restart of the SDRAM side leaves the rest as zero bytes
                    if (trace_word_load) begin
                        if (readout_hold) begin
                            trace_word       <= 32'd0;
                            trace_word_bytes <= 3'd4;
                        end else if (readout_valid) begin
                            trace_word       <= readout_data;
                            trace_word_bytes <= 3'd4;
                        end
                    end
                    if (trace_byte_ready) begin
                        response_push      <= 1'b1;
                        response_push_data <= {trace_bytes_left == 20'd1, trace_word[31:24]};
                        trace_word         <= {trace_word[23:0], 8'h00};
                        trace_word_bytes   <= trace_word_bytes - 3'd1;
                        trace_bytes_left   <= trace_bytes_left - 20'd1;
                        if (trace_bytes_left == 20'd1)
                            parse_state <= PARSE_COMMAND;
                    end
                end
                default: begin
                    // PARSE_ANSWER
                    if (response_space && !response_push) begin
                        response_push      <= 1'b1;
                        response_push_data <= {answer_count == 3'd1, answer[39:32]};
                        answer             <= {answer[31:0], 8'h00};
                        answer_count       <= answer_count - 1'b1;
                        if (answer_count == 3'd1)
                            parse_state <= PARSE_COMMAND;
                    end
                end
            endcase

            // Soft reset after the answer has left
            reads_held <= reset_pending != 12'd0 || reset_hold != 8'd0;
            if (reset_hold != 8'd0) begin
                reset_hold <= reset_hold - 1'b1;
                if (reset_hold == 8'd1)
                    soft_reset_request <= 12'd0;
            end else if (reset_pending != 12'd0 && parse_state == PARSE_COMMAND &&
                         response_empty && !response_push && !next_valid && !spare_valid &&
                         !out_valid) begin
                soft_reset_request <= reset_pending;
                reset_pending      <= 12'd0;
                reset_hold         <= RESET_HOLD_CYCLES[7:0];
            end
        end
    end

    // =======================================================================
    // Crossing to the core, core side
    // =======================================================================
    // The usb side holds address and data steady from the request edge until
    // it sees done, so the core samples them only after the synchronised
    // request and no bit can be caught mid-change. The same holds for the
    // answer in the other direction.

    always @(posedge core_clk) begin
        if (core_reset) begin
            core_request_meta <= 1'b0;
            core_request_sync <= 1'b0;
        end else begin
            core_request_meta <= cross_request;
            core_request_sync <= core_request_meta;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            core_done_level <= 1'b0;
            reg_request     <= 1'b0;
            reg_write       <= 1'b0;
            reg_address     <= 16'd0;
            reg_write_data  <= 32'd0;
            cross_status    <= 8'h00;
            cross_read_data <= 32'd0;
        end else begin
            if (core_request_sync && !core_done_level && !reg_request && !reg_done) begin
                reg_request    <= 1'b1;
                reg_write      <= cross_write;
                reg_address    <= cross_address;
                reg_write_data <= cross_write_data;
            end
            if (reg_request && reg_done) begin
                reg_request     <= 1'b0;
                core_done_level <= 1'b1;
                cross_status    <= reg_status;
                cross_read_data <= reg_read_data;
            end
            if (!core_request_sync)
                core_done_level <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // A read of a FIFO shows as a step of its read pointer one clock later.
    // Its row must not have been written in that clock or the one before.
    reg                     checked_reset;
    reg [POINTER_WIDTH:0]   command_read_before;
    reg [1:0]               command_written_before;
    reg [POINTER_WIDTH-1:0] command_write_before [0:1];
    reg [POINTER_WIDTH:0]   response_read_before;
    reg [1:0]               response_written_before;
    reg [POINTER_WIDTH-1:0] response_write_before [0:1];
    integer                 write_age;

    always @(posedge usb_clk) begin
        checked_reset           <= usb_reset;
        command_read_before     <= command_read_pointer;
        command_written_before  <= {command_written_before[0], taken_held};
        command_write_before[0] <= command_write_pointer[POINTER_WIDTH-1:0];
        command_write_before[1] <= command_write_before[0];
        response_read_before     <= response_read_pointer;
        response_written_before  <= {response_written_before[0], response_push};
        response_write_before[0] <= response_write_pointer[POINTER_WIDTH-1:0];
        response_write_before[1] <= response_write_before[0];
        for (write_age = 0; write_age < 2; write_age = write_age + 1) begin
            if (!usb_reset && !checked_reset && command_written_before[write_age] &&
                command_read_pointer != command_read_before &&
                command_read_before[POINTER_WIDTH-1:1] ==
                command_write_before[write_age][POINTER_WIDTH-1:1]) begin
                $display("ERROR: %m: command FIFO read of entry %0d meets the write of entry %0d at %0t",
                         command_read_before[POINTER_WIDTH-1:0],
                         command_write_before[write_age], $time);
                $stop;
            end
            if (!usb_reset && !checked_reset && response_written_before[write_age] &&
                response_read_pointer != response_read_before &&
                response_read_before[POINTER_WIDTH-1:1] ==
                response_write_before[write_age][POINTER_WIDTH-1:1]) begin
                $display("ERROR: %m: response FIFO read of entry %0d meets the write of entry %0d at %0t",
                         response_read_before[POINTER_WIDTH-1:0],
                         response_write_before[write_age], $time);
                $stop;
            end
        end
    end

    // The core samples the request fields without a synchronizer. Synthesis
    // may duplicate that sample register into the register file and the
    // trace capture, so the rule is checked here for all of them: the
    // fields change only when the request rises, and they have been steady
    // for a core clock whenever the core takes them.
    wire [48:0] request_fields = {cross_write, cross_address, cross_write_data};
    reg  [48:0] fields_usb;
    reg  [48:0] fields_core;
    reg         request_usb;

    always @(posedge usb_clk) begin
        fields_usb  <= request_fields;
        request_usb <= cross_request;
        if (!usb_reset && request_usb && request_fields != fields_usb) begin
            $display("ERROR: %m: register request fields changed while requested at %0t", $time);
            $stop;
        end
    end

    always @(posedge core_clk) begin
        fields_core <= request_fields;
        if (!core_reset && core_request_sync && !core_done_level && !reg_request && !reg_done &&
            (!cross_request || request_fields != fields_core)) begin
            $display("ERROR: %m: register request fields not steady at the core sample at %0t", $time);
            $stop;
        end
    end
`endif

endmodule
