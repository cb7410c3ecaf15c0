// ---------------------------------------------------------------------------
// tb_top.v  Top-level testbench of shoal_top
// ---------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_top;

    `include "tb_text.vh"

    localparam FRAME_BYTES  = 2304;
    localparam QUIET_CYCLES = 20000;
    localparam SETTLE_SPARE = 1000;
    localparam RESETS       = 16;

    reg [8*256-1:0] stimulus;
    reg [8*256-1:0] capture;
    reg [8*300-1:0] file_name;
    reg [63:0]      max_cycles;

    // -----------------------------------------------------------------------
    // Oscillator and board reset
    // -----------------------------------------------------------------------

    reg osc_clk;
    reg board_reset_n;

    initial begin
        osc_clk = 1'b0;
        forever #20.0 osc_clk = ~osc_clk;
    end

    // -----------------------------------------------------------------------
    // Device
    // -----------------------------------------------------------------------

    wire [7:0]  rgmii_rxc;
    wire [31:0] rgmii_rxd;
    wire [7:0]  rgmii_rx_ctl;
    wire [7:0]  rgmii_txc;
    wire [31:0] rgmii_txd;
    wire [7:0]  rgmii_tx_ctl;
    wire        phy_mdc_left;
    wire        phy_mdio_left;
    wire        phy_reset_n_left;
    wire        phy_mdc_right;
    wire        phy_mdio_right;
    wire        phy_reset_n_right;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [12:0] sdram_addr;
    wire [1:0]  sdram_ba;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        usb_clkout;
    wire        usb_siwu_n;
    wire [7:0]  usb_data;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;

    // The netlist is synthesized with the short PHY reset already set
`ifdef NETLIST
    shoal_top dut (
`else
    shoal_top #(
        .PHY_RESET_CYCLES (64)
    ) dut (
`endif
        .osc_clk           (osc_clk),
        .board_reset_n     (board_reset_n),
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rxd         (rgmii_rxd),
        .rgmii_rx_ctl      (rgmii_rx_ctl),
        .rgmii_txc         (rgmii_txc),
        .rgmii_txd         (rgmii_txd),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .phy_mdc_left      (phy_mdc_left),
        .phy_mdio_left     (phy_mdio_left),
        .phy_reset_n_left  (phy_reset_n_left),
        .phy_mdc_right     (phy_mdc_right),
        .phy_mdio_right    (phy_mdio_right),
        .phy_reset_n_right (phy_reset_n_right),
        .sdram_clk         (sdram_clk),
        .sdram_cke         (sdram_cke),
        .sdram_cs_n        (sdram_cs_n),
        .sdram_ras_n       (sdram_ras_n),
        .sdram_cas_n       (sdram_cas_n),
        .sdram_we_n        (sdram_we_n),
        .sdram_addr        (sdram_addr),
        .sdram_ba          (sdram_ba),
        .sdram_dqm         (sdram_dqm),
        .sdram_dq          (sdram_dq),
        .usb_clkout        (usb_clkout),
        .usb_siwu_n        (usb_siwu_n),
        .usb_data          (usb_data),
        .usb_rxf_n         (usb_rxf_n),
        .usb_txe_n         (usb_txe_n),
        .usb_rd_n          (usb_rd_n),
        .usb_wr_n          (usb_wr_n),
        .usb_oe_n          (usb_oe_n)
    );

    sdram_model sdram (
        .clk   (sdram_clk),
        .cke   (sdram_cke),
        .cs_n  (sdram_cs_n),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .addr  (sdram_addr),
        .ba    (sdram_ba),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq)
    );

    // -----------------------------------------------------------------------
    // Core cycles and traffic time
    // -----------------------------------------------------------------------

    // The count runs on the core clock net and starts at the first release
    // of the core reset. The flattened netlist keeps the clock under the
    // name of the clock unit's port. No checked value is taken from inside
    // the design.
    wire core_clk;
    wire core_reset;

`ifdef NETLIST
    assign core_clk   = dut.\clocks.core_clk ;
`else
    assign core_clk   = dut.core_clk;
`endif
    assign core_reset = dut.core_reset;

    reg        origin_seen;
    reg [63:0] origin_ps;
    reg [63:0] core_cycle;
    reg [63:0] start_cycle;
    reg        traffic;
    reg [63:0] traffic_cycle;
    wire       setup_done;

    initial begin
        origin_seen   = 1'b0;
        origin_ps     = 0;
        core_cycle    = 0;
        start_cycle   = 0;
        traffic       = 1'b0;
        traffic_cycle = 0;
    end

    always @(negedge core_reset)
        if (!origin_seen) begin
            origin_seen = 1'b1;
            origin_ps   = $realtime * 1000.0;
        end

    always @(posedge core_clk)
        if (origin_seen) begin
            core_cycle = core_cycle + 1;
            if (!traffic && setup_done) begin
                traffic     = 1'b1;
                start_cycle = core_cycle;
            end
            if (traffic)
                traffic_cycle = core_cycle - start_cycle;
        end

    // -----------------------------------------------------------------------
    // Ports
    // -----------------------------------------------------------------------

    wire [7:0]                 source_busy;
    wire [7:0]                 source_failed;
    wire [8*32-1:0]            sent_count;
    wire [8*8*FRAME_BYTES-1:0] sent_data;
    wire [8*16-1:0]            sent_length;
    wire [7:0]                 sent_bad;
    wire [8*32-1:0]            pause_count;
    wire [8*32-1:0]            bad_count;
    wire [8*64-1:0]            last_cycle;
    wire [7:0]                 sink_active;
    wire [8*6*32-1:0]          phy_count;
    reg                        closing;

    initial closing = 1'b0;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : phy
            tb_rgmii_source #(
                .PORT        (port),
                .FRAME_BYTES (FRAME_BYTES)
            ) source (
                .traffic       (traffic),
                .traffic_cycle (traffic_cycle),
                .phy_reset_n   (port < 4 ? phy_reset_n_left : phy_reset_n_right),
                .sent_count    (sent_count[32*port +: 32]),
                .sent_data     (sent_data[8*FRAME_BYTES*port +: 8*FRAME_BYTES]),
                .sent_length   (sent_length[16*port +: 16]),
                .sent_bad      (sent_bad[port]),
                .rxc           (rgmii_rxc[port]),
                .rxd           (rgmii_rxd[4*port +: 4]),
                .rx_ctl        (rgmii_rx_ctl[port]),
                .busy          (source_busy[port]),
                .failed        (source_failed[port]),
                .frames_good   (phy_count[192*port +: 32]),
                .octets_good   (phy_count[192*port + 32 +: 32]),
                .frames_pause  (phy_count[192*port + 64 +: 32]),
                .frames_bad    (phy_count[192*port + 96 +: 32]),
                .frames_short  (phy_count[192*port + 128 +: 32]),
                .frames_cut    (phy_count[192*port + 160 +: 32])
            );

            tb_rgmii_sink #(
                .PORT        (port),
                .FRAME_BYTES (FRAME_BYTES)
            ) sink (
                .txc           (rgmii_txc[port]),
                .txd           (rgmii_txd[4*port +: 4]),
                .tx_ctl        (rgmii_tx_ctl[port]),
                .traffic_cycle (traffic_cycle),
                .closing       (closing),
                .sent_count    (sent_count[32*port +: 32]),
                .sent_data     (sent_data[8*FRAME_BYTES*port +: 8*FRAME_BYTES]),
                .sent_length   (sent_length[16*port +: 16]),
                .sent_bad      (sent_bad[port]),
                .pause_count   (pause_count[32*port +: 32]),
                .bad_count     (bad_count[32*port +: 32]),
                .last_cycle    (last_cycle[64*port +: 64]),
                .active        (sink_active[port])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Host bridge
    // -----------------------------------------------------------------------

    reg  readback_request;
    wire commands_done;
    wire readback_done;
    wire host_failed;
    wire [31:0] idle_cycles;
    wire [31:0] gap_cycles;

    tb_usb_host host (
        .usb_clkout       (usb_clkout),
        .usb_data         (usb_data),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .traffic          (traffic),
        .traffic_cycle    (traffic_cycle),
        .readback_request (readback_request),
        .setup_done       (setup_done),
        .commands_done    (commands_done),
        .readback_done    (readback_done),
        .failed           (host_failed),
        .idle_cycles      (idle_cycles),
        .gap_cycles       (gap_cycles)
    );

    // -----------------------------------------------------------------------
    // Trace tap
    // -----------------------------------------------------------------------

    // The checker reads the trace that the host reads back over the bridge.
    // With +trace_tap the unfiltered record stream is also written to
    // trace_tap.txt for debugging.
    integer trace_file;

    initial begin
        trace_file = 0;
        if (!$value$plusargs("stimulus=%s", stimulus))
            stimulus = ".";
        if (!$value$plusargs("capture=%s", capture))
            capture = ".";
        if ($test$plusargs("trace_tap")) begin
            $sformat(file_name, "%0s/trace_tap.txt", capture);
            trace_file = $fopen(file_name, "w");
        end
    end

`ifndef NETLIST
    always @(posedge core_clk)
        if (dut.subsystem.trace_valid === 1'b1 && trace_file != 0)
            $fwrite(trace_file, "%032x\n", dut.subsystem.trace_record);
`endif

    // -----------------------------------------------------------------------
    // Buffer and slot occupancy
    // -----------------------------------------------------------------------

    // Gauges as the register file reads them: encap words 13 and 14 (buffers
    // in use, open payloads) and decap word 0 (slots in use)
    localparam ENCAP_WORDS = 18;
    localparam DECAP_WORDS = 4;

    reg [31:0] gauge_value [0:11];
    reg [31:0] gauge_max   [0:11];
    reg [63:0] gauge_sum   [0:11];
    reg [63:0] gauge_samples;
    integer    gauge;
    integer    occupancy_file;

    initial begin
        gauge_samples = 0;
        for (gauge = 0; gauge < 12; gauge = gauge + 1) begin
            gauge_max[gauge] = 0;
            gauge_sum[gauge] = 0;
        end
    end

    // The gauges are read inside the design, so the netlist build has none
`ifndef NETLIST
    always @(posedge core_clk)
        if (traffic) begin
            for (gauge = 0; gauge < 4; gauge = gauge + 1) begin
                gauge_value[3*gauge]   = dut.subsystem.encap_counters[(gauge*ENCAP_WORDS + 13)*32 +: 32];
                gauge_value[3*gauge+1] = dut.subsystem.encap_counters[(gauge*ENCAP_WORDS + 14)*32 +: 32];
                gauge_value[3*gauge+2] = dut.subsystem.decap_counters[(gauge*DECAP_WORDS)*32 +: 32];
            end
            for (gauge = 0; gauge < 12; gauge = gauge + 1) begin
                if (gauge_value[gauge] > gauge_max[gauge])
                    gauge_max[gauge] = gauge_value[gauge];
                gauge_sum[gauge] = gauge_sum[gauge] + gauge_value[gauge];
            end
            gauge_samples = gauge_samples + 1;
        end
`endif

    task write_occupancy;
        begin
`ifndef NETLIST
            $sformat(file_name, "%0s/occupancy.txt", capture);
            occupancy_file = $fopen(file_name, "w");
            for (gauge = 0; gauge < 4; gauge = gauge + 1)
                $fwrite(occupancy_file,
                        "tunnel %0d encap_buffers %0d %0.2f open_payloads %0d %0.2f decap_slots %0d %0.2f\n",
                        gauge,
                        gauge_max[3*gauge], gauge_sum[3*gauge] * 1.0 / (gauge_samples + 1),
                        gauge_max[3*gauge+1], gauge_sum[3*gauge+1] * 1.0 / (gauge_samples + 1),
                        gauge_max[3*gauge+2], gauge_sum[3*gauge+2] * 1.0 / (gauge_samples + 1));
            $fclose(occupancy_file);
`endif
        end
    endtask

    // -----------------------------------------------------------------------
    // Board reset events of clocks.txt
    // -----------------------------------------------------------------------

    reg [63:0] reset_cycle  [0:RESETS-1];
    integer    reset_length [0:RESETS-1];
    integer    reset_count;
    reg [63:0] last_event;
    integer    clocks_file;
    integer    found;
    integer    ok;
    reg [8*32-1:0] word;
    reg [8*32-1:0] kind;
    reg signed [63:0] number;
    reg signed [63:0] length;
    reg        setup_failed;
    integer    reset_index;

    initial begin
        board_reset_n = 1'b0;
        reset_count   = 0;
        last_event    = 0;
        setup_failed  = 1'b0;
        $sformat(file_name, "%0s/clocks.txt", stimulus);
        clocks_file = $fopen(file_name, "r");
        if (clocks_file == 0) begin
            setup_failed = 1'b1;
        end else begin
            text_read(clocks_file, found);
            while (found) begin
                text_skip_blanks;
                if (text_char(text_position) == "@") begin
                    text_position = text_position + 1;
                    text_number(number, ok);
                    text_token(word);
                    text_token(kind);
                    if (number > last_event)
                        last_event = number;
                    if (word == "reset" && kind == "pin" && reset_count < RESETS) begin
                        text_number(length, ok);
                        reset_cycle[reset_count]  = number;
                        reset_length[reset_count] = length;
                        reset_count = reset_count + 1;
                    end
                end
                text_read(clocks_file, found);
            end
            $fclose(clocks_file);
        end

        #1000.0;
        board_reset_n = 1'b1;

        for (reset_index = 0; reset_index < reset_count; reset_index = reset_index + 1) begin
            while (!traffic || traffic_cycle < reset_cycle[reset_index])
                @(posedge osc_clk);
            board_reset_n = 1'b0;
            repeat (reset_length[reset_index]) @(posedge osc_clk);
            board_reset_n = 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // SDRAM protocol result
    // -----------------------------------------------------------------------

    integer sdram_file;

    task write_sdram;
        begin
            sdram.report;
            $sformat(file_name, "%0s/sdram.txt", capture);
            sdram_file = $fopen(file_name, "w");
            $fwrite(sdram_file, "restarts %0d\n", sdram.restarts);
            $fwrite(sdram_file, "refreshes %0d\n", sdram.refreshes);
            $fwrite(sdram_file, "errors %0d\n", sdram.errors);
            if (sdram.errors != 0)
                $fwrite(sdram_file, "first_error %0s\n", sdram.first_error);
            $fclose(sdram_file);
        end
    endtask

    // -----------------------------------------------------------------------
    // End of run
    // -----------------------------------------------------------------------

    integer    pause_file;
    integer    run_file;
    integer    scan;
    reg [63:0] last_activity;
    reg [63:0] quiet_cycles;
    reg        quiet;
    reg        timed_out;
    reg        failed;

    task write_run;
        input [8*16-1:0] status;
        begin
            write_occupancy;
            write_sdram;
            $sformat(file_name, "%0s/pause.txt", capture);
            pause_file = $fopen(file_name, "w");
            for (scan = 0; scan < 8; scan = scan + 1)
                $fwrite(pause_file, "%0d %0d\n", scan, pause_count[32*scan +: 32]);
            $fclose(pause_file);
            $sformat(file_name, "%0s/phy.txt", capture);
            pause_file = $fopen(file_name, "w");
            for (scan = 0; scan < 8; scan = scan + 1)
                $fwrite(pause_file, "%0d %0d %0d %0d %0d %0d %0d\n", scan,
                        phy_count[192*scan +: 32], phy_count[192*scan + 32 +: 32],
                        phy_count[192*scan + 64 +: 32], phy_count[192*scan + 96 +: 32],
                        phy_count[192*scan + 128 +: 32], phy_count[192*scan + 160 +: 32]);
            $fclose(pause_file);
            closing = 1'b1;
            #1.0;
            if (trace_file != 0)
                $fclose(trace_file);
            trace_file = 0;
            $sformat(file_name, "%0s/run.txt", capture);
            run_file = $fopen(file_name, "w");
            $fwrite(run_file, "origin_ps %0d\n", origin_ps);
            $fwrite(run_file, "start %0d\n", start_cycle);
            $fwrite(run_file, "end %0d\n", traffic_cycle);
            $fwrite(run_file, "status %0s\n", status);
            $fclose(run_file);
            $display("tb_top: %0s at traffic cycle %0d, %0d trace records read back", status,
                     traffic_cycle, host.records_read);
            for (scan = 0; scan < 8; scan = scan + 1)
                $display("tb_top: port %0d sent %0d frames, %0d bad, %0d PAUSE", scan,
                         sent_count[32*scan +: 32] + pause_count[32*scan +: 32],
                         bad_count[32*scan +: 32], pause_count[32*scan +: 32]);
        end
    endtask

    initial begin
        readback_request = 1'b0;
        timed_out        = 1'b0;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 64'd4000000;

        // Every port idle for the quiet time after the last command and event
        quiet = 1'b0;
        while (!quiet && !timed_out) begin
            @(posedge core_clk);
            last_activity = 0;
            for (scan = 0; scan < 8; scan = scan + 1)
                if (last_cycle[64*scan +: 64] > last_activity)
                    last_activity = last_cycle[64*scan +: 64];
            if (source_busy != 8'd0 || sink_active != 8'd0)
                last_activity = traffic_cycle;
            // Open payloads close on the idle timer and held ones drain on the
            // gap timer, so the quiet time covers both when they are longer.
            quiet_cycles = idle_cycles + gap_cycles + SETTLE_SPARE;
            if (quiet_cycles < QUIET_CYCLES)
                quiet_cycles = QUIET_CYCLES;
            quiet = traffic && commands_done && traffic_cycle > last_event
                    && traffic_cycle >= last_activity + quiet_cycles;
            timed_out = traffic_cycle > max_cycles
                        || (!traffic && core_cycle > max_cycles);
        end

        if (!timed_out) begin
            readback_request = 1'b1;
            while (!readback_done && !timed_out) begin
                @(posedge core_clk);
                timed_out = traffic_cycle > max_cycles + 100000;
            end
        end

        failed = setup_failed || host_failed || source_failed != 8'd0;
        if (timed_out)
            write_run("timeout");
        else if (failed)
            write_run("error");
        else
            write_run("complete");
        $finish;
    end

endmodule
