// ---------------------------------------------------------------------------
// cdc_stat_counter.v  Event count crossed as a gray code
// ---------------------------------------------------------------------------
module cdc_stat_counter #(
    parameter WIDTH = 3
) (
    input  wire             src_clk,
    input  wire             src_reset,
    input  wire             src_event,

    input  wire             dst_clk,
    input  wire             dst_reset,
    output reg  [WIDTH-1:0] dst_gray
);

    // =======================================================================
    // Source count
    // =======================================================================
    // The count is kept in gray code only, with its parity in a flop of its
    // own. At even parity bit 0 changes, and at odd parity the bit above the
    // lowest one, or the top bit when the lowest one is in either of the two
    // top places. This needs no carry chain.
    reg [WIDTH-1:0] source_gray;
    reg             source_parity;

    // Written as an exclusive or of each bit with its change, because a
    // conditional inversion is mapped as an enable and an inverter per bit
    function [WIDTH-1:0] gray_step;
        input [WIDTH-1:0] gray;
        input             parity;
        integer i;
        reg     below_zero;
        begin
            below_zero   = 1'b1;
            gray_step[0] = gray[0] ^ ~parity;
            for (i = 1; i < WIDTH; i = i + 1) begin
                if (i >= 2)
                    below_zero = below_zero & ~gray[i-2];
                gray_step[i] = gray[i] ^ (parity & below_zero & (gray[i-1] | (i == WIDTH - 1)));
            end
        end
    endfunction

    always @(posedge src_clk or posedge src_reset) begin
        if (src_reset) begin
            source_gray   <= {WIDTH{1'b0}};
            source_parity <= 1'b0;
        end else if (src_event) begin
            source_gray   <= gray_step(source_gray, source_parity);
            source_parity <= ~source_parity;
        end
    end

    // =======================================================================
    // Destination count
    // =======================================================================
    // The count stays in gray code, so that its user can decode it after
    // selecting one of several.
    reg [WIDTH-1:0] sync_stage1;

    always @(posedge dst_clk or posedge dst_reset) begin
        if (dst_reset) begin
            sync_stage1 <= {WIDTH{1'b0}};
            dst_gray    <= {WIDTH{1'b0}};
        end else begin
            sync_stage1 <= source_gray;
            dst_gray    <= sync_stage1;
        end
    end

endmodule
