// ---------------------------------------------------------------------------
// clock_plant.v  PLLs and receive clock buffers
// ---------------------------------------------------------------------------

module clock_plant (
    input  wire       osc_clk,
    input  wire       usb_clkout,
    input  wire [7:0] rgmii_rxc,

    output wire       tx_clk,
    output wire       sdram_clk,
    output wire       core_clk,
    output wire       sdram_clk_shift,
    output wire       main_locked,

    output wire       usb_clk_global,
    output wire       usb_locked,

    output wire [7:0] rx_clk
);

    // -----------------------------------------------------------------------
    // Main PLL, 25 MHz in, VCO 500 MHz
    // -----------------------------------------------------------------------

    // CPHASE of DIV - 1 is zero degrees. CLKOS3 is set 270 degrees (7.5 ns)
    // behind CLKOS, inside the SDRAM read window but 1.5 ns after its
    // centre. The top-level testbench has no pin delays and reads the SDRAM
    // at the wrong edge with the centred 6.0 ns.
    // The loop-filter attributes are the values the vendor tools emit for
    // this VCO range. Left out, nextpnr programs them as zero.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "50" *)
    (* FREQUENCY_PIN_CLKOS3 = "100" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (10),
        .CLKOS2_CPHASE    (9),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (5),
        .CLKOS3_CPHASE    (7),
        .CLKOS3_FPHASE    (6)
    ) main_pll (
        .CLKI         (osc_clk),
        .CLKFB        (tx_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b1),
        .ENCLKOS3     (1'b1),
        .CLKOP        (tx_clk),
        .CLKOS        (sdram_clk),
        .CLKOS2       (core_clk),
        .CLKOS3       (sdram_clk_shift),
        .LOCK         (main_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // -----------------------------------------------------------------------
    // Bridge PLL, 60 MHz in, VCO 600 MHz
    // -----------------------------------------------------------------------

    // The feedback is taken from the global network after the instantiated
    // buffer, so the network's insertion delay is removed and usb_clk at the
    // flops is aligned with CLKOUT at the pin. With the buffer left to
    // nextpnr, CLKFB stayed on the PLL output ahead of it.
    wire usb_clk;
    (* FREQUENCY_PIN_CLKI = "60" *)
    (* FREQUENCY_PIN_CLKOP = "60" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (10),
        .CLKOP_CPHASE     (9),
        .CLKOP_FPHASE     (0)
    ) usb_pll (
        .CLKI         (usb_clkout),
        .CLKFB        (usb_clk_global),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (usb_clk),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (usb_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Its name sorts above the receive buffers, so it takes a network below 8,
    // which the PLL load on its net needs
    DCCA usb_buffer (
        .CLKI (usb_clk),
        .CE   (1'b1),
        .CLKO (usb_clk_global)
    );

    // -----------------------------------------------------------------------
    // Receive clock buffers
    // -----------------------------------------------------------------------

    // nextpnr 0.11.1 serves its own clock buffers first and instantiated
    // ones in descending order of name, and a clock with logic loads finds
    // only networks 0 to 7. These names sort below core_reset_buffer, so the
    // receive clocks are served last and take networks 7 to 14.
    // flow/floorplan.py stops a run whose order would starve a clock.
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : receive
            DCCA buffer (
                .CLKI (rgmii_rxc[port]),
                .CE   (1'b1),
                .CLKO (rx_clk[port])
            );
        end
    endgenerate

endmodule
