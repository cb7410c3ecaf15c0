// ---------------------------------------------------------------------------
// secded_correct.v  Hsiao (72,64) correction without error flags
// ---------------------------------------------------------------------------

module secded_correct (
    input  wire [63:0] data,
    input  wire [7:0]  check,
    output wire [63:0] corrected_data
);

    // ------------------------------------------------------------------------
    // Check matrix
    // ------------------------------------------------------------------------

    // Columns in the order of scripts/gen_secded.py: every weight-3 code in
    // increasing order, then the lowest weight-5 codes
    function automatic integer ones(input integer value);
        integer bit_index;
        begin
            ones = 0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                ones = ones + ((value >> bit_index) & 1);
        end
    endfunction

    function automatic [511:0] columns(input integer count);
        integer value;
        integer weight;
        integer found;
        begin
            columns = 512'd0;
            found   = 0;
            for (weight = 3; weight <= 5; weight = weight + 2)
                for (value = 0; value < 256; value = value + 1)
                    if (ones(value) == weight && found < count) begin
                        columns[8*found +: 8] = value[7:0];
                        found = found + 1;
                    end
        end
    endfunction

    localparam [511:0] COLUMNS = columns(64);

    function automatic [63:0] members(input integer check_index);
        integer index;
        begin
            members = 64'd0;
            for (index = 0; index < 64; index = index + 1)
                members[index] = COLUMNS[8*index + check_index];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Syndrome and correction
    // ------------------------------------------------------------------------

    // One XOR tree per syndrome bit and one column compare per data bit
    wire [7:0] syndrome;

    genvar check_index, index;
    generate
        for (check_index = 0; check_index < 8; check_index = check_index + 1) begin : syndrome_tree
            localparam [63:0] MEMBERS = members(check_index);
            assign syndrome[check_index] = check[check_index] ^ (^(data & MEMBERS));
        end

        for (index = 0; index < 64; index = index + 1) begin : column_match
            assign corrected_data[index] = data[index] ^ (syndrome == COLUMNS[8*index +: 8]);
        end
    endgenerate

endmodule
