// ---------------------------------------------------------------------------
// tb_secded_correct.v  Loop decoder against the full SECDED decoder
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_secded_correct;

    localparam WORDS = 200;

    reg  [63:0] data;
    reg  [71:0] flips;
    wire [7:0]  check;
    wire [71:0] stored = {check, data} ^ flips;
    wire [63:0] loop_data;
    wire [63:0] full_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        corrected;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        uncorrectable;

    secded_encode encoder (
        .data  (data),
        .check (check)
    );

    secded_correct loop_correct (
        .data           (stored[63:0]),
        .check          (stored[71:64]),
        .corrected_data (loop_data)
    );

    secded_decode full_decode (
        .data           (stored[63:0]),
        .check          (stored[71:64]),
        .corrected_data (full_data),
        .corrected      (corrected),
        .uncorrectable  (uncorrectable)
    );

    integer seed;
    integer word;
    integer position;
    integer checked;
    integer errors;

    task compare;
        begin
            #1;
            checked = checked + 1;
            if (loop_data !== full_data || (!uncorrectable && loop_data !== data))
                errors = errors + 1;
        end
    endtask

    // Every word clean, with each single flip and with one double flip per bit
    initial begin
        seed    = 1;
        checked = 0;
        errors  = 0;
        for (word = 0; word < WORDS; word = word + 1) begin
            data  = {$random(seed), $random(seed)};
            flips = 72'd0;
            compare;
            for (position = 0; position < 72; position = position + 1) begin
                flips = 72'd1 << position;
                compare;
                flips = flips | (72'd1 << ((position + 1 + word) % 72));
                compare;
            end
        end

        if (errors == 0 && checked == WORDS * 145)
            $display("PASS tb_secded_correct: %0d words", checked);
        else
            $display("FAIL tb_secded_correct: %0d of %0d words differ", errors, checked);
        $finish;
    end

endmodule
