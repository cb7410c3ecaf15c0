// ---------------------------------------------------------------------------
// encap_closer.v  Sequence numbers, SA header reads and counters
// ---------------------------------------------------------------------------

module encap_closer (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_enable,

    input  wire         close_push,
    input  wire [42:0]  close_entry,
    output wire         close_full,

    output wire         sa_request,
    output reg  [2:0]   sa_operation,
    output reg  [2:0]   sa_word,
    output wire [7:0]   sa_index,
    output reg  [63:0]  sa_data,
    input  wire         sa_accept,
    input  wire         sa_response,
    input  wire [31:0]  sa_response_sequence,
    input  wire         sa_response_stopped,

    output wire         transmit_push,
    output wire [63:0]  transmit_entry,
    input  wire         transmit_full,

    output wire         event_request,
    output wire [7:0]   event_type,
    output wire [7:0]   event_status,
    output wire [7:0]   event_sa,
    output wire [31:0]  event_sequence,
    output wire [15:0]  event_length,
    output wire [15:0]  event_argument,
    input  wire         event_taken,

    output reg  [17:0]  free_onehot,
    output reg          close_done,
    output reg          sequence_taken,
    output wire         idle
);

    localparam [2:0] OP_ADD      = 3'd2,
                     OP_NEXT_SEQ = 3'd3;

    localparam [3:0] C_IDLE         = 4'd0,
                     C_SEQUENCE     = 4'd1,
                     C_PUSH         = 4'd2,
                     C_ADD_PACKETS  = 4'd3,
                     C_ADD_PAYLOADS = 4'd4,
                     C_ADD_BYTES    = 4'd5,
                     C_STOP         = 4'd6,
                     C_STOP_ADD     = 4'd7,
                     C_DONE         = 4'd8,
                     C_STOP_REKEY   = 4'd9;

    localparam [7:0] EVENT_PAYLOAD_CLOSED = 8'h02,
                     EVENT_REKEY_NEEDED   = 8'h20,
                     STATUS_STOPPED       = 8'h06;

    // -----------------------------------------------------------------------
    // Payload being closed
    // -----------------------------------------------------------------------

    reg [3:0]  state;
    reg        waiting;
    reg [4:0]  buffer;
    reg [7:0]  sa;
    reg [2:0]  reason;
    reg [10:0] data_length;
    reg [7:0]  size_words;
    reg [7:0]  packets;
    reg [31:0] sequence_number;
    reg        event_pending;
    reg        rekey_event;

    // -----------------------------------------------------------------------
    // Close queue
    // -----------------------------------------------------------------------

    wire [42:0] close_head;
    wire        close_empty;
    wire        close_pop = (state == C_IDLE) && !close_empty;

    encap_fifo #(
        .WIDTH         (43),
        .POINTER_WIDTH (4)
    ) close_queue (
        .clk          (clk),
        .reset        (reset),
        .clock_enable (clock_enable),
        .push         (close_push),
        .push_data    (close_entry),
        .pop          (close_pop),
        .head         (close_head),
        .empty        (close_empty),
        .full         (close_full)
    );

    wire [10:0] pad_length = {size_words - 8'd1, 3'b100} - data_length;
    wire        closed_early = (reason != 3'd0);

    assign sa_index = sa;
    assign sa_request = !waiting && (state == C_SEQUENCE || state == C_ADD_PACKETS ||
                                     state == C_ADD_PAYLOADS || state == C_ADD_BYTES ||
                                     state == C_STOP_ADD);

    always @* begin
        sa_operation = OP_ADD;
        sa_word      = 3'd3;
        sa_data      = {24'd0, packets, 32'd0};
        case (state)
            C_SEQUENCE: begin
                sa_operation = OP_NEXT_SEQ;
                sa_word      = 3'd2;
                sa_data      = 64'd0;
            end
            C_ADD_PAYLOADS: begin
                sa_word = 3'd4;
                sa_data = {32'd1, 31'd0, closed_early};
            end
            C_ADD_BYTES: begin
                sa_word = 3'd5;
                sa_data = {21'd0, data_length, 21'd0, pad_length};
            end
            C_STOP_ADD: begin
                sa_data = {56'd0, packets};
            end
            default: begin
                sa_operation = OP_ADD;
            end
        endcase
    end

    assign idle = (state == C_IDLE) && close_empty && !waiting && !event_pending &&
                  (free_onehot == 18'd0) && !close_done && !sequence_taken;

    // Entry: SA, buffer, size in words modulo 256, data length, sequence
    // number. The transmitter reads the SPI and addresses itself.
    assign transmit_push  = (state == C_PUSH) && !transmit_full && !event_pending;
    assign transmit_entry = {sa, buffer, size_words, data_length, sequence_number};

    assign event_request  = event_pending;
    assign event_type     = rekey_event ? EVENT_REKEY_NEEDED : EVENT_PAYLOAD_CLOSED;
    assign event_status   = rekey_event ? STATUS_STOPPED : {5'b00100, reason};
    assign event_sa       = sa;
    assign event_sequence = sequence_number;
    assign event_length   = rekey_event ? 16'd0 : {5'd0, data_length};
    assign event_argument = rekey_event ? 16'd0 : {11'd0, buffer};

    always @(posedge clk) begin
        if (reset) begin
            state           <= C_IDLE;
            waiting         <= 1'b0;
            buffer          <= 5'd0;
            sa              <= 8'd0;
            reason          <= 3'd0;
            data_length     <= 11'd0;
            size_words      <= 8'd0;
            packets         <= 8'd0;
            sequence_number <= 32'd0;
            event_pending   <= 1'b0;
            rekey_event     <= 1'b0;
            free_onehot     <= 18'd0;
            close_done      <= 1'b0;
            sequence_taken  <= 1'b0;
        end else if (clock_enable) begin
            free_onehot     <= 18'd0;
            close_done      <= 1'b0;
            sequence_taken  <= 1'b0;

            if (event_taken)
                event_pending <= 1'b0;

            if (sa_request && sa_accept)
                waiting <= 1'b1;

            case (state)

                C_IDLE: begin
                    if (!close_empty) begin
                        {buffer, sa, reason, data_length, size_words, packets} <= close_head;
                        state <= C_SEQUENCE;
                    end
                end

                C_SEQUENCE: begin
                    if (waiting && sa_response) begin
                        waiting         <= 1'b0;
                        sequence_taken  <= 1'b1;
                        sequence_number <= sa_response_sequence;
                        state           <= sa_response_stopped ? C_STOP : C_PUSH;
                    end
                end

                C_PUSH: begin
                    if (transmit_push) begin
                        event_pending <= 1'b1;
                        rekey_event   <= 1'b0;
                        state         <= C_ADD_PACKETS;
                    end
                end

                // Counter updates need no response, only the grant
                C_ADD_PACKETS: begin
                    if (sa_accept) begin
                        waiting <= 1'b0;
                        state   <= C_ADD_PAYLOADS;
                    end
                end

                C_ADD_PAYLOADS: begin
                    if (sa_accept) begin
                        waiting <= 1'b0;
                        state   <= C_ADD_BYTES;
                    end
                end

                C_ADD_BYTES: begin
                    if (sa_accept) begin
                        waiting <= 1'b0;
                        state   <= C_DONE;
                    end
                end

                // Stopped SA: the payload is reported closed, then freed
                C_STOP: begin
                    if (!event_pending) begin
                        event_pending   <= 1'b1;
                        rekey_event     <= 1'b0;
                        free_onehot     <= 18'd1 << buffer;
                        state           <= C_STOP_REKEY;
                    end
                end

                C_STOP_REKEY: begin
                    if (!event_pending) begin
                        event_pending <= 1'b1;
                        rekey_event   <= 1'b1;
                        state         <= C_STOP_ADD;
                    end
                end

                C_STOP_ADD: begin
                    if (sa_accept) begin
                        waiting <= 1'b0;
                        state   <= C_DONE;
                    end
                end

                C_DONE: begin
                    close_done <= 1'b1;
                    state      <= C_IDLE;
                end

                default: begin
                    state <= C_IDLE;
                end

            endcase
        end
    end

endmodule
