// ---------------------------------------------------------------------------
// cycle_timer_tb.v  Cycle timers against a counting model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module cycle_timer_tb;

    // =======================================================================
    // Timer lengths
    // =======================================================================
    // LFSR widths 2 to 10, 12 and 22. Lengths 14 and 254 end on the last
    // state of a 4-bit and an 8-bit period, and the longest is the PAUSE
    // refresh timer.
    localparam TIMERS      = 12;
    localparam LONG_CYCLES = (1 << 21) - 1;

    function integer cycles_of;
        input integer index;
        case (index)
            0:       cycles_of = 1;
            1:       cycles_of = 2;
            2:       cycles_of = 3;
            3:       cycles_of = 5;
            4:       cycles_of = 14;
            5:       cycles_of = 16;
            6:       cycles_of = 64;
            7:       cycles_of = 254;
            8:       cycles_of = 256;
            9:       cycles_of = 1000;
            10:      cycles_of = 4094;
            default: cycles_of = LONG_CYCLES;
        endcase
    endfunction

    // Least coverage per timer for a pass. The long timer completes once,
    // so it needs only one rise and one restart while done.
    localparam MIN_RISES            = 8;
    localparam MIN_RESTARTS_DONE    = 2;
    localparam MIN_RESTARTS_ENABLED = 2;
    localparam MIN_LONG_RISES       = 1;
    localparam MIN_LONG_RESTARTS    = 1;

    // The shorter timers have their own clock, which stops after
    // SHORT_CLOCKS to keep the run to seconds while the long timer goes on.
    // The run also stops once MAX_MISMATCHES are counted.
    localparam SHORT_CLOCKS   = 200000;
    localparam MAX_MISMATCHES = 100;

`ifdef PLANTED_OFF_BY_ONE
    localparam SLIP = 1;
`else
    localparam SLIP = 0;
`endif

    // =======================================================================
    // Clock and results
    // =======================================================================
    reg clk = 1'b0;
    reg short_clk = 1'b0;

    always #4.0 clk = ~clk;

    initial
        repeat (2 * SHORT_CLOCKS) #4.0 short_clk = ~short_clk;

    integer mismatches = 0;
    time    first_time = 0;
    integer first_index = 0;
    reg     first_expected = 1'b0;
    reg     first_got = 1'b0;
    reg     long_finished = 1'b0;

    integer rises            [0:TIMERS-1];
    integer restarts         [0:TIMERS-1];
    integer restarts_done    [0:TIMERS-1];
    integer restarts_enabled [0:TIMERS-1];

    integer i;
    initial
        for (i = 0; i < TIMERS; i = i + 1) begin
            rises[i] = 0;
            restarts[i] = 0;
            restarts_done[i] = 0;
            restarts_enabled[i] = 0;
        end

    // =======================================================================
    // Timers, models and stimulus
    // =======================================================================
    genvar index;
    generate
        for (index = 0; index < TIMERS; index = index + 1) begin : lane
            localparam CYCLES = cycles_of(index);
            localparam LONG   = (CYCLES == LONG_CYCLES);

            wire lane_clk = LONG ? clk : short_clk;
            reg  restart = 1'b0;
            reg  enable = 1'b0;
            wire done;

            cycle_timer #(.CYCLES(CYCLES)) timer (
                .clk     (lane_clk),
                .restart (restart),
                .enable  (enable),
                .done    (done)
            );

            // Reference count
            reg     started = 1'b0;
            reg     expected = 1'b0;
            integer steps = 0;

            always @(posedge lane_clk)
                if (restart) begin
                    restarts[index] = restarts[index] + 1;
                    if (expected) restarts_done[index] = restarts_done[index] + 1;
                    if (enable) restarts_enabled[index] = restarts_enabled[index] + 1;
                    started <= 1'b1;
                    steps <= 0;
                    expected <= 1'b0;
                end else if (enable && !expected) begin
                    steps <= steps + 1;
                    expected <= (steps + 1 == CYCLES + SLIP);
                end

            // Comparison
            reg last_done = 1'b0;

            always @(negedge lane_clk)
                if (started) begin
                    if (done !== expected) begin
                        if (mismatches == 0) begin
                            first_time = $time;
                            first_index = index;
                            first_expected = expected;
                            first_got = done;
                        end
                        mismatches = mismatches + 1;
                    end
                    if (done === 1'b1 && last_done !== 1'b1)
                        rises[index] = rises[index] + 1;
                    last_done = done;
                end

            // Stimulus
            integer seed = 32'h5eed0000 + index;
            integer gap = index % 4;
            integer after_done = -1;
            integer run = 0;
            integer phase = 0;
            integer pick;
            reg     level = 1'b0;

            if (!LONG) begin : random_drive
                // Enable comes in random runs of 1 to 4 clocks. One run in
                // CYCLES + 1 is high for about CYCLES clocks, which keeps
                // such runs to near a third of the time at any length. The
                // next restart is at once, within CYCLES clocks, well after
                // done, or 0 to 3 clocks after the model's done rises.
                always @(negedge lane_clk) begin
                    if (run == 0) begin
                        pick = $random(seed);
                        if ({$random(seed)} % (CYCLES + 1) == 0) begin
                            level = 1'b1;
                            run = 1 + CYCLES / 2 + {$random(seed)} % (CYCLES + 1);
                        end else begin
                            level = pick[0];
                            run = 1 + pick[2:1];
                        end
                    end
                    run = run - 1;
                    enable <= level;

                    if (gap == 0 || (after_done == 0 && expected)) begin
                        restart <= 1'b1;
                        pick = {$random(seed)} % 16;
                        after_done = -1;
                        if (pick < 2)
                            gap = 0;
                        else if (pick < 8)
                            gap = 1 + {$random(seed)} % (CYCLES + 1);
                        else if (pick < 12)
                            gap = 3 * CYCLES + 16 + {$random(seed)} % (2 * CYCLES + 16);
                        else begin
                            gap = 8 * CYCLES + 64;
                            after_done = {$random(seed)} % 4;
                        end
                    end else begin
                        restart <= 1'b0;
                        gap = gap - 1;
                        if (after_done > 0 && expected)
                            after_done = after_done - 1;
                    end
                end
            end else begin : scripted_drive
                // Phase 0 makes four short starts, phase 1 the full run with
                // enable low one clock in 32, phase 2 holds done with random
                // enable and restarts with enable high, and phase 3 restarts
                // back to back, then makes three more short starts.
                always @(negedge lane_clk) begin
                    pick = $random(seed);
                    restart <= 1'b0;
                    enable <= pick[0];
                    case (phase)
                        0:
                            if (gap == 0) begin
                                restart <= 1'b1;
                                gap = 1 + pick[12:1];
                                run = run + 1;
                                if (run == 5) begin
                                    enable <= 1'b1;
                                    phase = 1;
                                end
                            end else
                                gap = gap - 1;
                        1: begin
                            enable <= (pick[4:0] != 0);
                            if (expected) begin
                                gap = 256;
                                phase = 2;
                            end
                        end
                        2:
                            if (gap == 0) begin
                                restart <= 1'b1;
                                enable <= 1'b1;
                                run = 0;
                                phase = 3;
                            end else
                                gap = gap - 1;
                        3:
                            if (gap == 0) begin
                                restart <= 1'b1;
                                gap = pick[12:1];
                                run = run + 1;
                                if (run == 4)
                                    phase = 4;
                            end else
                                gap = gap - 1;
                        default:
                            long_finished = 1'b1;
                    endcase
                end
            end
        end
    endgenerate

    // =======================================================================
    // Report
    // =======================================================================
    integer lacking;
    integer rises_needed;
    integer restarts_needed;
    integer total_rises;

    task report;
        begin
            lacking = -1;
            total_rises = 0;
            for (i = 0; i < TIMERS; i = i + 1) begin
                $display("timer %2d  CYCLES %7d  %5d restarts  %5d rises  %4d restarts while done  %5d with enable",
                         i, cycles_of(i), restarts[i], rises[i], restarts_done[i], restarts_enabled[i]);
                total_rises = total_rises + rises[i];
                rises_needed = (cycles_of(i) == LONG_CYCLES) ? MIN_LONG_RISES : MIN_RISES;
                restarts_needed = (cycles_of(i) == LONG_CYCLES) ? MIN_LONG_RESTARTS : MIN_RESTARTS_DONE;
                if (lacking < 0 && (rises[i] < rises_needed || restarts_done[i] < restarts_needed ||
                                    restarts_enabled[i] < MIN_RESTARTS_ENABLED))
                    lacking = i;
            end

            if (mismatches > 0)
                $display("FAIL %0t: timer %0d (CYCLES %0d) done expected %b, got %b, %0d mismatches",
                         first_time, first_index, cycles_of(first_index), first_expected, first_got,
                         mismatches);
            else if (lacking >= 0)
                $display("FAIL timer %0d (CYCLES %0d) too little coverage, %0d rises, %0d restarts while done, %0d with enable",
                         lacking, cycles_of(lacking), rises[lacking], restarts_done[lacking],
                         restarts_enabled[lacking]);
            else
                $display("PASS cycle_timer, %0d timers, %0d done rises in %0d clocks",
                         TIMERS, total_rises, $time / 8);
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        $timeformat(-9, 0, " ns", 0);
        wait (long_finished || mismatches >= MAX_MISMATCHES);
        @(negedge clk);
        report;
        $finish;
    end

    initial begin
        #(3.0 * LONG_CYCLES * 8.0);
        $display("FAIL timeout");
        $finish;
    end

endmodule
