// ---------------------------------------------------------------------------
// transmit_fifo_mark_tb.v  Transmit FIFO marks across its resets
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module transmit_fifo_mark_tb;

    // The transmit FIFO of rgmii_port: written on core_clk, read on tx_clk,
    // without publish control. Nothing is written until the last step, so
    // rd_mark_pending must stay low through every release before it.
    localparam ADDR_WIDTH   = 9;
    localparam HOLD_NS      = 1000;
    localparam WATCH_CYCLES = 250;
    localparam MARK_CYCLES  = 50;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg core_clk = 1'b0;
    reg tx_clk   = 1'b0;

    always #10.0 core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #4.0 tx_clk = ~tx_clk;
    end

    // Both resets are asserted from the start, as after configuration
    reg core_reset = 1'b1;
    reg tx_reset   = 1'b1;

    reg         write_valid = 1'b0;
    reg         write_mark  = 1'b0;
    reg         mark_take   = 1'b0;
    wire        write_ready;
    wire        write_hold;
    wire        read_hold;
    wire        read_valid;
    wire        mark_pending;
    wire [35:0] read_data;
    wire [ADDR_WIDTH:0] write_free;
    wire [ADDR_WIDTH:0] read_fill;

    async_fifo #(
        .WIDTH      (36),
        .ADDR_WIDTH (ADDR_WIDTH),
        .PUBLISH    (0)
    ) transmit_fifo (
        .wr_clk          (core_clk),
        .wr_reset        (core_reset),
        .wr_valid        (write_valid),
        .wr_data         (36'h0_0000_0001),
        .wr_ready        (write_ready),
        .wr_publish      (1'b1),
        .wr_rewind       (1'b0),
        .wr_mark         (write_mark),
        .wr_free         (write_free),
        .wr_hold         (write_hold),
        .rd_clk          (tx_clk),
        .rd_reset        (tx_reset),
        .rd_valid        (read_valid),
        .rd_data         (read_data),
        .rd_ready        (1'b0),
        .rd_mark_pending (mark_pending),
        .rd_mark_take    (mark_take),
        .rd_fill         (read_fill),
        .rd_words        (),
        .rd_hold         (read_hold)
    );

    // =======================================================================
    // Monitor
    // =======================================================================
    // Every tx_clk cycle before the marked write is checked, and the cycles
    // of each step are counted for its report line.
    reg     empty_phase   = 1'b1;
    integer step_pending  = 0;
    integer total_pending = 0;
    integer failures      = 0;

    always @(posedge tx_clk)
        if (empty_phase && mark_pending !== 1'b0) begin
            step_pending  = step_pending + 1;
            total_pending = total_pending + 1;
        end

    // =======================================================================
    // Steps
    // =======================================================================
    task watch;
        input [8*40-1:0] name;
        begin
            step_pending = 0;
            repeat (WATCH_CYCLES) @(posedge tx_clk);
            $display("%0s: rd_mark_pending high in %0d of %0d tx_clk cycles",
                     name, step_pending, WATCH_CYCLES);
        end
    endtask

    // Each reset is released on an edge of its own clock, as its release
    // synchronizer does; skew sets the tx_clk edges between the two
    task joint_reset;
        input [8*40-1:0] name;
        input integer    skew;
        begin
            core_reset = 1'b1;
            tx_reset   = 1'b1;
            #(HOLD_NS);
            if (skew >= 0) begin
                @(posedge tx_clk) tx_reset <= 1'b0;
                repeat (skew) @(posedge tx_clk);
                @(posedge core_clk) core_reset <= 1'b0;
            end else begin
                @(posedge core_clk) core_reset <= 1'b0;
                repeat (-skew) @(posedge tx_clk);
                @(posedge tx_clk) tx_reset <= 1'b0;
            end
            watch(name);
        end
    endtask

    task write_reset;
        input [8*40-1:0] name;
        input real       phase;
        begin
            #(phase);
            core_reset = 1'b1;
            #(HOLD_NS);
            @(posedge core_clk) core_reset <= 1'b0;
            watch(name);
        end
    endtask

    task read_reset;
        input [8*40-1:0] name;
        input real       phase;
        begin
            #(phase);
            tx_reset = 1'b1;
            #(HOLD_NS);
            @(posedge tx_clk) tx_reset <= 1'b0;
            watch(name);
        end
    endtask

    integer waited;

    initial begin
        joint_reset("joint release, tx first", 3);
        write_reset("write-side reset alone", 0.0);
        write_reset("write-side reset alone, later phase", 7.1);
        read_reset("read-side reset alone", 2.5);
        joint_reset("joint release, core first", -2);
        write_reset("write-side reset alone after joint", 13.7);

        if (total_pending != 0) begin
            $display("FAIL rd_mark_pending high in %0d tx_clk cycles with nothing written", total_pending);
            failures = failures + 1;
        end

        // One marked word must raise rd_mark_pending, and taking it must
        // clear it, so that the monitor above is seen to watch a live output
        empty_phase = 1'b0;
        @(posedge core_clk);
        while (!write_ready) @(posedge core_clk);
        write_valid <= 1'b1;
        write_mark  <= 1'b1;
        @(posedge core_clk);
        write_valid <= 1'b0;
        write_mark  <= 1'b0;
        waited = 0;
        while (mark_pending !== 1'b1 && waited < MARK_CYCLES) begin
            @(posedge tx_clk);
            waited = waited + 1;
        end
        if (mark_pending !== 1'b1) begin
            $display("FAIL a marked write raised no rd_mark_pending in %0d tx_clk cycles", MARK_CYCLES);
            failures = failures + 1;
        end
        @(posedge tx_clk) mark_take <= 1'b1;
        @(posedge tx_clk) mark_take <= 1'b0;
        repeat (MARK_CYCLES) @(posedge tx_clk);
        if (mark_pending !== 1'b0) begin
            $display("FAIL rd_mark_pending stayed high after its one mark was taken");
            failures = failures + 1;
        end

        if (failures == 0)
            $display("PASS transmit FIFO marks: none pending with nothing written, one marked write seen after %0d tx_clk cycles",
                     waited);
        $finish;
    end

endmodule
