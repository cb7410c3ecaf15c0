// ---------------------------------------------------------------------------
// drop_counters.v  Per-SA drop-reason counters and counter trigger
// ---------------------------------------------------------------------------

module drop_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    // Merged record stream
    input  wire         record_valid,
    input  wire [127:0] record,

    // Same stream after the update pipeline, with the trigger result
    output reg          delayed_valid,
    output reg  [127:0] delayed_record,
    output reg          counter_match,

    // Counter trigger settings
    input  wire [8:0]   trigger_sa,
    input  wire [31:0]  trigger_mask,
    input  wire [31:0]  trigger_threshold,

    // Counter window, four-phase; address is the offset from 0xC000
    input  wire         reg_request,
    input  wire         reg_write,
    input  wire [13:0]  reg_address,
    output reg          reg_done,
    output reg  [7:0]   reg_status,
    output reg  [31:0]  reg_read_data,

    // Host clear of one SA, four-phase
    input  wire         clear_request,
    input  wire [7:0]   clear_sa,
    output reg          clear_done,

    // Status
    output reg          clearing,
    output reg  [31:0]  ecc_corrected,
    output reg  [31:0]  ecc_uncorrected
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = clock_enable | (|record) | (|trigger_sa) | (|trigger_mask) |
                  (|trigger_threshold) | reg_request | reg_write | (|reg_address) |
                  clear_request | (|clear_sa);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        delayed_valid   <= record_valid;
        delayed_record  <= record;
        counter_match   <= 1'b0;
        reg_done        <= 1'b0;
        reg_status      <= 8'd0;
        reg_read_data   <= 32'd0;
        clear_done      <= 1'b0;
        clearing        <= reset;
        ecc_corrected   <= 32'd0;
        ecc_uncorrected <= 32'd0;
    end

endmodule
