// ---------------------------------------------------------------------------
// async_fifo.v  Gray-pointer dual-clock FIFO with reset handshake
// ---------------------------------------------------------------------------
module async_fifo #(
    parameter WIDTH      = 36,
    parameter ADDR_WIDTH = 9,
    // 0 where wr_publish is tied high and wr_rewind low
    parameter PUBLISH    = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_reset,
    input  wire                  wr_valid,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_ready,
    input  wire                  wr_publish,
    input  wire                  wr_rewind,
    input  wire                  wr_mark,
    output reg  [ADDR_WIDTH:0]   wr_free,
    output wire                  wr_hold,

    input  wire                  rd_clk,
    input  wire                  rd_reset,
    output wire                  rd_valid,
    output wire [WIDTH-1:0]      rd_data,
    input  wire                  rd_ready,
    output wire                  rd_mark_pending,
    input  wire                  rd_mark_take,
    output wire [ADDR_WIDTH:0]   rd_fill,
    output wire [ADDR_WIDTH:0]   rd_words,
    output wire                  rd_hold
);

    localparam DEPTH         = 1 << ADDR_WIDTH;
    localparam POINTER_WIDTH = ADDR_WIDTH + 1;

    function [POINTER_WIDTH-1:0] to_gray;
        input [POINTER_WIDTH-1:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    // Gray to binary in two register stages of one LUT each. The first
    // stage folds each bit with the bits above it inside its group of four,
    // the second adds the parities of the groups above.
    localparam GROUP = 4;

    function [POINTER_WIDTH-1:0] fold_groups;
        input [POINTER_WIDTH-1:0] gray;
        integer i;
        begin
            for (i = POINTER_WIDTH - 1; i >= 0; i = i - 1)
                if ((POINTER_WIDTH - 1 - i) % GROUP == 0)
                    fold_groups[i] = gray[i];
                else
                    fold_groups[i] = fold_groups[i+1] ^ gray[i];
        end
    endfunction

    function [POINTER_WIDTH-1:0] join_groups;
        input [POINTER_WIDTH-1:0] folded;
        integer i;
        integer group;
        begin
            for (i = 0; i < POINTER_WIDTH; i = i + 1) begin
                join_groups[i] = folded[i];
                for (group = 0; group < (POINTER_WIDTH - 1 - i) / GROUP; group = group + 1)
                    join_groups[i] = join_groups[i] ^ folded[POINTER_WIDTH - GROUP * (group + 1)];
            end
        end
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // Write pointers
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] write_start;
    reg                      publish_previous;
    reg  [POINTER_WIDTH-1:0] write_published;
    reg  [POINTER_WIDTH-1:0] write_published_gray;
    reg  [POINTER_WIDTH-1:0] write_mark_count;
    reg  [POINTER_WIDTH-1:0] write_mark_gray;
    reg  [POINTER_WIDTH-1:0] read_gray_stage1;
    reg  [POINTER_WIDTH-1:0] read_gray_stage2;
    reg  [POINTER_WIDTH-1:0] read_gray_folded;
    reg  [POINTER_WIDTH-1:0] read_pointer_seen;
    reg                      write_open;

    // Read pointers
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer_gray;
    reg  [POINTER_WIDTH-1:0] read_mark_gray;
    reg  [POINTER_WIDTH-1:0] read_mark_next;
    reg  [POINTER_WIDTH-1:0] write_gray_stage1;
    reg  [POINTER_WIDTH-1:0] write_gray_stage2;
    reg  [POINTER_WIDTH-1:0] write_gray_folded;
    reg  [POINTER_WIDTH-1:0] write_pointer_seen;
    reg                      read_open;
    reg  [POINTER_WIDTH-1:0] read_mark_gray_following;
    reg  [POINTER_WIDTH-1:0] mark_gray_stage1;
    reg  [POINTER_WIDTH-1:0] mark_gray_stage2;
    reg                      mark_waiting;
    reg                      output_valid;
    reg  [WIDTH-1:0]         output_data;

    // =======================================================================
    // Reset handshake
    // =======================================================================
    // A side that leaves reset raises its request and keeps its pointers at
    // zero until the other side has acknowledged and then dropped the
    // acknowledge, so both sides restart from an empty FIFO together.
    reg  write_request;
    reg  read_request;
    wire write_sees_read_request;
    wire write_sees_read_ack;
    wire read_sees_write_request;
    wire read_sees_write_ack;

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b1)) sync_write_request (
        .clk      (wr_clk),
        .reset    (wr_reset),
        .data_in  (read_request),
        .data_out (write_sees_read_request)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) sync_write_ack (
        .clk      (wr_clk),
        .reset    (wr_reset),
        .data_in  (read_sees_write_request),
        .data_out (write_sees_read_ack)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b1)) sync_read_request (
        .clk      (rd_clk),
        .reset    (rd_reset),
        .data_in  (write_request),
        .data_out (read_sees_write_request)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) sync_read_ack (
        .clk      (rd_clk),
        .reset    (rd_reset),
        .data_in  (write_sees_read_request),
        .data_out (read_sees_write_ack)
    );

    always @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset)
            write_request <= 1'b1;
        else if (write_sees_read_ack)
            write_request <= 1'b0;
    end

    always @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset)
            read_request <= 1'b1;
        else if (read_sees_write_ack)
            read_request <= 1'b0;
    end

    // Each hold is registered so that its users see one flop. It rises one
    // clock after the other side's request arrives and falls one clock after
    // the acknowledge drops, which only lengthens the handshake.
    reg write_hold;
    reg read_hold;

    always @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset)
            write_hold <= 1'b1;
        else
            write_hold <= write_request | write_sees_read_request | write_sees_read_ack;
    end

    always @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset)
            read_hold <= 1'b1;
        else
            read_hold <= read_request | read_sees_write_request | read_sees_write_ack;
    end

    assign wr_hold = write_hold;
    assign rd_hold = read_hold;

    // =======================================================================
    // Write side
    // =======================================================================
    // Free space is the read pointer less the write pointer with the top bit
    // inverted. write_open is registered from the free space of this clock
    // less this clock's write. It ignores a read seen on the same clock, so
    // it can only report full one clock too long, never too short.
    wire [POINTER_WIDTH-1:0] write_room   = read_pointer_seen - write_pointer;
    wire [POINTER_WIDTH-1:0] write_space  = {~write_room[ADDR_WIDTH], write_room[ADDR_WIDTH-1:0]};
    wire                     space_many   = |write_space[POINTER_WIDTH-1:1];
    wire                     space_one    = (write_space == {{ADDR_WIDTH{1'b0}}, 1'b1});
    wire                     write_accept = wr_valid & wr_ready;

    // Words written while wr_publish is low stay invisible to the reader
    // until it rises again, and wr_rewind drops them. The published pointer
    // then catches up one step per clock, so its gray code never changes in
    // two bits at once.
    wire [POINTER_WIDTH-1:0] publish_target =
        (wr_publish | publish_previous) ? write_pointer : write_start;
    wire publish_step = (write_published != publish_target);

    assign wr_ready = ~wr_hold & write_open;

    always @(posedge wr_clk) begin
        if (write_accept)
            memory[write_pointer[ADDR_WIDTH-1:0]] <= wr_data;
    end

    // The write side takes the hold as a synchronous clear and has no
    // asynchronous reset. The reset sets write_hold at once, so the hold
    // covers the reset and several clocks after it, and wr_ready is masked
    // while the registers catch up.
    always @(posedge wr_clk) begin
        if (wr_hold) begin
            wr_free              <= DEPTH[POINTER_WIDTH-1:0];
            write_pointer        <= {POINTER_WIDTH{1'b0}};
            write_start          <= {POINTER_WIDTH{1'b0}};
            publish_previous     <= 1'b1;
            write_published      <= {POINTER_WIDTH{1'b0}};
            write_published_gray <= {POINTER_WIDTH{1'b0}};
            write_mark_count     <= {POINTER_WIDTH{1'b0}};
            write_mark_gray      <= {POINTER_WIDTH{1'b0}};
            read_gray_stage1     <= {POINTER_WIDTH{1'b0}};
            read_gray_stage2     <= {POINTER_WIDTH{1'b0}};
            read_gray_folded     <= {POINTER_WIDTH{1'b0}};
            read_pointer_seen    <= {POINTER_WIDTH{1'b0}};
            write_open           <= 1'b1;
        end else begin
            // Free space, one clock behind the pointers
            wr_free    <= write_space;
            write_open <= space_many | (space_one & ~write_accept);

            // Write pointer
            if (wr_rewind)
                write_pointer <= write_start;
            else if (write_accept)
                write_pointer <= write_pointer + 1'b1;

            publish_previous <= wr_publish;
            if (publish_previous & ~wr_publish)
                write_start <= write_pointer;

            // Published pointer. Without publish control it is the write
            // pointer one clock late, which also moves one step at a time.
            if (PUBLISH == 0) begin
                write_published      <= write_pointer;
                write_published_gray <= to_gray(write_pointer);
            end else if (publish_step) begin
                write_published      <= write_published + 1'b1;
                write_published_gray <= to_gray(write_published + 1'b1);
            end

            // Marks
            if (wr_mark) begin
                write_mark_count <= write_mark_count + 1'b1;
                write_mark_gray  <= to_gray(write_mark_count + 1'b1);
            end

            // Read pointer crossing and decode
            read_gray_stage1  <= read_pointer_gray;
            read_gray_stage2  <= read_gray_stage1;
            read_gray_folded  <= fold_groups(read_gray_stage2);
            read_pointer_seen <= join_groups(read_gray_folded);
        end
    end

    // =======================================================================
    // Read side
    // =======================================================================
    // read_open and mark_waiting are registered in the same way as
    // write_open. They may report a word or mark one clock late, never early.
    wire [POINTER_WIDTH-1:0] read_words = write_pointer_seen - read_pointer;
    wire words_many = |read_words[POINTER_WIDTH-1:1];
    wire words_one  = (read_words == {{ADDR_WIDTH{1'b0}}, 1'b1});
    wire fetch      = ~rd_hold & read_open & (~output_valid | rd_ready);
    wire mark_take  = rd_mark_take & rd_mark_pending;

    assign rd_valid        = output_valid;
    assign rd_data         = output_data;
    assign rd_fill         = read_words + {{ADDR_WIDTH{1'b0}}, output_valid};
    assign rd_words        = read_words;
    assign rd_mark_pending = ~rd_hold & mark_waiting;

    // Block RAM output register, so no reset
    always @(posedge rd_clk) begin
        if (fetch)
            output_data <= memory[read_pointer[ADDR_WIDTH-1:0]];
    end

    always @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset)
            output_valid <= 1'b0;
        else if (rd_hold)
            output_valid <= 1'b0;
        else if (fetch)
            output_valid <= 1'b1;
        else if (rd_ready)
            output_valid <= 1'b0;
    end

    // As on the write side, the hold clears the pointers. rd_fill is stale
    // only between the reset edge and the next clock, while the reader is
    // itself in reset.
    always @(posedge rd_clk) begin
        if (rd_hold) begin
            read_pointer       <= {POINTER_WIDTH{1'b0}};
            write_pointer_seen <= {POINTER_WIDTH{1'b0}};
            read_pointer_gray  <= {POINTER_WIDTH{1'b0}};
            read_open          <= 1'b0;
            read_mark_next     <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            read_mark_gray     <= {POINTER_WIDTH{1'b0}};
            read_mark_gray_following <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            write_gray_stage1  <= {POINTER_WIDTH{1'b0}};
            write_gray_stage2  <= {POINTER_WIDTH{1'b0}};
            write_gray_folded  <= {POINTER_WIDTH{1'b0}};
            mark_gray_stage1   <= {POINTER_WIDTH{1'b0}};
            mark_gray_stage2   <= {POINTER_WIDTH{1'b0}};
            mark_waiting       <= 1'b0;
        end else begin
            read_open <= words_many | (words_one & ~fetch);
            if (fetch) begin
                read_pointer      <= read_pointer + 1'b1;
                read_pointer_gray <= to_gray(read_pointer + 1'b1);
            end

            // Marks
            mark_waiting <= mark_take ? (mark_gray_stage2 != read_mark_gray_following)
                                      : (mark_gray_stage2 != read_mark_gray);
            if (mark_take) begin
                read_mark_next           <= read_mark_next + 1'b1;
                read_mark_gray           <= read_mark_gray_following;
                read_mark_gray_following <= to_gray(read_mark_next + 1'b1);
            end

            // Write pointer and mark crossing and decode
            write_gray_stage1  <= write_published_gray;
            write_gray_stage2  <= write_gray_stage1;
            write_gray_folded  <= fold_groups(write_gray_stage2);
            write_pointer_seen <= join_groups(write_gray_folded);
            mark_gray_stage1   <= write_mark_gray;
            mark_gray_stage2   <= mark_gray_stage1;
        end
    end

endmodule
