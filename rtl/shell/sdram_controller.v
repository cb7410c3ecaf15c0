// ---------------------------------------------------------------------------
// sdram_controller.v  SDR SDRAM controller for 16-byte record bursts
// ---------------------------------------------------------------------------

module sdram_controller #(
    parameter CAS_LATENCY    = 2,
    parameter CAPTURE_CYCLES = 3,
    parameter INIT_CYCLES    = 20000,
    parameter REFRESH_CYCLES = 740,
    parameter T_RCD          = 2,
    parameter T_RP           = 2,
    parameter T_RAS          = 5,
    parameter T_RC           = 6,
    parameter T_RRD          = 2,
    parameter T_RFC          = 7,
    parameter T_WR           = 2,
    parameter T_MRD          = 2
) (
    input  wire         clk,
    input  wire         reset,

    // Record port, one 16-byte burst per request
    input  wire         request_valid,
    output wire         request_ready,
    input  wire         request_write,
    input  wire [21:0]  request_address,
    input  wire [127:0] request_data,
    output reg          read_valid,
    output reg  [31:0]  read_data,
    output reg          initialised,

    // SDRAM pins
    output reg          sdram_cke,
    output reg          sdram_cs_n,
    output reg          sdram_ras_n,
    output reg          sdram_cas_n,
    output reg          sdram_we_n,
    output reg  [12:0]  sdram_addr,
    output reg  [1:0]   sdram_ba,
    output reg  [3:0]   sdram_dqm,
    output reg  [31:0]  sdram_dq_out,
    output reg          sdram_dq_oe,
    input  wire [31:0]  sdram_dq_in
);

    // Commands as {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] COMMAND_NOP       = 4'b0111;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_MODE      = 4'b0000;

    // Burst length 4, sequential, burst writes
    localparam [2:0]  LATENCY_CODE = CAS_LATENCY;
    localparam [12:0] MODE_VALUE   = {6'b000000, LATENCY_CODE, 4'b0010};

    localparam [2:0] STATE_POWER_UP  = 3'd0;
    localparam [2:0] STATE_PRECHARGE = 3'd1;
    localparam [2:0] STATE_REFRESH_1 = 3'd2;
    localparam [2:0] STATE_REFRESH_2 = 3'd3;
    localparam [2:0] STATE_MODE      = 3'd4;
    localparam [2:0] STATE_RUN       = 3'd5;

    // Timer loads are one less than the spacing in clocks
    localparam READ_DELAY = CAS_LATENCY + CAPTURE_CYCLES;
    localparam [3:0] BURST_SPACING  = 4'd3;
    localparam [3:0] READ_TO_WRITE  = CAS_LATENCY + 4;
    localparam [3:0] WRITE_RECOVERY = 4'd2 + T_WR;

    // =======================================================================
    // Timers and bank state
    // =======================================================================
    reg [2:0]  state;
    reg [14:0] wait_count;
    reg        wait_zero;
    reg [10:0] refresh_count;
    reg        refresh_pending;

    reg [3:0]  bank_open;
    reg [12:0] bank_row [0:3];
    reg [3:0]  activate_wait  [0:3];
    reg [3:0]  access_wait    [0:3];
    reg [3:0]  precharge_wait [0:3];
    reg [3:0]  activate_spacing;
    reg [3:0]  write_wait;
    reg [3:0]  read_wait;

    reg [95:0] write_words;
    reg [1:0]  write_left;
    reg [1:0]  read_left;
    reg [READ_DELAY-1:0] read_pipe;

    // =======================================================================
    // Decision
    // =======================================================================
    wire [1:0]  request_bank   = request_address[8:7];
    wire [12:0] request_row    = request_address[21:9];
    wire [8:0]  request_column = {request_address[6:0], 2'b00};
    wire        request_open   = bank_open[request_bank];
    wire        request_hit    = request_open && bank_row[request_bank] == request_row;

    // The row compare and the bank's timers are registered and used one
    // clock later, because the accept they feed fans out to the pointers of
    // the ring. The request must be steady while request_valid is high and
    // must follow a clock with request_valid low. Every timer that is
    // reloaded also changes the bank state or ends the request, so a held
    // result is stale only in the first clock of a request or after a
    // command, and then the choice waits one clock. A timer at 1 or 0 one
    // clock earlier is at 0 now.
    reg request_hit_held;
    reg request_open_held;
    reg access_open_held;
    reg precharge_open_held;
    reg activate_open_held;
    reg spacing_open_held;
    reg write_open_held;
    reg read_open_held;
    reg decision_fresh;

    // The zero flag is kept beside the counter, because a 15-bit compare in
    // front of every command choice misses 133 MHz
    wire running        = state == STATE_RUN && wait_zero;
    wire all_may_close  = precharge_wait[0] == 4'd0 && precharge_wait[1] == 4'd0 &&
                          precharge_wait[2] == 4'd0 && precharge_wait[3] == 4'd0;
    wire all_precharged = activate_wait[0] == 4'd0 && activate_wait[1] == 4'd0 &&
                          activate_wait[2] == 4'd0 && activate_wait[3] == 4'd0;
    wire serve          = running && !refresh_pending && request_valid && decision_fresh;
    wire access_allowed = access_open_held &&
                          (request_write ? write_open_held : read_open_held);

    wire issue_access    = serve && request_hit_held && access_allowed;
    wire issue_precharge = serve && request_open_held && !request_hit_held &&
                           precharge_open_held;
    wire issue_activate  = serve && !request_open_held && activate_open_held &&
                           spacing_open_held;
    wire close_all       = running && refresh_pending && all_may_close && bank_open != 4'd0;
    wire issue_refresh   = running && refresh_pending && bank_open == 4'd0 && all_precharged;

    assign request_ready = issue_access;

    function [3:0] at_least;
        input [3:0] current;
        input [3:0] wanted;
        at_least = current > wanted ? current : wanted;
    endfunction

    function [3:0] count_down;
        input [3:0] current;
        count_down = current == 4'd0 ? 4'd0 : current - 4'd1;
    endfunction

    reg [31:0] write_word;
    always @(*) begin
        case (write_left)
            2'd3:    write_word = write_words[95:64];
            2'd2:    write_word = write_words[63:32];
            default: write_word = write_words[31:0];
        endcase
    end

    integer bank;

    always @(posedge clk) begin
        request_hit_held    <= request_hit;
        request_open_held   <= request_open;
        access_open_held    <= access_wait[request_bank] <= 4'd1;
        precharge_open_held <= precharge_wait[request_bank] <= 4'd1;
        activate_open_held  <= activate_wait[request_bank] <= 4'd1;
        spacing_open_held   <= activate_spacing <= 4'd1;
        write_open_held     <= write_wait <= 4'd1;
        read_open_held      <= read_wait <= 4'd1;
        decision_fresh    <= !reset && request_valid && !issue_access && !issue_precharge &&
                             !issue_activate && !close_all;
    end

    always @(posedge clk) begin
        if (reset) begin
            state            <= STATE_POWER_UP;
            wait_count       <= INIT_CYCLES[14:0];
            wait_zero        <= INIT_CYCLES == 0;
            refresh_count    <= REFRESH_CYCLES[10:0];
            refresh_pending  <= 1'b0;
            initialised      <= 1'b0;
            bank_open        <= 4'd0;
            activate_spacing <= 4'd0;
            write_wait       <= 4'd0;
            read_wait        <= 4'd0;
            write_words      <= 96'd0;
            write_left       <= 2'd0;
            read_left        <= 2'd0;
            read_pipe        <= {READ_DELAY{1'b0}};
            read_valid       <= 1'b0;
            read_data        <= 32'd0;
            sdram_cke        <= 1'b0;
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_NOP;
            sdram_addr       <= 13'd0;
            sdram_ba         <= 2'd0;
            sdram_dqm        <= 4'hF;
            sdram_dq_out     <= 32'd0;
            sdram_dq_oe      <= 1'b0;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                bank_row[bank]       <= 13'd0;
                activate_wait[bank]  <= 4'd0;
                access_wait[bank]    <= 4'd0;
                precharge_wait[bank] <= 4'd0;
            end
        end else begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_NOP;

            // Timers
            if (!wait_zero) begin
                wait_count <= wait_count - 15'd1;
                wait_zero  <= wait_count == 15'd1;
            end
            activate_spacing <= count_down(activate_spacing);
            write_wait       <= count_down(write_wait);
            read_wait        <= count_down(read_wait);
            for (bank = 0; bank < 4; bank = bank + 1) begin
                activate_wait[bank]  <= count_down(activate_wait[bank]);
                access_wait[bank]    <= count_down(access_wait[bank]);
                precharge_wait[bank] <= count_down(precharge_wait[bank]);
            end

            // Refresh interval
            if (initialised) begin
                if (refresh_count == 11'd0) begin
                    refresh_count   <= REFRESH_CYCLES[10:0];
                    refresh_pending <= 1'b1;
                end else begin
                    refresh_count <= refresh_count - 11'd1;
                end
            end

            // Power-up sequence
            case (state)
                STATE_POWER_UP: begin
                    if (wait_count == 15'd16)
                        sdram_cke <= 1'b1;
                    if (wait_zero) begin
                        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
                        sdram_addr <= 13'h0400;
                        wait_count <= T_RP - 1;
                        wait_zero  <= T_RP == 1;
                        state      <= STATE_PRECHARGE;
                    end
                end
                STATE_PRECHARGE, STATE_REFRESH_1: begin
                    if (wait_zero) begin
                        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
                        wait_count <= T_RFC - 1;
                        wait_zero  <= T_RFC == 1;
                        state      <= state + 3'd1;
                    end
                end
                STATE_REFRESH_2: begin
                    if (wait_zero) begin
                        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_MODE;
                        sdram_addr <= MODE_VALUE;
                        sdram_ba   <= 2'd0;
                        wait_count <= T_MRD - 1;
                        wait_zero  <= T_MRD == 1;
                        state      <= STATE_MODE;
                    end
                end
                STATE_MODE: begin
                    if (wait_zero) begin
                        state       <= STATE_RUN;
                        initialised <= 1'b1;
                        sdram_dqm   <= 4'h0;
                    end
                end
                default: ;
            endcase

            // Refresh: close every bank, then refresh
            if (close_all) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
                sdram_addr <= 13'h0400;
                bank_open  <= 4'd0;
                wait_count <= T_RP - 1;
                wait_zero  <= T_RP == 1;
            end else if (issue_refresh) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
                refresh_pending <= 1'b0;
                wait_count      <= T_RFC - 1;
                wait_zero       <= T_RFC == 1;
            end

            // Row open and close
            if (issue_precharge) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
                sdram_addr <= 13'h0000;
                sdram_ba   <= request_bank;
                bank_open[request_bank]     <= 1'b0;
                activate_wait[request_bank] <= at_least(count_down(activate_wait[request_bank]),
                                                        T_RP - 1);
            end
            if (issue_activate) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_ACTIVE;
                sdram_addr <= request_row;
                sdram_ba   <= request_bank;
                bank_open[request_bank]      <= 1'b1;
                bank_row[request_bank]       <= request_row;
                activate_wait[request_bank]  <= T_RC - 1;
                access_wait[request_bank]    <= T_RCD - 1;
                precharge_wait[request_bank] <= T_RAS - 1;
                activate_spacing             <= T_RRD - 1;
            end

            // Burst start
            if (issue_access) begin
                sdram_addr <= {4'b0000, request_column};
                sdram_ba   <= request_bank;
                write_wait <= request_write ? BURST_SPACING : READ_TO_WRITE;
                read_wait  <= BURST_SPACING;
                if (request_write) begin
                    {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_WRITE;
                    precharge_wait[request_bank] <= at_least(count_down(precharge_wait[request_bank]),
                                                             WRITE_RECOVERY);
                    sdram_dq_out <= request_data[127:96];
                    sdram_dq_oe  <= 1'b1;
                    write_words  <= request_data[95:0];
                    write_left   <= 2'd3;
                end else begin
                    {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_READ;
                    precharge_wait[request_bank] <= at_least(count_down(precharge_wait[request_bank]),
                                                             BURST_SPACING);
                    read_left <= 2'd3;
                end
            end

            // Write data, first word with the command. The words stay in place
            // and write_left picks the next one, to avoid a 96-bit shift.
            if (!(issue_access && request_write)) begin
                if (write_left != 2'd0) begin
                    sdram_dq_out <= write_word;
                    write_left   <= write_left - 2'd1;
                end else begin
                    sdram_dq_oe <= 1'b0;
                end
            end

            // Read data returns after the latency and the capture registers
            read_pipe <= {read_pipe[READ_DELAY-2:0], (issue_access && !request_write) ||
                                                     read_left != 2'd0};
            if (!(issue_access && !request_write) && read_left != 2'd0)
                read_left <= read_left - 2'd1;
            read_valid <= read_pipe[READ_DELAY-1];
            if (read_pipe[READ_DELAY-1])
                read_data <= sdram_dq_in;
        end
    end

`ifndef SYNTHESIS
    // Request rules of the port
    reg        previous_valid;
    reg        previous_accept;
    reg [21:0] previous_address;
    reg        previous_write;

    always @(posedge clk) begin
        previous_valid   <= !reset && request_valid;
        previous_accept  <= issue_access;
        previous_address <= request_address;
        previous_write   <= request_write;
        if (!reset && request_valid && previous_valid && !previous_accept &&
            (request_address != previous_address || request_write != previous_write)) begin
            $display("ERROR: %m: request changed before its accept at %0t", $time);
            $stop;
        end
        if (!reset && request_valid && previous_valid && previous_accept) begin
            $display("ERROR: %m: request follows an accept without a gap at %0t", $time);
            $stop;
        end
    end
`endif

endmodule
