// ---------------------------------------------------------------------------
// tx_mac_lockstep_tb.v  Transmit MAC in lockstep with its previous version
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_mac_lockstep_tb;

    localparam integer CYCLES           = 700000;
    localparam integer MIN_DATA_FRAMES  = 3000;
    localparam integer MIN_PAUSE_FRAMES = 300;

    // Transmit FIFO of rgmii_port as the MAC sees it
    localparam integer FIFO_WORDS  = 512;
    localparam integer QUEUE_WORDS = 1024;
    localparam integer START_WORDS = 32;
    localparam integer WORD_DELAY  = 6;
    localparam integer MARK_DELAY  = 2;

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_PREAMBLE = 3'd1;
    localparam [2:0] STATE_DATA     = 3'd2;
    localparam [2:0] STATE_CONTROL  = 3'd3;
    localparam [2:0] STATE_PAD      = 3'd4;
    localparam [2:0] STATE_FCS      = 3'd5;
    localparam [2:0] STATE_GAP      = 3'd6;

    localparam [1:0] OUTCOME_ERROR    = 2'd1;
    localparam [1:0] OUTCOME_UNDERRUN = 2'd2;

    // =======================================================================
    // Run settings
    // =======================================================================
    // With +address_any_clock the station address may also change inside a
    // PAUSE frame. The two versions take its bytes one clock apart, so that
    // run is expected to stop at a difference.
    integer seed = 1;
    integer seed_start;
    integer cycles = CYCLES;
    reg     address_any_clock = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_start = seed;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = CYCLES;
        address_any_clock = $test$plusargs("address_any_clock");
    end

    function integer below;
        input integer limit;
        begin
            below = ($random(seed) & 32'h7FFFFFFF) % limit;
        end
    endfunction

    // =======================================================================
    // Clock and shared inputs
    // =======================================================================
    reg tx_clk = 1'b0;
    always #4.0 tx_clk = ~tx_clk;

    reg         tx_reset = 1'b1;
    reg         reset_flushes = 1'b1;
    reg         fifo_valid = 1'b0;
    reg  [35:0] fifo_data = 36'd0;
    reg         mark_waiting = 1'b0;
    reg         hold_level = 1'b1;
    reg         pause_request = 1'b0;
    reg  [15:0] pause_request_quanta = 16'd0;
    reg         transmit_paused = 1'b0;
    reg  [47:0] station_address = 48'h020000000000;

    // The read side's hold is set at once by its reset
    wire        fifo_hold = hold_level | (tx_reset & reset_flushes);
    wire        fifo_mark_pending = mark_waiting & ~fifo_hold;

    // =======================================================================
    // Units
    // =======================================================================
    wire        current_fifo_ready,     previous_fifo_ready;
    wire        current_mark_take,      previous_mark_take;
    wire        current_pause_started,  previous_pause_started;
    wire        current_pause_xoff,     previous_pause_xoff;
    wire [3:0]  current_data_rise,      previous_data_rise;
    wire [3:0]  current_data_fall,      previous_data_fall;
    wire        current_ctl_rise,       previous_ctl_rise;
    wire        current_ctl_fall,       previous_ctl_fall;
    wire        current_event_octet,    previous_event_octet;
    wire        current_event_frame,    previous_event_frame;
    wire        current_event_bad_fcs,  previous_event_bad_fcs;
    wire        current_event_pause,    previous_event_pause;

    rgmii_tx_mac current (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset),
        .fifo_valid           (fifo_valid),
        .fifo_data            (fifo_data),
        .fifo_ready           (current_fifo_ready),
        .fifo_mark_pending    (fifo_mark_pending),
        .fifo_mark_take       (current_mark_take),
        .fifo_hold            (fifo_hold),
        .pause_request        (pause_request),
        .pause_request_quanta (pause_request_quanta),
        .pause_started        (current_pause_started),
        .pause_started_xoff   (current_pause_xoff),
        .transmit_paused      (transmit_paused),
        .station_address      (station_address),
        .tx_data_rise         (current_data_rise),
        .tx_data_fall         (current_data_fall),
        .tx_ctl_rise          (current_ctl_rise),
        .tx_ctl_fall          (current_ctl_fall),
        .event_octet          (current_event_octet),
        .event_frame          (current_event_frame),
        .event_bad_fcs        (current_event_bad_fcs),
        .event_pause          (current_event_pause)
    );

    rgmii_tx_mac_previous previous (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset),
        .fifo_valid           (fifo_valid),
        .fifo_data            (fifo_data),
        .fifo_ready           (previous_fifo_ready),
        .fifo_mark_pending    (fifo_mark_pending),
        .fifo_mark_take       (previous_mark_take),
        .fifo_hold            (fifo_hold),
        .pause_request        (pause_request),
        .pause_request_quanta (pause_request_quanta),
        .pause_started        (previous_pause_started),
        .pause_started_xoff   (previous_pause_xoff),
        .transmit_paused      (transmit_paused),
        .station_address      (station_address),
        .tx_data_rise         (previous_data_rise),
        .tx_data_fall         (previous_data_fall),
        .tx_ctl_rise          (previous_ctl_rise),
        .tx_ctl_fall          (previous_ctl_fall),
        .event_octet          (previous_event_octet),
        .event_frame          (previous_event_frame),
        .event_bad_fcs        (previous_event_bad_fcs),
        .event_pause          (previous_event_pause)
    );

    // =======================================================================
    // Coverage counts
    // =======================================================================
    integer resets = 0;
    integer resets_without_flush = 0;
    integer hold_pulses = 0;
    integer flushed_words = 0;
    integer frames_written = 0;
    integer frames_short = 0;
    integer frames_errored = 0;
    integer address_changes = 0;
    integer paused_rises = 0;
    integer requests = 0;
    integer requests_withdrawn = 0;
    integer quanta_changes = 0;
    integer requests_after_reset = 0;
    integer started_xoff_all = 0;
    integer started_xon = 0;
    integer started_other = 0;
    integer request_meets_data = 0;
    integer padded = 0;
    integer errored = 0;
    integer underruns = 0;
    integer request_in_state [0:7];

    integer state_index;
    initial
        for (state_index = 0; state_index < 8; state_index = state_index + 1)
            request_in_state[state_index] = 0;

    // =======================================================================
    // Transmit FIFO model
    // =======================================================================
    // Words and release marks written on the core side reach the read side
    // after fixed delays, the mark earlier than its word. A frame is
    // released by its last word or by its 32nd, so a slow writer underruns
    // long frames. The hold flushes everything and drops the open frame.
    reg  [35:0] queue [0:QUEUE_WORDS-1];
    integer write_pointer = 0;
    integer read_pointer = 0;
    integer visible_pointer = 0;
    integer word_line [0:WORD_DELAY-1];
    integer mark_count = 0;
    integer marks_taken = 0;
    integer mark_line [0:MARK_DELAY-1];
    integer hold_left = 0;

    integer frame_length = 0;
    integer frame_bytes = 0;
    integer frame_words = 0;
    integer write_rate = 1;
    integer stall_word = 0;
    integer stall_cycles = 0;
    integer writer_idle = 0;
    reg     frame_open = 1'b0;
    reg     frame_error = 1'b0;
    reg     frame_released = 1'b0;

    integer paused_left = 2000;
    reg     reset_seen = 1'b0;
    reg     request_seen = 1'b0;
    reg [15:0] quanta_sampled = 16'd0;

    integer line_index;
    initial begin
        for (line_index = 0; line_index < WORD_DELAY; line_index = line_index + 1)
            word_line[line_index] = 0;
        for (line_index = 0; line_index < MARK_DELAY; line_index = line_index + 1)
            mark_line[line_index] = 0;
    end

    task pick_frame;
        integer kind;
        begin
            kind = below(100);
            if (kind < 40)      frame_length = 1 + below(59);
            else if (kind < 50) frame_length = 60 + below(8);
            else if (kind < 75) frame_length = 68 + below(60);
            else if (kind < 96) frame_length = 128 + below(256);
            else                frame_length = 384 + below(1135);

            frame_error = (below(20) == 0);
            kind = below(100);
            if (kind < 88)      write_rate = 1;
            else if (kind < 96) write_rate = 3;
            else                write_rate = 6 + below(6);

            stall_word   = below((frame_length + 3) / 4 + 1);
            stall_cycles = (below(25) == 0) ? 1 + below(200) : 0;
            frame_bytes    = 0;
            frame_words    = 0;
            frame_released = 1'b0;
            frame_open     = 1'b1;
            frames_written = frames_written + 1;
            if (frame_length < 60)
                frames_short = frames_short + 1;
            if (frame_error)
                frames_errored = frames_errored + 1;
        end
    endtask

    task write_word;
        reg [35:0] word;
        integer left;
        begin
            left = frame_length - frame_bytes;
            word[31:0]  = $random(seed);
            word[35]    = (left <= 4);
            word[34]    = (left <= 4) & frame_error;
            word[33:32] = (left <= 4) ? left[1:0] : 2'd0;
            queue[write_pointer % QUEUE_WORDS] = word;
            write_pointer = write_pointer + 1;
            frame_words   = frame_words + 1;
            frame_bytes   = frame_bytes + 4;
            if (!frame_released && (left <= 4 || frame_words == START_WORDS)) begin
                mark_count     = mark_count + 1;
                frame_released = 1'b1;
            end
            if (left <= 4) begin
                frame_open  = 1'b0;
                writer_idle = (below(2) == 0) ? 0 : (below(50) == 0) ? below(1000) : below(40);
            end
        end
    endtask

    task flush;
        begin
            if (fifo_valid)
                flushed_words = flushed_words + 1;
            flushed_words   = flushed_words + write_pointer - read_pointer;
            write_pointer   = 0;
            read_pointer    = 0;
            visible_pointer = 0;
            mark_count      = 0;
            marks_taken     = 0;
            for (line_index = 0; line_index < WORD_DELAY; line_index = line_index + 1)
                word_line[line_index] = 0;
            for (line_index = 0; line_index < MARK_DELAY; line_index = line_index + 1)
                mark_line[line_index] = 0;
            frame_open  = 1'b0;
            writer_idle = below(40);
        end
    endtask

    // Inputs change on the rising edge, from the values the units showed
    // before it. The previous version drives the models, and any output on
    // which the two differ stops the run before the next edge.
    always @(posedge tx_clk) begin : stimulus
        reg mark_take;
        reg fetch;

        // Hold and flush
        if (tx_reset && reset_flushes)
            hold_left = 6 + below(34);
        else if (hold_left > 0)
            hold_left = hold_left - 1;
        else if (below(30000) == 0) begin
            hold_left = 1 + below(24);
            hold_pulses = hold_pulses + 1;
        end
        hold_level <= (hold_left > 0);

        if (fifo_hold) begin
            flush;
            fifo_valid   <= 1'b0;
            mark_waiting <= 1'b0;
        end else begin
            // Read side
            fetch = (visible_pointer != read_pointer) & (~fifo_valid | previous_fifo_ready);
            if (fetch) begin
                fifo_data    <= queue[read_pointer % QUEUE_WORDS];
                fifo_valid   <= 1'b1;
                read_pointer = read_pointer + 1;
            end else if (previous_fifo_ready) begin
                fifo_valid <= 1'b0;
            end

            mark_take = previous_mark_take & fifo_mark_pending;
            if (mark_take)
                marks_taken = marks_taken + 1;
            mark_waiting <= (mark_line[MARK_DELAY-1] != marks_taken);

            visible_pointer = word_line[WORD_DELAY-1];
            for (line_index = WORD_DELAY - 1; line_index > 0; line_index = line_index - 1)
                word_line[line_index] = word_line[line_index-1];
            for (line_index = MARK_DELAY - 1; line_index > 0; line_index = line_index - 1)
                mark_line[line_index] = mark_line[line_index-1];

            // Write side
            if (writer_idle > 0)
                writer_idle = writer_idle - 1;
            else if (!frame_open)
                pick_frame;
            else if (stall_cycles > 0 && frame_words == stall_word)
                stall_cycles = stall_cycles - 1;
            else if (write_pointer - read_pointer < FIFO_WORDS && below(write_rate) == 0)
                write_word;
            word_line[0] = write_pointer;
            mark_line[0] = mark_count;
        end

        // PAUSE requests, level until the MAC starts the frame
        quanta_sampled <= pause_request_quanta;
        if (previous_pause_started) begin
            if (quanta_sampled == 16'hFFFF)      started_xoff_all = started_xoff_all + 1;
            else if (quanta_sampled == 16'h0000) started_xon = started_xon + 1;
            else                                 started_other = started_other + 1;
        end

        if (pause_request && !request_seen) begin
            request_in_state[previous.state] = request_in_state[previous.state] + 1;
            requests = requests + 1;
        end
        request_seen <= pause_request;

        if (pause_request && previous.state == STATE_IDLE && !previous.discard
                && previous.start_data && !fifo_hold)
            request_meets_data = request_meets_data + 1;

        if (tx_reset) begin
            pause_request   <= 1'b0;
            transmit_paused <= 1'b0;
            reset_seen      = 1'b1;
        end else begin
            if (reset_seen && below(4) == 0) begin
                pause_request        <= 1'b1;
                pause_request_quanta <= below(2) ? 16'hFFFF : 16'h0000;
                requests_after_reset = requests_after_reset + 1;
            end else if (pause_request) begin
                if (previous_pause_started) begin
                    pause_request <= 1'b0;
                end else if (below(4000) == 0) begin
                    pause_request <= 1'b0;
                    requests_withdrawn = requests_withdrawn + 1;
                end else if (below(1500) == 0) begin
                    pause_request_quanta <= ~pause_request_quanta;
                    quanta_changes = quanta_changes + 1;
                end
            end else if (below(1000) == 0) begin
                pause_request <= 1'b1;
                case (below(10))
                    0, 1, 2, 3: pause_request_quanta <= 16'hFFFF;
                    4, 5, 6:    pause_request_quanta <= 16'h0000;
                    default:    pause_request_quanta <= $random(seed);
                endcase
            end
            reset_seen = 1'b0;

            // Received PAUSE
            if (paused_left > 0) begin
                paused_left = paused_left - 1;
            end else begin
                transmit_paused <= ~transmit_paused;
                if (transmit_paused)
                    paused_left = 200 + below(30000);
                else begin
                    paused_left = (below(4) == 0) ? 0 : below(2000);
                    paused_rises = paused_rises + 1;
                end
            end
        end

        // Station address between frames
        if ((address_any_clock || previous.state == STATE_IDLE || previous.state == STATE_GAP)
                && below(500) == 0) begin
            station_address <= {$random(seed), $random(seed)};
            address_changes = address_changes + 1;
        end
    end

    // =======================================================================
    // Resets
    // =======================================================================
    // Edges fall between clock edges and away from the falling edge, where
    // the outputs are compared. One reset in four leaves the FIFO running,
    // so that a word and a mark wait in the first clock after it.
    initial begin
        repeat (4) @(posedge tx_clk);
        #2.5 tx_reset = 1'b0;
        forever begin
            repeat (100 + below(40000)) @(posedge tx_clk);
            #(0.5 + below(7));
            reset_flushes = (below(4) != 0);
            tx_reset = 1'b1;
            resets = resets + 1;
            if (!reset_flushes)
                resets_without_flush = resets_without_flush + 1;
            repeat (3 + below(10)) @(posedge tx_clk);
            #(0.5 + below(3));
            tx_reset = 1'b0;
        end
    end

    // =======================================================================
    // Comparison and wire count
    // =======================================================================
    integer cycle = 0;
    reg     different = 1'b0;
    reg [8*20-1:0] different_name;

    task compare;
        input [8*20-1:0] name;
        input [3:0]      current_value;
        input [3:0]      previous_value;
        begin
            if (!different && current_value !== previous_value) begin
                different = 1'b1;
                different_name = name;
                $display("difference in cycle %0d: %0s is %h on the current MAC and %h on the previous one",
                         cycle, name, current_value, previous_value);
            end
        end
    endtask

    // Frames on the wire, side 0 current and side 1 previous. A PAUSE frame
    // is told by its destination and type, and a frame shorter than the
    // padded minimum was cut by a reset.
    integer    wire_index   [0:1];
    reg [47:0] wire_address [0:1];
    reg [15:0] wire_type    [0:1];
    integer    data_frames  [0:1];
    integer    pause_frames [0:1];
    integer    cut_frames   [0:1];
    integer    frame_events [0:1];
    integer    bad_events   [0:1];
    integer    pause_events [0:1];

    initial begin
        for (line_index = 0; line_index < 2; line_index = line_index + 1) begin
            wire_index[line_index]   = 0;
            data_frames[line_index]  = 0;
            pause_frames[line_index] = 0;
            cut_frames[line_index]   = 0;
            frame_events[line_index] = 0;
            bad_events[line_index]   = 0;
            pause_events[line_index] = 0;
        end
    end

    task decode;
        input integer side;
        input         enable;
        input [7:0]   value;
        begin
            if (enable === 1'b1) begin
                if (wire_index[side] >= 8 && wire_index[side] < 14)
                    wire_address[side] = {wire_address[side][39:0], value};
                if (wire_index[side] == 20 || wire_index[side] == 21)
                    wire_type[side] = {wire_type[side][7:0], value};
                wire_index[side] = wire_index[side] + 1;
            end else if (wire_index[side] != 0) begin
                if (wire_index[side] < 8 + 64)
                    cut_frames[side] = cut_frames[side] + 1;
                else if (wire_address[side] == 48'h0180C2000001 && wire_type[side] == 16'h8808)
                    pause_frames[side] = pause_frames[side] + 1;
                else
                    data_frames[side] = data_frames[side] + 1;
                wire_index[side] = 0;
            end
        end
    endtask

    reg [2:0] state_before = STATE_IDLE;

    always @(negedge tx_clk) begin
        cycle = cycle + 1;

        // Outputs, named one by one only when they differ
        if ({current_data_rise, current_data_fall, current_ctl_rise, current_ctl_fall,
             current_fifo_ready, current_mark_take, current_pause_started, current_pause_xoff,
             current_event_octet, current_event_frame, current_event_bad_fcs, current_event_pause}
            !== {previous_data_rise, previous_data_fall, previous_ctl_rise, previous_ctl_fall,
             previous_fifo_ready, previous_mark_take, previous_pause_started, previous_pause_xoff,
             previous_event_octet, previous_event_frame, previous_event_bad_fcs, previous_event_pause}) begin
        compare("tx_data_rise",       current_data_rise,     previous_data_rise);
        compare("tx_data_fall",       current_data_fall,     previous_data_fall);
        compare("tx_ctl_rise",        current_ctl_rise,      previous_ctl_rise);
        compare("tx_ctl_fall",        current_ctl_fall,      previous_ctl_fall);
        compare("fifo_ready",         current_fifo_ready,    previous_fifo_ready);
        compare("fifo_mark_take",     current_mark_take,     previous_mark_take);
        compare("pause_started",      current_pause_started, previous_pause_started);
        compare("pause_started_xoff", current_pause_xoff,    previous_pause_xoff);
        compare("event_octet",        current_event_octet,   previous_event_octet);
        compare("event_frame",        current_event_frame,   previous_event_frame);
        compare("event_bad_fcs",      current_event_bad_fcs, previous_event_bad_fcs);
        compare("event_pause",        current_event_pause,   previous_event_pause);
        end

        // Wire and events
        decode(0, current_ctl_rise,  {current_data_fall,  current_data_rise});
        decode(1, previous_ctl_rise, {previous_data_fall, previous_data_rise});
        frame_events[0] = frame_events[0] + current_event_frame;
        frame_events[1] = frame_events[1] + previous_event_frame;
        bad_events[0]   = bad_events[0]   + current_event_bad_fcs;
        bad_events[1]   = bad_events[1]   + previous_event_bad_fcs;
        pause_events[0] = pause_events[0] + current_event_pause;
        pause_events[1] = pause_events[1] + previous_event_pause;

        // Frame endings
        if (state_before == STATE_DATA && previous.state == STATE_PAD)
            padded = padded + 1;
        if (state_before == STATE_DATA && previous.state != STATE_DATA && previous.outcome == OUTCOME_ERROR)
            errored = errored + 1;
        if (state_before == STATE_DATA && previous.state == STATE_FCS && previous.outcome == OUTCOME_UNDERRUN)
            underruns = underruns + 1;
        state_before = previous.state;

        if (different || cycle >= cycles)
            finish_run;
    end

    // =======================================================================
    // Report
    // =======================================================================
    integer        failure = 0;
    reg [8*40-1:0] failure_name;

    task require;
        input integer    value;
        input integer    least;
        input [8*40-1:0] name;
        begin
            if (value < least) begin
                if (failure == 0)
                    failure_name = name;
                failure = failure + 1;
                $display("coverage short: %0s %0d, at least %0d", name, value, least);
            end
        end
    endtask

    task finish_run;
        begin
            $display("seed %0d, %0d cycles, %0d resets (%0d without FIFO flush), %0d hold pulses, %0d words flushed",
                     seed_start, cycle, resets, resets_without_flush, hold_pulses, flushed_words);
            $display("frames written %0d: %0d below 60 bytes, %0d errored",
                     frames_written, frames_short, frames_errored);
            $display("previous MAC frame endings: %0d padded, %0d errored, %0d underruns",
                     padded, errored, underruns);
            $display("PAUSE requests %0d (%0d withdrawn, %0d quanta changes, %0d in the first clock after a reset)",
                     requests, requests_withdrawn, quanta_changes, requests_after_reset);
            $display("requests arriving in idle %0d, preamble %0d, data %0d, control %0d, pad %0d, FCS %0d, gap %0d",
                     request_in_state[STATE_IDLE], request_in_state[STATE_PREAMBLE],
                     request_in_state[STATE_DATA], request_in_state[STATE_CONTROL],
                     request_in_state[STATE_PAD], request_in_state[STATE_FCS],
                     request_in_state[STATE_GAP]);
            $display("PAUSE started with quanta 0xFFFF %0d, 0x0000 %0d, other %0d, request met a ready frame %0d",
                     started_xoff_all, started_xon, started_other, request_meets_data);
            $display("station address changes %0d%0s, transmit_paused rises %0d",
                     address_changes, address_any_clock ? " (any clock)" : " (between frames)", paused_rises);
            $display("current:  %0d data frames, %0d PAUSE frames, %0d cut; events frame %0d, bad FCS %0d, PAUSE %0d",
                     data_frames[0], pause_frames[0], cut_frames[0],
                     frame_events[0], bad_events[0], pause_events[0]);
            $display("previous: %0d data frames, %0d PAUSE frames, %0d cut; events frame %0d, bad FCS %0d, PAUSE %0d",
                     data_frames[1], pause_frames[1], cut_frames[1],
                     frame_events[1], bad_events[1], pause_events[1]);

            if (different) begin
                $display("FAIL tx MAC lockstep: %0s differs in cycle %0d", different_name, cycle);
            end else begin
                require(data_frames[0],  MIN_DATA_FRAMES,  "current data frames");
                require(data_frames[1],  MIN_DATA_FRAMES,  "previous data frames");
                require(pause_frames[0], MIN_PAUSE_FRAMES, "current PAUSE frames");
                require(pause_frames[1], MIN_PAUSE_FRAMES, "previous PAUSE frames");
                require(padded,               1, "padded frames");
                require(errored,              1, "errored frames");
                require(underruns,            1, "underruns");
                require(hold_pulses,          1, "hold pulses");
                require(resets_without_flush, 1, "resets without FIFO flush");
                require(resets - resets_without_flush, 1, "resets with FIFO flush");
                require(address_changes,      1, "station address changes");
                require(paused_rises,         1, "transmit_paused rises");
                require(started_xoff_all,     1, "PAUSE with quanta 0xFFFF");
                require(started_xon,          1, "PAUSE with quanta 0x0000");
                require(started_other,        1, "PAUSE with other quanta");
                require(request_meets_data,   1, "request against a ready frame");
                require(requests_after_reset, 1, "requests after a reset");
                require(request_in_state[STATE_IDLE],     1, "requests arriving in idle");
                require(request_in_state[STATE_PREAMBLE], 1, "requests arriving in preamble");
                require(request_in_state[STATE_DATA],     1, "requests arriving in data");
                require(request_in_state[STATE_CONTROL],  1, "requests arriving in control");
                require(request_in_state[STATE_PAD],      1, "requests arriving in pad");
                require(request_in_state[STATE_FCS],      1, "requests arriving in FCS");
                require(request_in_state[STATE_GAP],      1, "requests arriving in gap");
                if (failure == 0)
                    $display("PASS tx MAC lockstep: %0d cycles, %0d data frames and %0d PAUSE frames identical",
                             cycle, data_frames[0], pause_frames[0]);
                else
                    $display("FAIL tx MAC lockstep: %0s short", failure_name);
            end
            $finish;
        end
    endtask

endmodule
