// ---------------------------------------------------------------------------
// tb_rgmii_source.v  RGMII PHY receive model with channel
// ---------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_rgmii_source #(
    parameter PORT        = 0,
    parameter FRAME_BYTES = 2304
) (
    input  wire                     traffic,
    input  wire [63:0]              traffic_cycle,
    input  wire                     phy_reset_n,

    input  wire [31:0]              sent_count,
    input  wire [8*FRAME_BYTES-1:0] sent_data,
    input  wire [15:0]              sent_length,
    input  wire                     sent_bad,

    output reg                      rxc,
    output reg  [3:0]               rxd,
    output reg                      rx_ctl,
    output reg                      busy,
    output reg                      failed,

    output reg  [31:0]              frames_good,
    output reg  [31:0]              octets_good,
    output reg  [31:0]              frames_pause,
    output reg  [31:0]              frames_bad,
    output reg  [31:0]              frames_short,
    output reg  [31:0]              frames_cut
);

    `include "tb_text.vh"

    localparam OUTER        = (PORT >= 4);
    localparam SLOTS        = 32;
    localparam SLOT_BYTES   = 2176;
    localparam EVENTS       = 64;
    localparam HOLD_RELEASE = 20000;

    localparam EVENT_LINK_DOWN   = 0;
    localparam EVENT_LINK_UP     = 1;
    localparam EVENT_CLOCK_STOP  = 2;
    localparam EVENT_CLOCK_START = 3;

    localparam STATE_GAP      = 0;
    localparam STATE_PREAMBLE = 1;
    localparam STATE_DATA     = 2;
    localparam STATE_FCS      = 3;
    localparam STATE_ABORT    = 4;

    reg [8*256-1:0] stimulus;
    reg [8*300-1:0] file_name;
    integer         file;
    integer         found;

    // -----------------------------------------------------------------------
    // Port setup and timed events from clocks.txt
    // -----------------------------------------------------------------------

    real            ppm;
    integer         event_count;
    integer         event_index;
    reg [63:0]      event_cycle [0:EVENTS-1];
    integer         event_kind  [0:EVENTS-1];
    reg             link_up;
    reg             clock_running;

    reg [8*32-1:0]  token;
    reg [8*32-1:0]  word;
    reg signed [63:0] number;
    reg signed [63:0] event_port;
    integer         ok;

    task fail;
        input [8*64-1:0] message;
        begin
            $display("tb_top: port %0d: %0s", PORT, message);
            failed = 1'b1;
        end
    endtask

    initial begin
        failed        = 1'b0;
        ppm           = 0.0;
        event_count   = 0;
        event_index   = 0;
        link_up       = 1'b1;
        clock_running = 1'b1;
        if (!$value$plusargs("stimulus=%s", stimulus))
            stimulus = ".";
        $sformat(file_name, "%0s/clocks.txt", stimulus);
        file = $fopen(file_name, "r");
        if (file == 0) begin
            fail("clocks.txt missing");
        end else begin
            text_read(file, found);
            while (found) begin
                text_skip_blanks;
                if (text_char(text_position) != "@") begin
                    text_token(token);
                end else begin
                    token = "@";
                    text_position = text_position + 1;
                end
                if (token == "ppm") begin
                    text_number(event_port, ok);
                    text_number(number, found);
                    if (!ok || !found)
                        fail("clocks.txt: bad ppm line");
                    else if (event_port == PORT)
                        ppm = number;
                end else if (token == "@") begin
                    text_number(number, ok);
                    text_token(word);
                    text_number(event_port, found);
                    if (!ok)
                        fail("clocks.txt: bad event time");
                    if (word != "reset" && found && event_port == PORT) begin
                        text_token(token);
                        event_cycle[event_count] = number;
                        if (word == "link" && token == "down")
                            event_kind[event_count] = EVENT_LINK_DOWN;
                        else if (word == "link" && token == "up")
                            event_kind[event_count] = EVENT_LINK_UP;
                        else if (word == "rxclock" && token == "stop")
                            event_kind[event_count] = EVENT_CLOCK_STOP;
                        else if (word == "rxclock" && token == "start")
                            event_kind[event_count] = EVENT_CLOCK_START;
                        else
                            fail("clocks.txt: unknown event");
                        if (event_count < EVENTS - 1)
                            event_count = event_count + 1;
                    end
                end else begin
                    fail("clocks.txt: line not understood");
                end
                text_read(file, found);
            end
            $fclose(file);
        end
    end

    // -----------------------------------------------------------------------
    // Channel queue (outer ports)
    // -----------------------------------------------------------------------

    reg [7:0]  slot_byte   [0:SLOTS*SLOT_BYTES-1];
    integer    slot_length [0:SLOTS-1];
    reg        slot_bad    [0:SLOTS-1];
    reg        slot_used   [0:SLOTS-1];
    integer    queue       [0:SLOTS-1];
    integer    queue_head;
    integer    queue_count;
    integer    held_slot   [0:SLOTS-1];
    integer    held_left   [0:SLOTS-1];
    integer    held_count;
    reg [31:0] taken_count;
    reg [63:0] last_sent_cycle;
    integer    channel_file;
    reg        channel_open;
    integer    channel_overflows;

    integer index;
    integer copy;
    integer slot;
    integer released;
    integer poke_count;

    initial begin
        queue_head        = 0;
        queue_count       = 0;
        held_count        = 0;
        taken_count       = 0;
        last_sent_cycle   = 0;
        channel_open      = 1'b0;
        channel_overflows = 0;
        for (index = 0; index < SLOTS; index = index + 1)
            slot_used[index] = 1'b0;
        if (OUTER) begin
            $sformat(file_name, "%0s/channel%0d.txt", stimulus, PORT - 4);
            channel_file = $fopen(file_name, "r");
            channel_open = (channel_file != 0);
            if (!channel_open)
                fail("channel file missing");
        end
    end

    task slot_take;
        output integer taken;
        integer search;
        begin
            taken = -1;
            for (search = 0; search < SLOTS; search = search + 1)
                if (taken < 0 && !slot_used[search])
                    taken = search;
            if (taken >= 0)
                slot_used[taken] = 1'b1;
            else
                channel_overflows = channel_overflows + 1;
        end
    endtask

    task queue_push;
        input integer pushed;
        begin
            if (queue_count < SLOTS) begin
                queue[(queue_head + queue_count) % SLOTS] = pushed;
                queue_count = queue_count + 1;
            end else begin
                slot_used[pushed] = 1'b0;
                channel_overflows = channel_overflows + 1;
            end
        end
    endtask

    task copy_sent;
        input  reg     corrupt;
        output integer copied;
        begin
            slot_take(copied);
            if (copied >= 0) begin
                slot_length[copied] = (sent_length > SLOT_BYTES) ? SLOT_BYTES : sent_length;
                slot_bad[copied]    = sent_bad | corrupt;
                for (copy = 0; copy < slot_length[copied]; copy = copy + 1)
                    slot_byte[copied*SLOT_BYTES + copy] = sent_data[8*copy +: 8];
            end
        end
    endtask

    // Held frames go out after the k-th later frame, in the order held
    task release_held;
        input reg everything;
        integer keep;
        integer scan;
        begin
            keep = 0;
            for (scan = 0; scan < held_count; scan = scan + 1) begin
                if (!everything)
                    held_left[scan] = held_left[scan] - 1;
                if (everything || held_left[scan] <= 0) begin
                    queue_push(held_slot[scan]);
                end else begin
                    held_slot[keep] = held_slot[scan];
                    held_left[keep] = held_left[scan];
                    keep = keep + 1;
                end
            end
            held_count = keep;
        end
    endtask

    always @(sent_count) begin
        if (from_file)
            taken_count = sent_count;
        while (OUTER && taken_count != sent_count) begin
            taken_count = taken_count + 1;
            last_sent_cycle = traffic_cycle;
            found = 0;
            token = "pass";
            if (channel_open) begin
                text_read(channel_file, found);
                if (found)
                    text_token(token);
                else
                    channel_open = 1'b0;
            end
            if (token == "pass") begin
                copy_sent(1'b0, slot);
                if (slot >= 0) queue_push(slot);
                release_held(1'b0);
            end else if (token == "drop") begin
                release_held(1'b0);
            end else if (token == "dup") begin
                copy_sent(1'b0, slot);
                if (slot >= 0) queue_push(slot);
                copy_sent(1'b0, slot);
                if (slot >= 0) queue_push(slot);
                release_held(1'b0);
            end else if (token == "corrupt") begin
                copy_sent(1'b1, slot);
                if (slot >= 0) queue_push(slot);
                release_held(1'b0);
            end else if (token == "poke") begin
                text_number(number, ok);
                text_hex(poke_count);
                if (!ok || number < 0 || poke_count < 1)
                    fail("channel file: bad poke");
                copy_sent(1'b0, slot);
                if (slot >= 0) begin
                    for (copy = 0; copy < poke_count; copy = copy + 1)
                        if (number + copy < slot_length[slot])
                            slot_byte[slot*SLOT_BYTES + number + copy] = text_bytes[copy];
                    queue_push(slot);
                end
                release_held(1'b0);
            end else if (token == "hold") begin
                text_number(number, ok);
                if (!ok || number < 1)
                    fail("channel file: bad hold count");
                release_held(1'b0);
                copy_sent(1'b0, slot);
                if (slot >= 0) begin
                    held_slot[held_count] = slot;
                    held_left[held_count] = number;
                    held_count = held_count + 1;
                end
            end else begin
                fail("channel file: unknown action");
            end
        end
    end

    // -----------------------------------------------------------------------
    // Events
    // -----------------------------------------------------------------------

    always @(traffic_cycle) begin
        if (traffic) begin
            while (event_index < event_count && event_cycle[event_index] <= traffic_cycle) begin
                case (event_kind[event_index])
                EVENT_LINK_DOWN:   link_up = 1'b0;
                EVENT_LINK_UP:     link_up = 1'b1;
                EVENT_CLOCK_STOP:  clock_running = 1'b0;
                default:           clock_running = 1'b1;
                endcase
                event_index = event_index + 1;
            end
            if (OUTER && held_count > 0 && traffic_cycle - last_sent_cycle >= HOLD_RELEASE)
                release_held(1'b1);
        end
    end

    // -----------------------------------------------------------------------
    // Frame source
    // -----------------------------------------------------------------------

    reg [7:0] frame [0:FRAME_BYTES-1];
    integer   frame_length;
    integer   frame_gap;
    integer   frame_abort;
    reg       frame_bad;
    reg       frame_ready;
    reg       input_done;
    reg       start_held;
    integer   inner_file;

    integer   state;
    integer   count;
    reg [31:0] crc;
    reg [7:0] value;
    reg       data_valid;
    reg       data_error;
    integer   byte_count;

    // An outer port with its own frame file sends those frames, and the
    // frames of its channel are discarded
    reg       from_file;

    initial begin
        frame_ready = 1'b0;
        start_held  = 1'b0;
        input_done  = OUTER;
        inner_file  = 0;
        from_file   = !OUTER;
        if (!OUTER) begin
            $sformat(file_name, "%0s/inner%0d.txt", stimulus, PORT);
            inner_file = $fopen(file_name, "r");
            if (inner_file == 0) begin
                fail("inner file missing");
                input_done = 1'b1;
            end
        end else begin
            $sformat(file_name, "%0s/outer%0d.txt", stimulus, PORT - 4);
            inner_file = $fopen(file_name, "r");
            if (inner_file != 0) begin
                from_file  = 1'b1;
                input_done = 1'b0;
            end
        end
    end

    // Next frame from the inner file or the channel queue
    task frame_fetch;
        integer flag;
        begin
            frame_ready = 1'b0;
            if (from_file && !input_done) begin
                text_read(inner_file, found);
                if (!found) begin
                    input_done = 1'b1;
                end else begin
                    text_number(number, ok);
                    text_hex(frame_length);
                    if (!ok || number < 12 || frame_length < 1 || frame_length > FRAME_BYTES) begin
                        fail("inner file: bad frame line");
                    end else begin
                        frame_gap   = number;
                        frame_bad   = 1'b0;
                        frame_abort = -1;
                        for (copy = 0; copy < frame_length; copy = copy + 1)
                            frame[copy] = text_bytes[copy];
                        while (!text_at_end(0)) begin
                            text_token(token);
                            if (token == "E") begin
                                frame_bad = 1'b1;
                            end else if (token[8*2-1:8] == "X" || token[8*3-1:16] == "X"
                                         || token[8*4-1:24] == "X" || token[8*5-1:32] == "X") begin
                                frame_abort = 0;
                                for (flag = 4; flag >= 0; flag = flag - 1)
                                    if (token[8*flag +: 8] >= "0" && token[8*flag +: 8] <= "9")
                                        frame_abort = frame_abort * 10 + token[8*flag +: 8] - "0";
                            end else begin
                                fail("inner file: unknown flag");
                            end
                        end
                        frame_ready = 1'b1;
                    end
                end
            end else if (OUTER && !from_file && queue_count > 0) begin
                slot = queue[queue_head];
                queue_head  = (queue_head + 1) % SLOTS;
                queue_count = queue_count - 1;
                frame_length = slot_length[slot];
                frame_bad    = slot_bad[slot];
                frame_abort  = -1;
                frame_gap    = 12;
                for (copy = 0; copy < frame_length; copy = copy + 1)
                    frame[copy] = slot_byte[slot*SLOT_BYTES + copy];
                slot_used[slot] = 1'b0;
                // A frame cut in its preamble has no byte to send
                frame_ready = frame_length > 0;
            end
        end
    endtask

    // One byte time: returns the byte and the control bits
    task byte_step;
        begin
            data_valid = 1'b0;
            data_error = 1'b0;
            value      = {3'b110, link_up && phy_reset_n, 3'b110, link_up && phy_reset_n};
            case (state)
            STATE_GAP: begin
                if (!frame_ready && traffic)
                    frame_fetch;
                if (frame_ready && count >= frame_gap && !start_held) begin
                    if (!link_up || !phy_reset_n) begin
                        if (OUTER)
                            frame_ready = 1'b0;
                    end else begin
                        state = STATE_PREAMBLE;
                        count = 0;
                    end
                end
                if (state == STATE_GAP && count < 1000000)
                    count = count + 1;
            end
            default: ;
            endcase

            case (state)
            STATE_PREAMBLE: begin
                data_valid = 1'b1;
                value      = (count == 7) ? 8'hD5 : 8'h55;
                crc        = 32'hFFFFFFFF;
                byte_count = 0;
                count      = count + 1;
                if (count == 8) begin
                    state = STATE_DATA;
                    count = 0;
                end
            end
            STATE_DATA: begin
                if (frame_abort >= 0 && count >= frame_abort) begin
                    data_valid = 1'b1;
                    data_error = 1'b1;
                    value      = 8'h00;
                    state      = STATE_ABORT;
                    if (count + 1 < 64)
                        frames_short = frames_short + 1;
                    else
                        frames_bad = frames_bad + 1;
                end else begin
                    data_valid = 1'b1;
                    value      = frame[count];
                    crc        = crc_step(crc, value);
                    count      = count + 1;
                    if (count == frame_length) begin
                        state = STATE_FCS;
                        count = 0;
                        crc   = ~crc ^ (frame_bad ? 32'h00000001 : 32'h0);
                    end
                end
            end
            STATE_FCS: begin
                data_valid = 1'b1;
                value      = crc[8*count +: 8];
                count      = count + 1;
                if (count == 4) begin
                    state = STATE_ABORT;
                    if (frame_bad && frame_length + 4 < 64)
                        frames_short = frames_short + 1;
                    else if (frame_bad)
                        frames_bad = frames_bad + 1;
                    else if (frame_length >= 14 && frame[12] == 8'h88 && frame[13] == 8'h08)
                        frames_pause = frames_pause + 1;
                    else begin
                        frames_good = frames_good + 1;
                        octets_good = octets_good + frame_length + 4;
                    end
                end
            end
            STATE_ABORT: begin
                state       = STATE_GAP;
                count       = 1;
                frame_ready = 1'b0;
                data_valid  = 1'b0;
                value       = {3'b110, link_up && phy_reset_n, 3'b110, link_up && phy_reset_n};
            end
            default: ;
            endcase
        end
    endtask

    // A stopped clock cuts the running frame, whose rest is discarded
    task cut_frame;
        begin
            if (state != STATE_GAP) begin
                $display("tb_top: port %0d: frame cut by a clock stop at traffic cycle %0d",
                         PORT, traffic_cycle);
                frames_cut = frames_cut + 1;
                state       = STATE_GAP;
                frame_ready = 1'b0;
            end
            count = 0;
        end
    endtask

    real    quarter;
    real    next_edge;

    initial begin
        rxc    = 1'b0;
        rxd    = 4'b0000;
        rx_ctl = 1'b0;
        busy   = 1'b0;
        frames_good  = 0;
        octets_good  = 0;
        frames_pause = 0;
        frames_bad   = 0;
        frames_short = 0;
        frames_cut   = 0;
        state  = STATE_GAP;
        count  = 0;
        crc    = 32'hFFFFFFFF;
        #0.001;
        quarter   = 8.0 / (1.0 + ppm * 1.0e-6) / 4.0;
        next_edge = $realtime + quarter;
        forever begin
            if (!clock_running) begin
                rxc    = 1'b0;
                rx_ctl = 1'b0;
                cut_frame;
                while (!clock_running)
                    @(traffic_cycle);
                next_edge = $realtime + quarter;
            end

            byte_step;
            busy = (state != STATE_GAP) || frame_ready || queue_count != 0 || held_count != 0
                   || (!input_done && traffic);

            // Data is centred between the clock edges
            #(next_edge - $realtime);
            next_edge = next_edge + quarter;
            rxd    = value[3:0];
            rx_ctl = data_valid;
            #(next_edge - $realtime);
            next_edge = next_edge + quarter;
            rxc    = 1'b1;
            #(next_edge - $realtime);
            next_edge = next_edge + quarter;
            rxd    = value[7:4];
            rx_ctl = data_valid ^ data_error;
            #(next_edge - $realtime);
            next_edge = next_edge + quarter;
            rxc    = 1'b0;
        end
    end

endmodule
