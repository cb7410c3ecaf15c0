// ---------------------------------------------------------------------------
// decap_receive.v  Outer frame parser, header checks and slot writes
// ---------------------------------------------------------------------------

`default_nettype none

module decap_receive (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    // Outer frames
    input  wire [63:0]  in_data,
    input  wire         in_last,
    input  wire [2:0]   in_bytes,
    input  wire         in_error,
    input  wire         in_valid,
    output wire         in_ready,

    // Slot being filled, and a hold while the last frame end is decided
    input  wire [3:0]   arrival_slot,
    input  wire         frame_hold,

    // Slot memory write port
    output reg          write_enable,
    output reg  [11:0]  write_address,
    output reg  [63:0]  write_data,

    // Header, one cycle when the ESP and AGGFRAG fields are in
    output reg          header_valid,
    output reg          header_malformed,
    output reg          subtype_bad,
    output reg  [31:0]  spi,
    output reg  [31:0]  sequence_number,
    output reg  [15:0]  block_offset,
    output reg  [10:0]  data_length,

    // Frame end, one cycle after the last word
    output reg          end_valid,
    output reg          end_error,
    output reg          end_inconsistent,
    output reg          end_header_seen,
    output reg  [15:0]  frame_length,
    output reg  [3:0]   frame_slot
);

    // ------------------------------------------------------------------------
    // Word count
    // ------------------------------------------------------------------------

    reg  [8:0]  word;
    reg  [15:0] prior;           // bytes 6 and 7 of the previous word
    reg  [15:0] total_length;
    reg         type_bad;
    reg         length_bad;
    reg         overrun;

    wire        take = in_valid && in_ready;

    assign in_ready = !frame_hold;

    // Tests against a constant bound are written bit by bit, because yosys
    // maps a comparison with a constant to a full carry chain
    function above;
        input [15:0] value;
        input [15:0] bound;
        integer bit_index;
        reg     equal;
        begin
            above = 1'b0;
            equal = 1'b1;
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
                if (!bound[bit_index])
                    above = above | (equal & value[bit_index]);
                equal = equal & (value[bit_index] == bound[bit_index]);
            end
        end
    endfunction

    // Payload size P from the IPv4 total length less 32, 512 to 2,048 in
    // steps of 8. The range is tested on the total length itself, which
    // keeps the subtraction off the test, and a total length below 32 fails
    // it as the wrapped size did.
    wire        size_valid    = above(total_length, 16'd543) && !above(total_length, 16'd2080) &&
                                (total_length[2:0] == 3'd0);
    wire [8:0]  slot_words    = total_length[11:3] - 9'd4;
    wire [10:0] slot_length   = total_length[10:0] - 11'd36;

    // Frame length in bytes, with 0 standing for 8 bytes in a last word
    wire [3:0]  last_bytes    = (in_bytes == 3'd0) ? 4'd8 : {1'b0, in_bytes};
    wire [15:0] length_now    = {4'd0, word, 3'd0} + {12'd0, last_bytes};
    wire        header_in     = (word >= 9'd6) || (word == 9'd5 && last_bytes >= 4'd6);

    // Slot words are frame words 6 on
    wire [8:0]  slot_word     = word - 9'd6;
    wire        in_slot       = (word >= 9'd6) && (slot_word < slot_words);

    // Trailer of a payload size that is a multiple of 8: pad 1 2, pad
    // length 2, next header 144, in bytes 2 to 5 of a 6-byte last word
    wire        trailer_good  = (in_data[47:16] == 32'h0102_0290) && (in_bytes == 3'd6);

    always @(posedge clk) begin
        if (reset) begin
            word             <= 9'd0;
            prior            <= 16'd0;
            total_length     <= 16'd0;
            type_bad         <= 1'b0;
            length_bad       <= 1'b0;
            overrun          <= 1'b0;
            write_enable     <= 1'b0;
            write_address    <= 12'd0;
            write_data       <= 64'd0;
            header_valid     <= 1'b0;
            header_malformed <= 1'b0;
            subtype_bad      <= 1'b0;
            spi              <= 32'd0;
            sequence_number         <= 32'd0;
            block_offset     <= 16'd0;
            data_length      <= 11'd0;
            end_valid        <= 1'b0;
            end_error        <= 1'b0;
            end_inconsistent <= 1'b0;
            end_header_seen  <= 1'b0;
            frame_length     <= 16'd0;
            frame_slot       <= 4'd0;
        end else if (clock_enable) begin
            write_enable <= 1'b0;
            header_valid <= 1'b0;
            end_valid    <= 1'b0;

            if (take) begin
                prior <= in_data[15:0];
                if (!in_last && word != 9'd511)
                    word <= word + 9'd1;

                // Header fields. A frame cut by a reset or a lost clock ends
                // with an empty errored word, so an errored last word is never
                // taken as header bytes.
                case (word)
                    9'd1: type_bad <= (in_data[31:16] != 16'h0800) || (in_data[15:8] != 8'h45);
                    9'd2: begin
                        total_length <= in_data[63:48];
                        type_bad     <= type_bad || (in_data[7:0] != 8'd50) ||
                                        (in_data[29:16] != 14'd0);
                    end
                    9'd4: begin
                        spi           <= in_data[47:16];
                        sequence_number[31:16] <= in_data[15:0];
                    end
                    9'd5: begin
                        sequence_number[15:0]   <= in_data[63:48];
                        block_offset     <= in_data[31:16];
                        subtype_bad      <= (in_data[47:40] != 8'd0);
                        header_malformed <= type_bad;
                        header_valid     <= !(in_last && in_error);
                        length_bad       <= !size_valid;
                        data_length      <= slot_length;
                        frame_slot       <= arrival_slot;
                    end
                    default: ;
                endcase

                // Slot word j holds data bytes 8j to 8j+7, which are frame
                // bytes 46+8j to 53+8j
                if (in_slot && !length_bad) begin
                    write_enable  <= 1'b1;
                    write_address <= {frame_slot, slot_word[7:0]};
                    write_data    <= {prior, in_data[63:16]};
                end

                if (in_last) begin
                    end_valid        <= 1'b1;
                    end_error        <= in_error;
                    end_header_seen  <= header_in && !(in_error && word == 9'd5);
                    end_inconsistent <= (word < 9'd6) || length_bad || overrun ||
                                        (length_now != total_length + 16'd14) || !trailer_good;
                    frame_length     <= length_now;
                    word             <= 9'd0;
                    type_bad         <= 1'b0;
                    length_bad       <= 1'b0;
                    overrun          <= 1'b0;
                end else if (word >= 9'd6 && !in_slot) begin
                    overrun <= 1'b1;
                end
            end
        end
    end

endmodule

`default_nettype wire
