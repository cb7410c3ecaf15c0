// ---------------------------------------------------------------------------
// decap_requester.v  Decap SA context requests and counter queue
// ---------------------------------------------------------------------------

`default_nettype none

module decap_requester (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    // Header reads, held until read_done
    input  wire         read_valid,
    input  wire [7:0]   read_sa,
    input  wire [2:0]   read_word,
    output reg          read_done,
    output reg  [63:0]  read_data,

    // Head write-back, held until writeback_taken
    input  wire         writeback_valid,
    input  wire [7:0]   writeback_sa,
    input  wire [32:0]  writeback_head,
    output wire         writeback_taken,
    output reg          writeback_done,

    // Counter additions
    input  wire         count_push,
    input  wire [7:0]   count_sa,
    input  wire [2:0]   count_word,
    input  wire         count_high,
    input  wire [31:0]  count_value,
    output wire         count_room,
    output wire         idle,

    // SA context port
    output reg          sa_req_valid,
    input  wire         sa_req_ready,
    output reg  [2:0]   sa_req_op,
    output reg  [7:0]   sa_req_sa,
    output reg  [2:0]   sa_req_word,
    output reg  [63:0]  sa_req_data,
    output reg  [63:0]  sa_req_mask,
    input  wire         sa_rsp_valid,
    input  wire [63:0]  sa_rsp_data
);

    localparam [2:0] OP_READ  = 3'd0;
    localparam [2:0] OP_WRITE = 3'd1;
    localparam [2:0] OP_ADD   = 3'd2;

    localparam [1:0] KIND_READ  = 2'd0;
    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_ADD   = 2'd2;

    // ------------------------------------------------------------------------
    // Counter queue
    // ------------------------------------------------------------------------

    // An addition touches one half of its word, so an entry keeps the half
    // and its 32-bit value instead of the whole data word
    reg  [43:0] queue [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    wire        queue_pop;

    always @(posedge clk) begin
        if (clock_enable && count_push)
            queue[write_pointer] <= {count_sa, count_word, count_high, count_value};
    end

    wire [43:0] queue_head = queue[read_pointer];
    wire        head_high  = queue_head[32];
    wire [31:0] head_value = queue_head[31:0];

    // Two entries of room, because a source pushes at most two additions
    // for one decision
    assign count_room = (count <= 5'd14);

    // ------------------------------------------------------------------------
    // One request outstanding
    // ------------------------------------------------------------------------

    reg         waiting;
    reg  [1:0]  kind;

    wire        free       = !sa_req_valid && !waiting;
    wire        take_read  = free && read_valid && !read_done;
    wire        take_write = free && !read_valid && writeback_valid;
    wire        take_add   = free && !read_valid && !writeback_valid && (count != 5'd0);

    assign writeback_taken = take_write;
    assign queue_pop       = take_add;
    assign idle            = free && (count == 5'd0) && !count_push;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer  <= 4'd0;
            read_pointer   <= 4'd0;
            count          <= 5'd0;
            waiting        <= 1'b0;
            kind           <= KIND_READ;
            read_done      <= 1'b0;
            read_data      <= 64'd0;
            writeback_done <= 1'b0;
            sa_req_valid   <= 1'b0;
            sa_req_op      <= OP_READ;
            sa_req_sa      <= 8'd0;
            sa_req_word    <= 3'd0;
            sa_req_data    <= 64'd0;
            sa_req_mask    <= 64'd0;
        end else if (clock_enable) begin
            read_done      <= 1'b0;
            writeback_done <= 1'b0;

            if (count_push)
                write_pointer <= write_pointer + 4'd1;
            if (queue_pop)
                read_pointer <= read_pointer + 4'd1;
            count <= count + {4'd0, count_push} - {4'd0, queue_pop};

            if (take_read) begin
                sa_req_valid <= 1'b1;
                kind         <= KIND_READ;
                sa_req_op    <= OP_READ;
                sa_req_sa    <= read_sa;
                sa_req_word  <= read_word;
                sa_req_data  <= 64'd0;
                sa_req_mask  <= 64'd0;
            end else if (take_write) begin
                sa_req_valid <= 1'b1;
                kind         <= KIND_WRITE;
                sa_req_op    <= OP_WRITE;
                sa_req_sa    <= writeback_sa;
                sa_req_word  <= 3'd2;
                sa_req_data  <= {31'd0, writeback_head};
                sa_req_mask  <= {31'd0, {33{1'b1}}};
            end else if (take_add) begin
                sa_req_valid <= 1'b1;
                kind         <= KIND_ADD;
                sa_req_op    <= OP_ADD;
                sa_req_sa    <= queue_head[43:36];
                sa_req_word  <= queue_head[35:33];
                sa_req_data  <= head_high ? {head_value, 32'd0} : {32'd0, head_value};
                sa_req_mask  <= 64'd0;
            end else if (sa_req_valid && sa_req_ready) begin
                sa_req_valid <= 1'b0;
                waiting      <= 1'b1;
            end

            if ((waiting || (sa_req_valid && sa_req_ready)) && sa_rsp_valid) begin
                waiting <= 1'b0;
                if (kind == KIND_READ) begin
                    read_done <= 1'b1;
                    read_data <= sa_rsp_data;
                end
                if (kind == KIND_WRITE)
                    writeback_done <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
