// ---------------------------------------------------------------------------
// sram_macro_1r1w.v  1R1W SRAM macro as DP16KD blocks
// ---------------------------------------------------------------------------

module sram_macro_1r1w #(
    parameter DEPTH         = 512,
    parameter ADDRESS_WIDTH = 9,
    parameter WIDTH         = 72,
    // A read may address the other word of a row written in the same cycle
    parameter SHARED_ROWS   = 0
) (
    input  wire                     clk,
    input  wire                     write_enable,
    input  wire [ADDRESS_WIDTH-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire                     read_enable,
    input  wire [ADDRESS_WIDTH-1:0] read_address,
    output wire [WIDTH-1:0]         read_data
);

    // ------------------------------------------------------------------------
    // Block array
    // ------------------------------------------------------------------------
    // Whole 2,048-word rows use 2048x9 blocks and the rest 512x36 blocks.
    // For widths that are a multiple of 36 both shapes hold 18 Kbit of data
    // per block, so the block count is unchanged, and a 4,096-word memory
    // needs a two-way row select instead of an eight-way one. A memory with
    // shared rows cannot take 2048x9 blocks, which keep two words in one row
    // of their array, so whole 1,024-word rows of it use 1024x18 blocks, one
    // word to a row, and halve its row select in the same way.

    localparam NARROW      = (WIDTH % 36 == 0) && (DEPTH >= 2048) && !SHARED_ROWS;
    localparam MIDDLE      = !NARROW && (WIDTH % 18 == 0) && (DEPTH % 1024 == 0);
    localparam DEEP_ROWS   = NARROW ? DEPTH / 2048 : 0;
    localparam DEEP_WORDS  = DEEP_ROWS * 2048;
    localparam MIDDLE_ROWS = MIDDLE ? DEPTH / 1024 : 0;
    localparam WIDE_ROWS   = MIDDLE ? 0 : (DEPTH - DEEP_WORDS + 511) / 512;
    localparam ROWS        = DEEP_ROWS + MIDDLE_ROWS + WIDE_ROWS;
    localparam NARROW_COLUMNS = WIDTH / 9;
    localparam MIDDLE_COLUMNS = WIDTH / 18;
    localparam COLUMNS     = (WIDTH + 35) / 36;
    localparam PADDED      = COLUMNS * 36;
    localparam HIGH_BITS   = (ADDRESS_WIDTH > 9) ? ADDRESS_WIDTH - 9 : 1;

    // Each block shape takes its own part of the padded addresses
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] write_padded = {{(14 - ADDRESS_WIDTH){1'b0}}, write_address};
    wire [13:0] read_padded  = {{(14 - ADDRESS_WIDTH){1'b0}}, read_address};
    wire [13:0] write_deep   = {write_padded[10:0], 3'b000};
    wire [13:0] read_deep    = {read_padded[10:0], 3'b000};
    wire [8:0]  write_low    = write_padded[8:0];
    wire [8:0]  read_low     = read_padded[8:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // 512-word unit of an address
    wire [HIGH_BITS-1:0] write_unit;
    wire [HIGH_BITS-1:0] read_unit;

    generate
        if (ADDRESS_WIDTH > 9) begin : high_bits
            assign write_unit = write_address[ADDRESS_WIDTH-1:9];
            assign read_unit  = read_address[ADDRESS_WIDTH-1:9];
        end else begin : no_high_bits
            assign write_unit = 1'b0;
            assign read_unit  = 1'b0;
        end
    endgenerate

    wire [ROWS-1:0] write_row_hot;
    wire [ROWS-1:0] read_row_hot_next;

    wire [PADDED-1:0] padded_data = {{(PADDED - WIDTH){1'b0}}, write_data};
    // Padding bits of the last column are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PADDED*ROWS-1:0] row_data;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar row, column;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : block_row
            if (row < DEEP_ROWS) begin : deep_select
                assign write_row_hot[row]     = (write_unit >> 2) == row;
                assign read_row_hot_next[row] = (read_unit >> 2) == row;
            end else if (MIDDLE) begin : middle_select
                assign write_row_hot[row]     = (write_unit >> 1) == row;
                assign read_row_hot_next[row] = (read_unit >> 1) == row;
            end else begin : wide_select
                localparam integer UNIT_INDEX = DEEP_ROWS * 3 + row;
                localparam [HIGH_BITS-1:0] UNIT = UNIT_INDEX[HIGH_BITS-1:0];
                assign write_row_hot[row]     = write_unit == UNIT;
                assign read_row_hot_next[row] = read_unit == UNIT;
            end

            wire row_write = write_enable && write_row_hot[row];
            wire row_read  = read_enable && read_row_hot_next[row];

            if (row < DEEP_ROWS) begin : deep
                for (column = 0; column < NARROW_COLUMNS; column = column + 1) begin : block_column
                    wire [8:0]  block_in = padded_data[column*9 +: 9];
                    // Only the low nine bits of the read port carry data
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [17:0] block_out;
                    wire [17:0] write_side;
                    /* verilator lint_on UNUSEDSIGNAL */

                    DP16KD #(
                        .DATA_WIDTH_A        (9),
                        .DATA_WIDTH_B        (9),
                        .REGMODE_A           ("NOREG"),
                        .REGMODE_B           ("NOREG"),
                        .RESETMODE           ("SYNC"),
                        .ASYNC_RESET_RELEASE ("SYNC"),
                        .CSDECODE_A          ("0b000"),
                        .CSDECODE_B          ("0b000"),
                        .WRITEMODE_A         ("NORMAL"),
                        .WRITEMODE_B         ("NORMAL"),
                        .GSR                 ("DISABLED")
                    ) block (
                        .CLKA  (clk),
                        .CEA   (row_write),
                        .OCEA  (1'b1),
                        .WEA   (1'b1),
                        .RSTA  (1'b0),
                        .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                        .ADA13 (write_deep[13]), .ADA12 (write_deep[12]), .ADA11 (write_deep[11]),
                        .ADA10 (write_deep[10]), .ADA9  (write_deep[9]),  .ADA8  (write_deep[8]),
                        .ADA7  (write_deep[7]),  .ADA6  (write_deep[6]),  .ADA5  (write_deep[5]),
                        .ADA4  (write_deep[4]),  .ADA3  (write_deep[3]),
                        .ADA2  (1'b0), .ADA1 (1'b0), .ADA0 (1'b0),
                        .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0),
                        .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
                        .DIA11 (1'b0), .DIA10 (1'b0), .DIA9  (1'b0),
                        .DIA8  (block_in[8]), .DIA7 (block_in[7]), .DIA6 (block_in[6]),
                        .DIA5  (block_in[5]), .DIA4 (block_in[4]), .DIA3 (block_in[3]),
                        .DIA2  (block_in[2]), .DIA1 (block_in[1]), .DIA0 (block_in[0]),
                        .DOA17 (write_side[17]), .DOA16 (write_side[16]), .DOA15 (write_side[15]),
                        .DOA14 (write_side[14]), .DOA13 (write_side[13]), .DOA12 (write_side[12]),
                        .DOA11 (write_side[11]), .DOA10 (write_side[10]), .DOA9  (write_side[9]),
                        .DOA8  (write_side[8]),  .DOA7  (write_side[7]),  .DOA6  (write_side[6]),
                        .DOA5  (write_side[5]),  .DOA4  (write_side[4]),  .DOA3  (write_side[3]),
                        .DOA2  (write_side[2]),  .DOA1  (write_side[1]),  .DOA0  (write_side[0]),
                        .CLKB  (clk),
                        .CEB   (row_read),
                        .OCEB  (1'b1),
                        .WEB   (1'b0),
                        .RSTB  (1'b0),
                        .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                        .ADB13 (read_deep[13]), .ADB12 (read_deep[12]), .ADB11 (read_deep[11]),
                        .ADB10 (read_deep[10]), .ADB9  (read_deep[9]),  .ADB8  (read_deep[8]),
                        .ADB7  (read_deep[7]),  .ADB6  (read_deep[6]),  .ADB5  (read_deep[5]),
                        .ADB4  (read_deep[4]),  .ADB3  (read_deep[3]),
                        .ADB2  (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
                        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0),
                        .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                        .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0),
                        .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
                        .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0),
                        .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
                        .DOB17 (block_out[17]), .DOB16 (block_out[16]), .DOB15 (block_out[15]),
                        .DOB14 (block_out[14]), .DOB13 (block_out[13]), .DOB12 (block_out[12]),
                        .DOB11 (block_out[11]), .DOB10 (block_out[10]), .DOB9  (block_out[9]),
                        .DOB8  (block_out[8]),  .DOB7  (block_out[7]),  .DOB6  (block_out[6]),
                        .DOB5  (block_out[5]),  .DOB4  (block_out[4]),  .DOB3  (block_out[3]),
                        .DOB2  (block_out[2]),  .DOB1  (block_out[1]),  .DOB0  (block_out[0])
                    );

                    assign row_data[row*PADDED + column*9 +: 9] = block_out[8:0];
                end

                if (PADDED > WIDTH) begin : deep_padding
                    assign row_data[row*PADDED + WIDTH +: PADDED - WIDTH] = {(PADDED - WIDTH){1'b0}};
                end
            end else if (MIDDLE) begin : middle
                for (column = 0; column < MIDDLE_COLUMNS; column = column + 1) begin : block_column
                    wire [17:0] block_in = padded_data[column*18 +: 18];
                    wire [17:0] block_out;
                    // Port A only writes
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [17:0] write_side;
                    /* verilator lint_on UNUSEDSIGNAL */

                    DP16KD #(
                        .DATA_WIDTH_A        (18),
                        .DATA_WIDTH_B        (18),
                        .REGMODE_A           ("NOREG"),
                        .REGMODE_B           ("NOREG"),
                        .RESETMODE           ("SYNC"),
                        .ASYNC_RESET_RELEASE ("SYNC"),
                        .CSDECODE_A          ("0b000"),
                        .CSDECODE_B          ("0b000"),
                        .WRITEMODE_A         ("NORMAL"),
                        .WRITEMODE_B         ("NORMAL"),
                        .GSR                 ("DISABLED")
                    ) block (
                        .CLKA  (clk),
                        .CEA   (row_write),
                        .OCEA  (1'b1),
                        .WEA   (1'b1),
                        .RSTA  (1'b0),
                        .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                        .ADA13 (write_padded[9]), .ADA12 (write_padded[8]), .ADA11 (write_padded[7]),
                        .ADA10 (write_padded[6]), .ADA9  (write_padded[5]), .ADA8  (write_padded[4]),
                        .ADA7  (write_padded[3]), .ADA6  (write_padded[2]), .ADA5  (write_padded[1]),
                        .ADA4  (write_padded[0]),
                        .ADA3  (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1),
                        .DIA17 (block_in[17]), .DIA16 (block_in[16]), .DIA15 (block_in[15]),
                        .DIA14 (block_in[14]), .DIA13 (block_in[13]), .DIA12 (block_in[12]),
                        .DIA11 (block_in[11]), .DIA10 (block_in[10]), .DIA9  (block_in[9]),
                        .DIA8  (block_in[8]),  .DIA7  (block_in[7]),  .DIA6  (block_in[6]),
                        .DIA5  (block_in[5]),  .DIA4  (block_in[4]),  .DIA3  (block_in[3]),
                        .DIA2  (block_in[2]),  .DIA1  (block_in[1]),  .DIA0  (block_in[0]),
                        .DOA17 (write_side[17]), .DOA16 (write_side[16]), .DOA15 (write_side[15]),
                        .DOA14 (write_side[14]), .DOA13 (write_side[13]), .DOA12 (write_side[12]),
                        .DOA11 (write_side[11]), .DOA10 (write_side[10]), .DOA9  (write_side[9]),
                        .DOA8  (write_side[8]),  .DOA7  (write_side[7]),  .DOA6  (write_side[6]),
                        .DOA5  (write_side[5]),  .DOA4  (write_side[4]),  .DOA3  (write_side[3]),
                        .DOA2  (write_side[2]),  .DOA1  (write_side[1]),  .DOA0  (write_side[0]),
                        .CLKB  (clk),
                        .CEB   (row_read),
                        .OCEB  (1'b1),
                        .WEB   (1'b0),
                        .RSTB  (1'b0),
                        .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                        .ADB13 (read_padded[9]), .ADB12 (read_padded[8]), .ADB11 (read_padded[7]),
                        .ADB10 (read_padded[6]), .ADB9  (read_padded[5]), .ADB8  (read_padded[4]),
                        .ADB7  (read_padded[3]), .ADB6  (read_padded[2]), .ADB5  (read_padded[1]),
                        .ADB4  (read_padded[0]),
                        .ADB3  (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
                        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0),
                        .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                        .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0),
                        .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
                        .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0),
                        .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
                        .DOB17 (block_out[17]), .DOB16 (block_out[16]), .DOB15 (block_out[15]),
                        .DOB14 (block_out[14]), .DOB13 (block_out[13]), .DOB12 (block_out[12]),
                        .DOB11 (block_out[11]), .DOB10 (block_out[10]), .DOB9  (block_out[9]),
                        .DOB8  (block_out[8]),  .DOB7  (block_out[7]),  .DOB6  (block_out[6]),
                        .DOB5  (block_out[5]),  .DOB4  (block_out[4]),  .DOB3  (block_out[3]),
                        .DOB2  (block_out[2]),  .DOB1  (block_out[1]),  .DOB0  (block_out[0])
                    );

                    assign row_data[row*PADDED + column*18 +: 18] = block_out;
                end

                if (PADDED > WIDTH) begin : middle_padding
                    assign row_data[row*PADDED + WIDTH +: PADDED - WIDTH] = {(PADDED - WIDTH){1'b0}};
                end
            end else begin : wide
                for (column = 0; column < COLUMNS; column = column + 1) begin : block_column
                    wire [35:0] block_in = padded_data[column*36 +: 36];
                    wire [35:0] block_out;
                    DP16KD #(
                        .DATA_WIDTH_A        (36),
                        .DATA_WIDTH_B        (36),
                        .REGMODE_A           ("NOREG"),
                        .REGMODE_B           ("NOREG"),
                        .RESETMODE           ("SYNC"),
                        .ASYNC_RESET_RELEASE ("SYNC"),
                        .CSDECODE_A          ("0b000"),
                        .CSDECODE_B          ("0b000"),
                        .WRITEMODE_A         ("NORMAL"),
                        .WRITEMODE_B         ("NORMAL"),
                        .GSR                 ("DISABLED")
                    ) block (
                        .CLKA  (clk),
                        .CEA   (row_write),
                        .OCEA  (1'b1),
                        .WEA   (1'b1),
                        .RSTA  (1'b0),
                        .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                        .ADA13 (write_low[8]), .ADA12 (write_low[7]), .ADA11 (write_low[6]),
                        .ADA10 (write_low[5]), .ADA9  (write_low[4]), .ADA8  (write_low[3]),
                        .ADA7  (write_low[2]), .ADA6  (write_low[1]), .ADA5  (write_low[0]),
                        .ADA4  (1'b0),
                        .ADA3  (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
                        .DIA17 (block_in[17]), .DIA16 (block_in[16]), .DIA15 (block_in[15]),
                        .DIA14 (block_in[14]), .DIA13 (block_in[13]), .DIA12 (block_in[12]),
                        .DIA11 (block_in[11]), .DIA10 (block_in[10]), .DIA9  (block_in[9]),
                        .DIA8  (block_in[8]),  .DIA7  (block_in[7]),  .DIA6  (block_in[6]),
                        .DIA5  (block_in[5]),  .DIA4  (block_in[4]),  .DIA3  (block_in[3]),
                        .DIA2  (block_in[2]),  .DIA1  (block_in[1]),  .DIA0  (block_in[0]),
                        .DIB17 (block_in[35]), .DIB16 (block_in[34]), .DIB15 (block_in[33]),
                        .DIB14 (block_in[32]), .DIB13 (block_in[31]), .DIB12 (block_in[30]),
                        .DIB11 (block_in[29]), .DIB10 (block_in[28]), .DIB9  (block_in[27]),
                        .DIB8  (block_in[26]), .DIB7  (block_in[25]), .DIB6  (block_in[24]),
                        .DIB5  (block_in[23]), .DIB4  (block_in[22]), .DIB3  (block_in[21]),
                        .DIB2  (block_in[20]), .DIB1  (block_in[19]), .DIB0  (block_in[18]),
                        .DOA17 (block_out[17]), .DOA16 (block_out[16]), .DOA15 (block_out[15]),
                        .DOA14 (block_out[14]), .DOA13 (block_out[13]), .DOA12 (block_out[12]),
                        .DOA11 (block_out[11]), .DOA10 (block_out[10]), .DOA9  (block_out[9]),
                        .DOA8  (block_out[8]),  .DOA7  (block_out[7]),  .DOA6  (block_out[6]),
                        .DOA5  (block_out[5]),  .DOA4  (block_out[4]),  .DOA3  (block_out[3]),
                        .DOA2  (block_out[2]),  .DOA1  (block_out[1]),  .DOA0  (block_out[0]),
                        .CLKB  (clk),
                        .CEB   (row_read),
                        .OCEB  (1'b1),
                        .WEB   (1'b0),
                        .RSTB  (1'b0),
                        .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                        .ADB13 (read_low[8]), .ADB12 (read_low[7]), .ADB11 (read_low[6]),
                        .ADB10 (read_low[5]), .ADB9  (read_low[4]), .ADB8  (read_low[3]),
                        .ADB7  (read_low[2]), .ADB6  (read_low[1]), .ADB5  (read_low[0]),
                        .ADB4  (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
                        .DOB17 (block_out[35]), .DOB16 (block_out[34]), .DOB15 (block_out[33]),
                        .DOB14 (block_out[32]), .DOB13 (block_out[31]), .DOB12 (block_out[30]),
                        .DOB11 (block_out[29]), .DOB10 (block_out[28]), .DOB9  (block_out[27]),
                        .DOB8  (block_out[26]), .DOB7  (block_out[25]), .DOB6  (block_out[24]),
                        .DOB5  (block_out[23]), .DOB4  (block_out[22]), .DOB3  (block_out[21]),
                        .DOB2  (block_out[20]), .DOB1  (block_out[19]), .DOB0  (block_out[18])
                    );

                    assign row_data[row*PADDED + column*36 +: 36] = block_out;
                end
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // A 2048x9 block keeps two words in one row of its array. A read of the
    // other word of a row being written is taken as a collision, because
    // the block's behaviour for it is not documented.
    always @(posedge clk) begin
        if (DEEP_ROWS > 0 && read_enable && write_enable &&
            {{(32 - ADDRESS_WIDTH){1'b0}}, read_address} < DEEP_WORDS &&
            {{(32 - ADDRESS_WIDTH){1'b0}}, write_address} < DEEP_WORDS &&
            (read_address >> 1) == (write_address >> 1)) begin
            $display("ERROR: %m: read of address %0d in the row of written address %0d at %0t",
                     read_address, write_address, $time);
            $stop;
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Output mux
    // ------------------------------------------------------------------------

    generate
        if (ROWS > 1) begin : row_mux
            // One-hot row select taken with the read, as an AND-OR of the
            // rows, because the drain loop of the decap lane runs through it
            reg [ROWS-1:0] read_row_hot;

            always @(posedge clk) begin
                if (read_enable)
                    read_row_hot <= read_row_hot_next;
            end

            reg [PADDED-1:0] selected_row;
            integer select_row;
            always @(*) begin
                selected_row = {PADDED{1'b0}};
                for (select_row = 0; select_row < ROWS; select_row = select_row + 1)
                    selected_row = selected_row |
                        (row_data[select_row*PADDED +: PADDED] & {PADDED{read_row_hot[select_row]}});
            end
            assign read_data = selected_row[WIDTH-1:0];
        end else begin : single_row
            assign read_data = row_data[WIDTH-1:0];
        end
    endgenerate

endmodule
