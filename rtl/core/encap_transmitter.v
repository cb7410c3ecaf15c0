// ---------------------------------------------------------------------------
// encap_transmitter.v  Outer frame header, payload stream and trailer
// ---------------------------------------------------------------------------

module encap_transmitter (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    input  wire         outer_link_up,
    input  wire [47:0]  outer_source_mac,
    input  wire [47:0]  outer_destination_mac,

    input  wire         push,
    input  wire [63:0]  push_entry,
    output wire         full,

    output wire         sa_request,
    output wire         sa_word,
    output wire [7:0]   sa_index,
    input  wire         sa_accept,
    input  wire         sa_response,
    input  wire [63:0]  sa_response_data,

    output wire         memory_read_enable,
    output wire [12:0]  memory_read_address,
    input  wire [63:0]  memory_read_data,
    input  wire         memory_read_corrected,
    input  wire         memory_read_uncorrectable,

    output reg  [63:0]  out_data,
    output reg          out_last,
    output reg  [2:0]   out_bytes,
    output reg          out_error,
    output reg          out_valid,
    input  wire         out_ready,

    output reg  [17:0]  free_onehot,
    output reg          payload_sent,
    output reg          payload_discarded,
    input  wire         discard_hold,
    output wire [7:0]   discard_sa,
    output wire [31:0]  discard_sequence,
    output wire [10:0]  discard_length,
    output wire [4:0]   discard_buffer,
    output reg          ecc_corrected,
    output reg          ecc_uncorrectable,
    output wire         idle
);

    localparam [1:0] T_IDLE = 2'd0,
                     T_SUM  = 2'd1,
                     T_FOLD = 2'd2,
                     T_SEND = 2'd3;

    localparam [15:0] HEADER_CONSTANT_SUM = 16'hC532;
    localparam [31:0] TRAILER             = 32'h0102_0290;

    reg [1:0]  state;
    reg [2:0]  word_index;

    // -----------------------------------------------------------------------
    // Closed payload queue
    // -----------------------------------------------------------------------

    // Entry: SA, buffer, size in words modulo 256, data length, sequence
    // number. The next payload waits while the record of a discarded one is
    // pending, which keeps the discard fields below steady until the lane
    // takes them.
    wire [63:0] head;
    wire        empty;
    reg         header_fetched;
    reg         fetch_word;
    reg         fetch_waiting;
    wire        pop = (state == T_IDLE) && !empty && !discard_hold && !fetch_waiting &&
                      (header_fetched || !outer_link_up);

    encap_fifo #(
        .WIDTH         (64),
        .POINTER_WIDTH (4)
    ) transmit_queue (
        .clk          (clk),
        .reset        (reset),
        .clock_enable (clock_enable),
        .push         (push),
        .push_data    (push_entry),
        .pop          (pop),
        .head         (head),
        .empty        (empty),
        .full         (full)
    );

    // -----------------------------------------------------------------------
    // SA words 0 and 1 of the queue head
    // -----------------------------------------------------------------------

    // The SPI and addresses are read while the previous frame sends its data
    // words, because the header registers are free from then on. The host
    // rewrites them only after a quiesce, which waits for every queued
    // payload of the SA, so the values read here are those of the close.
    wire fetch_allowed = (state == T_IDLE) || (state == T_SEND && word_index == 3'd5);

    assign sa_request = !empty && !header_fetched && !fetch_waiting && outer_link_up &&
                        fetch_allowed;
    assign sa_word    = fetch_word;
    assign sa_index   = head[63:56];

    // -----------------------------------------------------------------------
    // Frame fields
    // -----------------------------------------------------------------------

    reg [7:0]  sa;
    reg [4:0]  buffer;
    reg [8:0]  size_words;
    reg [10:0] data_length;
    reg [11:0] fill;
    reg [15:0] sequence_high;
    reg [31:0] spi;
    reg [31:0] source_ip;
    reg [31:0] destination_ip;
    reg [18:0] checksum_sum;

    wire [15:0] total_length = {4'd0, size_words + 9'd4, 3'b000};
    wire [16:0] fold_once    = {1'b0, checksum_sum[15:0]} + {14'd0, checksum_sum[18:16]};
    wire [15:0] fold_twice   = fold_once[15:0] + {15'd0, fold_once[16]};
    wire [15:0] checksum     = ~fold_twice;

    // -----------------------------------------------------------------------
    // Buffer reads
    // -----------------------------------------------------------------------

    reg [8:0]  read_index;
    reg        inflight;
    reg [7:0]  inflight_mask;

    // Read data and flags are registered straight off the decoder, which
    // leaves the memory read with the longest path of the lane.
    reg        returned;
    reg [7:0]  returned_mask;
    reg [63:0] returned_data;
    reg        returned_corrected;
    reg        returned_uncorrectable;
    reg [63:0] word_queue [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;
    reg [2:0]  queue_count;

    wire [2:0] queue_reserved = queue_count + {2'd0, inflight} + {2'd0, returned};

    assign memory_read_enable  = (state != T_IDLE) && (read_index != size_words) &&
                                 (queue_reserved != 3'd4);
    assign memory_read_address = {buffer, read_index[7:0]};

    // Bytes at or past the fill position go out as zero padding
    wire [7:0] read_mask = (read_index < fill[11:3]) ? 8'hFF :
                           (read_index == fill[11:3]) ? ~(8'hFF >> fill[2:0]) : 8'h00;

    // Padding bytes are cleared through the flip-flop reset as they return
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : returned_byte
            always @(posedge clk) begin
                if (reset || (clock_enable && !inflight_mask[b]))
                    returned_data[8*b +: 8] <= 8'd0;
                else if (clock_enable)
                    returned_data[8*b +: 8] <= memory_read_data[8*b +: 8];
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output words
    // -----------------------------------------------------------------------

    reg [15:0] carry;
    reg        uncorrectable_seen;

    wire [63:0] queue_head  = word_queue[queue_read];
    wire        load_ok     = !out_valid || out_ready;
    // Header words are counted up to 5. Data words remain until every word
    // has been read and nothing is left in flight or in the queue.
    wire        header_word = (word_index < 3'd5);
    wire        data_word   = !header_word && ((read_index != size_words) || inflight || returned ||
                                               queue_count != 3'd0);
    wire        emit        = (state == T_SEND) && load_ok &&
                              (header_word || !data_word || queue_count != 3'd0);
    wire        queue_pop   = emit && data_word;
    wire        frame_end   = emit && !header_word && !data_word;

    reg [63:0] header_data;
    always @* begin
        case (word_index)
            3'd0:    header_data = {outer_destination_mac, outer_source_mac[47:32]};
            3'd1:    header_data = {outer_source_mac[31:0], 16'h0800, 16'h4500};
            3'd2:    header_data = {total_length, 16'h0000, 16'h4000, 8'd64, 8'd50};
            3'd3:    header_data = {checksum, source_ip, destination_ip[31:16]};
            default: header_data = {destination_ip[15:0], spi, sequence_high};
        endcase
    end

    // -----------------------------------------------------------------------
    // Header checksum
    // -----------------------------------------------------------------------

    // One term is added per cycle from T_SUM to the emission of header word
    // 2. Header words are emitted one per cycle at most, so the sum is
    // complete before word 3 is loaded and is folded on the way out.
    reg [15:0] checksum_term;
    always @* begin
        case (state)
            T_SUM:   checksum_term = total_length;
            T_FOLD:  checksum_term = source_ip[31:16];
            default: begin
                case (word_index[1:0])
                    2'd0:    checksum_term = source_ip[15:0];
                    2'd1:    checksum_term = destination_ip[31:16];
                    default: checksum_term = destination_ip[15:0];
                endcase
            end
        endcase
    end

    wire checksum_add = (state == T_SUM) || (state == T_FOLD) || (emit && word_index < 3'd3);

    always @(posedge clk) begin
        if (reset)
            checksum_sum <= 19'd0;
        else if (clock_enable && pop)
            checksum_sum <= {3'd0, HEADER_CONSTANT_SUM};
        else if (clock_enable && checksum_add)
            checksum_sum <= checksum_sum + {3'd0, checksum_term};
    end

    assign idle = (state == T_IDLE) && empty && !inflight && !returned && (queue_count == 3'd0) &&
                  !out_valid && (free_onehot == 18'd0) && !payload_sent && !payload_discarded &&
                  !ecc_corrected && !ecc_uncorrectable;

    // Fields of the payload last taken, which for a discard the lane reads
    // as they stand
    assign discard_sa       = sa;
    assign discard_sequence = {sequence_high, carry};
    assign discard_length   = data_length;
    assign discard_buffer   = buffer;

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state              <= T_IDLE;
            sa                 <= 8'd0;
            buffer             <= 5'd0;
            size_words         <= 9'd0;
            data_length        <= 11'd0;
            fill               <= 12'd0;
            sequence_high      <= 16'd0;
            spi                <= 32'd0;
            source_ip          <= 32'd0;
            destination_ip     <= 32'd0;
            header_fetched     <= 1'b0;
            fetch_word         <= 1'b0;
            fetch_waiting      <= 1'b0;
            read_index         <= 9'd0;
            inflight           <= 1'b0;
            inflight_mask      <= 8'd0;
            returned           <= 1'b0;
            returned_mask      <= 8'd0;
            returned_corrected <= 1'b0;
            returned_uncorrectable <= 1'b0;
            queue_write        <= 2'd0;
            queue_read         <= 2'd0;
            queue_count        <= 3'd0;
            word_index         <= 3'd0;
            carry              <= 16'd0;
            uncorrectable_seen <= 1'b0;
            out_data           <= 64'd0;
            out_last           <= 1'b0;
            out_bytes          <= 3'd0;
            out_error          <= 1'b0;
            out_valid          <= 1'b0;
            free_onehot        <= 18'd0;
            payload_sent       <= 1'b0;
            payload_discarded  <= 1'b0;
            ecc_corrected      <= 1'b0;
            ecc_uncorrectable  <= 1'b0;
        end else if (clock_enable) begin
            free_onehot       <= 18'd0;
            payload_sent      <= 1'b0;
            payload_discarded <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;

            // SA words of the queue head
            if (sa_request && sa_accept)
                fetch_waiting <= 1'b1;
            if (fetch_waiting && sa_response) begin
                fetch_waiting <= 1'b0;
                fetch_word    <= !fetch_word;
                if (fetch_word) begin
                    source_ip      <= sa_response_data[63:32];
                    destination_ip <= sa_response_data[31:0];
                    header_fetched <= 1'b1;
                end else begin
                    spi <= sa_response_data[31:0];
                end
            end

            // Buffer reads and returns
            inflight <= memory_read_enable;
            if (memory_read_enable) begin
                read_index    <= read_index + 9'd1;
                inflight_mask <= read_mask;
            end
            returned               <= inflight;
            returned_mask          <= inflight_mask;
            returned_corrected     <= memory_read_corrected;
            returned_uncorrectable <= memory_read_uncorrectable;
            if (returned) begin
                word_queue[queue_write] <= returned_data;
                queue_write             <= queue_write + 2'd1;
                if (returned_mask != 8'd0) begin
                    ecc_corrected     <= returned_corrected;
                    ecc_uncorrectable <= returned_uncorrectable;
                    if (returned_uncorrectable)
                        uncorrectable_seen <= 1'b1;
                end
            end
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            if (returned && !queue_pop)
                queue_count <= queue_count + 3'd1;
            else if (queue_pop && !returned)
                queue_count <= queue_count - 3'd1;

            // Output register
            if (out_valid && out_ready)
                out_valid <= 1'b0;
            if (emit) begin
                out_valid  <= 1'b1;
                out_last   <= 1'b0;
                out_bytes  <= 3'd0;
                out_error  <= 1'b0;
                if (header_word)
                    word_index <= word_index + 3'd1;
                if (header_word) begin
                    out_data <= header_data;
                end else if (data_word) begin
                    out_data <= {carry, queue_head[63:16]};
                    carry    <= queue_head[15:0];
                end else begin
                    out_data    <= {carry, TRAILER, 16'h0000};
                    out_last    <= 1'b1;
                    out_bytes   <= 3'd6;
                    out_error   <= uncorrectable_seen;
                    free_onehot <= 18'd1 << buffer;
                    payload_sent <= 1'b1;
                end
            end

            case (state)

                T_IDLE: begin
                    // Sizes are 64 to 256 words, so 0 modulo 256 stands for 256
                    if (pop) begin
                        {sa, buffer}         <= head[63:51];
                        size_words           <= {head[50:43] == 8'd0, head[50:43]};
                        data_length          <= head[42:32];
                        fill                 <= {1'b0, head[42:32]} + 12'd4;
                        sequence_high        <= head[31:16];
                        read_index           <= 9'd0;
                        word_index           <= 3'd0;
                        carry                <= head[15:0];
                        uncorrectable_seen   <= 1'b0;
                        header_fetched       <= 1'b0;
                        fetch_word           <= 1'b0;
                        if (outer_link_up) begin
                            state <= T_SUM;
                        end else begin
                            free_onehot       <= 18'd1 << head[55:51];
                            payload_discarded <= 1'b1;
                        end
                    end
                end

                T_SUM: begin
                    state <= T_FOLD;
                end

                T_FOLD: begin
                    state <= T_SEND;
                end

                T_SEND: begin
                    if (frame_end)
                        state <= T_IDLE;
                end

                default: begin
                    state <= T_IDLE;
                end

            endcase
        end
    end

endmodule
