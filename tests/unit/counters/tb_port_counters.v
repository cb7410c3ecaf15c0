// ---------------------------------------------------------------------------
// tb_port_counters.v  Port counters read through the register file
// ---------------------------------------------------------------------------
`timescale 1ns / 1fs

module tb_port_counters;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg        core_clk = 1'b0;
    reg        tx_clk = 1'b0;
    reg  [7:0] rx_clk = 8'd0;
    reg        core_reset = 1'b1;
    reg  [7:0] tx_reset = 8'hFF;
    reg  [7:0] rx_reset = 8'hFF;

    always #10.0 core_clk = ~core_clk;
    always #3.9996 tx_clk = ~tx_clk;

    // Receive clocks spread over +-100 ppm of 125 MHz
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : receive_clock
            always #(4.0 + (port - 4) * 0.0001) rx_clk[port] = ~rx_clk[port];
        end
    endgenerate

    // =======================================================================
    // Register file
    // =======================================================================
    wire        register_clk;
    wire        register_phase;
    reg         reg_request = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_address = 16'd0;
    wire        reg_done;
    wire [7:0]  reg_status;
    wire [31:0] reg_read_data;
    wire [7:0]  port_counter_request;
    wire [3:0]  port_counter_index;
    wire [7:0]  port_counter_done;
    wire [255:0] port_counter_data;

    clock_divider divider (
        .clk_in       (core_clk),
        .reset        (core_reset),
        .clock_enable (1'b1),
        .clk_out      (register_clk),
        .phase_out    (register_phase)
    );

    register_file registers (
        .clk                  (core_clk),
        .reset                (core_reset),
        .divided_clk          (register_clk),
        .divided_enable       (register_phase),
        .divided_phase        (register_phase),
        .reg_request          (reg_request),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_write_data       (32'd0),
        .reg_done             (reg_done),
        .reg_status           (reg_status),
        .reg_read_data        (reg_read_data),
        .encap_idle_cycles    (),
        .gap_timer_cycles     (),
        .pause_enable         (),
        .station_address      (),
        .outer_next_hop       (),
        .inner_peer           (),
        .default_sa_enable    (),
        .default_sa           (),
        .flush_request        (),
        .rule_write           (),
        .rule_index           (),
        .rule_data            (),
        .sa_req_valid         (),
        .sa_req_ready         (1'b1),
        .sa_req_op            (),
        .sa_req_sa            (),
        .sa_req_word          (),
        .sa_req_data          (),
        .sa_req_mask          (),
        .sa_rsp_valid         (1'b0),
        .sa_rsp_data          (64'd0),
        .sa_rsp_refused       (1'b0),
        .pll_locked           (2'b11),
        .tx_in_reset          (1'b0),
        .sdram_in_reset       (1'b0),
        .link_up              (8'd0),
        .rx_in_reset          (8'd0),
        .refused_sa_writes    (32'd0),
        .sa_ecc_corrected     (32'd0),
        .sa_ecc_uncorrected   (32'd0),
        .port_counter_request (port_counter_request),
        .port_counter_index   (port_counter_index),
        .port_counter_done    (port_counter_done),
        .port_counter_data    (port_counter_data),
        .counter_read_request (),
        .counter_read_index   (),
        .counter_read_done    (1'b0),
        .counter_read_data    (32'd0)
    );

    // =======================================================================
    // Independent counts
    // =======================================================================
    // expected[12 p + k] counts every event given to counter k of port p.
    reg [31:0] expected [0:95];
    reg [7:0]  rx_run = 8'd0;
    reg [7:0]  tx_run = 8'd0;
    reg        core_run = 1'b0;
    reg [31:0] preset_value = 32'd0;
    event      preload;

    integer index;
    initial
        for (index = 0; index < 96; index = index + 1)
            expected[index] = 32'd0;

    // Time until which a read of port p may lag its count, after a hold
    time rx_unsettled [0:7];
    time tx_unsettled [0:7];
    time core_unsettled;

    // =======================================================================
    // Ports
    // =======================================================================
    generate
        for (port = 0; port < 8; port = port + 1) begin : lane
            // FIFOs give the holds that the port bridge gives
            wire rx_hold;
            wire tx_hold;

            async_fifo #(.WIDTH(1), .ADDR_WIDTH(4)) receive_fifo (
                .wr_clk (rx_clk[port]), .wr_reset (rx_reset[port]),
                .wr_valid (1'b0), .wr_data (1'b0), .wr_ready (),
                .wr_publish (1'b1), .wr_rewind (1'b0), .wr_mark (1'b0),
                .wr_free (), .wr_hold (),
                .rd_clk (core_clk), .rd_reset (core_reset),
                .rd_valid (), .rd_data (), .rd_ready (1'b0),
                .rd_mark_pending (), .rd_mark_take (1'b0),
                .rd_fill (), .rd_hold (rx_hold)
            );

            async_fifo #(.WIDTH(1), .ADDR_WIDTH(4)) transmit_fifo (
                .wr_clk (core_clk), .wr_reset (core_reset),
                .wr_valid (1'b0), .wr_data (1'b0), .wr_ready (),
                .wr_publish (1'b1), .wr_rewind (1'b0), .wr_mark (1'b0),
                .wr_free (), .wr_hold (tx_hold),
                .rd_clk (tx_clk), .rd_reset (tx_reset[port]),
                .rd_valid (), .rd_data (), .rd_ready (1'b0),
                .rd_mark_pending (), .rd_mark_take (1'b0),
                .rd_fill (), .rd_hold ()
            );

            // Events no faster than each counter is sized for: octets every
            // clock, runt and cut-frame errors every third clock, frame events
            // every 84 clocks, core events every second core cycle. Ports 0
            // and 4 run every counter at that rate.
            reg [4:0]  rx_events = 5'd0;
            reg [3:0]  tx_events = 4'd0;
            reg [2:0]  core_events = 3'd0;
            integer    rx_gap [0:4];
            integer    tx_gap [0:3];
            integer    core_gap [0:2];
            integer    bit_index;
            integer    seed = 17 + port;
            wire       full_rate = (port % 4 == 0);

            initial begin
                for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) rx_gap[bit_index] = 0;
                for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) tx_gap[bit_index] = 0;
                for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) core_gap[bit_index] = 0;
            end

            function integer spacing;
                input integer kind;
                begin
                    case (kind)
                        0:       spacing = 1;
                        1:       spacing = 3;
                        2:       spacing = 84;
                        default: spacing = 2;
                    endcase
                end
            endfunction

            // Kind of each bit: 0 octets, 1 runts, 2 frames, 3 core
            function integer rx_kind;
                input integer bit_number;
                rx_kind = (bit_number == 1) ? 0 : (bit_number >= 3) ? 1 : 2;
            endfunction

            function integer tx_kind;
                input integer bit_number;
                tx_kind = (bit_number == 1) ? 0 : 2;
            endfunction

            always @(posedge rx_clk[port]) begin
                for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin
                    rx_events[bit_index] <= 1'b0;
                    if (rx_gap[bit_index] > 0)
                        rx_gap[bit_index] = rx_gap[bit_index] - 1;
                    if (rx_run[port] && rx_gap[bit_index] == 0 &&
                        (full_rate || ($random(seed) & 15) < 4 + ((port + bit_index) % 12))) begin
                        rx_events[bit_index] <= 1'b1;
                        rx_gap[bit_index] = spacing(rx_kind(bit_index));
                        expected[12*port + bit_index] = expected[12*port + bit_index] + 1;
                    end
                end
            end

            always @(posedge tx_clk) begin
                for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                    tx_events[bit_index] <= 1'b0;
                    if (tx_gap[bit_index] > 0)
                        tx_gap[bit_index] = tx_gap[bit_index] - 1;
                    if (tx_run[port] && tx_gap[bit_index] == 0 &&
                        (full_rate || ($random(seed) & 15) < 3 + ((port + 2 * bit_index) % 13))) begin
                        tx_events[bit_index] <= 1'b1;
                        tx_gap[bit_index] = spacing(tx_kind(bit_index));
                        expected[12*port + (bit_index == 3 ? 10 : 6 + bit_index)] =
                            expected[12*port + (bit_index == 3 ? 10 : 6 + bit_index)] + 1;
                    end
                end
            end

            always @(posedge core_clk) begin
                for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
                    core_events[bit_index] <= 1'b0;
                    if (core_gap[bit_index] > 0)
                        core_gap[bit_index] = core_gap[bit_index] - 1;
                    if (core_run && core_gap[bit_index] == 0 &&
                        (full_rate || ($random(seed) & 15) < 2 + ((port + bit_index) % 9))) begin
                        core_events[bit_index] <= 1'b1;
                        core_gap[bit_index] = spacing(3);
                        expected[12*port + 5 + 4 * bit_index - (bit_index == 2 ? 2 : 0)] =
                            expected[12*port + 5 + 4 * bit_index - (bit_index == 2 ? 2 : 0)] + 1;
                    end
                end
            end

            // Holds seen by the core, stretched by the settling allowance
            always @(posedge core_clk) begin
                if (rx_hold)
                    rx_unsettled[port] = $time + 1000;
                if (tx_hold)
                    tx_unsettled[port] = $time + 1000;
            end

            port_counter_bank bank (
                .rx_clk       (rx_clk[port]),
`ifdef BANK_RESET_PORTS
                .rx_reset     (rx_reset[port]),
                .tx_reset     (tx_reset[port]),
`endif
                .rx_events    (rx_events),
                .tx_clk       (tx_clk),
                .tx_events    (tx_events),
                .core_clk     (core_clk),
                .core_reset   (core_reset),
                .core_events  (core_events),
`ifdef BANK_HOLD_PORTS
                .rx_hold      (rx_hold),
                .tx_hold      (tx_hold),
`endif
                .read_request (port_counter_request[port]),
                .read_index   (port_counter_index),
                .read_done    (port_counter_done[port]),
                .read_data    (port_counter_data[32*port +: 32])
            );

            // Totals set close to the wrap, each as its counter is visited
            integer    counter_number;
            reg [31:0] total_before;

            always @(preload) begin
                for (counter_number = 0; counter_number < 12; counter_number = counter_number + 1) begin
                    @(negedge core_clk);
                    while (bank.visit_index != counter_number)
                        @(negedge core_clk);
                    total_before = bank.words[counter_number][31:0];
                    bank.words[counter_number][31:0] = preset_value - 32'd64 * counter_number;
                    expected[12*port + counter_number] = expected[12*port + counter_number]
                        - total_before + preset_value - 32'd64 * counter_number;
                end
            end
        end
    endgenerate

    // =======================================================================
    // Checks
    // =======================================================================
    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*48-1:0] message;
        input integer counter;
        input [31:0] value;
        input [31:0] low;
        input [31:0] high;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 20)
                    $display("FAIL %0t: %0s, port %0d counter %0d reads %0d, expected %0d to %0d",
                             $time, message, counter / 12, counter % 12, value, low, high);
            end
        end
    endtask

    // =======================================================================
    // Host reads
    // =======================================================================
    reg [31:0] read_value;
    reg [7:0]  read_status;

    task register_read;
        input [15:0] address;
        begin
            @(negedge core_clk);
            reg_address = address;
            reg_write   = 1'b0;
            reg_request = 1'b1;
            wait (reg_done);
            @(negedge core_clk);
            read_value  = reg_read_data;
            read_status = reg_status;
            reg_request = 1'b0;
            wait (!reg_done);
        end
    endtask

    // A read must lie between the count 200 ns before its request and the
    // count at its answer, unless a hold ended less than 1 us before.
    task read_counter;
        input integer counter;
        input exact;
        reg   [31:0] low;
        reg   [31:0] high;
        time         requested;
        reg          settled;
        integer      port_number;
        integer      counter_word;
        begin
            port_number  = counter / 12;
            counter_word = counter % 12;
            low = expected[counter];
            #200;
            requested = $time;
            register_read(16'h0100 + 16'h0040 * port_number + 16'h0008 + 4 * counter_word);
            high = expected[counter];
            settled = requested >= core_unsettled &&
                      (counter_word == 5 || counter_word == 9 || counter_word == 11 ||
                       (counter_word <= 4 ? requested >= rx_unsettled[port_number]
                                          : requested >= tx_unsettled[port_number]));
            check(read_status == 8'h00, "status", counter, read_value, low, high);
            if (exact)
                check(read_value == high, "final value", counter, read_value, high, high);
            else if (settled)
                check(read_value - low <= high - low, "value outside its window",
                      counter, read_value, low, high);
        end
    endtask

    task read_all;
        input exact;
        integer counter;
        begin
            for (counter = 0; counter < 96; counter = counter + 1)
                read_counter((counter * 7) % 96, exact);
        end
    endtask

    // =======================================================================
    // Resets in traffic
    // =======================================================================
    // Events stop 200 ns before a reset, as no MAC event reaches the count
    // once its domain is in reset, and start again at the release.
    task receive_reset;
        input integer port_number;
        input integer length;
        begin
            rx_run[port_number] = 1'b0;
            #200;
            rx_reset[port_number] = 1'b1;
            #(length);
            @(posedge rx_clk[port_number]) #1 rx_reset[port_number] = 1'b0;
            rx_run[port_number] = 1'b1;
        end
    endtask

    task transmit_reset;
        input integer port_number;
        input integer length;
        begin
            tx_run[port_number] = 1'b0;
            #200;
            tx_reset[port_number] = 1'b1;
            #(length);
            @(posedge tx_clk) #1 tx_reset[port_number] = 1'b0;
            tx_run[port_number] = 1'b1;
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        core_unsettled = 0;
        for (index = 0; index < 8; index = index + 1) begin
            rx_unsettled[index] = 0;
            tx_unsettled[index] = 0;
        end

        #205 core_reset = 1'b0;
        #100 tx_reset = 8'd0;
        rx_reset = 8'd0;
        core_unsettled = $time + 1000;
        #200;
        rx_run = 8'hFF;
        tx_run = 8'hFF;
        core_run = 1'b1;

        // Reads while every counter counts
        read_all(0);

        // Domain resets of 640 ns, and of 40 ns, under traffic and reads
        fork
            read_all(0);
            begin
                #3000  receive_reset(1, 640);
                #2000  transmit_reset(2, 640);
                #1500  receive_reset(4, 40);
                #2500  transmit_reset(4, 40);
                #1000  receive_reset(6, 640);
                fork
                    receive_reset(0, 1000);
                    transmit_reset(0, 1000);
                join
            end
        join
        read_all(0);

        // Core reset clears every total
        rx_run = 8'd0;
        tx_run = 8'd0;
        core_run = 1'b0;
        #200;
        @(negedge core_clk) core_reset = 1'b1;
        #400;
        for (index = 0; index < 96; index = index + 1)
            expected[index] = 32'd0;
        @(negedge core_clk) core_reset = 1'b0;
        core_unsettled = $time + 1000;

        // The source counts leave reset two receive clocks after the core
        #30;
        rx_run = 8'hFF;
        tx_run = 8'hFF;
        core_run = 1'b1;
        read_all(0);

        // Totals just below the wrap
        rx_run = 8'd0;
        tx_run = 8'd0;
        core_run = 1'b0;
        #400;
        preset_value = 32'hFFFFFFC0;
        -> preload;
        #600;
        rx_run = 8'hFF;
        tx_run = 8'hFF;
        core_run = 1'b1;
        read_all(0);

        // Every total against its count once traffic has stopped
        rx_run = 8'd0;
        tx_run = 8'd0;
        core_run = 1'b0;
        #2000;
        read_all(1);

        if (failed == 0)
            $display("RESULT PASS %0d passed, %0d failed", passed, failed);
        else
            $display("RESULT FAIL %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5000000;
        $display("RESULT FAIL timeout, %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
