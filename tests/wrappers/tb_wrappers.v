// ---------------------------------------------------------------------------
// tb_wrappers.v  Same traffic through one build of the wrappers
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_wrappers;

    // Two 2048x9 rows and one 512x36 row in the FPGA build, or two 1024x18
    // rows with shared rows at a depth of 2,048
    parameter  DEPTH         = 4608;
    parameter  ADDRESS_WIDTH = 13;
    parameter  SHARED_ROWS   = 0;
    localparam CYCLES        = 20000;
    localparam INJECTIONS    = 400;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    integer trace;
    reg [8*256-1:0] trace_name;
    integer cycle;
    integer failures;
    integer seed;

    // ------------------------------------------------------------------------
    // SRAM wrapper
    // ------------------------------------------------------------------------

    reg                      write_enable;
    reg  [ADDRESS_WIDTH-1:0] write_address;
    reg  [63:0]              write_data;
    reg                      read_enable;
    reg  [ADDRESS_WIDTH-1:0] read_address;
    wire [63:0]              read_data;
    wire                     read_corrected;
    wire                     read_uncorrectable;

    sram_1r1w_ecc #(
        .DEPTH         (DEPTH),
        .ADDRESS_WIDTH (ADDRESS_WIDTH),
        .SHARED_ROWS   (SHARED_ROWS)
    ) memory (
        .clk                (clk),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         (write_data),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_data          (read_data),
        .read_corrected     (read_corrected),
        .read_uncorrectable (read_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Clock gate and divider
    // ------------------------------------------------------------------------

    reg        gate_enable;
    reg        divider_reset;
    wire       gated_clock, gated_enable;
    wire       divided_clock, divided_phase;
    reg [15:0] core_count;
    reg [15:0] gated_count;
    reg [15:0] divided_count;
    reg [15:0] divided_sample;
    reg [15:0] core_sample;

    clock_gate gate (
        .clk_in     (clk),
        .enable     (gate_enable),
        .clk_out    (gated_clock),
        .enable_out (gated_enable)
    );

    clock_divider divider (
        .clk_in       (clk),
        .reset        (divider_reset),
        .clock_enable (1'b1),
        .clk_out      (divided_clock),
        .phase_out    (divided_phase)
    );

    always @(posedge clk) begin
        core_count  <= core_count + 16'd1;
        core_sample <= divided_count;
    end

    always @(posedge gated_clock) begin
        if (gated_enable)
            gated_count <= gated_count + 16'd1;
    end

    always @(posedge divided_clock) begin
        if (divided_phase) begin
            if (divider_reset) begin
                divided_count  <= 16'd0;
                divided_sample <= 16'd0;
            end else begin
                divided_count  <= divided_count + 16'd1;
                divided_sample <= core_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference contents and expected read
    // ------------------------------------------------------------------------

    reg [63:0] contents [0:DEPTH-1];
    reg [1:0]  injected [0:DEPTH-1];
    reg        expect_valid;
    reg [63:0] expect_data;
    reg [1:0]  expect_flips;
    integer    corrected_seen, uncorrectable_seen;

    task check_read;
        begin
            if (expect_valid) begin
                case (expect_flips)
                    2'd0: if (read_data !== expect_data || read_corrected !== 1'b0 || read_uncorrectable !== 1'b0) begin
                        failures = failures + 1;
                        if (failures < 10)
                            $display("FAIL cycle %0d: clean read %h expected %h flags %b%b",
                                     cycle, read_data, expect_data, read_corrected, read_uncorrectable);
                    end
                    2'd1: if (read_data !== expect_data || read_corrected !== 1'b1 || read_uncorrectable !== 1'b0) begin
                        failures = failures + 1;
                        if (failures < 10)
                            $display("FAIL cycle %0d: single flip read %h expected %h flags %b%b",
                                     cycle, read_data, expect_data, read_corrected, read_uncorrectable);
                    end else
                        corrected_seen = corrected_seen + 1;
                    default: if (read_corrected !== 1'b0 || read_uncorrectable !== 1'b1) begin
                        failures = failures + 1;
                        if (failures < 10)
                            $display("FAIL cycle %0d: double flip flags %b%b",
                                     cycle, read_corrected, read_uncorrectable);
                    end else
                        uncorrectable_seen = uncorrectable_seen + 1;
                endcase
            end
        end
    endtask

    // Flip mask with one or two distinct bits
    function [71:0] flip_mask;
        input integer count;
        input integer first;
        input integer second;
        begin
            flip_mask = 72'd1 << first;
            if (count == 2)
                flip_mask = flip_mask | (72'd1 << ((first + 1 + second % 71) % 72));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer i, flips, position_a, position_b;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            trace_name = "wrappers_trace.txt";
        trace = $fopen(trace_name, "w");
        seed = 1;
        failures = 0;
        corrected_seen = 0;
        uncorrectable_seen = 0;
        write_enable = 1'b0;
        read_enable = 1'b0;
        write_address = 0;
        read_address = 0;
        write_data = 64'd0;
        gate_enable = 1'b0;
        divider_reset = 1'b1;
        core_count = 16'd0;
        gated_count = 16'd0;
        expect_valid = 1'b0;
        expect_data = 64'd0;
        expect_flips = 2'd0;

        // Fill every word once
        for (i = 0; i < DEPTH; i = i + 1) begin
            @(negedge clk);
            write_enable  = 1'b1;
            write_address = i;
            write_data    = {$random(seed), $random(seed)};
            contents[i]   = write_data;
            injected[i]   = 2'd0;
            if (i == 8)
                divider_reset = 1'b0;
        end

        // Random traffic, with flips planted on some writes
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            check_read;

            expect_valid = 1'b0;
            read_enable  = ($random(seed) & 3) != 0;
            read_address = $unsigned($random(seed)) % DEPTH;
            write_enable = ($random(seed) & 1) != 0;
            write_address = $unsigned($random(seed)) % DEPTH;
            write_data   = {$random(seed), $random(seed)};
            gate_enable  = ($random(seed) & 1) != 0;
            divider_reset = (cycle % 5000) < 3;
`ifdef SRAM_ECC_INJECT
            memory.inject_mask = 72'd0;
`endif

            // The 2048x9 blocks hold two words a row, so a write never shares
            // the row of the read there. With shared rows only the word
            // itself is kept apart, and the neighbour is written half the time.
            if (SHARED_ROWS) begin
                if (read_enable && write_enable && read_address == write_address)
                    write_address = (write_address + 1) % DEPTH;
                else if (read_enable && write_enable && ($random(seed) & 1))
                    write_address = read_address ^ 1;
            end else if (read_enable && write_enable && (read_address >> 1) == (write_address >> 1)) begin
                write_address = (write_address + 2) % DEPTH;
            end

            if (read_enable) begin
                expect_valid = 1'b1;
                expect_data  = contents[read_address];
                expect_flips = injected[read_address];
            end

            if (write_enable) begin
                contents[write_address] = write_data;
                injected[write_address] = 2'd0;
`ifdef SRAM_ECC_INJECT
                if (($random(seed) % (CYCLES / INJECTIONS)) == 0) begin
                    flips      = 1 + ($random(seed) & 1);
                    position_a = {$random(seed)} % 72;
                    position_b = {$random(seed)} % 72;
                    memory.inject_mask = flip_mask(flips, position_a, position_b);
                    injected[write_address] = flips;
                end
`endif
            end
        end

        @(negedge clk);
        check_read;
        write_enable = 1'b0;
        read_enable  = 1'b0;
        repeat (4) @(negedge clk);

        $display("wrappers: %0d cycles, %0d corrected and %0d uncorrectable reads seen, %0d failures",
                 CYCLES, corrected_seen, uncorrectable_seen, failures);
`ifdef SRAM_ECC_INJECT
        if (corrected_seen == 0 || uncorrectable_seen == 0) begin
            $display("FAIL: injection produced no corrected or no uncorrectable read");
            failures = failures + 1;
        end
`endif
        $fclose(trace);
        if (failures != 0)
            $display("RESULT FAIL");
        else
            $display("RESULT PASS");
        $finish;
    end

    // Every cycle of every observed output, for the comparison of the two builds
    integer trace_cycle = 0;
    always @(posedge clk) begin
        #1;
        $fwrite(trace, "%0d %h %b %b %h %h %h %h %b\n", trace_cycle, read_data, read_corrected,
                read_uncorrectable, gated_count, divided_count, divided_sample, core_sample, divided_phase);
        trace_cycle = trace_cycle + 1;
    end

endmodule
