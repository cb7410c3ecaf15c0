// ---------------------------------------------------------------------------
// EHXPLLL.v  Behavioural ECP5 PLL model for simulation
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

// The model keeps the full parameter and pin list of the primitive and uses
// only the divider and phase settings. Its generators are timed processes
// with blocking assignments and computed delays, which lint cannot size.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter LOCK_CYCLES      = 64
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // -----------------------------------------------------------------------
    // Input period measurement
    // -----------------------------------------------------------------------

    // Feedback is taken as ideal: the VCO runs at the input frequency times
    // CLKFB_DIV and the divider of the feedback output, and CLKFB is unused.
    localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                                      (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                      (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

    real last_edge;
    real input_period;
    real vco_period;
    integer stable_edges;

    initial begin
        CLKOP        = 1'b0;
        CLKOS        = 1'b0;
        CLKOS2       = 1'b0;
        CLKOS3       = 1'b0;
        LOCK         = 1'b0;
        last_edge    = -1.0;
        input_period = 0.0;
        vco_period   = 0.0;
        stable_edges = 0;
    end

    // LOCK changes by nonblocking assignments, here and in the loss watch
    // below, whose checks also fall on CLKI edges. A flop clocked by CLKI
    // then takes each change one edge later in every build. A blocking
    // assignment raced that flop, and the RTL and netlist benches resolved
    // the race differently.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            LOCK         <= 1'b0;
            stable_edges = 0;
            last_edge    = -1.0;
        end else begin
            if (last_edge >= 0.0) begin
                if (input_period > 0.0 && ($realtime - last_edge) > 1.01 * input_period)
                    stable_edges = 0;
                else if (input_period > 0.0 && ($realtime - last_edge) < 0.99 * input_period)
                    stable_edges = 0;
                else if (stable_edges < LOCK_CYCLES)
                    stable_edges = stable_edges + 1;
                input_period = $realtime - last_edge;
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
            end
            last_edge = $realtime;
            LOCK <= stable_edges >= LOCK_CYCLES;
        end
    end

    // The input is watched for loss, which drops LOCK and stops the outputs.
    always @(posedge LOCK) begin
        while (LOCK) begin
            #(2.0 * input_period);
            if ($realtime - last_edge > 1.5 * input_period) begin
                LOCK <= 1'b0;
                stable_edges = 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Output generators
    // -----------------------------------------------------------------------

    // The phase of an output is (CPHASE - (DIV - 1)) + FPHASE / 8 VCO
    // periods, so CPHASE equal to DIV - 1 is zero degrees.
    function real output_offset;
        input integer divider;
        input integer coarse;
        input integer fine;
        begin
            output_offset = ((coarse - (divider - 1)) + fine / 8.0) * vco_period;
            if (output_offset < 0.0)
                output_offset = output_offset + divider * vco_period;
        end
    endfunction

    always @(posedge LOCK) begin
        #(output_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
        while (LOCK) begin
            CLKOP = (CLKOP_ENABLE == "ENABLED") && ENCLKOP !== 1'b0 && !STDBY;
            #(CLKOP_DIV * vco_period / 2.0);
            CLKOP = 1'b0;
            #(CLKOP_DIV * vco_period / 2.0);
        end
    end

    always @(posedge LOCK) begin
        #(output_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
        while (LOCK) begin
            CLKOS = (CLKOS_ENABLE == "ENABLED") && ENCLKOS !== 1'b0 && !STDBY;
            #(CLKOS_DIV * vco_period / 2.0);
            CLKOS = 1'b0;
            #(CLKOS_DIV * vco_period / 2.0);
        end
    end

    always @(posedge LOCK) begin
        #(output_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
        while (LOCK) begin
            CLKOS2 = (CLKOS2_ENABLE == "ENABLED") && ENCLKOS2 !== 1'b0 && !STDBY;
            #(CLKOS2_DIV * vco_period / 2.0);
            CLKOS2 = 1'b0;
            #(CLKOS2_DIV * vco_period / 2.0);
        end
    end

    always @(posedge LOCK) begin
        #(output_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
        while (LOCK) begin
            CLKOS3 = (CLKOS3_ENABLE == "ENABLED") && ENCLKOS3 !== 1'b0 && !STDBY;
            #(CLKOS3_DIV * vco_period / 2.0);
            CLKOS3 = 1'b0;
            #(CLKOS3_DIV * vco_period / 2.0);
        end
    end

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
