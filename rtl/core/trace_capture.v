// ---------------------------------------------------------------------------
// trace_capture.v  Event merge and timestamp for trace records
// ---------------------------------------------------------------------------

module trace_capture #(
    parameter SOURCES = 13,
    // Merge queue contents, as in trace_merge
    parameter [SOURCES*96-1:0] STORED = {SOURCES{96'hFFFFFFF1FFFFFFFFFFFFFFFF}},
    parameter [SOURCES*96-1:0] FIXED  = {SOURCES*96{1'b0}},
    parameter TIMESTAMP_BITS = 32
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  clock_enable,

    input  wire [SOURCES-1:0]    event_valid,
    input  wire [SOURCES*96-1:0] event_record,

    output wire                  trace_valid,
    output wire [127:0]          trace_record,
    input  wire                  trace_ready,

    output reg  [31:0]           timestamp,
    output wire [31:0]           records_lost,

    // Merged stream after the drop counters, with the counter trigger
    input  wire                  delayed_valid,
    input  wire [127:0]          delayed_record,
    input  wire                  counter_match,
    output reg  [8:0]            counter_trigger_sa,
    output reg  [31:0]           counter_trigger_mask,
    output reg  [31:0]           counter_trigger_threshold,

    // Trace registers, four-phase
    input  wire                  trace_reg_request,
    input  wire                  trace_reg_write,
    input  wire [7:0]            trace_reg_address,
    input  wire [31:0]           trace_reg_write_data,
    output reg                   trace_reg_done,
    output reg  [7:0]            trace_reg_status,
    output reg  [31:0]           trace_reg_read_data,

    // Filtered records to the SDRAM ring
    output wire                  store_valid,
    output wire [1:0]            store_kind,
    output wire [127:0]          store_record,
    input  wire                  store_ready,
    input  wire                  store_lost_valid,
    input  wire [15:0]           store_lost_count,
    input  wire [22:0]           ring_write_pointer,
    input  wire [22:0]           ring_read_pointer,
    input  wire                  ring_ready,
    input  wire                  ring_full
);

    localparam [7:0] EVENT_RECORDS_LOST = 8'h3F;

    // Timestamp
    always @(posedge clk) begin
        if (reset)
            timestamp <= 32'd0;
        else if (clock_enable)
            timestamp <= timestamp + 32'd1;
    end

    // Event queues and merge
    trace_merge #(
        .SOURCES        (SOURCES),
        .STORED         (STORED),
        .FIXED          (FIXED),
        .TIMESTAMP_BITS (TIMESTAMP_BITS)
    ) merge (
        .clk          (clk),
        .reset        (reset),
        .clock_enable (clock_enable),
        .timestamp    (timestamp),
        .event_valid  (event_valid),
        .event_record (event_record),
        .record_valid (trace_valid),
        .record       (trace_record),
        .record_ready (trace_ready),
        .records_lost (records_lost)
    );

    // =======================================================================
    // Trace registers
    // =======================================================================
    localparam [7:0] STATUS_DONE    = 8'h00;
    localparam [7:0] STATUS_REFUSED = 8'h01;
    localparam [7:0] STATUS_NO_SUCH = 8'h02;

    localparam [1:0] KIND_RECORD      = 2'd0;
    localparam [1:0] KIND_PRE_TRIGGER = 2'd1;
    localparam [1:0] KIND_CLEAR       = 2'd2;

    localparam [2:0] CAPTURE_ARMED     = 3'd1;
    localparam [2:0] CAPTURE_TRIGGERED = 3'd2;
    localparam [2:0] CAPTURE_POST      = 3'd3;
    localparam [2:0] CAPTURE_STOPPED   = 3'd4;

    reg         capture_enable;
    reg [15:0]  port_enable;
    reg [63:0]  event_enable;
    reg [31:0]  start_trigger;
    reg [15:0]  start_mask;
    reg [31:0]  stop_trigger;
    reg [15:0]  stop_mask;
    reg [22:0]  pre_trigger_count;
    reg [23:0]  post_trigger_count;
    reg [31:0]  records_written;
    reg [31:0]  records_dropped;

    reg [2:0]   capture_state;
    reg [23:0]  post_remaining;
    reg         command_pending;
    reg         arm_request;
    reg         clear_request;

    wire [7:0]  register_offset = trace_reg_address;
    wire        register_aligned = trace_reg_address[1:0] == 2'b00;

    // =======================================================================
    // SA enables
    // =======================================================================
    // Two copies in distributed RAM, one read by the tap and one by the host.
    // A word reads as all ones until it is written after reset, because the
    // RAM itself has no reset.
    reg [31:0] sa_enable_tap  [0:7];
    reg [31:0] sa_enable_host [0:7];
    reg [7:0]  sa_enable_written;

    wire sa_enable_access = trace_reg_request && !trace_reg_done && register_aligned &&
                            register_offset >= 8'h40 && register_offset <= 8'h5C;
    wire sa_enable_write  = clock_enable && !reset && sa_enable_access && trace_reg_write;

    always @(posedge clk) begin
        if (sa_enable_write) begin
            sa_enable_tap[register_offset[4:2]]  <= trace_reg_write_data;
            sa_enable_host[register_offset[4:2]] <= trace_reg_write_data;
        end
    end

    always @(posedge clk) begin
        if (reset)
            sa_enable_written <= 8'd0;
        else if (sa_enable_write)
            sa_enable_written[register_offset[4:2]] <= 1'b1;
    end

    wire [31:0] sa_enable_tap_word  = sa_enable_tap[delayed_record[79:77]];
    wire [31:0] sa_enable_host_word = sa_enable_host[register_offset[4:2]] |
                                      {32{!sa_enable_written[register_offset[4:2]]}};
    wire        sa_enabled          = sa_enable_tap_word[delayed_record[76:72]] ||
                                      !sa_enable_written[delayed_record[79:77]];

    // =======================================================================
    // Record tap: filters and triggers
    // =======================================================================
    // The tap sees the stream after the drop counter pipeline, so that the
    // counter trigger is known with its record. The filter and trigger
    // results are registered with the record, one more clock.
    wire        tap_in     = delayed_valid;
    wire [7:0]  tap_type   = delayed_record[95:88];
    wire [7:0]  tap_status = delayed_record[87:80];
    wire [7:0]  tap_sa     = delayed_record[79:72];
    wire [3:0]  tap_port   = delayed_record[71:68];

    wire tap_passes_in = tap_type == EVENT_RECORDS_LOST ||
                         (port_enable[tap_port] && tap_type[7:6] == 2'b00 &&
                          event_enable[tap_type[5:0]] && sa_enabled);
    wire start_event_match = tap_type == start_trigger[23:16] &&
                             ((tap_status ^ start_trigger[15:8]) & start_mask[15:8]) == 8'd0 &&
                             ((tap_sa ^ start_trigger[7:0]) & start_mask[7:0]) == 8'd0;
    wire stop_event_match  = tap_type == stop_trigger[23:16] &&
                             ((tap_status ^ stop_trigger[15:8]) & stop_mask[15:8]) == 8'd0 &&
                             ((tap_sa ^ stop_trigger[7:0]) & stop_mask[7:0]) == 8'd0;

    // Bit 30 of a trigger selects the counter trigger
    wire start_match_in = start_trigger[31] && (start_trigger[30] ? counter_match : start_event_match);
    wire stop_match_in  = stop_trigger[31] && (stop_trigger[30] ? counter_match : stop_event_match);

    reg         tap;
    reg [127:0] tap_record;
    reg         tap_passes;
    reg         start_match;
    reg         stop_match;

    always @(posedge clk) begin
        if (reset) begin
            tap         <= 1'b0;
            tap_record  <= 128'd0;
            tap_passes  <= 1'b0;
            start_match <= 1'b0;
            stop_match  <= 1'b0;
        end else if (clock_enable) begin
            tap         <= tap_in;
            tap_record  <= delayed_record;
            tap_passes  <= tap_passes_in;
            start_match <= start_match_in;
            stop_match  <= stop_match_in;
        end
    end

    wire capturing = capture_state == CAPTURE_ARMED || capture_state == CAPTURE_TRIGGERED ||
                     capture_state == CAPTURE_POST;
    wire store_candidate = tap && capture_enable && capturing && tap_passes;
    wire [1:0] candidate_kind = capture_state == CAPTURE_ARMED && !start_match ?
                                KIND_PRE_TRIGGER : KIND_RECORD;

    // =======================================================================
    // Store offer
    // =======================================================================
    // One offer a clock, taken or dropped at once, because the unfiltered
    // stream above never waits. A ring command keeps its place in the record
    // order: a record tapped before it leaves first, one tapped after it
    // waits in the skid register.
    reg         skid_valid;
    reg         skid_after_command;
    reg [1:0]   skid_kind;
    reg [127:0] skid_record;
    reg [31:0]  store_lost_pending;

    wire skid_first     = skid_valid && !skid_after_command;
    wire offer_skid     = skid_first || (skid_valid && !command_pending);
    wire offer_command  = !skid_first && command_pending;
    wire offer_record   = !skid_valid && !command_pending && store_candidate;
    wire offer_lost     = !skid_valid && !command_pending && !store_candidate &&
                          store_lost_pending != 32'd0;
    wire offer          = offer_skid || offer_command || offer_record || offer_lost;
    wire skid_keep      = skid_valid && !offer_skid;
    wire to_skid        = store_candidate && !offer_record && !skid_keep;
    wire candidate_drop = store_candidate && skid_keep;

    wire [15:0]  lost_field = store_lost_pending[31:16] != 16'd0 ? 16'hFFFF :
                                                                   store_lost_pending[15:0];
    wire [127:0] lost_record = {timestamp, EVENT_RECORDS_LOST, 8'h00, 8'h00, 4'hF, 4'h0, 32'd0,
                                lost_field, 16'd0};
    wire [127:0] command_record = {105'd0, pre_trigger_count};

    assign store_valid  = offer && clock_enable;
    assign store_kind   = offer_skid    ? skid_kind :
                          offer_command ? KIND_CLEAR :
                          offer_record  ? candidate_kind : KIND_RECORD;
    assign store_record = offer_skid    ? skid_record :
                          offer_command ? command_record :
                          offer_record  ? tap_record : lost_record;

    wire        offer_dropped = (offer_skid || offer_record) && !store_ready;
    wire [31:0] lost_added    = {31'd0, offer_dropped} + {31'd0, candidate_drop} +
                                (store_lost_valid ? {16'd0, store_lost_count} : 32'd0);

    always @(posedge clk) begin
        if (reset) begin
            capture_enable     <= 1'b1;
            port_enable        <= 16'hFFFF;
            event_enable       <= {64{1'b1}};
            start_trigger      <= 32'd0;
            start_mask         <= 16'd0;
            stop_trigger       <= 32'd0;
            stop_mask          <= 16'd0;
            counter_trigger_sa        <= 9'd0;
            counter_trigger_mask      <= 32'd0;
            counter_trigger_threshold <= 32'd1;
            pre_trigger_count  <= 23'd0;
            post_trigger_count <= 24'd0;
            records_written    <= 32'd0;
            records_dropped    <= 32'd0;
            capture_state      <= CAPTURE_TRIGGERED;
            post_remaining     <= 24'd0;
            command_pending    <= 1'b0;
            arm_request        <= 1'b0;
            clear_request      <= 1'b0;
            skid_valid         <= 1'b0;
            skid_after_command <= 1'b0;
            skid_kind          <= KIND_RECORD;
            skid_record        <= 128'd0;
            store_lost_pending       <= 32'd0;
            trace_reg_done      <= 1'b0;
            trace_reg_status    <= STATUS_DONE;
            trace_reg_read_data <= 32'd0;
        end else if (clock_enable) begin
            arm_request   <= 1'b0;
            clear_request <= 1'b0;

            // Triggers
            if (tap && capture_enable) begin
                case (capture_state)
                    CAPTURE_ARMED:
                        if (start_match)
                            capture_state <= CAPTURE_TRIGGERED;
                    CAPTURE_TRIGGERED:
                        if (stop_match) begin
                            post_remaining <= post_trigger_count;
                            capture_state  <= post_trigger_count == 24'd0 ? CAPTURE_STOPPED
                                                                          : CAPTURE_POST;
                        end
                    CAPTURE_POST:
                        if (tap_passes) begin
                            post_remaining <= post_remaining - 24'd1;
                            if (post_remaining == 24'd1)
                                capture_state <= CAPTURE_STOPPED;
                        end
                    default: ;
                endcase
            end

            // Offer bookkeeping
            skid_valid <= to_skid || skid_keep;
            if (to_skid) begin
                skid_after_command <= command_pending;
                skid_kind          <= candidate_kind;
                skid_record        <= tap_record;
            end
            if (offer_command && store_ready)
                command_pending <= 1'b0;
            if ((offer_skid || offer_record || offer_lost) && store_ready)
                records_written <= records_written + 32'd1;
            if (offer_lost && store_ready)
                store_lost_pending <= store_lost_pending - {16'd0, lost_field} + lost_added;
            else
                store_lost_pending <= store_lost_pending + lost_added;
            records_dropped <= records_dropped + lost_added;

            // Arm and clear take effect after the register access
            if (arm_request) begin
                command_pending <= 1'b1;
                capture_state   <= start_trigger[31] ? CAPTURE_ARMED : CAPTURE_TRIGGERED;
            end
            if (clear_request) begin
                command_pending <= 1'b1;
                records_written <= 32'd0;
                records_dropped <= 32'd0;
                store_lost_pending    <= 32'd0;
            end

            // Register access, four-phase
            if (trace_reg_request && !trace_reg_done) begin
                trace_reg_done      <= 1'b1;
                trace_reg_status    <= STATUS_DONE;
                trace_reg_read_data <= 32'd0;
                if (!register_aligned) begin
                    trace_reg_status <= STATUS_NO_SUCH;
                end else if (register_offset >= 8'h40 && register_offset <= 8'h5C) begin
                    if (!trace_reg_write)
                        trace_reg_read_data <= sa_enable_host_word;
                end else begin
                    case (register_offset)
                        8'h00: if (trace_reg_write) begin
                                   capture_enable <= trace_reg_write_data[0];
                                   arm_request    <= trace_reg_write_data[1];
                                   clear_request  <= trace_reg_write_data[2];
                               end else begin
                                   trace_reg_read_data <= {31'd0, capture_enable};
                               end
                        8'h04: if (trace_reg_write) trace_reg_status <= STATUS_REFUSED;
                               else trace_reg_read_data <= {26'd0, command_pending, ring_full,
                                                            ring_ready,
                                                            capture_state == CAPTURE_STOPPED,
                                                            capture_state == CAPTURE_TRIGGERED ||
                                                            capture_state == CAPTURE_POST,
                                                            capture_state == CAPTURE_ARMED};
                        8'h08: if (trace_reg_write) port_enable <= trace_reg_write_data[15:0];
                               else trace_reg_read_data <= {16'd0, port_enable};
                        8'h10: if (trace_reg_write) event_enable[31:0] <= trace_reg_write_data;
                               else trace_reg_read_data <= event_enable[31:0];
                        8'h14: if (trace_reg_write) event_enable[63:32] <= trace_reg_write_data;
                               else trace_reg_read_data <= event_enable[63:32];
                        8'h18: if (trace_reg_write) start_trigger <= trace_reg_write_data & 32'hC0FFFFFF;
                               else trace_reg_read_data <= start_trigger;
                        8'h1C: if (trace_reg_write) start_mask <= trace_reg_write_data[15:0];
                               else trace_reg_read_data <= {16'd0, start_mask};
                        8'h20: if (trace_reg_write) stop_trigger <= trace_reg_write_data & 32'hC0FFFFFF;
                               else trace_reg_read_data <= stop_trigger;
                        8'h24: if (trace_reg_write) stop_mask <= trace_reg_write_data[15:0];
                               else trace_reg_read_data <= {16'd0, stop_mask};
                        8'h28: if (trace_reg_write) pre_trigger_count <= trace_reg_write_data[22:0];
                               else trace_reg_read_data <= {9'd0, pre_trigger_count};
                        8'h2C: if (trace_reg_write) post_trigger_count <= trace_reg_write_data[23:0];
                               else trace_reg_read_data <= {8'd0, post_trigger_count};
                        8'h30: if (trace_reg_write) trace_reg_status <= STATUS_REFUSED;
                               else trace_reg_read_data <= records_written;
                        8'h34: if (trace_reg_write) trace_reg_status <= STATUS_REFUSED;
                               else trace_reg_read_data <= records_dropped;
                        8'h38: if (trace_reg_write) trace_reg_status <= STATUS_REFUSED;
                               else trace_reg_read_data <= records_lost;
                        8'h60: if (trace_reg_write) trace_reg_status <= STATUS_REFUSED;
                               else trace_reg_read_data <= {9'd0, ring_write_pointer};
                        8'h64: if (trace_reg_write) trace_reg_status <= STATUS_REFUSED;
                               else trace_reg_read_data <= {9'd0, ring_read_pointer};
                        8'h68: if (trace_reg_write) counter_trigger_sa <= trace_reg_write_data[8:0];
                               else trace_reg_read_data <= {23'd0, counter_trigger_sa};
                        8'h6C: if (trace_reg_write) counter_trigger_mask <= trace_reg_write_data;
                               else trace_reg_read_data <= counter_trigger_mask;
                        8'h70: if (trace_reg_write) counter_trigger_threshold <= trace_reg_write_data;
                               else trace_reg_read_data <= counter_trigger_threshold;
                        default: trace_reg_status <= STATUS_NO_SUCH;
                    endcase
                end
            end else if (!trace_reg_request && trace_reg_done) begin
                trace_reg_done <= 1'b0;
            end
        end
    end

endmodule
