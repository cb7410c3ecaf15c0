// ---------------------------------------------------------------------------
// register_file.v  Host registers on the divided core clock
// ---------------------------------------------------------------------------

module register_file (
    input  wire              clk,
    input  wire              reset,

    // Divided clock from the clock divider
    input  wire              divided_clk,
    input  wire              divided_enable,
    input  wire              divided_phase,

    // Host register bus, four-phase
    input  wire              reg_request,
    input  wire              reg_write,
    input  wire [15:0]       reg_address,
    input  wire [31:0]       reg_write_data,
    output reg               reg_done,
    output reg  [7:0]        reg_status,
    output reg  [31:0]       reg_read_data,

    // Settings
    output reg  [23:0]       encap_idle_cycles,
    output reg  [23:0]       encap_age_cycles,
    output reg  [23:0]       gap_timer_cycles,
    output reg  [7:0]        pause_enable,
    output reg  [4:0]        clock_gate_enable,
    input  wire [5:0]        clock_gate_closed,
    output wire [8*48-1:0]   station_address,
    output wire [4*48-1:0]   outer_next_hop,
    output wire [4*48-1:0]   inner_peer,
    output wire [3:0]        default_sa_enable,
    output wire [4*8-1:0]    default_sa,

    // Full-rate strobes
    output wire [3:0]        flush_request,
    output wire [3:0]        rule_write,
    output reg  [3:0]        rule_index,
    output reg  [159:0]      rule_data,

    // SA context requester, full rate
    output reg               sa_req_valid,
    input  wire              sa_req_ready,
    output reg  [2:0]        sa_req_op,
    output reg  [7:0]        sa_req_sa,
    output reg  [2:0]        sa_req_word,
    output reg  [63:0]       sa_req_data,
    output reg  [63:0]       sa_req_mask,
    input  wire              sa_rsp_valid,
    input  wire [63:0]       sa_rsp_data,
    input  wire              sa_rsp_refused,

    // Status and counters
    input  wire [1:0]        pll_locked,
    input  wire              tx_in_reset,
    input  wire              sdram_in_reset,
    input  wire [7:0]        link_up,
    input  wire [7:0]        rx_in_reset,
    input  wire [31:0]       refused_sa_writes,
    input  wire [31:0]       sa_ecc_corrected,
    input  wire [31:0]       sa_ecc_uncorrected,
    input  wire [31:0]       drop_ecc_corrected,
    input  wire [31:0]       drop_ecc_uncorrected,

    // Port counters, four-phase read
    output reg  [7:0]        port_counter_request,
    output reg  [3:0]        port_counter_index,
    input  wire [7:0]        port_counter_done,
    input  wire [8*32-1:0]   port_counter_data,

    // Tunnel counters, four-phase read
    output reg               counter_read_request,
    output reg  [7:0]        counter_read_index,
    input  wire              counter_read_done,
    input  wire [31:0]       counter_read_data,

    // Drop counter clear of one SA, four-phase
    output reg               drop_clear_request,
    output reg  [7:0]        drop_clear_sa,
    input  wire              drop_clear_done
);

    localparam [7:0] STATUS_DONE       = 8'h00;
    localparam [7:0] STATUS_REFUSED    = 8'h01;
    localparam [7:0] STATUS_NO_SUCH    = 8'h02;

    localparam [2:0] OP_READ  = 3'd0;
    localparam [2:0] OP_WRITE = 3'd1;

    localparam [31:0] DESIGN_ID      = 32'h53484F4C;
    localparam [31:0] DESIGN_VERSION = 32'h00010001;

    // =======================================================================
    // Registers
    // =======================================================================
    reg [31:0]  scratch;
    reg [47:0]  station [0:7];
    reg [47:0]  next_hop [0:3];
    reg [47:0]  peer [0:3];
    reg [8:0]   default_setting [0:3];
    reg [127:0] rule_stage;
    reg [31:0]  sa_stage;
    reg [31:0]  sa_latch;
    reg [31:0]  enable_refusals;

    // Divided-clock strobes, made one core cycle wide at the boundary
    reg [3:0]   flush_hold;
    reg [3:0]   rule_hold;

    assign flush_request = flush_hold & {4{divided_phase}};
    assign rule_write    = rule_hold  & {4{divided_phase}};

    genvar unit;
    generate
        for (unit = 0; unit < 8; unit = unit + 1) begin : port_settings
            assign station_address[unit*48 +: 48] = station[unit];
        end
        for (unit = 0; unit < 4; unit = unit + 1) begin : tunnel_settings
            assign outer_next_hop[unit*48 +: 48] = next_hop[unit];
            assign inner_peer[unit*48 +: 48]     = peer[unit];
            assign default_sa_enable[unit]       = default_setting[unit][8];
            assign default_sa[unit*8 +: 8]       = default_setting[unit][7:0];
        end
    endgenerate

    // =======================================================================
    // Address decode
    // =======================================================================
    wire        in_global = reg_address[15:8] == 8'h00;
    wire        in_port   = reg_address[15:10] == 6'b000000 && (reg_address[9:8] == 2'b01 ||
                                                                reg_address[9:8] == 2'b10);
    wire        in_tunnel = reg_address[15:10] == 6'b000001;
    wire        in_rule   = reg_address[15:11] == 5'b00001;
    wire        in_sa     = reg_address[15:14] == 2'b01;
    wire        aligned   = reg_address[1:0] == 2'b00;

    wire [2:0]  port_index    = reg_address[8:6] - 3'd4;
    wire [5:0]  port_offset   = reg_address[5:0];
    wire [1:0]  tunnel_index  = reg_address[9:8];
    wire [7:0]  tunnel_offset = reg_address[7:0];
    wire [5:0]  tunnel_word   = tunnel_offset[7:2] - 6'd16;
    wire [1:0]  rule_tunnel   = reg_address[10:9];
    wire [3:0]  rule_number   = reg_address[8:5];
    wire [2:0]  rule_word     = reg_address[4:2];
    wire [7:0]  sa_index      = reg_address[13:6];
    wire [2:0]  sa_word       = reg_address[5:3];
    wire        sa_high       = reg_address[2];

    wire tunnel_counter_reserved = tunnel_word == 6'd6 || tunnel_word == 6'd7 ||
                                   (tunnel_word >= 6'd26 && tunnel_word <= 6'd31);

    wire [31:0] status_word = {8'd0, rx_in_reset, link_up, 4'd0, sdram_in_reset, tx_in_reset,
                               pll_locked[1], pll_locked[0]};

    // =======================================================================
    // Access sequencer
    // =======================================================================
    localparam [2:0] ACCESS_IDLE     = 3'd0;
    localparam [2:0] ACCESS_SA_CHECK = 3'd1;
    localparam [2:0] ACCESS_SA       = 3'd2;
    localparam [2:0] ACCESS_SA_WAIT  = 3'd3;
    localparam [2:0] ACCESS_DONE     = 3'd4;
    localparam [2:0] ACCESS_COUNTER  = 3'd5;
    localparam [2:0] ACCESS_PORT     = 3'd6;
    localparam [2:0] ACCESS_CLEAR    = 3'd7;

    reg [2:0]  access_state;
    reg        sa_pending;
    reg [2:0]  sa_pending_op;
    reg [2:0]  sa_pending_word;
    reg [63:0] sa_pending_data;
    reg [63:0] sa_write_value;
    reg        sa_complete;
    reg [63:0] sa_result;
    reg        sa_result_refused;
    reg [2:0]  port_read_port;

    wire        port_read_done = port_counter_done[port_read_port];
    wire [31:0] port_read_data = port_counter_data[{port_read_port, 5'd0} +: 32];

    // Read copy of the array and staging words
    // The station, next-hop, peer, default SA and rule words are read back
    // from a copy in distributed RAM instead of a mux over the flops behind
    // them. A word of the copy reads as its reset value until written.
    reg [31:0] copy_memory [0:47];
    reg [47:0] copy_written;

    wire        copy_station  = in_port && (port_offset == 6'h00 || port_offset == 6'h04);
    wire        copy_tunnel   = in_tunnel && tunnel_offset[7:4] == 4'h0 &&
                                tunnel_offset[1:0] == 2'b00;
    wire        copy_default  = in_tunnel && tunnel_offset == 8'h10;
    wire        copy_rule     = in_rule && rule_word <= 3'd4;
    wire        copy_high     = (copy_station || copy_tunnel) && reg_address[2];
    wire [5:0]  copy_address  = in_port      ? {2'b00, port_index, reg_address[2]} :
                                copy_default ? {4'b1010, tunnel_index} :
                                in_tunnel    ? {2'b01, tunnel_index, reg_address[3:2]} :
                                               {3'b100, rule_word};
    wire        copy_write    = !reset && divided_enable && access_state == ACCESS_IDLE &&
                                reg_request && !reg_done && aligned && reg_write &&
                                (copy_station || copy_tunnel || copy_default || copy_rule);
    wire [31:0] copy_reset    = copy_address[5:4] != 2'b00 ? 32'd0 :
                                copy_address[0]            ? 32'h00000200 : {29'd0, port_index};
    wire [31:0] copy_value    = copy_written[copy_address] ? copy_memory[copy_address]
                                                           : copy_reset;

    always @(posedge divided_clk) begin
        if (copy_write)
            copy_memory[copy_address] <= copy_high    ? {16'd0, reg_write_data[15:0]} :
                                         copy_default ? {23'd0, reg_write_data[8:0]} :
                                                        reg_write_data;
    end

    always @(posedge divided_clk) begin
        if (reset)
            copy_written <= 48'd0;
        else if (copy_write)
            copy_written[copy_address] <= 1'b1;
    end

    integer index;

    always @(posedge divided_clk) begin
        if (reset) begin
            reg_done          <= 1'b0;
            reg_status        <= STATUS_DONE;
            reg_read_data     <= 32'd0;
            scratch           <= 32'd0;
            encap_idle_cycles <= 24'd50000;
            encap_age_cycles  <= 24'd60000;
            clock_gate_enable <= 5'd0;
            gap_timer_cycles  <= 24'd100000;
            pause_enable      <= 8'hFF;
            flush_hold        <= 4'd0;
            rule_hold         <= 4'd0;
            rule_index        <= 4'd0;
            rule_data         <= 160'd0;
            rule_stage        <= 128'd0;
            sa_stage          <= 32'd0;
            sa_latch          <= 32'd0;
            enable_refusals   <= 32'd0;
            access_state      <= ACCESS_IDLE;
            sa_pending        <= 1'b0;
            sa_pending_op     <= OP_READ;
            sa_pending_word   <= 3'd0;
            sa_pending_data   <= 64'd0;
            sa_write_value    <= 64'd0;
            counter_read_request <= 1'b0;
            counter_read_index   <= 8'd0;
            drop_clear_request   <= 1'b0;
            drop_clear_sa        <= 8'd0;
            port_counter_request <= 8'd0;
            port_counter_index   <= 4'd0;
            port_read_port       <= 3'd0;
            for (index = 0; index < 8; index = index + 1)
                station[index] <= {16'h0200, 29'd0, index[2:0]};
            for (index = 0; index < 4; index = index + 1) begin
                next_hop[index]        <= 48'd0;
                peer[index]            <= 48'd0;
                default_setting[index] <= 9'd0;
            end
        end else if (divided_enable) begin
            flush_hold <= 4'd0;
            rule_hold  <= 4'd0;

            case (access_state)
                ACCESS_IDLE: begin
                    if (reg_request && !reg_done) begin
                        reg_status    <= STATUS_DONE;
                        reg_read_data <= 32'd0;
                        access_state  <= ACCESS_DONE;

                        if (!aligned) begin
                            reg_status <= STATUS_NO_SUCH;
                        end else if (in_global) begin
                            case (reg_address[7:0])
                                8'h00: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= DESIGN_ID;
                                8'h04: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= DESIGN_VERSION;
                                8'h08: reg_read_data <= 32'd0;
                                8'h0C: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= status_word;
                                8'h10: if (reg_write) scratch <= reg_write_data;
                                       else reg_read_data <= scratch;
                                8'h14: if (reg_write) encap_idle_cycles <= reg_write_data[23:0];
                                       else reg_read_data <= {8'd0, encap_idle_cycles};
                                8'h18: if (reg_write) begin
                                           if (reg_write_data[23:0] == 24'd0)
                                               reg_status <= STATUS_REFUSED;
                                           else
                                               gap_timer_cycles <= reg_write_data[23:0];
                                       end else reg_read_data <= {8'd0, gap_timer_cycles};
                                8'h1C: if (reg_write) flush_hold <= reg_write_data[3:0];
                                8'h20: if (reg_write) pause_enable <= reg_write_data[7:0];
                                       else reg_read_data <= {24'd0, pause_enable};
                                8'h24: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= refused_sa_writes + enable_refusals;
                                8'h28: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= sa_ecc_corrected;
                                8'h2C: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= sa_ecc_uncorrected;
                                8'h30: if (reg_write) encap_age_cycles <= reg_write_data[23:0];
                                       else reg_read_data <= {8'd0, encap_age_cycles};
                                8'h34: if (reg_write) clock_gate_enable <= reg_write_data[4:0];
                                       else reg_read_data <= {27'd0, clock_gate_enable};
                                8'h38: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= {26'd0, clock_gate_closed};
                                8'h3C: if (reg_write) begin
                                           drop_clear_request <= 1'b1;
                                           drop_clear_sa      <= reg_write_data[7:0];
                                           access_state       <= ACCESS_CLEAR;
                                       end
                                8'h40: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= drop_ecc_corrected;
                                8'h44: if (reg_write) reg_status <= STATUS_REFUSED;
                                       else reg_read_data <= drop_ecc_uncorrected;
                                default: reg_status <= STATUS_NO_SUCH;
                            endcase
                        end else if (in_port) begin
                            if (port_offset == 6'h00) begin
                                if (reg_write) station[port_index][31:0] <= reg_write_data;
                                else reg_read_data <= copy_value;
                            end else if (port_offset == 6'h04) begin
                                if (reg_write) station[port_index][47:32] <= reg_write_data[15:0];
                                else reg_read_data <= copy_value;
                            end else if (port_offset <= 6'h34) begin
                                if (reg_write) begin
                                    reg_status <= STATUS_REFUSED;
                                end else begin
                                    port_counter_request <= 8'd1 << port_index;
                                    port_counter_index   <= port_offset[5:2] - 4'd2;
                                    port_read_port       <= port_index;
                                    access_state         <= ACCESS_PORT;
                                end
                            end else begin
                                reg_status <= STATUS_NO_SUCH;
                            end
                        end else if (in_tunnel) begin
                            case (tunnel_offset)
                                8'h00: if (reg_write) next_hop[tunnel_index][31:0] <= reg_write_data;
                                       else reg_read_data <= copy_value;
                                8'h04: if (reg_write) next_hop[tunnel_index][47:32] <= reg_write_data[15:0];
                                       else reg_read_data <= copy_value;
                                8'h08: if (reg_write) peer[tunnel_index][31:0] <= reg_write_data;
                                       else reg_read_data <= copy_value;
                                8'h0C: if (reg_write) peer[tunnel_index][47:32] <= reg_write_data[15:0];
                                       else reg_read_data <= copy_value;
                                8'h10: if (reg_write) default_setting[tunnel_index] <= reg_write_data[8:0];
                                       else reg_read_data <= copy_value;
                                default: begin
                                    if (tunnel_offset < 8'h40 || tunnel_counter_reserved)
                                        reg_status <= STATUS_NO_SUCH;
                                    else if (reg_write)
                                        reg_status <= STATUS_REFUSED;
                                    else begin
                                        counter_read_request <= 1'b1;
                                        counter_read_index   <= {tunnel_index, 6'd0} - {2'd0, tunnel_index, 4'd0} +
                                                                {2'd0, tunnel_word};
                                        access_state         <= ACCESS_COUNTER;
                                    end
                                end
                            endcase
                        end else if (in_rule) begin
                            if (rule_word > 3'd4) begin
                                reg_status <= STATUS_NO_SUCH;
                            end else if (reg_write) begin
                                case (rule_word)
                                    3'd1: rule_stage[127:96] <= reg_write_data;
                                    3'd2: rule_stage[95:64]  <= reg_write_data;
                                    3'd3: rule_stage[63:32]  <= reg_write_data;
                                    3'd4: rule_stage[31:0]   <= reg_write_data;
                                    default: begin
                                        // Word 0 commits the whole rule
                                        rule_data  <= {reg_write_data, rule_stage};
                                        rule_index <= rule_number;
                                        rule_hold  <= 4'b0001 << rule_tunnel;
                                    end
                                endcase
                            end else begin
                                reg_read_data <= copy_value;
                            end
                        end else if (in_sa) begin
                            if (reg_write && !sa_high) begin
                                sa_stage <= reg_write_data;
                            end else if (!reg_write && sa_high) begin
                                reg_read_data <= sa_latch;
                            end else if (reg_write) begin
                                // Enabling needs a usable word 2 first
                                sa_write_value <= {reg_write_data, sa_stage};
                                if (sa_word == 3'd0 && reg_write_data[31]) begin
                                    sa_pending      <= 1'b1;
                                    sa_pending_op   <= OP_READ;
                                    sa_pending_word <= 3'd2;
                                    access_state    <= ACCESS_SA_CHECK;
                                end else begin
                                    sa_pending      <= 1'b1;
                                    sa_pending_op   <= OP_WRITE;
                                    sa_pending_word <= sa_word;
                                    sa_pending_data <= {reg_write_data, sa_stage};
                                    access_state    <= ACCESS_SA_WAIT;
                                end
                            end else begin
                                sa_pending      <= 1'b1;
                                sa_pending_op   <= OP_READ;
                                sa_pending_word <= sa_word;
                                access_state    <= ACCESS_SA_WAIT;
                            end
                        end else begin
                            reg_status <= STATUS_NO_SUCH;
                        end
                    end
                end

                ACCESS_COUNTER: begin
                    if (counter_read_done && counter_read_request) begin
                        counter_read_request <= 1'b0;
                        reg_read_data        <= counter_read_data;
                    end
                    if (!counter_read_request && !counter_read_done)
                        access_state <= ACCESS_DONE;
                end

                ACCESS_CLEAR: begin
                    if (drop_clear_done)
                        drop_clear_request <= 1'b0;
                    if (!drop_clear_request && !drop_clear_done)
                        access_state <= ACCESS_DONE;
                end

                ACCESS_PORT: begin
                    if (port_read_done && port_counter_request != 8'd0) begin
                        port_counter_request <= 8'd0;
                        reg_read_data        <= port_read_data;
                    end
                    if (port_counter_request == 8'd0 && !port_read_done)
                        access_state <= ACCESS_DONE;
                end

                ACCESS_SA_CHECK: begin
                    if (sa_complete) begin
                        sa_pending <= 1'b0;
                        access_state <= ACCESS_SA;
                        if (sa_write_value[62] ? (sa_result[39:36] == 4'd0)
                                               : (sa_result[8:0] < 9'd64 || sa_result[8:0] > 9'd256)) begin
                            reg_status       <= STATUS_REFUSED;
                            enable_refusals  <= enable_refusals + 32'd1;
                            access_state     <= ACCESS_DONE;
                        end
                    end
                end

                ACCESS_SA: begin
                    if (!sa_complete) begin
                        sa_pending      <= 1'b1;
                        sa_pending_op   <= OP_WRITE;
                        sa_pending_word <= 3'd0;
                        sa_pending_data <= sa_write_value;
                        access_state    <= ACCESS_SA_WAIT;
                    end
                end

                ACCESS_SA_WAIT: begin
                    if (sa_complete) begin
                        sa_pending   <= 1'b0;
                        access_state <= ACCESS_DONE;
                        if (sa_pending_op == OP_READ) begin
                            reg_read_data <= sa_result[31:0];
                            sa_latch      <= sa_result[63:32];
                        end else if (sa_result_refused) begin
                            reg_status <= STATUS_REFUSED;
                        end
                    end
                end

                default: begin
                    // ACCESS_DONE: four-phase close
                    if (!sa_complete) begin
                        if (!reg_done && reg_request)
                            reg_done <= 1'b1;
                        if (reg_done && !reg_request) begin
                            reg_done     <= 1'b0;
                            access_state <= ACCESS_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // =======================================================================
    // SA context port, full rate
    // =======================================================================
    // The request level and its fields come from the divided clock and are
    // steady for two core cycles at least; the answer is held as a level
    // until the divided side drops its request.
    reg sa_issued;

    always @(posedge clk) begin
        if (reset) begin
            sa_req_valid      <= 1'b0;
            sa_req_op         <= OP_READ;
            sa_req_sa         <= 8'd0;
            sa_req_word       <= 3'd0;
            sa_req_data       <= 64'd0;
            sa_req_mask       <= 64'd0;
            sa_issued         <= 1'b0;
            sa_complete       <= 1'b0;
            sa_result         <= 64'd0;
            sa_result_refused <= 1'b0;
        end else begin
            if (sa_pending && !sa_issued && !sa_complete) begin
                sa_req_valid <= 1'b1;
                sa_req_op    <= sa_pending_op;
                sa_req_sa    <= sa_index;
                sa_req_word  <= sa_pending_word;
                sa_req_data  <= sa_pending_data;
                sa_req_mask  <= {64{1'b1}};
                sa_issued    <= 1'b1;
            end
            if (sa_req_valid && sa_req_ready)
                sa_req_valid <= 1'b0;
            if (sa_issued && sa_rsp_valid) begin
                sa_issued         <= 1'b0;
                sa_complete       <= 1'b1;
                sa_result         <= sa_rsp_data;
                sa_result_refused <= sa_rsp_refused;
            end
            if (!sa_pending && sa_complete)
                sa_complete <= 1'b0;
        end
    end

endmodule
