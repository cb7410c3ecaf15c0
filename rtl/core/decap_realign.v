// ---------------------------------------------------------------------------
// decap_realign.v  Inner frame realigner with Ethernet header insertion
// ---------------------------------------------------------------------------

`default_nettype none

module decap_realign (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    input  wire [47:0]  inner_source_mac,
    input  wire [47:0]  inner_destination_mac,

    // Segments from the drain loop
    input  wire         segment_valid,
    input  wire [76:0]  segment,
    output wire         segment_full,

    // Rebuilt inner frames
    output reg  [63:0]  out_data,
    output reg          out_last,
    output reg  [2:0]   out_bytes,
    output reg          out_error,
    output reg          out_valid,
    input  wire         out_ready,

    output reg          frame_sent
);

    // ------------------------------------------------------------------------
    // Segment queue
    // ------------------------------------------------------------------------

    reg  [76:0] queue [0:7];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  count;
    wire        pop;

    always @(posedge clk) begin
        if (clock_enable && segment_valid)
            queue[write_pointer] <= segment;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else if (clock_enable) begin
            if (segment_valid)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            count <= count + {3'd0, segment_valid} - {3'd0, pop};
        end
    end

    assign segment_full = count[3];

    wire [76:0] entry      = queue[read_pointer];
    wire        present    = (count != 4'd0);
    wire [63:0] data       = entry[76:13];
    wire        body_valid = entry[12];
    wire [3:0]  body_top   = entry[11:8];
    wire        body_last  = entry[7];
    wire        body_error = entry[6];
    wire        head_valid = entry[5];
    wire [2:0]  head_lane  = entry[4:2];
    wire        head_short = entry[1];
    wire        head_ipv6  = entry[0];

    // ------------------------------------------------------------------------
    // Steps of one entry
    // ------------------------------------------------------------------------

    localparam [1:0] STEP_BODY   = 2'd0;
    localparam [1:0] STEP_FLUSH  = 2'd1;
    localparam [1:0] STEP_HEADER = 2'd2;
    localparam [1:0] STEP_HEAD   = 2'd3;

    reg  [1:0]  step;
    reg  [63:0] held;
    reg  [2:0]  fill;

    wire [1:0]  entry_step = (step == STEP_BODY && !body_valid) ? STEP_HEADER : step;

    // Bytes taken from the entry and where they land
    wire [3:0]  head_top    = head_short ? 4'd4 : 4'd8;
    wire [3:0]  take        = (entry_step == STEP_HEAD) ? head_top - {1'b0, head_lane} : body_top;
    wire [2:0]  rotation    = (entry_step == STEP_HEAD) ? fill - head_lane : fill;
    wire [4:0]  total       = {2'd0, fill} + {1'b0, take};

    // Right rotation by whole bytes
    wire [63:0] rotate_one  = rotation[0] ? {data[7:0], data[63:8]} : data;
    wire [63:0] rotate_two  = rotation[1] ? {rotate_one[15:0], rotate_one[63:16]} : rotate_one;
    wire [63:0] rotated     = rotation[2] ? {rotate_two[31:0], rotate_two[63:32]} : rotate_two;

    integer lane;
    integer load_lane;

    wire [15:0] ether_type  = head_ipv6 ? 16'h86DD : 16'h0800;

    wire        advance = present && (!out_valid || out_ready);
    wire        empty      = !body_valid && !head_valid;
    wire        entry_done = empty || (entry_step == STEP_HEAD) ||
                             (entry_step == STEP_FLUSH && !head_valid) ||
                             (entry_step == STEP_BODY && !(body_last && total > 5'd8) && !head_valid);
    assign pop = advance && entry_done;

    // ------------------------------------------------------------------------
    // Held bytes
    // ------------------------------------------------------------------------

    // Lanes below the fill keep their bytes while a word is merged, so held
    // is loaded per lane from the rotated entry and never from the merge.
    wire        held_merge  = (entry_step == STEP_HEAD || (entry_step == STEP_BODY && !body_last)) &&
                              !total[3];
    wire        held_rotate = total[3] && (entry_step == STEP_HEAD ||
                                           (entry_step == STEP_BODY && (!body_last || total[2:0] != 3'd0)));
    wire        held_header = (entry_step == STEP_HEADER);
    wire [63:0] held_next   = held_header ? {inner_source_mac[31:0], ether_type, 16'd0} : rotated;
    reg  [7:0]  held_load;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            held_load[lane] = advance && !empty &&
                              (held_header || held_rotate || (held_merge && lane >= fill));
    end

    always @(posedge clk) begin
        if (reset) begin
            held <= 64'd0;
        end else if (clock_enable) begin
            for (load_lane = 0; load_lane < 8; load_lane = load_lane + 1)
                if (held_load[load_lane])
                    held[63 - 8*load_lane -: 8] <= held_next[63 - 8*load_lane -: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------

    wire        out_load   = advance && !empty &&
                             (entry_step == STEP_FLUSH || entry_step == STEP_HEADER || total[3] ||
                              (entry_step == STEP_BODY && body_last));
    reg  [63:0] out_next;

    // Held bytes first, then the rotated entry bytes
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            out_next[63 - 8*lane -: 8] = (entry_step == STEP_FLUSH || lane < fill) ?
                                         held[63 - 8*lane -: 8] : rotated[63 - 8*lane -: 8];
        if (entry_step == STEP_HEADER)
            out_next = {inner_destination_mac, inner_source_mac[47:32]};
    end

    always @(posedge clk) begin
        if (reset)
            out_data <= 64'd0;
        else if (clock_enable && out_load)
            out_data <= out_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            step       <= STEP_BODY;
            fill       <= 3'd0;
            out_last   <= 1'b0;
            out_bytes  <= 3'd0;
            out_error  <= 1'b0;
            out_valid  <= 1'b0;
            frame_sent <= 1'b0;
        end else if (clock_enable) begin
            frame_sent <= out_valid && out_ready && out_last;
            if (out_valid && out_ready)
                out_valid <= 1'b0;

            if (advance && !empty) begin
                case (entry_step)
                    STEP_BODY: begin
                        if (body_last) begin
                            out_valid <= 1'b1;
                            out_error <= body_error;
                            if (total > 5'd8) begin
                                // Frame ends in a second word
                                out_last  <= 1'b0;
                                out_bytes <= 3'd0;
                                fill      <= total[2:0];
                                step      <= STEP_FLUSH;
                            end else begin
                                out_last  <= 1'b1;
                                out_bytes <= total[2:0];
                                fill      <= 3'd0;
                                step      <= head_valid ? STEP_HEADER : STEP_BODY;
                            end
                        end else if (total[3]) begin
                            out_valid <= 1'b1;
                            out_last  <= 1'b0;
                            out_error <= 1'b0;
                            out_bytes <= 3'd0;
                            fill      <= total[2:0];
                        end else begin
                            fill      <= total[2:0];
                        end
                    end

                    STEP_FLUSH: begin
                        out_valid <= 1'b1;
                        out_last  <= 1'b1;
                        out_bytes <= fill;
                        out_error <= body_error;
                        fill      <= 3'd0;
                        step      <= head_valid ? STEP_HEADER : STEP_BODY;
                    end

                    STEP_HEADER: begin
                        out_valid <= 1'b1;
                        out_last  <= 1'b0;
                        out_error <= 1'b0;
                        out_bytes <= 3'd0;
                        fill      <= 3'd6;
                        step      <= STEP_HEAD;
                    end

                    default: begin
                        if (total[3]) begin
                            out_valid <= 1'b1;
                            out_last  <= 1'b0;
                            out_error <= 1'b0;
                            out_bytes <= 3'd0;
                        end
                        fill <= total[2:0];
                        step <= STEP_BODY;
                    end
                endcase
            end
        end
    end

endmodule

`default_nettype wire
