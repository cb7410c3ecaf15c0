// ---------------------------------------------------------------------------
// rgmii_rx_elastic.v  Receive sample buffer from rx_clk to tx_clk
// ---------------------------------------------------------------------------
module rgmii_rx_elastic #(
    parameter ADDR_WIDTH = 4
) (
    input  wire       rx_clk,
    input  wire       rx_reset,
    input  wire [3:0] rx_data_rise,
    input  wire [3:0] rx_data_fall,
    input  wire       rx_ctl_rise,
    input  wire       rx_ctl_fall,

    input  wire       clk,
    input  wire       reset,
    output wire       sample_valid,
    output wire [3:0] sample_data_rise,
    output wire [3:0] sample_data_fall,
    output wire       sample_ctl_rise,
    output wire       sample_ctl_fall
);

    localparam DEPTH         = 1 << ADDR_WIDTH;
    localparam POINTER_WIDTH = ADDR_WIDTH + 1;
    localparam [POINTER_WIDTH-1:0] HALF = DEPTH / 2;
    localparam [POINTER_WIDTH-1:0] FULL = DEPTH;

    function [POINTER_WIDTH-1:0] to_gray;
        input [POINTER_WIDTH-1:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    function [POINTER_WIDTH-1:0] to_binary;
        input [POINTER_WIDTH-1:0] gray;
        integer i;
        begin
            to_binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
            for (i = POINTER_WIDTH - 2; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i+1] ^ gray[i];
        end
    endfunction

    // Written on rx_clk and read without a clock, so it maps to
    // distributed RAM whose write clock is the only receive clock load
    reg [9:0] samples [0:DEPTH-1];

    // =======================================================================
    // Write side (rx_clk)
    // =======================================================================
    reg  [9:0]               capture;
    reg  [1:0]               idle_history;
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] write_gray;
    reg  [POINTER_WIDTH-1:0] read_gray;
    (* keep *) reg [POINTER_WIDTH-1:0] read_gray_meta;
    reg  [POINTER_WIDTH-1:0] read_gray_sync;
    reg  [POINTER_WIDTH-1:0] read_pointer_seen;

    wire [POINTER_WIDTH-1:0] write_fill = write_pointer - read_pointer_seen;

    // RX_CTL low on both edges is idle between frames. Two such samples
    // after every frame are always kept, because the MAC spends the first
    // on the frame end and may need the second to leave its discard state.
    wire capture_idle = ~capture[8] & ~capture[9];
    wire deletable    = capture_idle & idle_history[0] & idle_history[1];
    wire write_enable = ~(deletable & (write_fill > HALF)) & (write_fill != FULL);

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            capture           <= 10'd0;
            idle_history      <= 2'b00;
            write_pointer     <= {POINTER_WIDTH{1'b0}};
            write_gray        <= {POINTER_WIDTH{1'b0}};
            read_gray_meta    <= {POINTER_WIDTH{1'b0}};
            read_gray_sync    <= {POINTER_WIDTH{1'b0}};
            read_pointer_seen <= {POINTER_WIDTH{1'b0}};
        end else begin
            capture           <= {rx_ctl_fall, rx_ctl_rise, rx_data_fall, rx_data_rise};
            idle_history      <= {idle_history[0], capture_idle};
            read_gray_meta    <= read_gray;
            read_gray_sync    <= read_gray_meta;
            read_pointer_seen <= to_binary(read_gray_sync);
            if (write_enable) begin
                write_pointer <= write_pointer + 1'b1;
                write_gray    <= to_gray(write_pointer + 1'b1);
            end
        end
    end

    always @(posedge rx_clk) begin
        if (write_enable)
            samples[write_pointer[ADDR_WIDTH-1:0]] <= capture;
    end

    // =======================================================================
    // Read side (clk)
    // =======================================================================
    reg  [POINTER_WIDTH-1:0] read_pointer;
    (* keep *) reg [POINTER_WIDTH-1:0] write_gray_meta;
    reg  [POINTER_WIDTH-1:0] write_gray_sync;

    assign sample_valid = (write_gray_sync != read_gray);

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            read_pointer    <= {POINTER_WIDTH{1'b0}};
            read_gray       <= {POINTER_WIDTH{1'b0}};
            write_gray_meta <= {POINTER_WIDTH{1'b0}};
            write_gray_sync <= {POINTER_WIDTH{1'b0}};
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            if (sample_valid) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray    <= to_gray(read_pointer + 1'b1);
            end
        end
    end

    wire [9:0] sample = samples[read_pointer[ADDR_WIDTH-1:0]];

    assign sample_data_rise = sample[3:0];
    assign sample_data_fall = sample[7:4];
    assign sample_ctl_rise  = sample[8];
    assign sample_ctl_fall  = sample[9];

endmodule
