// ---------------------------------------------------------------------------
// sdram_model.v  Behavioural 64 MB 32-bit SDR SDRAM with checks
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module sdram_model #(
    parameter real T_AC_CL2     = 6.0,
    parameter real T_AC_CL3     = 5.4,
    parameter real T_OH         = 2.5,
    parameter real T_LZ         = 1.0,
    parameter real T_HZ         = 5.4,
    parameter real T_IS         = 1.5,
    parameter real T_IH         = 0.8,
    parameter real T_RCD        = 18.0,
    parameter real T_RP         = 18.0,
    parameter real T_RAS        = 42.0,
    parameter real T_RAS_MAX    = 100000.0,
    parameter real T_RC         = 60.0,
    parameter real T_RRD        = 12.0,
    parameter real T_RFC        = 60.0,
    parameter real T_WR         = 15.0,
    parameter real T_REFI       = 7812.5,
    parameter real T_POWER_UP   = 200000.0,
    parameter      T_MRD_CLOCKS = 2,
    parameter      VERBOSE      = 0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [12:0] addr,
    input  wire [1:0]  ba,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam WORDS = 1 << 24;

    // =======================================================================
    // State
    // =======================================================================
    reg [31:0] memory [0:WORDS-1];

    reg        bank_active [0:3];
    reg [12:0] bank_row    [0:3];
    realtime   bank_activated   [0:3];
    realtime   bank_precharged  [0:3];
    realtime   bank_written     [0:3];
    realtime   last_activate;
    realtime   last_refresh;
    realtime   last_clock;
    realtime   first_clock;
    integer    last_mode_cycle;

    reg [12:0] mode;
    reg        mode_set;
    reg        precharged_all_once;
    integer    init_refreshes;

    integer cycle;
    integer errors;
    integer restarts;
    reg     cke_was_high;
    reg [511:0] first_error;
    integer refreshes;
    integer activates;
    integer reads;
    integer writes;
    realtime longest_refresh_gap;

    // Burst in progress
    reg        burst_write;
    reg        burst_read;
    integer    burst_left;
    reg [1:0]  burst_bank;
    reg [23:0] burst_address;

    // Read pipeline, one entry per future clock
    reg [31:0] read_queue_data [0:7];
    reg        read_queue_valid [0:7];
    reg        read_queue_last  [0:7];

    // Data pins
    reg [31:0] drive_value;
    reg        drive_enable;
    assign dq = drive_enable ? drive_value : 32'bz;

    wire [2:0] cas_latency  = mode[6:4];
    wire [2:0] burst_code   = mode[2:0];
    wire       single_write = mode[9];
    wire [3:0] burst_length = burst_code == 3'd0 ? 4'd1 :
                              burst_code == 3'd1 ? 4'd2 :
                              burst_code == 3'd2 ? 4'd4 : 4'd8;
    realtime   access_time;

    integer index;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            bank_active[index]     = 1'b0;
            bank_row[index]        = 13'd0;
            bank_activated[index]  = -1.0e9;
            bank_precharged[index] = -1.0e9;
            bank_written[index]    = -1.0e9;
        end
        for (index = 0; index < 8; index = index + 1) begin
            read_queue_valid[index] = 1'b0;
            read_queue_last[index]  = 1'b0;
            read_queue_data[index]  = 32'd0;
        end
        last_activate       = -1.0e9;
        last_refresh        = -1.0;
        last_clock          = -1.0;
        first_clock         = -1.0;
        last_mode_cycle     = -100;
        mode                = 13'd0;
        mode_set            = 1'b0;
        precharged_all_once = 1'b0;
        init_refreshes      = 0;
        cycle               = 0;
        errors              = 0;
        restarts            = 0;
        cke_was_high        = 1'b0;
        first_error         = "";
        refreshes           = 0;
        activates           = 0;
        reads               = 0;
        writes              = 0;
        longest_refresh_gap = 0.0;
        burst_write         = 1'b0;
        burst_read          = 1'b0;
        burst_left          = 0;
        burst_bank          = 2'd0;
        burst_address       = 24'd0;
        drive_value         = 32'd0;
        drive_enable        = 1'b0;
    end

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors == 1)
                first_error = message;
            if (errors <= 20)
                $display("sdram_model: ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    // =======================================================================
    // Input setup and hold
    // =======================================================================
    // Every control, address and mask pin, and dq while the device is not
    // driving it, must be stable from T_IS before a rising edge to T_IH after.
    realtime input_changed;
    realtime data_changed;
    realtime data_hold_until;
    initial begin
        input_changed   = -1.0e9;
        data_changed    = -1.0e9;
        data_hold_until = -1.0e9;
    end

    always @(cke or cs_n or ras_n or cas_n or we_n or addr or ba or dqm) begin
        input_changed = $realtime;
        if (last_clock >= 0.0 && $realtime - last_clock < T_IH)
            fail("hold time on a control or address pin");
    end

    always @(dq) begin
        if (!drive_enable) begin
            data_changed = $realtime;
            if ($realtime < data_hold_until)
                fail("hold time on dq during a write");
        end else if (dq !== drive_value) begin
            fail("dq driven by another device while the SDRAM drives it");
        end
    end

    // =======================================================================
    // Clock
    // =======================================================================
    reg [3:0]  command;
    reg [31:0] merged;
    integer    latency;

    always @(posedge clk) begin
        if (first_clock < 0.0)
            first_clock = $realtime;
        cycle = cycle + 1;

        // The controller uses no power-down mode and lowers CKE only in its
        // reset, so a falling CKE starts a new power-up sequence. The ring
        // is discarded with the reset, so open rows and bursts end here.
        if (cke === 1'b0 && cke_was_high)
            restart;
        cke_was_high = cke === 1'b1;

        if ($realtime - input_changed < T_IS)
            fail("setup time on a control or address pin");

        // Write burst data
        if (burst_write) begin
            if ($realtime - data_changed < T_IS)
                fail("setup time on dq during a write");
            if (^dq === 1'bx)
                fail("write data unknown");
            if (^dqm === 1'bx)
                fail("write mask unknown");
            merged = memory[burst_address];
            if (!dqm[0]) merged[7:0]   = dq[7:0];
            if (!dqm[1]) merged[15:8]  = dq[15:8];
            if (!dqm[2]) merged[23:16] = dq[23:16];
            if (!dqm[3]) merged[31:24] = dq[31:24];
            memory[burst_address] = merged;
            data_hold_until = $realtime + T_IH;
            bank_written[burst_bank] = $realtime;
            burst_address = {burst_address[23:2], burst_address[1:0] + 2'd1};
            burst_left    = burst_left - 1;
            if (burst_left == 0)
                burst_write = 1'b0;
        end

        // Read burst, queue the word for its edge
        if (burst_read) begin
            latency = cas_latency;
            read_queue_valid[latency] = 1'b1;
            read_queue_data[latency]  = memory[burst_address];
            burst_address = {burst_address[23:2], burst_address[1:0] + 2'd1};
            burst_left    = burst_left - 1;
            read_queue_last[latency] = burst_left == 0;
            if (burst_left == 0)
                burst_read = 1'b0;
        end

        // Command decode
        if (cke === 1'bx || (cke && (^{cs_n, ras_n, cas_n, we_n} === 1'bx)))
            fail("command pins unknown");
        command = cke ? {cs_n, ras_n, cas_n, we_n} : 4'b1111;

        if (!command[3] && command[2:0] != 3'b111) begin
            if (first_clock < 0.0 || $realtime - first_clock < T_POWER_UP)
                fail("command before the power-up wait");
            if (cycle - last_mode_cycle < T_MRD_CLOCKS)
                fail("command inside tMRD");
            if (^{addr, ba} === 1'bx)
                fail("address unknown with a command");
            if (last_refresh >= 0.0 && $realtime - last_refresh < T_RFC)
                fail("command inside tRFC");
        end

        case (command[2:0])
            3'b011: if (!command[3]) begin
                // ACTIVE
                if (!mode_set)
                    fail("ACTIVE before the mode register was set");
                if (bank_active[ba])
                    fail("ACTIVE to an active bank");
                if ($realtime - bank_precharged[ba] < T_RP)
                    fail("tRP violated");
                if ($realtime - bank_activated[ba] < T_RC)
                    fail("tRC violated");
                if ($realtime - last_activate < T_RRD)
                    fail("tRRD violated");
                bank_active[ba]    = 1'b1;
                bank_row[ba]       = addr;
                bank_activated[ba] = $realtime;
                last_activate      = $realtime;
                activates          = activates + 1;
            end
            3'b101, 3'b100: if (!command[3]) begin
                // READ or WRITE, auto precharge not used
                if (!bank_active[ba])
                    fail("READ or WRITE to an idle bank");
                if ($realtime - bank_activated[ba] < T_RCD)
                    fail("tRCD violated");
                if (addr[10])
                    fail("auto precharge is not modelled");
                if (burst_write || burst_read)
                    fail("burst truncated, which is not modelled");
                burst_bank    = ba;
                burst_address = {bank_row[ba], ba, addr[8:0]};
                if (command[0]) begin
                    burst_read  = 1'b1;
                    burst_write = 1'b0;
                    burst_left  = burst_length;
                    reads       = reads + 1;
                    latency = cas_latency;
                    read_queue_valid[latency] = 1'b1;
                    read_queue_data[latency]  = memory[burst_address];
                    burst_address = {burst_address[23:2], burst_address[1:0] + 2'd1};
                    burst_left    = burst_left - 1;
                    read_queue_last[latency] = burst_left == 0;
                    if (burst_left == 0)
                        burst_read = 1'b0;
                end else begin
                    burst_read  = 1'b0;
                    burst_write = 1'b1;
                    burst_left  = single_write ? 1 : burst_length;
                    writes      = writes + 1;
                    if (drive_enable)
                        fail("WRITE while read data is still driven");
                    if ($realtime - data_changed < T_IS)
                        fail("setup time on dq during a write");
                    if (^dq === 1'bx)
                        fail("write data unknown");
                    merged = memory[burst_address];
                    if (!dqm[0]) merged[7:0]   = dq[7:0];
                    if (!dqm[1]) merged[15:8]  = dq[15:8];
                    if (!dqm[2]) merged[23:16] = dq[23:16];
                    if (!dqm[3]) merged[31:24] = dq[31:24];
                    memory[burst_address] = merged;
                    data_hold_until = $realtime + T_IH;
                    bank_written[ba] = $realtime;
                    burst_address = {burst_address[23:2], burst_address[1:0] + 2'd1};
                    burst_left    = burst_left - 1;
                    if (burst_left == 0)
                        burst_write = 1'b0;
                end
            end
            3'b010: if (!command[3]) begin
                // PRECHARGE, one bank or all
                for (index = 0; index < 4; index = index + 1) begin
                    if (addr[10] || ba == index[1:0]) begin
                        if (bank_active[index]) begin
                            if ($realtime - bank_activated[index] < T_RAS)
                                fail("tRAS violated");
                            if ($realtime - bank_written[index] < T_WR)
                                fail("tWR violated");
                            bank_precharged[index] = $realtime;
                        end
                        bank_active[index] = 1'b0;
                    end
                end
                if (addr[10])
                    precharged_all_once = 1'b1;
            end
            3'b001: if (!command[3]) begin
                // AUTO REFRESH
                for (index = 0; index < 4; index = index + 1) begin
                    if (bank_active[index])
                        fail("AUTO REFRESH with a bank active");
                    if ($realtime - bank_precharged[index] < T_RP)
                        fail("tRP violated before AUTO REFRESH");
                end
                if (!precharged_all_once)
                    fail("AUTO REFRESH before PRECHARGE ALL in initialisation");
                if (mode_set && last_refresh >= 0.0) begin
                    if ($realtime - last_refresh > longest_refresh_gap)
                        longest_refresh_gap = $realtime - last_refresh;
                    if ($realtime - last_refresh > T_REFI)
                        fail("refresh interval exceeded");
                end
                if (!mode_set)
                    init_refreshes = init_refreshes + 1;
                last_refresh = $realtime;
                refreshes    = refreshes + 1;
            end
            3'b000: if (!command[3]) begin
                // LOAD MODE REGISTER
                for (index = 0; index < 4; index = index + 1)
                    if (bank_active[index])
                        fail("LOAD MODE REGISTER with a bank active");
                if (init_refreshes < 2)
                    fail("LOAD MODE REGISTER before two AUTO REFRESH");
                if (addr[6:4] != 3'd2 && addr[6:4] != 3'd3)
                    fail("CAS latency other than 2 or 3");
                if (addr[3])
                    fail("interleaved bursts are not modelled");
                mode            = addr;
                mode_set        = 1'b1;
                last_mode_cycle = cycle;
            end
            3'b110: if (!command[3]) begin
                fail("BURST TERMINATE is not modelled");
            end
            default: ;
        endcase

        // Refresh must keep running once initialised
        if (mode_set && last_refresh >= 0.0 && $realtime - last_refresh > T_REFI + 1000.0 &&
            cycle % 1024 == 0)
            fail("refresh stopped");

        // Read data for this edge leaves in its window
        access_time = cas_latency == 3'd2 ? T_AC_CL2 : T_AC_CL3;
        if (read_queue_valid[1]) begin
            if (!drive_enable)
                drive_enable <= #(T_LZ) 1'b1;
            drive_value <= #(T_OH) 32'bx;
            drive_value <= #(access_time) read_queue_data[1];
        end else if (drive_enable) begin
            drive_value  <= #(T_OH) 32'bx;
            drive_enable <= #(T_HZ) 1'b0;
        end

        for (index = 0; index < 7; index = index + 1) begin
            read_queue_valid[index] = read_queue_valid[index + 1];
            read_queue_data[index]  = read_queue_data[index + 1];
            read_queue_last[index]  = read_queue_last[index + 1];
        end
        read_queue_valid[7] = 1'b0;

        last_clock = $realtime;
    end

    // =======================================================================
    // Bank open time
    // =======================================================================
    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1)
            if (bank_active[index] && $realtime - bank_activated[index] > T_RAS_MAX)
                if (cycle % 4096 == 0)
                    fail("bank open beyond tRAS maximum");
    end

    // =======================================================================
    // Backdoor for testbenches
    // =======================================================================
    function [31:0] peek;
        input [23:0] word_address;
        peek = memory[word_address];
    endfunction

    // =======================================================================
    // New power-up sequence
    // =======================================================================
    // The power-up wait is counted again from the falling CKE.
    task restart;
        begin
            for (index = 0; index < 4; index = index + 1)
                bank_active[index] = 1'b0;
            for (index = 0; index < 8; index = index + 1)
                read_queue_valid[index] = 1'b0;
            first_clock         = $realtime;
            last_refresh        = -1.0;
            mode_set            = 1'b0;
            precharged_all_once = 1'b0;
            init_refreshes      = 0;
            burst_read          = 1'b0;
            burst_write         = 1'b0;
            restarts            = restarts + 1;
        end
    endtask

    task report;
        begin
            $display("sdram_model: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d restarts, longest refresh gap %0.1f ns, %0d errors",
                     activates, reads, writes, refreshes, restarts, longest_refresh_gap, errors);
        end
    endtask

endmodule
