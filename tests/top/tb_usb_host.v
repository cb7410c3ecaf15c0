// ---------------------------------------------------------------------------
// tb_usb_host.v  245-style FIFO bridge chip and host commands
// ---------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_usb_host (
    output reg        usb_clkout,
    inout  wire [7:0] usb_data,
    output reg        usb_rxf_n,
    output reg        usb_txe_n,
    input  wire       usb_rd_n,
    input  wire       usb_wr_n,
    input  wire       usb_oe_n,

    input  wire       traffic,
    input  wire [63:0] traffic_cycle,
    input  wire       readback_request,

    output reg        setup_done,
    output reg        commands_done,
    output reg        readback_done,
    output reg        failed,
    output reg [31:0] idle_cycles,
    output reg [31:0] gap_cycles
);

    `include "tb_text.vh"

    // A period of 16.666 ns keeps the half period exact in the 1 ps steps of
    // the PLL model, which would otherwise drift against this clock.
    localparam real HALF_PERIOD   = 8.333;
    localparam      FIFO_BYTES    = 4096;
    localparam      ANSWER_CYCLES = 20000;

    // The bridge pins of the device have no value horizon the bridge PLL locks
    // and the usb reset reaches them, so the chip ignores them horizon then.
    localparam      CHIP_START    = 300;

    // -----------------------------------------------------------------------
    // Bridge chip
    // -----------------------------------------------------------------------

    reg [7:0] to_device   [0:FIFO_BYTES-1];
    reg [7:0] from_device [0:FIFO_BYTES-1];
    integer   to_head;
    integer   to_count;
    integer   from_head;
    integer   from_count;
    reg [7:0] chip_byte;
    reg       sampled_rd_n;
    reg       sampled_wr_n;
    reg [7:0] sampled_data;
    integer   stall_period;
    integer   clock_count;

    assign usb_data = (usb_oe_n === 1'b0 && clock_count > CHIP_START) ? chip_byte : 8'bz;

    initial begin
        usb_clkout  = 1'b0;
        usb_rxf_n   = 1'b1;
        usb_txe_n   = 1'b1;
        chip_byte   = 8'h00;
        to_head     = 0;
        to_count    = 0;
        from_head   = 0;
        from_count  = 0;
        clock_count = 0;
        if (!$value$plusargs("usb_stall=%d", stall_period))
            stall_period = 0;
        forever begin
            #(HALF_PERIOD - 1.0);
            sampled_rd_n = usb_rd_n;
            sampled_wr_n = usb_wr_n;
            sampled_data = usb_data;
            #1.0;
            usb_clkout  = 1'b1;
            clock_count = clock_count + 1;

            // Transfers at the rising edge
            if (clock_count > CHIP_START && sampled_rd_n === 1'b0 && !usb_rxf_n
                && to_count > 0) begin
                to_head  = (to_head + 1) % FIFO_BYTES;
                to_count = to_count - 1;
            end
            if (clock_count > CHIP_START && sampled_wr_n === 1'b0 && !usb_txe_n) begin
                if (from_count < FIFO_BYTES) begin
                    from_device[(from_head + from_count) % FIFO_BYTES] = sampled_data;
                    from_count = from_count + 1;
                end
            end

            // Chip outputs after its clock-to-out time
            #2.0;
            usb_rxf_n = (to_count == 0);
            chip_byte = to_device[to_head];
            usb_txe_n = clock_count <= CHIP_START || from_count >= FIFO_BYTES - 4
                        || (stall_period > 0 && (clock_count % stall_period) < 3);
            #(HALF_PERIOD - 2.0);
            usb_clkout = 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Host
    // -----------------------------------------------------------------------

    reg [8*256-1:0] stimulus;
    reg [8*256-1:0] capture;
    reg [8*300-1:0] file_name;
    integer         host_file;
    integer         log_file;
    integer         found;
    integer         ok;
    reg signed [63:0] number;

    reg [7:0]  command  [0:63];
    reg [7:0]  expected [0:63];
    reg [7:0]  answer   [0:63];
    reg [7:0]  line_command [0:63];
    integer    line_length;
    integer    command_length;
    integer    expected_length;
    integer    answer_length;
    integer    received;
    integer    index;
    integer    waited;
    reg        timed;
    reg [63:0] send_time;
    reg [63:0] sent_cycle;
    integer    mismatches;

    // Set by the reset watch while a command waits for a release
    reg        hold_commands;

    initial hold_commands = 1'b0;

    task fail;
        input [8*64-1:0] message;
        begin
            $display("tb_top: host: %0s", message);
            failed = 1'b1;
        end
    endtask

    // Answer bytes that the bridge gives for a run of command bytes
    task answer_size;
        output integer size;
        integer position;
        begin
            size     = 0;
            position = 0;
            while (position < command_length) begin
                if (command[position] == 8'hA1) begin
                    if (position + 7 <= command_length)
                        size = size + 1;
                    position = position + 7;
                end else if (command[position] == 8'hA2) begin
                    if (position + 3 <= command_length)
                        size = size + 5;
                    position = position + 3;
                end else begin
                    size     = size + 1;
                    position = position + 1;
                end
            end
        end
    endtask

    task exchange;
        integer position;
        begin
            for (position = 0; position < command_length; position = position + 1) begin
                to_device[(to_head + to_count) % FIFO_BYTES] = command[position];
                to_count = to_count + 1;
            end
            answer_size(answer_length);
            received = 0;
            waited   = 0;
            while (received < answer_length && waited < ANSWER_CYCLES) begin
                @(posedge usb_clkout);
                while (from_count > 0 && received < answer_length) begin
                    answer[received] = from_device[from_head];
                    from_head  = (from_head + 1) % FIFO_BYTES;
                    from_count = from_count - 1;
                    received   = received + 1;
                    waited     = 0;
                end
                waited = waited + 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Trace readout
    // -----------------------------------------------------------------------

    // A poll of the ring reads at most POLL_RECORDS, and one record takes
    // about 40 core cycles with the chip stalling, so a poll starts only
    // when its answer ends before the next timed command or clock event.
    localparam POLL_RECORDS  = 64;
    localparam RECORD_CYCLES = 40;
    localparam POLL_SPARE    = 400;
    localparam POLL_WAIT     = 500;
    localparam DRAIN_RECORDS = 4096;
    localparam DRAIN_RETRIES = 400;
    localparam READY_POLLS   = 2000;
    localparam CLOCK_EVENTS  = 64;

    localparam [15:0] TRACE_CONTROL = 16'h8000;
    localparam [15:0] TRACE_STATUS  = 16'h8004;

    integer    trace_file;
    integer    readout_file;
    reg [63:0] records_read;
    reg [63:0] polls;
    reg [63:0] next_poll;
    reg [63:0] event_time [0:CLOCK_EVENTS-1];
    integer    event_total;
    integer    readout_status;

    // Planted faults: a status bit of one record flipped, one record
    // dropped, or bit 0 of one register read back flipped
    reg [63:0] plant_byte_record;
    reg [63:0] plant_lost_record;
    reg [15:0] plant_counter;

    initial begin
        if (!$value$plusargs("plant_trace_byte=%d", plant_byte_record))
            plant_byte_record = 64'hFFFFFFFFFFFFFFFF;
        if (!$value$plusargs("plant_trace_lost=%d", plant_lost_record))
            plant_lost_record = 64'hFFFFFFFFFFFFFFFF;
        if (!$value$plusargs("plant_counter=%h", plant_counter))
            plant_counter = 16'hFFFF;
    end
    integer    readout_count;
    reg [127:0] record;
    integer    record_byte;

    // Answer of 0xA3: status and count, then the records into trace.txt
    task readout;
        input integer wanted;
        integer position;
        integer total;
        begin
            command[0]     = 8'hA3;
            command[1]     = wanted[15:8];
            command[2]     = wanted[7:0];
            command_length = 3;
            for (position = 0; position < command_length; position = position + 1) begin
                to_device[(to_head + to_count) % FIFO_BYTES] = command[position];
                to_count = to_count + 1;
            end
            sent_cycle     = traffic ? traffic_cycle : 64'd0;
            readout_status = -1;
            readout_count  = 0;
            total          = 3;
            received       = 0;
            waited         = 0;
            record_byte    = 0;
            while (received < total && waited < ANSWER_CYCLES) begin
                @(posedge usb_clkout);
                while (from_count > 0 && received < total) begin
                    if (received < 3) begin
                        answer[received] = from_device[from_head];
                        if (received == 2) begin
                            readout_status = answer[0];
                            readout_count  = {answer[1], answer[2]};
                            total          = 3 + 16 * readout_count;
                        end
                    end else begin
                        record = {record[119:0], from_device[from_head]};
                        record_byte = record_byte + 1;
                        if (record_byte == 16) begin
                            if (records_read == plant_byte_record)
                                record[87:80] = record[87:80] ^ 8'h01;
                            if (trace_file != 0 && records_read != plant_lost_record)
                                $fwrite(trace_file, "%032x\n", record);
                            records_read = records_read + 1;
                            record_byte  = 0;
                        end
                    end
                    from_head  = (from_head + 1) % FIFO_BYTES;
                    from_count = from_count - 1;
                    received   = received + 1;
                    waited     = 0;
                end
                waited = waited + 1;
            end
            polls = polls + 1;
            if (readout_file != 0)
                $fwrite(readout_file, "@%0d %0d %0d %0d%0s\n", sent_cycle, wanted,
                        readout_status, readout_count, received < total ? " cut" : "");
            if (received < total) begin
                $display("tb_top: host: readout at @%0d answered %0d of %0d bytes",
                         sent_cycle, received, total);
                failed = 1'b1;
            end
            if (trace_file != 0)
                $fflush(trace_file);
        end
    endtask

    // Records a poll may read before the given traffic cycle
    task poll_room;
        input  [63:0] limit;
        output integer room;
        integer scan;
        reg [63:0] horizon;
        begin
            horizon = limit;
            for (scan = 0; scan < event_total; scan = scan + 1)
                if (event_time[scan] + 2000 > traffic_cycle && event_time[scan] < horizon)
                    horizon = event_time[scan];
            room = 0;
            if (horizon > traffic_cycle + POLL_SPARE + RECORD_CYCLES)
                room = (horizon - traffic_cycle - POLL_SPARE) / RECORD_CYCLES;
            if (room > POLL_RECORDS)
                room = POLL_RECORDS;
        end
    endtask

    // One poll of the ring while waiting, or one core cycle
    task poll_or_wait;
        input [63:0] limit;
        integer room;
        begin
            poll_room(limit, room);
            if (traffic && traffic_cycle >= next_poll && room > 0) begin
                readout(room);
                if (readout_count == 0)
                    next_poll = traffic_cycle + POLL_WAIT;
            end else begin
                @(traffic_cycle);
            end
        end
    endtask

    // Arm once the ring is ready: ENABLE and ARM, then wait for the command
    // to reach the FIFO
    task arm_trace;
        integer tries;
        begin
            tries = 0;
            answer[4] = 8'h00;
            while (answer[4][3] !== 1'b1 && tries < READY_POLLS) begin
                command[0] = 8'hA2;
                command[1] = TRACE_STATUS[15:8];
                command[2] = TRACE_STATUS[7:0];
                command_length = 3;
                exchange;
                if (received != 5 || answer[0] != 8'h00)
                    answer[4] = 8'h00;
                tries = tries + 1;
                if (answer[4][3] !== 1'b1)
                    repeat (100) @(posedge usb_clkout);
            end
            if (answer[4][3] !== 1'b1)
                fail("trace ring never ready");
            command[0] = 8'hA1;
            command[1] = TRACE_CONTROL[15:8];
            command[2] = TRACE_CONTROL[7:0];
            command[3] = 8'h00;
            command[4] = 8'h00;
            command[5] = 8'h00;
            command[6] = 8'h03;
            command_length = 7;
            exchange;
            if (received != 1 || answer[0] != 8'h00)
                fail("trace arm refused");
            answer[4] = 8'h20;
            tries = 0;
            while (answer[4][5] !== 1'b0 && tries < READY_POLLS) begin
                command[0] = 8'hA2;
                command[1] = TRACE_STATUS[15:8];
                command[2] = TRACE_STATUS[7:0];
                command_length = 3;
                exchange;
                if (received != 5 || answer[0] != 8'h00)
                    answer[4] = 8'h20;
                tries = tries + 1;
            end
            if (answer[4][5] !== 1'b0)
                fail("trace arm never reached the ring");
            if (readout_file != 0)
                $fwrite(readout_file, "armed status 0x%02x\n", answer[4]);
        end
    endtask

    // Ring read to the end after the traffic
    task drain_trace;
        integer attempts;
        begin
            attempts = 0;
            readout_count = 1;
            while ((readout_count != 0 || readout_status != 0) && attempts < DRAIN_RETRIES) begin
                readout(DRAIN_RECORDS);
                if (readout_status != 0) begin
                    attempts = attempts + 1;
                    repeat (1000) @(posedge usb_clkout);
                end
            end
            if (readout_status != 0)
                fail("trace ring not ready for the final readout");
            if (readout_file != 0)
                $fwrite(readout_file, "read %0d records in %0d polls\n", records_read, polls);
        end
    endtask

    // Times of clocks.txt events, around which no poll runs
    integer clocks_file;

    initial begin
        event_total = 0;
        if (!$value$plusargs("stimulus=%s", stimulus))
            stimulus = ".";
        $sformat(file_name, "%0s/clocks.txt", stimulus);
        clocks_file = $fopen(file_name, "r");
        if (clocks_file != 0) begin
            text_read(clocks_file, found);
            while (found) begin
                text_skip_blanks;
                if (text_char(text_position) == "@" && event_total < CLOCK_EVENTS) begin
                    text_position = text_position + 1;
                    text_number(number, ok);
                    if (ok) begin
                        event_time[event_total] = number;
                        event_total = event_total + 1;
                    end
                end
                text_read(clocks_file, found);
            end
            $fclose(clocks_file);
        end
    end

    // -----------------------------------------------------------------------
    // Commands of host.txt
    // -----------------------------------------------------------------------

    integer         readback_file;
    integer         counters_file;
    reg [8*32-1:0]  name;

    // Read-back commands go out several at a time, because a lone read
    // waits about 90 bridge clocks for its answer and the read-back list
    // holds over 4,000 registers
    localparam      READBACK_BATCH = 12;

    reg [8*32-1:0]  batch_name    [0:READBACK_BATCH-1];
    reg [15:0]      batch_address [0:READBACK_BATCH-1];
    integer         batch_count;
    integer         batch_index;
    integer         batch_base;

    task readback_batch;
        begin
            command_length = 0;
            for (batch_index = 0; batch_index < batch_count; batch_index = batch_index + 1) begin
                command[command_length]     = 8'hA2;
                command[command_length + 1] = batch_address[batch_index][15:8];
                command[command_length + 2] = batch_address[batch_index][7:0];
                command_length = command_length + 3;
            end
            exchange;
            for (batch_index = 0; batch_index < batch_count; batch_index = batch_index + 1) begin
                batch_base = 5 * batch_index;
                if (received >= batch_base + 5) begin
                    if (batch_address[batch_index] == plant_counter)
                        answer[batch_base + 4] = answer[batch_base + 4] ^ 8'h01;
                    $fwrite(counters_file, "%0s 0x%02x%02x%02x%02x", batch_name[batch_index],
                            answer[batch_base + 1], answer[batch_base + 2],
                            answer[batch_base + 3], answer[batch_base + 4]);
                    if (answer[batch_base] != 8'h00)
                        $fwrite(counters_file, " !%02x", answer[batch_base]);
                    $fwrite(counters_file, "\n");
                end else begin
                    fail("read-back not answered");
                end
            end
            batch_count = 0;
        end
    endtask

    initial begin
        setup_done    = 1'b0;
        commands_done = 1'b0;
        readback_done = 1'b0;
        failed        = 1'b0;
        mismatches    = 0;
        idle_cycles   = 50000;
        gap_cycles    = 25000;
        records_read  = 0;
        polls         = 0;
        next_poll     = 0;
        if (!$value$plusargs("stimulus=%s", stimulus))
            stimulus = ".";
        if (!$value$plusargs("capture=%s", capture))
            capture = ".";
        $sformat(file_name, "%0s/host.txt", stimulus);
        host_file = $fopen(file_name, "r");
        $sformat(file_name, "%0s/host_log.txt", capture);
        log_file = $fopen(file_name, "w");
        $sformat(file_name, "%0s/trace.txt", capture);
        trace_file = $fopen(file_name, "w");
        $sformat(file_name, "%0s/readout.txt", capture);
        readout_file = $fopen(file_name, "w");
        if (host_file == 0)
            fail("host.txt missing");
        if (log_file == 0)
            fail("cannot write host_log.txt");
        if (trace_file == 0 || readout_file == 0)
            fail("cannot write trace.txt or readout.txt");

        repeat (CHIP_START + 100) @(posedge usb_clkout);
        arm_trace;

        found = 0;
        if (host_file != 0)
            text_read(host_file, found);
        while (found) begin
            timed     = 1'b0;
            send_time = 0;
            text_skip_blanks;
            if (text_char(text_position) == "@") begin
                text_position = text_position + 1;
                text_number(number, ok);
                if (!ok)
                    fail("host.txt: bad time");
                timed     = 1'b1;
                send_time = number;
            end
            command_length  = 0;
            expected_length = -1;
            while (!text_at_end(0)) begin
                text_skip_blanks;
                if (text_char(text_position) == "=") begin
                    text_position   = text_position + 1;
                    expected_length = 0;
                end else begin
                    text_hex(received);
                    if (received != 1) begin
                        fail("host.txt: bad byte");
                        text_position = text_length;
                    end else if (expected_length >= 0) begin
                        expected[expected_length] = text_bytes[0];
                        expected_length = expected_length + 1;
                    end else begin
                        command[command_length] = text_bytes[0];
                        command_length = command_length + 1;
                    end
                end
            end
            for (index = 0; index < command_length; index = index + 1)
                line_command[index] = command[index];
            line_length = command_length;

            // The first timed command ends the setup phase
            if (timed && !setup_done) begin
                setup_done = 1'b1;
                @(posedge traffic);
            end
            while (timed && traffic_cycle < send_time)
                poll_or_wait(send_time);
            while (hold_commands)
                @(posedge usb_clkout);
            for (index = 0; index < line_length; index = index + 1)
                command[index] = line_command[index];
            command_length = line_length;

            sent_cycle = traffic ? traffic_cycle : 64'd0;
            exchange;
            next_poll = traffic_cycle + POLL_WAIT;

            // Timer settings decide how long the end of a run must wait
            if (command_length == 7 && command[0] == 8'hA1 && command[1] == 8'h00
                && received == 1 && answer[0] == 8'h00) begin
                if (command[2] == 8'h14)
                    idle_cycles = {8'd0, command[4], command[5], command[6]};
                if (command[2] == 8'h18)
                    gap_cycles = {8'd0, command[4], command[5], command[6]};
            end

            $fwrite(log_file, "@%0d", sent_cycle);
            for (index = 0; index < command_length; index = index + 1)
                $fwrite(log_file, " %02X", command[index]);
            $fwrite(log_file, " =");
            for (index = 0; index < received; index = index + 1)
                $fwrite(log_file, " %02X", answer[index]);
            $fwrite(log_file, "\n");
            if (received < answer_length)
                $display("tb_top: host: command at @%0d answered %0d of %0d bytes",
                         sent_cycle, received, answer_length);
            if (expected_length >= 0) begin
                if (expected_length != received)
                    mismatches = mismatches + 1;
                for (index = 0; index < expected_length && index < received; index = index + 1)
                    if (expected[index] != answer[index])
                        mismatches = mismatches + 1;
            end
            text_read(host_file, found);
        end
        if (mismatches != 0)
            $display("tb_top: host: %0d answer bytes differ from host.txt", mismatches);
        setup_done    = 1'b1;
        commands_done = 1'b1;
        if (host_file != 0)
            $fclose(host_file);
        if (log_file != 0)
            $fflush(log_file);

        // Ring polled horizon the end of the run, then read to its end
        while (readback_request !== 1'b1)
            poll_or_wait(64'hFFFFFFFFFFFFFFFF);
        drain_trace;
        if (trace_file != 0)
            $fclose(trace_file);
        trace_file = 0;

        // Registers of readback.txt into counters.txt
        $sformat(file_name, "%0s/readback.txt", stimulus);
        readback_file = $fopen(file_name, "r");
        $sformat(file_name, "%0s/counters.txt", capture);
        counters_file = $fopen(file_name, "w");
        if (readback_file == 0)
            fail("readback.txt missing");
        found = 0;
        batch_count = 0;
        if (readback_file != 0)
            text_read(readback_file, found);
        while (found || batch_count > 0) begin
            if (found) begin
                text_token(name);
                text_skip_blanks;
                if (text_char(text_position) == "0" && (text_char(text_position+1) == "x"
                                                        || text_char(text_position+1) == "X"))
                    text_position = text_position + 2;
                number = 0;
                ok     = 0;
                while (hex_digit(text_char(text_position)) >= 0) begin
                    number = number * 16 + hex_digit(text_char(text_position));
                    text_position = text_position + 1;
                    ok = 1;
                end
                if (!text_at_end(0))
                    ok = 0;
                if (!ok)
                    fail("readback.txt: bad address");
                batch_name[batch_count]    = name;
                batch_address[batch_count] = number[15:0];
                batch_count = batch_count + 1;
                text_read(readback_file, found);
            end
            if (batch_count == READBACK_BATCH || (!found && batch_count > 0))
                readback_batch;
        end
        if (counters_file != 0)
            $fclose(counters_file);
        if (log_file != 0)
            $fclose(log_file);
        if (readout_file != 0)
            $fclose(readout_file);
        readback_done = 1'b1;
    end

endmodule
