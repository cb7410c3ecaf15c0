// ---------------------------------------------------------------------------
// trace_fifo.v  Dual-clock FIFO with commit and reset handshake
// ---------------------------------------------------------------------------

module trace_fifo #(
    parameter WIDTH         = 144,
    parameter ADDRESS_WIDTH = 9
) (
    input  wire                     write_clk,
    input  wire                     write_reset,
    input  wire                     write_valid,
    input  wire [WIDTH-1:0]         write_data,
    output wire                     write_ready,
    output wire                     write_hold,
    output reg  [ADDRESS_WIDTH:0]   write_free,
    output reg                      write_lost_valid,
    output reg  [ADDRESS_WIDTH:0]   write_lost_count,

    input  wire                     read_clk,
    input  wire                     read_reset,
    output reg                      read_valid,
    output reg  [WIDTH-1:0]         read_data,
    input  wire                     read_take,
    input  wire                     read_commit,
    output wire                     read_hold,
    output wire [ADDRESS_WIDTH:0]   read_fill
);

    localparam DEPTH         = 1 << ADDRESS_WIDTH;
    localparam POINTER_WIDTH = ADDRESS_WIDTH + 1;

    function [POINTER_WIDTH-1:0] to_gray;
        input [POINTER_WIDTH-1:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    function [POINTER_WIDTH-1:0] to_binary;
        input [POINTER_WIDTH-1:0] gray;
        integer bit_index;
        begin
            to_binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
            for (bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1)
                to_binary[bit_index] = to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // Read-side pointer published to the write side
    reg [POINTER_WIDTH-1:0] commit_pointer_gray;

    // =======================================================================
    // Reset handshake
    // =======================================================================
    // A side leaving reset holds its pointers at zero until the other side
    // has acknowledged and dropped its acknowledge, so both restart empty.
    reg  write_request;
    reg  read_request;
    wire write_sees_read_request;
    wire write_sees_read_ack;
    wire read_sees_write_request;
    wire read_sees_write_ack;

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b1)) write_request_sync (
        .clk      (write_clk),
        .reset    (write_reset),
        .data_in  (read_request),
        .data_out (write_sees_read_request)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) write_ack_sync (
        .clk      (write_clk),
        .reset    (write_reset),
        .data_in  (read_sees_write_request),
        .data_out (write_sees_read_ack)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b1)) read_request_sync (
        .clk      (read_clk),
        .reset    (read_reset),
        .data_in  (write_request),
        .data_out (read_sees_write_request)
    );

    cdc_bit_sync #(.STAGES(2), .RESET_VALUE(1'b0)) read_ack_sync (
        .clk      (read_clk),
        .reset    (read_reset),
        .data_in  (write_sees_read_request),
        .data_out (read_sees_write_ack)
    );

    always @(posedge write_clk or posedge write_reset)
        if (write_reset)
            write_request <= 1'b1;
        else if (write_sees_read_ack)
            write_request <= 1'b0;

    always @(posedge read_clk or posedge read_reset)
        if (read_reset)
            read_request <= 1'b1;
        else if (read_sees_write_ack)
            read_request <= 1'b0;

    assign write_hold = write_request | write_sees_read_request | write_sees_read_ack;
    assign read_hold  = read_request | read_sees_write_request | read_sees_write_ack;

    // =======================================================================
    // Write side
    // =======================================================================
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] write_pointer_gray;
    reg  [POINTER_WIDTH-1:0] commit_gray_stage1;
    reg  [POINTER_WIDTH-1:0] commit_gray_stage2;
    reg  [POINTER_WIDTH-1:0] commit_seen;
    reg  [POINTER_WIDTH-1:0] commit_seen_late;
    reg  [POINTER_WIDTH-1:0] commit_seen_later;
    reg                      read_request_seen;

    wire [POINTER_WIDTH-1:0] write_used   = write_pointer - commit_seen;
    wire                     write_accept = write_valid && write_ready;

    assign write_ready = !write_hold && !write_used[ADDRESS_WIDTH];

    // Free space one clock late, so it may be one word too high
    always @(posedge write_clk)
        write_free <= DEPTH[POINTER_WIDTH-1:0] - write_used;

    always @(posedge write_clk)
        if (write_accept)
            memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;

    // The lost count uses the committed pointer from two clocks before the
    // read side's reset is seen, because the reset clears the gray pointer
    // and the cleared value can cross in the same clock as the request.
    always @(posedge write_clk) begin
        if (write_reset) begin
            write_pointer      <= {POINTER_WIDTH{1'b0}};
            write_pointer_gray <= {POINTER_WIDTH{1'b0}};
            commit_gray_stage1 <= {POINTER_WIDTH{1'b0}};
            commit_gray_stage2 <= {POINTER_WIDTH{1'b0}};
            commit_seen        <= {POINTER_WIDTH{1'b0}};
            commit_seen_late   <= {POINTER_WIDTH{1'b0}};
            commit_seen_later  <= {POINTER_WIDTH{1'b0}};
            read_request_seen  <= 1'b1;
            write_lost_valid   <= 1'b0;
            write_lost_count   <= {POINTER_WIDTH{1'b0}};
        end else begin
            read_request_seen <= write_sees_read_request;
            write_lost_valid  <= 1'b0;
            if (write_sees_read_request && !read_request_seen) begin
                write_lost_valid <= 1'b1;
                write_lost_count <= write_pointer - commit_seen_later;
            end

            if (write_hold) begin
                write_pointer      <= {POINTER_WIDTH{1'b0}};
                write_pointer_gray <= {POINTER_WIDTH{1'b0}};
                commit_gray_stage1 <= {POINTER_WIDTH{1'b0}};
                commit_gray_stage2 <= {POINTER_WIDTH{1'b0}};
                commit_seen        <= {POINTER_WIDTH{1'b0}};
                commit_seen_late   <= {POINTER_WIDTH{1'b0}};
                commit_seen_later  <= {POINTER_WIDTH{1'b0}};
            end else begin
                if (write_accept) begin
                    write_pointer      <= write_pointer + 1'b1;
                    write_pointer_gray <= to_gray(write_pointer + 1'b1);
                end
                commit_gray_stage1 <= commit_pointer_gray;
                commit_gray_stage2 <= commit_gray_stage1;
                commit_seen        <= to_binary(commit_gray_stage2);
                commit_seen_late   <= commit_seen;
                commit_seen_later  <= commit_seen_late;
            end
        end
    end

    // =======================================================================
    // Read side
    // =======================================================================
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [POINTER_WIDTH-1:0] commit_pointer;
    reg  [POINTER_WIDTH-1:0] write_gray_stage1;
    reg  [POINTER_WIDTH-1:0] write_gray_stage2;
    reg  [POINTER_WIDTH-1:0] write_seen;

    wire empty = read_pointer == write_seen;
    wire fetch = !read_hold && !empty && (!read_valid || read_take);

    assign read_fill = write_seen - read_pointer;

    // Block RAM output register, so no reset
    always @(posedge read_clk)
        if (fetch)
            read_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];

    always @(posedge read_clk) begin
        if (read_reset || read_hold) begin
            read_pointer        <= {POINTER_WIDTH{1'b0}};
            commit_pointer      <= {POINTER_WIDTH{1'b0}};
            commit_pointer_gray <= {POINTER_WIDTH{1'b0}};
            write_gray_stage1   <= {POINTER_WIDTH{1'b0}};
            write_gray_stage2   <= {POINTER_WIDTH{1'b0}};
            write_seen          <= {POINTER_WIDTH{1'b0}};
            read_valid          <= 1'b0;
        end else begin
            if (fetch) begin
                read_pointer <= read_pointer + 1'b1;
                read_valid   <= 1'b1;
            end else if (read_take) begin
                read_valid <= 1'b0;
            end

            if (read_commit) begin
                commit_pointer      <= commit_pointer + 1'b1;
                commit_pointer_gray <= to_gray(commit_pointer + 1'b1);
            end

            write_gray_stage1 <= write_pointer_gray;
            write_gray_stage2 <= write_gray_stage1;
            write_seen        <= to_binary(write_gray_stage2);
        end
    end

endmodule
