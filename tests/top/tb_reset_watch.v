// ---------------------------------------------------------------------------
// tb_reset_watch.v  PLL events, first-cycle frames and reset checks
// ---------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_reset_watch;

    `include "tb_text.vh"

    localparam EVENTS     = 32;
    localparam LOG_LINES  = 50;

    localparam EVENT_MAIN_PLL   = 0;
    localparam EVENT_BRIDGE_PLL = 1;
    localparam EVENT_FIRST_RX   = 2;
    localparam EVENT_FIRST_CORE = 3;
    localparam EVENT_FIRST_HOST = 4;
    localparam EVENT_HOST_ASSERT = 5;

    reg [8*256-1:0] stimulus;
    reg [8*256-1:0] capture;
    reg [8*300-1:0] file_name;

    integer resets_file;
    integer checks_file;
    integer violations;
    integer planted;

    initial begin
        violations = 0;
        if (!$value$plusargs("stimulus=%s", stimulus))
            stimulus = ".";
        if (!$value$plusargs("capture=%s", capture))
            capture = ".";
        if (!$value$plusargs("plant_reset_check=%d", planted))
            planted = -1;
        $sformat(file_name, "%0s/resets.txt", capture);
        resets_file = $fopen(file_name, "w");
        $sformat(file_name, "%0s/assertions.txt", capture);
        checks_file = $fopen(file_name, "w");
    end

    // A timed-out run names the ports that kept it from going quiet
    final begin
        $display("tb_top: at the end sources busy %b, sinks active %b, host done %b",
                 tb_top.source_busy, tb_top.sink_active, tb_top.commands_done);
        write_pause_levels;
        if (sa_first.pending)
            sa_first.emit;
        if (store_first.pending)
            store_first.emit;
        if (sdram_first.pending)
            sdram_first.emit;
        if (checks_file != 0) begin
            $fwrite(checks_file, "counter_forwarding %0d\n", forwarded);
            $fwrite(checks_file, "violations %0d\n", violations);
            $fclose(checks_file);
        end
        if (resets_file != 0)
            $fclose(resets_file);
    end

    // -----------------------------------------------------------------------
    // Reset log
    // -----------------------------------------------------------------------

    task log_reset;
        input [8*16-1:0] domain;
        input            asserted;
        begin
            if (resets_file != 0)
                $fwrite(resets_file, "%0s %0s %0d %0d %0d\n", domain,
                        asserted ? "assert" : "release", tb_top.core_cycle,
                        $realtime * 1000.0, tb_top.host.records_read);
        end
    endtask

    always @(tb_top.dut.core_reset)         log_reset("core", tb_top.dut.core_reset);
    always @(tb_top.dut.tx_reset)           log_reset("tx", tb_top.dut.tx_reset);
    always @(tb_top.dut.sdram_reset)        log_reset("sdram", tb_top.dut.sdram_reset);
    always @(tb_top.dut.usb_reset)          log_reset("usb", tb_top.dut.usb_reset);
    always @(tb_top.dut.clocks.main_locked) log_reset("main_pll", !tb_top.dut.clocks.main_locked);
    always @(tb_top.dut.clocks.usb_locked)  log_reset("bridge_pll", !tb_top.dut.clocks.usb_locked);

    // -----------------------------------------------------------------------
    // Timed events of clocks.txt
    // -----------------------------------------------------------------------

    reg [63:0]        event_cycle [0:EVENTS-1];
    integer           event_kind  [0:EVENTS-1];
    integer           event_value [0:EVENTS-1];
    integer           event_count;
    integer           event_index;
    integer           found;
    integer           ok;
    reg [8*32-1:0]    word;
    reg [8*32-1:0]    kind;
    reg signed [63:0] number;
    reg signed [63:0] value;
    reg [7:0]         hold_armed;
    reg [7:0]         hold_core;
    integer           clocks_file;

    initial begin
        event_count = 0;
        hold_armed  = 8'd0;
        hold_core   = 8'd0;
        $sformat(file_name, "%0s/clocks.txt", stimulus);
        clocks_file = $fopen(file_name, "r");
        if (clocks_file != 0) begin
            text_read(clocks_file, found);
            while (found) begin
                text_skip_blanks;
                if (text_char(text_position) == "@") begin
                    text_position = text_position + 1;
                    text_number(number, ok);
                    text_token(word);
                    if (word == "pll" && event_count < EVENTS) begin
                        text_token(kind);
                        text_number(value, ok);
                        event_cycle[event_count] = number;
                        event_kind[event_count]  = kind == "main" ? EVENT_MAIN_PLL : EVENT_BRIDGE_PLL;
                        event_value[event_count] = value;
                        event_count = event_count + 1;
                    end else if (word == "first" && event_count < EVENTS) begin
                        text_token(kind);
                        text_number(value, ok);
                        event_cycle[event_count] = number;
                        event_kind[event_count]  = kind == "core" ? EVENT_FIRST_CORE :
                                                   kind == "host" ? EVENT_FIRST_HOST :
                                                   kind == "host_assert" ? EVENT_HOST_ASSERT :
                                                   EVENT_FIRST_RX;
                        event_value[event_count] = value;
                        event_count = event_count + 1;
                    end
                end
                text_read(clocks_file, found);
            end
            $fclose(clocks_file);
        end

        // The core clock stops while the main PLL is unlocked, so time
        // is watched on the oscillator.
        for (event_index = 0; event_index < event_count; event_index = event_index + 1) begin
            while (!tb_top.traffic || tb_top.traffic_cycle < event_cycle[event_index])
                @(posedge tb_top.osc_clk);
            case (event_kind[event_index])
            EVENT_MAIN_PLL: begin
                $display("tb_top: main PLL input stopped for %0d ns at traffic cycle %0d",
                         event_value[event_index], tb_top.traffic_cycle);
                force tb_top.dut.clocks.main_pll.CLKI = 1'b0;
                #(event_value[event_index] * 1.0);
                release tb_top.dut.clocks.main_pll.CLKI;
            end
            EVENT_BRIDGE_PLL: begin
                $display("tb_top: bridge PLL input stopped for %0d ns at traffic cycle %0d",
                         event_value[event_index], tb_top.traffic_cycle);
                force tb_top.dut.clocks.usb_pll.CLKI = 1'b0;
                #(event_value[event_index] * 1.0);
                release tb_top.dut.clocks.usb_pll.CLKI;
            end
            EVENT_FIRST_HOST, EVENT_HOST_ASSERT: begin
                host_domain  = event_value[event_index];
                host_release = event_kind[event_index] == EVENT_FIRST_HOST;
                host_hold    = 1'b1;
            end
            default: begin
                hold_core[event_value[event_index]]  = event_kind[event_index] == EVENT_FIRST_CORE;
                hold_armed[event_value[event_index]] = 1'b1;
            end
            endcase
        end
    end

    // Receive path state of every port at the end of the run
    final begin : receive_state
        $display("tb_top: at the end receive write hold %b, read hold %b, copy reset %b",
                 {tb_top.dut.rgmii[7].bridge.rx_write_hold, tb_top.dut.rgmii[6].bridge.rx_write_hold,
                  tb_top.dut.rgmii[5].bridge.rx_write_hold, tb_top.dut.rgmii[4].bridge.rx_write_hold,
                  tb_top.dut.rgmii[3].bridge.rx_write_hold, tb_top.dut.rgmii[2].bridge.rx_write_hold,
                  tb_top.dut.rgmii[1].bridge.rx_write_hold, tb_top.dut.rgmii[0].bridge.rx_write_hold},
                 {tb_top.dut.rgmii[7].bridge.rx_read_hold, tb_top.dut.rgmii[6].bridge.rx_read_hold,
                  tb_top.dut.rgmii[5].bridge.rx_read_hold, tb_top.dut.rgmii[4].bridge.rx_read_hold,
                  tb_top.dut.rgmii[3].bridge.rx_read_hold, tb_top.dut.rgmii[2].bridge.rx_read_hold,
                  tb_top.dut.rgmii[1].bridge.rx_read_hold, tb_top.dut.rgmii[0].bridge.rx_read_hold},
                 {tb_top.dut.rgmii[7].bridge.receive_reset, tb_top.dut.rgmii[6].bridge.receive_reset,
                  tb_top.dut.rgmii[5].bridge.receive_reset, tb_top.dut.rgmii[4].bridge.receive_reset,
                  tb_top.dut.rgmii[3].bridge.receive_reset, tb_top.dut.rgmii[2].bridge.receive_reset,
                  tb_top.dut.rgmii[1].bridge.receive_reset, tb_top.dut.rgmii[0].bridge.receive_reset});
    end

    // -----------------------------------------------------------------------
    // Frame held for the first receive clock after a release
    // -----------------------------------------------------------------------

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : hold
            localparam [7:0] DIGIT = 48 + port;
            integer length;

            always @(tb_top.dut.rx_reset[port])
                log_reset({"rx", DIGIT}, tb_top.dut.rx_reset[port]);
            always @(tb_top.dut.rgmii[port].bridge.receive_reset)
                log_reset({"rx_copy", DIGIT}, tb_top.dut.rgmii[port].bridge.receive_reset);

            // The next frame waits from the event until the release, and then
            // starts on the falling edge before the first rising edge after it
            always @(posedge hold_armed[port]) begin
                tb_top.phy[port].source.start_held = 1'b1;
                if (hold_core[port]) begin
                    @(posedge tb_top.dut.core_reset);
                    @(negedge tb_top.dut.core_reset);
                end else begin
                    @(posedge tb_top.dut.rx_reset[port]);
                    @(negedge tb_top.dut.rx_reset[port]);
                end
                length = tb_top.phy[port].source.frame_ready
                         ? tb_top.phy[port].source.frame_length : 0;
                tb_top.phy[port].source.start_held = 1'b0;
                if (resets_file != 0)
                    $fwrite(resets_file, "first %0d %0s %0d %0d %0d\n", port,
                            hold_core[port] ? "core" : "rx", tb_top.core_cycle,
                            $realtime * 1000.0, length);
                hold_armed[port] = 1'b0;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Host command held for a release, and counter reads after each release
    // -----------------------------------------------------------------------

    // Domains in the bit order of SOFT_RESET: core, tx, sdram, usb, rx 0 to 7
    localparam DOMAINS = 12;

    wire [DOMAINS-1:0] domain_reset = {tb_top.dut.rx_reset, tb_top.dut.usb_reset,
                                       tb_top.dut.sdram_reset, tb_top.dut.tx_reset,
                                       tb_top.dut.core_reset};

    integer host_domain;
    reg     host_release;
    reg     host_hold;

    initial begin
        host_domain  = 0;
        host_release = 1'b0;
        host_hold    = 1'b0;
    end

    // The host sends its next timed command once the domain's reset has
    // asserted, or once it has also been released, because a register
    // access never waits for the tx, sdram or rx domains
    always @(posedge host_hold) begin
        tb_top.host.hold_commands = 1'b1;
        if (!domain_reset[host_domain])
            @(posedge domain_reset[host_domain]);
        if (host_release)
            @(negedge domain_reset[host_domain]);
        tb_top.host.hold_commands = 1'b0;
        host_hold = 1'b0;
    end

    // Each release in traffic is numbered per domain, and the first read of
    // a drop counter after it is logged with the core cycles since the
    // release. A request held across the release counts from its first cycle.
    wire counter_read = tb_top.dut.reg_request && !tb_top.dut.reg_write
                        && tb_top.dut.reg_address[15:14] == 2'b11;

    genvar domain;
    generate
        for (domain = 0; domain < DOMAINS; domain = domain + 1) begin : counter_after
            reg     reset_seen;
            reg     armed;
            integer releases;
            integer cycles;

            initial begin
                reset_seen = 1'b0;
                armed      = 1'b0;
                releases   = 0;
                cycles     = 0;
            end

            always @(posedge tb_top.dut.core_clk) begin
                if (reset_seen && !domain_reset[domain] && tb_top.traffic) begin
                    releases = releases + 1;
                    armed    = 1'b1;
                    cycles   = 0;
                    if (checks_file != 0)
                        $fwrite(checks_file, "counter_release %0d %0d\n", domain, releases);
                end
                if (armed && counter_read) begin
                    if (checks_file != 0)
                        $fwrite(checks_file, "counter_read %0d %0d %0d %04x\n", domain, releases,
                                cycles, tb_top.dut.reg_address);
                    armed = 1'b0;
                end
                cycles     = cycles + 1;
                reset_seen = domain_reset[domain];
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // PAUSE frames received by the design, and obeyed by the PHY models
    // -----------------------------------------------------------------------

    reg honour_pause;

    initial honour_pause = $test$plusargs("honour_pause");

    generate
        for (port = 0; port < 8; port = port + 1) begin : pause
            reg [15:0] quanta;
            reg        waiting;
            real       pause_end;

            initial waiting = 1'b0;

            always @(posedge tb_top.dut.tx_clk)
                if (tb_top.dut.rgmii[port].bridge.rx_pause_valid
                    && tb_top.dut.rgmii[port].bridge.rx_pause_ready && resets_file != 0)
                    $fwrite(resets_file, "pause %0d %0d %0d\n", port, $realtime * 1000.0,
                            tb_top.dut.rgmii[port].bridge.rx_pause_quanta);

            // The PHY finishes the frame it is sending, then waits the quanta
            // of 512 bit times each, and a zero quanta ends the wait
            always @(tb_top.phy[port].sink.pause_count)
                if (honour_pause && tb_top.traffic) begin
                    quanta    = {tb_top.phy[port].sink.raw[24], tb_top.phy[port].sink.raw[25]};
                    pause_end = $realtime + quanta * 512.0;
                    waiting   = quanta != 16'd0;
                    tb_top.phy[port].source.start_held = waiting;
                    if (checks_file != 0)
                        $fwrite(checks_file, "pause_obeyed %0d at %0d ps, quanta %0d\n", port,
                                $realtime * 1000.0, quanta);
                end

            // Polled every 64 ns, which lengthens the reaction by at most that
            initial
                if (honour_pause)
                    forever begin
                        #64.0;
                        if (waiting && $realtime >= pause_end) begin
                            waiting = 1'b0;
                            tb_top.phy[port].source.start_held = 1'b0;
                        end
                    end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // No transfer accepted while the logic behind a port is in reset
    // -----------------------------------------------------------------------

    integer logged;

    initial logged = 0;

    task violation;
        input [8*24-1:0] name;
        input integer    index;
        begin
            violations = violations + 1;
            if (logged < LOG_LINES && checks_file != 0)
                $fwrite(checks_file, "violation %0s %0d at %0d ps, core cycle %0d\n", name, index,
                        $realtime * 1000.0, tb_top.core_cycle);
            logged = logged + 1;
        end
    endtask

    // A planted check sees its reset asserted over the whole traffic phase
    function planted_reset;
        input integer check;
        begin
            planted_reset = planted == check && tb_top.traffic;
        end
    endfunction

    // Cycles from a release to the first transfer, once per release
    task first_transfer;
        input [8*24-1:0] name;
        input integer    index;
        input integer    cycles;
        begin
            if (checks_file != 0)
                $fwrite(checks_file, "first %0s %0d %0d\n", name, index, cycles);
        end
    endtask

    generate
        for (port = 0; port < 8; port = port + 1) begin : port_checks
            reg [4:0] sample_pointer;
            reg       tx_start_seen;
            integer   rx_wait;
            integer   stream_wait;
            integer   tx_wait;

            initial begin
                rx_wait       = -1;
                stream_wait   = -1;
                tx_wait       = -1;
                tx_start_seen = 1'b0;
            end

            // Sample buffer, receive clock
            always @(posedge tb_top.rgmii_rxc[port]) begin
                if ((tb_top.dut.rx_reset[port] || planted_reset(0))
                    && tb_top.dut.rgmii[port].bridge.sample_buffer.write_pointer == sample_pointer + 5'd1
                    && tb_top.dut.rgmii[port].bridge.sample_buffer.write_pointer != 5'd0)
                    violation("rx_sample", port);
                sample_pointer <= tb_top.dut.rgmii[port].bridge.sample_buffer.write_pointer;
            end

            // Receive FIFO write, tx_clk. A frame that the MAC drops on the
            // FIFO hold is logged, because it shows where a reset cut it.
            always @(posedge tb_top.dut.tx_clk) begin
                if (tb_top.dut.rgmii[port].bridge.receiver.step
                    && ((tb_top.dut.rgmii[port].bridge.receiver.state[1]
                         && tb_top.dut.rgmii[port].bridge.receiver.hold_in_frame)
                        || (tb_top.dut.rgmii[port].bridge.receiver.state[2]
                            && tb_top.dut.rgmii[port].bridge.receiver.hold_at_end))
                    && checks_file != 0)
                    $fwrite(checks_file, "hold_drop %0d at %0d ps, core cycle %0d\n", port,
                            $realtime * 1000.0, tb_top.core_cycle);
                if (tb_top.dut.rgmii[port].bridge.rx_write_valid
                    && tb_top.dut.rgmii[port].bridge.rx_write_ready) begin
                    if (tb_top.dut.rgmii[port].bridge.receive_reset || planted_reset(1))
                        violation("rx_fifo_write", port);
                    if (rx_wait >= 0)
                        first_transfer("rx_fifo_write", port, rx_wait);
                    rx_wait = -1;
                end else if (rx_wait >= 0) begin
                    rx_wait = rx_wait + 1;
                end
                if (tb_top.dut.rgmii[port].bridge.receive_reset)
                    rx_wait = 0;
            end

            // Receive and transmit streams, core clock
            always @(posedge tb_top.dut.core_clk) begin
                if (tb_top.dut.rx_valid[port] && tb_top.dut.rx_ready[port]) begin
                    if (tb_top.dut.core_reset || planted_reset(2))
                        violation("rx_stream", port);
                    if (stream_wait >= 0)
                        first_transfer("rx_stream", port, stream_wait);
                    stream_wait = -1;
                end else if (stream_wait >= 0) begin
                    stream_wait = stream_wait + 1;
                end
                if (tb_top.dut.core_reset)
                    stream_wait = 0;
                if (tb_top.dut.tx_valid[port] && tb_top.dut.tx_ready[port]
                    && (tb_top.dut.core_reset || planted_reset(3)))
                    violation("tx_stream", port);
            end

            // Frame start on the transmit pins, tx_clk
            always @(posedge tb_top.dut.tx_clk) begin
                if (tb_top.dut.rgmii[port].bridge.tx_ctl_rise && !tx_start_seen) begin
                    if (tb_top.dut.rgmii[port].port_tx_reset || planted_reset(4))
                        violation("tx_start", port);
                    if (tx_wait >= 0)
                        first_transfer("tx_start", port, tx_wait);
                    tx_wait = -1;
                end else if (tx_wait >= 0) begin
                    tx_wait = tx_wait + 1;
                end
                if (tb_top.dut.rgmii[port].port_tx_reset)
                    tx_wait = 0;
                tx_start_seen = tb_top.dut.rgmii[port].bridge.tx_ctl_rise;
            end
        end
    endgenerate

    // Host bridge pins, whatever the state of usb_clk
    integer usb_wait;

    initial usb_wait = -1;

    always @(negedge tb_top.usb_rd_n) begin
        if (tb_top.dut.usb_reset || planted_reset(5))
            violation("host_read", 0);
        if (usb_wait >= 0)
            first_transfer("host_read", 0, usb_wait);
        usb_wait = -1;
    end

    always @(negedge tb_top.usb_wr_n)
        if (tb_top.dut.usb_reset || planted_reset(5))
            violation("host_write", 0);

    always @(posedge tb_top.dut.usb_clk) begin
        if (tb_top.dut.usb_reset)
            usb_wait = 0;
        else if (usb_wait >= 0)
            usb_wait = usb_wait + 1;
    end

    // Register bus, trace store and SA context, core clock
    integer store_wait;
    integer sa_wait;

    initial begin
        store_wait = -1;
        sa_wait    = -1;
    end

    always @(posedge tb_top.dut.core_clk) begin
        if (tb_top.dut.reg_request && tb_top.dut.reg_done
            && (tb_top.dut.core_reset || planted_reset(6)))
            violation("register_bus", 0);

        if (tb_top.dut.store_valid && tb_top.dut.store_ready) begin
            if (tb_top.dut.core_reset || planted_reset(7))
                violation("trace_store", 0);
            if (store_wait >= 0)
                first_transfer("trace_store", 0, store_wait);
            store_wait = -1;
        end else if (store_wait >= 0) begin
            store_wait = store_wait + 1;
        end

        if ((tb_top.dut.subsystem.sa_req_valid & tb_top.dut.subsystem.sa_req_ready) != 0) begin
            if (tb_top.dut.core_reset || planted_reset(8))
                violation("sa_request", 0);
            if (sa_wait >= 0)
                first_transfer("sa_request", 0, sa_wait);
            sa_wait = -1;
        end else if (sa_wait >= 0) begin
            sa_wait = sa_wait + 1;
        end

        if (tb_top.dut.core_reset) begin
            store_wait = 0;
            sa_wait    = 0;
        end
    end

    // SDRAM commands at the pins, on the forwarded clock
    always @(posedge tb_top.sdram_clk)
        if (tb_top.sdram_cke && !tb_top.sdram_cs_n
            && {tb_top.sdram_ras_n, tb_top.sdram_cas_n, tb_top.sdram_we_n} != 3'b111
            && (tb_top.dut.sdram_reset || planted_reset(11)))
            violation("sdram_command", 0);

    // Trace FIFO read and SDRAM requests, sdram clock
    integer sdram_wait;

    initial sdram_wait = -1;

    always @(posedge tb_top.dut.sdram_controller_clk) begin
        if (tb_top.dut.ring.fifo_take && (tb_top.dut.sdram_reset || planted_reset(9)))
            violation("trace_fifo_read", 0);

        if (tb_top.dut.ring.offer && tb_top.dut.ring.request_ready) begin
            if (tb_top.dut.sdram_reset || planted_reset(10))
                violation("sdram_request", 0);
            if (sdram_wait >= 0)
                first_transfer("sdram_request", 0, sdram_wait);
            sdram_wait = -1;
        end else if (sdram_wait >= 0) begin
            sdram_wait = sdram_wait + 1;
        end

        if (tb_top.dut.sdram_reset)
            sdram_wait = 0;
    end

    // -----------------------------------------------------------------------
    // Receive FIFO fill at each PAUSE decision of an inner port
    // -----------------------------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : pause_level
            integer xoff_count;
            integer xoff_low;
            integer xoff_high;
            integer xon_count;
            integer xon_low;
            integer xon_high;
            integer fill_peak;
            integer sample_peak;
            integer fill;
            integer fill_before;
            reg     level_before;

            initial begin
                xoff_count   = 0;
                xoff_low     = 1 << 30;
                xoff_high    = 0;
                xon_count    = 0;
                xon_low      = 1 << 30;
                xon_high     = 0;
                fill_peak    = 0;
                sample_peak  = 0;
                fill_before  = 0;
                level_before = 1'b0;
            end

            // A change of the XOFF level is logged with the fill that the
            // level register sampled, one cycle before the change shows
            always @(posedge tb_top.dut.core_clk) begin
                fill = tb_top.dut.rgmii[port].bridge.rx_read_fill;
                if (!tb_top.dut.core_reset && tb_top.dut.rgmii[port].bridge.pause_enable) begin
                    if (fill > fill_peak)
                        fill_peak = fill;
                    if (!level_before && tb_top.dut.rgmii[port].bridge.xoff_level) begin
                        xoff_count = xoff_count + 1;
                        if (fill_before < xoff_low)  xoff_low  = fill_before;
                        if (fill_before > xoff_high) xoff_high = fill_before;
                    end
                    if (level_before && !tb_top.dut.rgmii[port].bridge.xoff_level) begin
                        xon_count = xon_count + 1;
                        if (fill_before < xon_low)  xon_low  = fill_before;
                        if (fill_before > xon_high) xon_high = fill_before;
                    end
                end
                fill_before  = fill;
                level_before = tb_top.dut.rgmii[port].bridge.xoff_level;
            end

            always @(posedge tb_top.rgmii_rxc[port])
                if (!tb_top.dut.rx_reset[port]
                    && tb_top.dut.rgmii[port].bridge.sample_buffer.write_fill > sample_peak)
                    sample_peak = tb_top.dut.rgmii[port].bridge.sample_buffer.write_fill;
        end
    endgenerate

    task write_pause_levels;
        begin
            if (checks_file != 0) begin
                $fwrite(checks_file, "pause_level 0 xoff %0d %0d %0d xon %0d %0d %0d peak %0d sample_peak %0d\n",
                        pause_level[0].xoff_count, pause_level[0].xoff_low, pause_level[0].xoff_high,
                        pause_level[0].xon_count, pause_level[0].xon_low, pause_level[0].xon_high,
                        pause_level[0].fill_peak, pause_level[0].sample_peak);
                $fwrite(checks_file, "pause_level 1 xoff %0d %0d %0d xon %0d %0d %0d peak %0d sample_peak %0d\n",
                        pause_level[1].xoff_count, pause_level[1].xoff_low, pause_level[1].xoff_high,
                        pause_level[1].xon_count, pause_level[1].xon_low, pause_level[1].xon_high,
                        pause_level[1].fill_peak, pause_level[1].sample_peak);
                $fwrite(checks_file, "pause_level 2 xoff %0d %0d %0d xon %0d %0d %0d peak %0d sample_peak %0d\n",
                        pause_level[2].xoff_count, pause_level[2].xoff_low, pause_level[2].xoff_high,
                        pause_level[2].xon_count, pause_level[2].xon_low, pause_level[2].xon_high,
                        pause_level[2].fill_peak, pause_level[2].sample_peak);
                $fwrite(checks_file, "pause_level 3 xoff %0d %0d %0d xon %0d %0d %0d peak %0d sample_peak %0d\n",
                        pause_level[3].xoff_count, pause_level[3].xoff_low, pause_level[3].xoff_high,
                        pause_level[3].xon_count, pause_level[3].xon_low, pause_level[3].xon_high,
                        pause_level[3].fill_peak, pause_level[3].sample_peak);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // First transfer after each release, against the end of its wait
    // -----------------------------------------------------------------------

    tb_first_transfer #(.NAME("sa_request")) sa_first (
        .clk      (tb_top.dut.core_clk),
        .reset    (tb_top.dut.core_reset),
        .ready    (!tb_top.dut.subsystem.sa.clear_active),
        .waiting  (tb_top.dut.subsystem.sa_req_valid != 0),
        .transfer ((tb_top.dut.subsystem.sa_req_valid & tb_top.dut.subsystem.sa_req_ready) != 0)
    );

    tb_first_transfer #(.NAME("trace_store")) store_first (
        .clk      (tb_top.dut.core_clk),
        .reset    (tb_top.dut.core_reset),
        .ready    (!tb_top.dut.subsystem.counters.clearing),
        .waiting  (tb_top.dut.rx_valid != 8'd0),
        .transfer (tb_top.dut.store_valid && tb_top.dut.store_ready)
    );

    tb_first_transfer #(.NAME("sdram_request")) sdram_first (
        .clk      (tb_top.dut.sdram_controller_clk),
        .reset    (tb_top.dut.sdram_reset),
        .ready    (tb_top.dut.ring.initialised),
        .waiting  (tb_top.dut.ring.record_valid),
        .transfer (tb_top.dut.ring.offer && tb_top.dut.ring.request_ready)
    );

    // -----------------------------------------------------------------------
    // Event counter updates that take the value in flight
    // -----------------------------------------------------------------------

    integer forwarded;

    initial forwarded = 0;

    always @(posedge tb_top.dut.core_clk)
        if (tb_top.dut.subsystem.counters.clock_enable
            && tb_top.dut.subsystem.counters.update_valid
            && tb_top.dut.subsystem.counters.write_valid
            && tb_top.dut.subsystem.counters.write_address
               == tb_top.dut.subsystem.counters.update_address)
            forwarded = forwarded + 1;

endmodule

// ---------------------------------------------------------------------------
// Wait and first transfer of one port after each release
// ---------------------------------------------------------------------------

// Writes one line per release to assertions.txt: the cycles of the port's
// clock from the release to the end of its wait (ready) and to its first
// transfer, and whether a transfer was waiting when the wait ended. A
// release with no transfer before the next reset or the end gives -1, and
// the watch's final block writes the line of a release still open.
module tb_first_transfer #(
    parameter [8*16-1:0] NAME = "port"
) (
    input wire clk,
    input wire reset,
    input wire ready,
    input wire waiting,
    input wire transfer
);

    integer number;
    integer since;
    integer ready_at;
    integer first_at;
    reg     waited;
    reg     pending;

    initial begin
        number  = 0;
        since   = -1;
        pending = 1'b0;
    end

    task emit;
        begin
            if (tb_top.watch.checks_file != 0)
                $fwrite(tb_top.watch.checks_file, "release %0s %0d ready %0d waiting %0d first %0d\n",
                        NAME, number, ready_at, waited, first_at);
            pending = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        if (reset) begin
            if (pending)
                emit;
            since    = 0;
            ready_at = -1;
            first_at = -1;
            waited   = 1'b0;
        end else if (since >= 0) begin
            if (since == 0) begin
                number  = number + 1;
                pending = 1'b1;
            end
            if (pending && ready_at < 0 && ready) begin
                ready_at = since;
                waited   = waiting;
            end
            if (pending && transfer) begin
                first_at = since;
                emit;
            end
            since = since + 1;
        end
    end

endmodule

bind tb_top tb_reset_watch watch ();
