// ---------------------------------------------------------------------------
// event_counters.v  Tunnel counters kept in block RAM from trace records
// ---------------------------------------------------------------------------

module event_counters (
    input  wire              clk,
    input  wire              reset,
    input  wire              clock_enable,

    // Merged record stream from trace capture
    input  wire              record_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]      record,
    /* verilator lint_on UNUSEDSIGNAL */

    // Lane values that no record carries, 11 words per tunnel
    input  wire [4*11*32-1:0] lane_values,

    // Host read, four-phase; index is tunnel * 48 + word
    input  wire              read_request,
    input  wire [7:0]        read_index,
    output reg               read_done,
    output reg  [31:0]       read_data,

    output reg               clearing
);

    localparam [7:0] EVENT_FRAME_RECEIVED = 8'h01;
    localparam [7:0] EVENT_PAYLOAD_CLOSED = 8'h02;
    localparam [7:0] EVENT_PACKET_DROPPED = 8'h03;
    localparam [7:0] EVENT_GAP_DECLARED   = 8'h10;
    localparam [7:0] EVENT_WINDOW_MOVED   = 8'h11;
    localparam [7:0] EVENT_WINDOW_FLUSHED = 8'h13;
    localparam [7:0] EVENT_PACKET_LOST    = 8'h14;
    localparam [5:0] NO_WORD              = 6'd63;

    // =======================================================================
    // Record to counter word
    // =======================================================================
    wire [7:0]  record_type   = record[95:88];
    wire [7:0]  record_status = record[87:80];
    wire [3:0]  record_port   = record[71:68];
    // Count bits 31:16 of the lost-payload events ride in the argument
    wire [31:0] record_count  = {record[15:0], record[31:16]};

    reg [5:0]  word;
    reg [31:0] increment;

    always @(*) begin
        word      = NO_WORD;
        increment = 32'd1;
        case (record_type)
            EVENT_FRAME_RECEIVED:
                if (record_status <= 8'h05)
                    word = {3'd0, record_status[2:0]};
                else if (record_status >= 8'h10 && record_status <= 8'h19)
                    word = 6'd32 + {2'd0, record_status[3:0]};
            EVENT_PACKET_DROPPED:
                if (record_status == 8'h01)
                    word = 6'd9;
                else if (record_status == 8'h06)
                    word = 6'd10;
                else if (record_status == 8'h07)
                    word = 6'd11;
            EVENT_PAYLOAD_CLOSED:
                if (record_status >= 8'h20 && record_status <= 8'h26)
                    word = 6'd14 + {3'd0, record_status[2:0]};
                else if (record_status == 8'h27)
                    word = 6'd25;
            EVENT_PACKET_LOST:
                word = 6'd44;
            EVENT_GAP_DECLARED, EVENT_WINDOW_MOVED, EVENT_WINDOW_FLUSHED: begin
                word      = 6'd45;
                increment = record_count;
            end
            default: word = NO_WORD;
        endcase
        if (record_port == 4'hF)
            word = NO_WORD;
    end

    // =======================================================================
    // Counter memory, read-modify-write with forwarding
    // =======================================================================
    reg [31:0] memory [0:255];
    reg [31:0] memory_data;

    reg        update_valid;
    reg [7:0]  update_address;
    reg [31:0] update_increment;
    reg        write_valid;
    reg [7:0]  write_address;
    reg [31:0] write_data;
    reg        host_pending;
    reg        host_read;
    reg [7:0]  clear_address;

    wire [1:0]  record_tunnel  = record_port[1:0];
    wire        record_counts  = record_valid && word != NO_WORD && !clearing;
    wire [7:0]  record_address = {record_tunnel, 5'd0} + {1'b0, record_tunnel, 4'd0} + {2'd0, word};
    wire [31:0] current_value  = (write_valid && write_address == update_address) ?
                                 write_data : memory_data;
    wire [31:0] updated_value  = current_value + update_increment;

    wire host_take = !clearing && !record_counts && read_request && !host_pending && !read_done;

    wire        memory_write_enable  = clearing || update_valid;
    wire [7:0]  memory_write_address = clearing ? clear_address : update_address;
    wire [31:0] memory_write_value   = clearing ? 32'd0 : updated_value;
    wire [7:0]  memory_read_address  = record_counts ? record_address : read_index;

    always @(posedge clk) begin
        if (clock_enable) begin
            if (memory_write_enable)
                memory[memory_write_address] <= memory_write_value;
            memory_data <= memory[memory_read_address];
        end
    end

    // Lane value words 8, 12, 13, 21 to 24, 42, 43, 46, 47
    wire [1:0] host_tunnel = read_index >= 8'd144 ? 2'd3 :
                             read_index >= 8'd96  ? 2'd2 :
                             read_index >= 8'd48  ? 2'd1 : 2'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] host_word   = read_index - ({6'd0, host_tunnel} << 5) - ({6'd0, host_tunnel} << 4);
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [3:0] lane_slot;
    always @(*) begin
        case (host_word[5:0])
            6'd8:  lane_slot = 4'd0;
            6'd12: lane_slot = 4'd1;
            6'd13: lane_slot = 4'd2;
            6'd21: lane_slot = 4'd3;
            6'd22: lane_slot = 4'd4;
            6'd23: lane_slot = 4'd5;
            6'd24: lane_slot = 4'd6;
            6'd42: lane_slot = 4'd7;
            6'd43: lane_slot = 4'd8;
            6'd46: lane_slot = 4'd9;
            6'd47: lane_slot = 4'd10;
            default: lane_slot = 4'd15;
        endcase
    end
    // Lane words are chosen by a registered one-hot select, as an AND-OR
    // over the 44 values, which costs fewer LUTs than a binary mux tree.
    // Each tunnel's eleven values are reduced into a register of their own
    // and joined with the memory word one cycle later, so that no wide
    // AND-OR reaches the register bus answer, and the tunnel terms can be
    // placed beside their lanes.
    reg [43:0] lane_select;
    reg [43:0] answer_select;
    reg        answer_memory;
    reg        answer_ready;
    reg [31:0] memory_answer;
    reg [31:0] tunnel_answer [0:3];

    integer tunnel;
    integer slot;
    always @(*) begin
        for (tunnel = 0; tunnel < 4; tunnel = tunnel + 1)
            for (slot = 0; slot < 11; slot = slot + 1)
                lane_select[tunnel*11 + slot] = host_tunnel == tunnel[1:0] &&
                                                lane_slot == slot[3:0];
    end

    reg [31:0] tunnel_value [0:3];
    integer    group;
    integer    lane;
    always @(*) begin
        for (group = 0; group < 4; group = group + 1) begin
            tunnel_value[group] = 32'd0;
            for (lane = 0; lane < 11; lane = lane + 1)
                tunnel_value[group] = tunnel_value[group] |
                                      (lane_values[(group*11 + lane)*32 +: 32] &
                                       {32{answer_select[group*11 + lane]}});
        end
    end

    integer     term;
    wire [31:0] answer_value = memory_answer | tunnel_answer[0] | tunnel_answer[1] |
                               tunnel_answer[2] | tunnel_answer[3];

    always @(posedge clk) begin
        if (reset) begin
            clearing         <= 1'b1;
            clear_address    <= 8'd0;
            update_valid     <= 1'b0;
            update_address   <= 8'd0;
            update_increment <= 32'd0;
            write_valid      <= 1'b0;
            write_address    <= 8'd0;
            write_data       <= 32'd0;
            host_pending     <= 1'b0;
            host_read        <= 1'b0;
            answer_select    <= 44'd0;
            answer_memory    <= 1'b1;
            answer_ready     <= 1'b0;
            memory_answer    <= 32'd0;
            for (term = 0; term < 4; term = term + 1)
                tunnel_answer[term] <= 32'd0;
            read_done        <= 1'b0;
            read_data        <= 32'd0;
        end else if (clock_enable) begin
            if (clearing) begin
                clear_address <= clear_address + 1'b1;
                if (clear_address == 8'd191)
                    clearing <= 1'b0;
            end

            // Stage 1: counter or host read
            update_valid <= record_counts;
            if (record_counts) begin
                update_address   <= record_address;
                update_increment <= increment;
            end
            host_read <= host_take;
            if (host_take) begin
                host_pending  <= 1'b1;
                answer_select <= lane_select;
                answer_memory <= lane_slot == 4'd15;
            end

            // Stage 2: write back
            write_valid <= update_valid;
            if (update_valid) begin
                write_address <= update_address;
                write_data    <= updated_value;
            end

            // Host answer, memory word and tunnel terms first
            answer_ready <= host_read;
            if (host_read) begin
                memory_answer <= answer_memory ? memory_data : 32'd0;
                for (term = 0; term < 4; term = term + 1)
                    tunnel_answer[term] <= tunnel_value[term];
            end
            if (answer_ready) begin
                read_done <= 1'b1;
                read_data <= answer_value;
            end
            if (read_done && !read_request) begin
                read_done    <= 1'b0;
                host_pending <= 1'b0;
            end
        end
    end

endmodule
