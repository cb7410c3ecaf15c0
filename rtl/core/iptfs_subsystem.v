// ---------------------------------------------------------------------------
// iptfs_subsystem.v  IP-TFS subsystem, four tunnels and shared units
// ---------------------------------------------------------------------------

module iptfs_subsystem (
    input  wire               clk,
    input  wire               reset,

    input  wire [8*64-1:0]    rx_data,
    input  wire [7:0]         rx_last,
    input  wire [8*3-1:0]     rx_bytes,
    input  wire [7:0]         rx_error,
    input  wire [7:0]         rx_valid,
    output wire [7:0]         rx_ready,

    output wire [8*64-1:0]    tx_data,
    output wire [7:0]         tx_last,
    output wire [8*3-1:0]     tx_bytes,
    output wire [7:0]         tx_error,
    output wire [7:0]         tx_valid,
    input  wire [7:0]         tx_ready,

    input  wire [7:0]         link_up,
    output wire [7:0]         pause_enable,
    output wire [8*48-1:0]    station_address,
    output wire [7:0]         port_counter_request,
    output wire [3:0]         port_counter_index,
    input  wire [7:0]         port_counter_done,
    input  wire [8*32-1:0]    port_counter_data,

    input  wire               reg_request,
    input  wire               reg_write,
    input  wire [15:0]        reg_address,
    input  wire [31:0]        reg_write_data,
    output wire               reg_done,
    output wire [7:0]         reg_status,
    output wire [31:0]        reg_read_data,

    input  wire [1:0]         pll_locked,
    input  wire               tx_in_reset,
    input  wire               sdram_in_reset,
    input  wire [7:0]         rx_in_reset,

    output wire               store_valid,
    output wire [1:0]         store_kind,
    output wire [127:0]       store_record,
    input  wire               store_ready,
    input  wire               store_lost_valid,
    input  wire [15:0]        store_lost_count,
    input  wire [22:0]        ring_write_pointer,
    input  wire [22:0]        ring_read_pointer,
    input  wire               ring_ready,
    input  wire               ring_full
);

    localparam ENCAP_COUNTER_BITS = 18 * 32;
    localparam DECAP_COUNTER_BITS = 4 * 32;

    // SA context requester ports: classifiers 0-3, encap 4-7, decap 8-11,
    // register file 12. Event sources use the same order, SA context 12.
    localparam REQUESTERS = 13;

    // -----------------------------------------------------------------------
    // Clock gates and the register clock
    // -----------------------------------------------------------------------

    // Gates: encap lanes 0 to 3, SA context, trace. Each enable leaves a
    // flip-flop, which is also the FPGA clock-enable net.
    wire [5:0] gated_clk;
    wire [5:0] gated_enable;
    reg  [5:0] gate_open;

    genvar gate_index;
    generate
        for (gate_index = 0; gate_index < 6; gate_index = gate_index + 1) begin : gate
            clock_gate unit (
                .clk_in     (clk),
                .enable     (gate_open[gate_index]),
                .clk_out    (gated_clk[gate_index]),
                .enable_out (gated_enable[gate_index])
            );
        end
    endgenerate

    wire register_clk;
    wire register_phase;

    clock_divider divider (
        .clk_in       (clk),
        .reset        (reset),
        .clock_enable (1'b1),
        .clk_out      (register_clk),
        .phase_out    (register_phase)
    );

    // -----------------------------------------------------------------------
    // Shared buses
    // -----------------------------------------------------------------------

    wire [REQUESTERS-1:0]      sa_req_valid;
    wire [REQUESTERS-1:0]      sa_req_ready;
    wire [REQUESTERS-1:0]      sa_grant;
    wire [REQUESTERS*3-1:0]    sa_req_op;
    wire [REQUESTERS*8-1:0]    sa_req_sa;
    wire [REQUESTERS*3-1:0]    sa_req_word;
    wire [REQUESTERS*64-1:0]   sa_req_data;
    wire [REQUESTERS*64-1:0]   sa_req_mask;
    wire [REQUESTERS-1:0]      sa_rsp_valid;
    wire [REQUESTERS*64-1:0]   sa_rsp_data;
    wire [REQUESTERS-1:0]      sa_rsp_refused;

    wire [REQUESTERS-1:0]      event_valid;
    wire [REQUESTERS*96-1:0]   event_record;

    wire [7:0]                 quiesce_request;
    wire [63:0]                quiesce_sa;
    wire [7:0]                 quiesce_done;
    wire                       quiesce_outstanding;

    wire [23:0]                encap_idle_cycles;
    wire [23:0]                encap_age_cycles;
    wire [4:0]                 clock_gate_enable;
    wire [3:0]                 encap_idle;
    wire [3:0]                 encap_quiesce;
    wire [23:0]                gap_timer_cycles;
    wire [4*48-1:0]            outer_next_hop;
    wire [4*48-1:0]            inner_peer;
    wire [3:0]                 default_sa_enable;
    wire [4*8-1:0]             default_sa;
    wire [3:0]                 flush_request;
    wire [3:0]                 rule_write;
    wire [3:0]                 rule_index;
    wire [159:0]               rule_data;

    wire [4*11*32-1:0]         lane_values;

    // -----------------------------------------------------------------------
    // Tunnels
    // -----------------------------------------------------------------------

    // Classifier to encap lane
    wire [4*64-1:0]                 packet_data;
    wire [3:0]                      packet_last;
    wire [4*3-1:0]                  packet_bytes;
    wire [3:0]                      packet_error;
    wire [3:0]                      packet_valid;
    wire [3:0]                      packet_ready;
    wire [4*8-1:0]                  packet_sa;
    wire [4*11-1:0]                 packet_length;

    wire [4*ENCAP_COUNTER_BITS-1:0] encap_counters;
    wire [4*DECAP_COUNTER_BITS-1:0] decap_counters;

    // Lane values in the order the tunnel counter block reads them
    genvar tunnel;
    generate
        for (tunnel = 0; tunnel < 4; tunnel = tunnel + 1) begin : values
            // Encap counters also counted from trace records are not read here
            /* verilator lint_off UNUSEDSIGNAL */
            wire [ENCAP_COUNTER_BITS-1:0] encap = encap_counters[tunnel*ENCAP_COUNTER_BITS +: ENCAP_COUNTER_BITS];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [DECAP_COUNTER_BITS-1:0] decap = decap_counters[tunnel*DECAP_COUNTER_BITS +: DECAP_COUNTER_BITS];

            assign lane_values[tunnel*11*32 +: 11*32] = {
                decap[3*32 +: 32],
                decap[2*32 +: 32],
                decap[1*32 +: 32],
                decap[0*32 +: 32],
                encap[16*32 +: 32],
                encap[15*32 +: 32],
                encap[14*32 +: 32],
                encap[13*32 +: 32],
                encap[5*32 +: 32],
                encap[4*32 +: 32],
                encap[0*32 +: 32]
            };
        end
    endgenerate

    // Port streams wait while the event counters clear after a core
    // release, because a record raised during the clear would be lost
    wire       counters_clearing;
    wire [7:0] rx_taken;
    wire [7:0] rx_offered = rx_valid & {8{!counters_clearing}};

    assign rx_ready = rx_taken & {8{!counters_clearing}};

    // Instance names classify[t], encap[t] and decap[t] give the placer
    // regions their cell prefixes
    generate
        for (tunnel = 0; tunnel < 4; tunnel = tunnel + 1) begin : classify
            inner_classifier #(
                .TUNNEL (tunnel)
            ) unit (
                .clk               (clk),
                .reset             (reset),
                .clock_enable      (1'b1),
                .in_data           (rx_data[64*tunnel +: 64]),
                .in_last           (rx_last[tunnel]),
                .in_bytes          (rx_bytes[3*tunnel +: 3]),
                .in_error          (rx_error[tunnel]),
                .in_valid          (rx_offered[tunnel]),
                .in_ready          (rx_taken[tunnel]),
                .out_data          (packet_data[64*tunnel +: 64]),
                .out_last          (packet_last[tunnel]),
                .out_bytes         (packet_bytes[3*tunnel +: 3]),
                .out_error         (packet_error[tunnel]),
                .out_valid         (packet_valid[tunnel]),
                .out_ready         (packet_ready[tunnel]),
                .out_sa            (packet_sa[8*tunnel +: 8]),
                .out_length        (packet_length[11*tunnel +: 11]),
                .sa_req_valid      (sa_req_valid[tunnel]),
                .sa_req_ready      (sa_req_ready[tunnel]),
                .sa_req_op         (sa_req_op[3*tunnel +: 3]),
                .sa_req_sa         (sa_req_sa[8*tunnel +: 8]),
                .sa_req_word       (sa_req_word[3*tunnel +: 3]),
                .sa_req_data       (sa_req_data[64*tunnel +: 64]),
                .sa_req_mask       (sa_req_mask[64*tunnel +: 64]),
                .sa_rsp_valid      (sa_rsp_valid[tunnel]),
                .sa_rsp_data       (sa_rsp_data[64*tunnel +: 64]),
                .sa_rsp_refused    (sa_rsp_refused[tunnel]),
                .rule_write        (rule_write[tunnel]),
                .rule_index        (rule_index),
                .rule_data         (rule_data),
                .default_sa_enable (default_sa_enable[tunnel]),
                .default_sa        (default_sa[8*tunnel +: 8]),
                .event_valid       (event_valid[tunnel]),
                .event_record      (event_record[96*tunnel +: 96]),
                .counters          ()
            );
        end

        for (tunnel = 0; tunnel < 4; tunnel = tunnel + 1) begin : encap
            encap_lane #(
                .TUNNEL (tunnel)
            ) unit (
                .clk                   (gated_clk[tunnel]),
                .reset                 (reset),
                .clock_enable          (gated_enable[tunnel]),
                .in_data               (packet_data[64*tunnel +: 64]),
                .in_last               (packet_last[tunnel]),
                .in_bytes              (packet_bytes[3*tunnel +: 3]),
                .in_error              (packet_error[tunnel]),
                .in_valid              (packet_valid[tunnel]),
                .in_ready              (packet_ready[tunnel]),
                .in_sa                 (packet_sa[8*tunnel +: 8]),
                .in_length             (packet_length[11*tunnel +: 11]),
                .out_data              (tx_data[64*(tunnel+4) +: 64]),
                .out_last              (tx_last[tunnel+4]),
                .out_bytes             (tx_bytes[3*(tunnel+4) +: 3]),
                .out_error             (tx_error[tunnel+4]),
                .out_valid             (tx_valid[tunnel+4]),
                .out_ready             (tx_ready[tunnel+4]),
                .outer_link_up         (link_up[tunnel+4]),
                .outer_source_mac      (station_address[48*(tunnel+4) +: 48]),
                .outer_destination_mac (outer_next_hop[48*tunnel +: 48]),
                .idle_cycles           (encap_idle_cycles),
                .age_cycles            (encap_age_cycles),
                .flush_request         (flush_request[tunnel]),
                .quiesce_request       (encap_quiesce[tunnel]),
                .quiesce_sa            (quiesce_sa[8*tunnel +: 8]),
                .quiesce_done          (quiesce_done[tunnel]),
                .sa_req_valid          (sa_req_valid[tunnel+4]),
                .sa_req_ready          (sa_req_ready[tunnel+4]),
                .sa_req_op             (sa_req_op[3*(tunnel+4) +: 3]),
                .sa_req_sa             (sa_req_sa[8*(tunnel+4) +: 8]),
                .sa_req_word           (sa_req_word[3*(tunnel+4) +: 3]),
                .sa_req_data           (sa_req_data[64*(tunnel+4) +: 64]),
                .sa_req_mask           (sa_req_mask[64*(tunnel+4) +: 64]),
                .sa_rsp_valid          (sa_rsp_valid[tunnel+4]),
                .sa_rsp_data           (sa_rsp_data[64*(tunnel+4) +: 64]),
                .sa_rsp_refused        (sa_rsp_refused[tunnel+4]),
                .event_valid           (event_valid[tunnel+4]),
                .event_record          (event_record[96*(tunnel+4) +: 96]),
                .counters              (encap_counters[tunnel*ENCAP_COUNTER_BITS +: ENCAP_COUNTER_BITS]),
                .idle                  (encap_idle[tunnel])
            );
        end

        for (tunnel = 0; tunnel < 4; tunnel = tunnel + 1) begin : decap
            decap_lane #(
                .TUNNEL (tunnel)
            ) unit (
                .clk                   (clk),
                .reset                 (reset),
                .clock_enable          (1'b1),
                .in_data               (rx_data[64*(tunnel+4) +: 64]),
                .in_last               (rx_last[tunnel+4]),
                .in_bytes              (rx_bytes[3*(tunnel+4) +: 3]),
                .in_error              (rx_error[tunnel+4]),
                .in_valid              (rx_offered[tunnel+4]),
                .in_ready              (rx_taken[tunnel+4]),
                .out_data              (tx_data[64*tunnel +: 64]),
                .out_last              (tx_last[tunnel]),
                .out_bytes             (tx_bytes[3*tunnel +: 3]),
                .out_error             (tx_error[tunnel]),
                .out_valid             (tx_valid[tunnel]),
                .out_ready             (tx_ready[tunnel]),
                .outer_link_up         (link_up[tunnel+4]),
                .inner_source_mac      (station_address[48*tunnel +: 48]),
                .inner_destination_mac (inner_peer[48*tunnel +: 48]),
                .gap_cycles            (gap_timer_cycles),
                .quiesce_request       (quiesce_request[tunnel+4]),
                .quiesce_sa            (quiesce_sa[8*(tunnel+4) +: 8]),
                .quiesce_done          (quiesce_done[tunnel+4]),
                .sa_req_valid          (sa_req_valid[tunnel+8]),
                .sa_req_ready          (sa_req_ready[tunnel+8]),
                .sa_req_op             (sa_req_op[3*(tunnel+8) +: 3]),
                .sa_req_sa             (sa_req_sa[8*(tunnel+8) +: 8]),
                .sa_req_word           (sa_req_word[3*(tunnel+8) +: 3]),
                .sa_req_data           (sa_req_data[64*(tunnel+8) +: 64]),
                .sa_req_mask           (sa_req_mask[64*(tunnel+8) +: 64]),
                .sa_rsp_valid          (sa_rsp_valid[tunnel+8]),
                .sa_rsp_data           (sa_rsp_data[64*(tunnel+8) +: 64]),
                .sa_rsp_refused        (sa_rsp_refused[tunnel+8]),
                .event_valid           (event_valid[tunnel+8]),
                .event_record          (event_record[96*(tunnel+8) +: 96]),
                .counters              (decap_counters[tunnel*DECAP_COUNTER_BITS +: DECAP_COUNTER_BITS])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // SA context
    // -----------------------------------------------------------------------

    wire [95:0] sa_counters;

    sa_context sa (
        .clk                 (gated_clk[4]),
        .reset               (reset),
        .clock_enable        (gated_enable[4]),
        .req_valid           (sa_req_valid),
        .req_ready           (sa_grant),
        .req_op              (sa_req_op),
        .req_sa              (sa_req_sa),
        .req_word            (sa_req_word),
        .req_data            (sa_req_data),
        .req_mask            (sa_req_mask),
        .rsp_valid           (sa_rsp_valid),
        .rsp_data            (sa_rsp_data),
        .rsp_refused         (sa_rsp_refused),
        .quiesce_request     (quiesce_request),
        .quiesce_sa          (quiesce_sa),
        .quiesce_done        (quiesce_done),
        .quiesce_outstanding (quiesce_outstanding),
        .counters            (sa_counters),
        .event_valid         (event_valid[12]),
        .event_record        (event_record[96*12 +: 96])
    );

    // -----------------------------------------------------------------------
    // Gate control
    // -----------------------------------------------------------------------

    // A gate closes one cycle after its enable bit and its idle condition
    // hold with no wake request, and opens one cycle after a wake request.
    // Every gate is open in reset, so that gated units see their reset.
    assign sa_req_ready = sa_grant & {REQUESTERS{gate_open[4]}};

    // Encap lanes: a quiesce strobe that meets a closed gate is held until
    // the lane runs, because the SA context keeps the lane's quiesce_sa
    // until done
    reg  [3:0] quiesce_held;
    wire [3:0] encap_wake = packet_valid | quiesce_request[3:0] | quiesce_held;

    assign encap_quiesce = (quiesce_request[3:0] | quiesce_held) & gate_open[3:0];

    // SA context: no request, response, quiesce or rekey event for more
    // cycles than its pipeline holds, and never during the reset clear
    localparam SA_QUIET_CYCLES = 4'd8;
    localparam SA_CLEAR_CYCLES = 12'd2056;

    reg [3:0]  sa_quiet;
    reg [11:0] sa_clear_wait;

    wire sa_wake     = |sa_req_valid;
    wire sa_activity = sa_wake || (|sa_rsp_valid) || (|quiesce_request) || (|quiesce_done) ||
                       event_valid[12] || quiesce_outstanding;
    wire sa_idle     = (sa_quiet == SA_QUIET_CYCLES) && (sa_clear_wait == SA_CLEAR_CYCLES) &&
                       !sa_activity;

    always @(posedge clk) begin
        if (reset) begin
            gate_open       <= 6'b111111;
            quiesce_held    <= 4'd0;
            sa_quiet        <= 4'd0;
            sa_clear_wait   <= 12'd0;
        end else begin
            gate_open[3:0] <= ~(clock_gate_enable[3:0] & encap_idle & ~encap_wake);
            gate_open[4]   <= !(clock_gate_enable[4] && sa_idle);
            // Trace capture keeps the timestamp and the record merge, which
            // run in every cycle, so its gate never closes
            gate_open[5]   <= 1'b1;

            quiesce_held <= (quiesce_held | quiesce_request[3:0]) & ~gate_open[3:0];

            if (sa_activity)
                sa_quiet <= 4'd0;
            else if (sa_quiet != SA_QUIET_CYCLES)
                sa_quiet <= sa_quiet + 4'd1;

            if (sa_clear_wait != SA_CLEAR_CYCLES)
                sa_clear_wait <= sa_clear_wait + 12'd1;
        end
    end

`ifndef SYNTHESIS
    // Gate checks
    // A stopped unit keeps its outputs, so each of them must be at rest, and
    // nothing may be handed to it while it is stopped.
    reg [REQUESTERS-1:0] sa_outstanding;
    integer              check_index;

    always @(posedge clk) begin
        if (reset) begin
            sa_outstanding <= {REQUESTERS{1'b0}};
        end else begin
            sa_outstanding <= (sa_outstanding | (sa_req_valid & sa_req_ready)) & ~sa_rsp_valid;

            for (check_index = 0; check_index < 4; check_index = check_index + 1) begin
                if (!gate_open[check_index] &&
                    (packet_ready[check_index] || tx_valid[check_index+4] ||
                     sa_req_valid[check_index+4] || sa_outstanding[check_index+4] ||
                     sa_rsp_valid[check_index+4] || event_valid[check_index+4] ||
                     quiesce_done[check_index])) begin
                    $display("ERROR: encap lane %0d active behind its closed clock gate",
                             check_index);
                    $stop;
                end
            end

            if (!gate_open[4] && ((|sa_outstanding) || (|sa_rsp_valid) || (|sa_req_ready) ||
                                  (|quiesce_request) || (|quiesce_done) || event_valid[12])) begin
                $display("ERROR: SA context active behind its closed clock gate");
                $stop;
            end
        end
    end
`endif

    // -----------------------------------------------------------------------
    // Register bus split
    // -----------------------------------------------------------------------

    // Trace control (0x8000 to 0x80FF) is answered by trace capture, the
    // drop counters (0xC000 to 0xFFFF) by their own unit, every other address
    // by the register file. The target is held from the rise of reg_request
    // until every target has dropped done, so a new address never switches
    // the answer of an access still in its handshake. Every answer is a
    // register, so the choice below is the only logic in front of the bridge.
    wire        address_is_trace = reg_address[15:8] == 8'h80;
    wire        address_is_drop  = reg_address[15:14] == 2'b11;
    reg         target_held;
    reg         target_trace;
    reg         target_drop;
    wire        select_trace = target_held ? target_trace : address_is_trace;
    wire        select_drop  = target_held ? target_drop  : address_is_drop;

    wire        file_done;
    wire [7:0]  file_status;
    wire [31:0] file_read_data;
    wire        trace_reg_done;
    wire [7:0]  trace_reg_status;
    wire [31:0] trace_reg_read_data;
    wire        drop_reg_done;
    wire [7:0]  drop_reg_status;
    wire [31:0] drop_reg_read_data;

    always @(posedge clk) begin
        if (reset) begin
            target_held  <= 1'b0;
            target_trace <= 1'b0;
            target_drop  <= 1'b0;
        end else if (reg_request && !target_held) begin
            target_held  <= 1'b1;
            target_trace <= address_is_trace;
            target_drop  <= address_is_drop;
        end else if (!reg_request && !file_done && !trace_reg_done && !drop_reg_done) begin
            target_held  <= 1'b0;
        end
    end

    assign reg_done      = select_trace ? trace_reg_done      :
                           select_drop  ? drop_reg_done       : file_done;
    assign reg_status    = select_trace ? trace_reg_status    :
                           select_drop  ? drop_reg_status     : file_status;
    assign reg_read_data = select_trace ? trace_reg_read_data :
                           select_drop  ? drop_reg_read_data  : file_read_data;

    // -----------------------------------------------------------------------
    // Register file
    // -----------------------------------------------------------------------

    wire        counter_read_request;
    wire [7:0]  counter_read_index;
    wire        counter_read_done;
    wire [31:0] counter_read_data;
    wire        drop_clear_request;
    wire [7:0]  drop_clear_sa;
    wire        drop_clear_done;
    wire [31:0] drop_ecc_corrected;
    wire [31:0] drop_ecc_uncorrected;

    register_file registers (
        .clk                  (clk),
        .reset                (reset),
        .divided_clk          (register_clk),
        .divided_enable       (register_phase),
        .divided_phase        (register_phase),
        .reg_request          (reg_request && !select_trace && !select_drop),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_done             (file_done),
        .reg_status           (file_status),
        .reg_read_data        (file_read_data),
        .encap_idle_cycles    (encap_idle_cycles),
        .encap_age_cycles     (encap_age_cycles),
        .clock_gate_enable    (clock_gate_enable),
        .clock_gate_closed    (~gate_open),
        .gap_timer_cycles     (gap_timer_cycles),
        .pause_enable         (pause_enable),
        .station_address      (station_address),
        .outer_next_hop       (outer_next_hop),
        .inner_peer           (inner_peer),
        .default_sa_enable    (default_sa_enable),
        .default_sa           (default_sa),
        .flush_request        (flush_request),
        .rule_write           (rule_write),
        .rule_index           (rule_index),
        .rule_data            (rule_data),
        .sa_req_valid         (sa_req_valid[12]),
        .sa_req_ready         (sa_req_ready[12]),
        .sa_req_op            (sa_req_op[3*12 +: 3]),
        .sa_req_sa            (sa_req_sa[8*12 +: 8]),
        .sa_req_word          (sa_req_word[3*12 +: 3]),
        .sa_req_data          (sa_req_data[64*12 +: 64]),
        .sa_req_mask          (sa_req_mask[64*12 +: 64]),
        .sa_rsp_valid         (sa_rsp_valid[12]),
        .sa_rsp_data          (sa_rsp_data[64*12 +: 64]),
        .sa_rsp_refused       (sa_rsp_refused[12]),
        .pll_locked           (pll_locked),
        .tx_in_reset          (tx_in_reset),
        .sdram_in_reset       (sdram_in_reset),
        .link_up              (link_up),
        .rx_in_reset          (rx_in_reset),
        .refused_sa_writes    (sa_counters[0*32 +: 32]),
        .sa_ecc_corrected     (sa_counters[1*32 +: 32]),
        .sa_ecc_uncorrected   (sa_counters[2*32 +: 32]),
        .drop_ecc_corrected   (drop_ecc_corrected),
        .drop_ecc_uncorrected (drop_ecc_uncorrected),
        .port_counter_request (port_counter_request),
        .port_counter_index   (port_counter_index),
        .port_counter_done    (port_counter_done),
        .port_counter_data    (port_counter_data),
        .counter_read_request (counter_read_request),
        .counter_read_index   (counter_read_index),
        .counter_read_done    (counter_read_done),
        .counter_read_data    (counter_read_data),
        .drop_clear_request   (drop_clear_request),
        .drop_clear_sa        (drop_clear_sa),
        .drop_clear_done      (drop_clear_done)
    );

    // -----------------------------------------------------------------------
    // Trace capture, tunnel counters and drop counters
    // -----------------------------------------------------------------------

    wire         trace_valid;
    wire [127:0] trace_record;
    wire [31:0]  timestamp;
    wire [31:0]  records_lost;
    wire         delayed_valid;
    wire [127:0] delayed_record;
    wire         counter_match;
    wire [8:0]   counter_trigger_sa;
    wire [31:0]  counter_trigger_mask;
    wire [31:0]  counter_trigger_threshold;

    // Merge queue contents
    // A queue stores only the event bits that its source can change. The
    // others are the same in every event of the source: the lane's port, the
    // reserved bits, SA known where a source always sets or clears it, and
    // the type and status bits that none of its codes use. The SA context
    // port is 4 to 7 or 15, so its bit 2 is always set.
    localparam [95:0] CLASSIFIER_STORED = {8'h00, 8'h07, 8'hFF, 4'h0, 4'h1, 32'h00000000, 16'hFFFF, 16'h0001};
    localparam [95:0] ENCAP_STORED      = {8'h27, 8'h27, 8'hFF, 4'h0, 4'h0, 32'hFFFFFFFF, 16'h07FF, 16'h001F};
    localparam [95:0] DECAP_STORED      = {8'h37, 8'h1F, 8'hFF, 4'h0, 4'h1, 32'hFFFFFFFF, 16'hFFFF, 16'hFFFF};
    localparam [95:0] SA_CONTEXT_STORED = {8'h00, 8'h00, 8'hFF, 4'hB, 4'h0, 32'h00000000, 16'h0000, 16'h0000};

    localparam [REQUESTERS*96-1:0] TRACE_STORED = {SA_CONTEXT_STORED, {4{DECAP_STORED}},
                                                   {4{ENCAP_STORED}}, {4{CLASSIFIER_STORED}}};

    localparam [REQUESTERS*96-1:0] TRACE_FIXED = {
        {8'h20, 8'h06, 8'h00, 4'h4, 4'h0, 32'hFFFFFFFF, 16'h0000, 16'h0000},    // SA context
        {8'h00, 8'h00, 8'h00, 4'h7, 4'h0, 32'h00000000, 16'h0000, 16'h0000},    // decap lane 3
        {8'h00, 8'h00, 8'h00, 4'h6, 4'h0, 32'h00000000, 16'h0000, 16'h0000},    // decap lane 2
        {8'h00, 8'h00, 8'h00, 4'h5, 4'h0, 32'h00000000, 16'h0000, 16'h0000},    // decap lane 1
        {8'h00, 8'h00, 8'h00, 4'h4, 4'h0, 32'h00000000, 16'h0000, 16'h0000},    // decap lane 0
        {8'h00, 8'h00, 8'h00, 4'h7, 4'h1, 32'h00000000, 16'h0000, 16'h0000},    // encap lane 3
        {8'h00, 8'h00, 8'h00, 4'h6, 4'h1, 32'h00000000, 16'h0000, 16'h0000},    // encap lane 2
        {8'h00, 8'h00, 8'h00, 4'h5, 4'h1, 32'h00000000, 16'h0000, 16'h0000},    // encap lane 1
        {8'h00, 8'h00, 8'h00, 4'h4, 4'h1, 32'h00000000, 16'h0000, 16'h0000},    // encap lane 0
        {8'h01, 8'h00, 8'h00, 4'h3, 4'h0, 32'h00000000, 16'h0000, 16'h0000},    // classifier 3
        {8'h01, 8'h00, 8'h00, 4'h2, 4'h0, 32'h00000000, 16'h0000, 16'h0000},    // classifier 2
        {8'h01, 8'h00, 8'h00, 4'h1, 4'h0, 32'h00000000, 16'h0000, 16'h0000},    // classifier 1
        {8'h01, 8'h00, 8'h00, 4'h0, 4'h0, 32'h00000000, 16'h0000, 16'h0000}     // classifier 0
    };

    // Only the low eight timestamp bits are queued. With trace_ready tied
    // high a waiting source is chosen again within 13 cycles, so the last of
    // 16 entries is taken at most 13 x 16 + 1 = 209 cycles after its event.
    trace_capture #(
        .SOURCES        (REQUESTERS),
        .STORED         (TRACE_STORED),
        .FIXED          (TRACE_FIXED),
        .TIMESTAMP_BITS (8)
    ) trace (
        .clk                  (gated_clk[5]),
        .reset                (reset),
        .clock_enable         (gated_enable[5]),
        .event_valid          (event_valid),
        .event_record         (event_record),
        .trace_valid          (trace_valid),
        .trace_record         (trace_record),
        .trace_ready          (1'b1),
        .timestamp            (timestamp),
        .records_lost         (records_lost),
        .delayed_valid        (delayed_valid),
        .delayed_record       (delayed_record),
        .counter_match        (counter_match),
        .counter_trigger_sa        (counter_trigger_sa),
        .counter_trigger_mask      (counter_trigger_mask),
        .counter_trigger_threshold (counter_trigger_threshold),
        .trace_reg_request    (reg_request && select_trace),
        .trace_reg_write      (reg_write),
        .trace_reg_address    (reg_address[7:0]),
        .trace_reg_write_data (reg_write_data),
        .trace_reg_done       (trace_reg_done),
        .trace_reg_status     (trace_reg_status),
        .trace_reg_read_data  (trace_reg_read_data),
        .store_valid          (store_valid),
        .store_kind           (store_kind),
        .store_record         (store_record),
        .store_ready          (store_ready),
        .store_lost_valid     (store_lost_valid),
        .store_lost_count     (store_lost_count),
        .ring_write_pointer   (ring_write_pointer),
        .ring_read_pointer    (ring_read_pointer),
        .ring_ready           (ring_ready),
        .ring_full            (ring_full)
    );

    // Every merged record is counted, whether or not it is stored

    event_counters counters (
        .clk           (gated_clk[5]),
        .reset         (reset),
        .clock_enable  (gated_enable[5]),
        .record_valid  (trace_valid),
        .record        (trace_record),
        .lane_values   (lane_values),
        .read_request  (counter_read_request),
        .read_index    (counter_read_index),
        .read_done     (counter_read_done),
        .read_data     (counter_read_data),
        .clearing      (counters_clearing)
    );

    // The drop counter clear runs under traffic, so its status is not used
    /* verilator lint_off PINCONNECTEMPTY */
    drop_counters drops (
        .clk               (gated_clk[5]),
        .reset             (reset),
        .clock_enable      (gated_enable[5]),
        .record_valid      (trace_valid),
        .record            (trace_record),
        .delayed_valid     (delayed_valid),
        .delayed_record    (delayed_record),
        .counter_match     (counter_match),
        .trigger_sa        (counter_trigger_sa),
        .trigger_mask      (counter_trigger_mask),
        .trigger_threshold (counter_trigger_threshold),
        .reg_request       (reg_request && select_drop),
        .reg_write         (reg_write),
        .reg_address       (reg_address[13:0]),
        .reg_done          (drop_reg_done),
        .reg_status        (drop_reg_status),
        .reg_read_data     (drop_reg_read_data),
        .clear_request     (drop_clear_request),
        .clear_sa          (drop_clear_sa),
        .clear_done        (drop_clear_done),
        .clearing          (),
        .ecc_corrected     (drop_ecc_corrected),
        .ecc_uncorrected   (drop_ecc_uncorrected)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    /* verilator lint_off UNUSEDSIGNAL */
    wire status_unused = (|timestamp) | (|records_lost);
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
