==============================
shoal-iptfs I/O Timing Budgets
==============================

1 Design
========

Each external interface of the prototype has a timing budget. A budget
starts from the figures of the part at the other end of the board trace,
adds the board, the device I/O cell and the routed delay inside the device,
and gives the margin that is left at the pins. Delays are in nanoseconds. A
figure taken from the other part, the board or the clock network is assumed,
and is marked so in the tables. Every other figure comes from one of two
sources:

* the Project Trellis timing database for speed grade 8, table of cell
  timings, entries for the cell types PIO (LVCMOS25 and LVCMOS33), IOLOGIC
  (IDDRX1F, ODDRX1F and OREG modes) and SLOGICB, worst of the three corners,
* the routed nextpnr report of the full design (``report.json`` of a seed
  run, with ``--detailed-timing-report``), which gives the earliest and latest
  arrival at every cell input after the launching clock edge.

nextpnr treats the ECP5 clock networks as ideal and the Trellis database has
no figure for them, so the insertion delay of a primary clock is assumed.
The figures are kept in the tables of this document and nowhere else.
tests/release/io_budget.py reads them from here, checks the device figures
against the Trellis database and recomputes every margin from a routed run.

2 Device figures
================

The device figures below are taken from the Trellis timing database. The
I/O cell figures are pin to pin inside the cell, and the slice figures are
the largest setup and hold of any slice input.

=====================  =======  ===============================================
Key                    Value    Figure
=====================  =======  ===============================================
pio25_in_min           0.826    LVCMOS25 pad to fabric, fastest
pio25_in_max           0.876    LVCMOS25 pad to fabric, slowest
pio25_out_min          1.736    LVCMOS25 output buffer to pad, fastest
pio25_out_max          1.766    LVCMOS25 output buffer to pad, slowest
pio33_in_min           0.921    LVCMOS33 pad to fabric, fastest
pio33_in_max           0.970    LVCMOS33 pad to fabric, slowest
pio33_out_min          1.819    LVCMOS33 output buffer to pad, fastest
pio33_out_max          2.193    LVCMOS33 output buffer to pad, slowest
pio33_enable_max       2.542    LVCMOS33 output enable to pad, slowest
iddr_setup             0.305    IDDRX1F data setup to its clock
iddr_hold              0.197    IDDRX1F data hold from its clock
oddr_output_min        0.739    ODDRX1F clock to I/O buffer, fastest
oddr_output_max        0.743    ODDRX1F clock to I/O buffer, slowest
oreg_txdata_setup      0.113    I/O output register data setup
slice_setup_max        0.287    slice input setup, largest (LSR)
slice_hold_max         0.232    slice input hold, largest
=====================  =======  ===============================================

The IDDRX1F window of 0.305 ns setup and 0.197 ns hold is the Trellis
figure. It is taken at the I/O cell and does not contain the clock insertion
delay, which is added below as an assumed figure.

3 RGMII receive
===============

3.1 Interface
-------------

Each PHY sends RXD and RX_CTL on both edges of RXC and delays RXC inside the
PHY, so the clock arrives near the middle of the data eye. RXC enters on a
PCLKT pin and drives the primary clock network. Each data pin is captured in
its own I/O cell by an IDDRX1F, after a DELAYG whose routed setting is read
from the routed netlist.

The receive figures are listed below.

=====================  =======  ===============================================
Key                    Value    Figure
=====================  =======  ===============================================
rx_half_period_min     3.600    RXC half period at 45 % duty cycle, assumed
phy_rx_delay           2.000    PHY internal delay of RXC, nominal, assumed
phy_rx_delay_spread    0.200    spread of that delay, assumed
phy_rx_skew            0.500    PHY data to clock skew before the delay,
                                assumed
board_skew             0.100    trace mismatch of clock and data, assumed
clock_insertion_min    1.000    PCLKT pin buffer to I/O cell over the primary
                                network, fastest, assumed
clock_insertion_max    2.000    as above, slowest, assumed
delay_tap              0.025    DELAYG step, assumed
=====================  =======  ===============================================

3.2 Budget
----------

At the pins the data is valid for a setup window before each RXC edge and a
hold window after it.

* Setup window: 2.000 - 0.200 - 0.500 - 0.100 = 1.200 ns.
* Hold window: 3.600 - 2.000 - 0.200 - 0.500 - 0.100 = 0.800 ns.

Inside the device the data path is the pad buffer, the routed pad to
IDDRX1F delay r and the DELAYG setting d. The clock path is the pad buffer
and the clock insertion delay.

* Data path: 0.826 + r + d to 0.876 + r + d.
* Clock path: 0.826 + 1.000 = 1.826 to 0.876 + 2.000 = 2.876.
* Setup margin: 1.200 - 0.305 - (0.876 + r + d - 1.826) = 1.845 - r - d.
* Hold margin: 0.800 - 0.197 - (2.876 - 0.826 - r - d) = r + d - 1.447.

The Trellis database gives the IDDRX1F window against the rising edge only,
and the same window is taken for the falling edge.

The routed run gives r = 0.600 ns for every receive pin and a DELAYG setting
of 0 taps. The RTL asks for DEL_MODE SCLK_CENTERED, but the routed I/O cells
hold DELAY.DEL_VALUE 0, so that preset does not reach the bitstream in this
flow, and a data delay has to be set as USER_DEFINED with a DEL_VALUE. The margins are then 1.245 ns for setup and -0.847 ns for hold, so
the receive interface does not close under these assumptions. The primary
clock reaches the I/O cell later than the data, and nothing delays the data
to match. A data delay between 0.847 ns and 1.245 ns closes both sides, and
42 taps (1.050 ns) leave 0.195 ns of setup and 0.203 ns of hold margin. The
delay tap and the clock insertion delay are both assumed, so the setting must
be confirmed on the board.

4 RGMII transmit
================

4.1 Interface
-------------

TXD, TX_CTL and TXC of a port leave through ODDRX1F cells in their own I/O
cells, all clocked by tx_clk. TXC is the constant pair 1 and 0 through the
same cell type, so it leaves edge-aligned with the data, and the PHY adds its
internal delay to TXC. The budget is therefore the skew between the six pins
of a port, which must stay inside what the PHY accepts.

The transmit figures are listed below.

=====================  =======  ===============================================
Key                    Value    Figure
=====================  =======  ===============================================
tx_period              8.000    tx_clk period
phy_tx_skew_limit      0.500    data to TXC skew accepted by the PHY with its
                                internal delay on, assumed
iol_clock_skew         0.100    tx_clk skew between I/O cells of one bank,
                                assumed
=====================  =======  ===============================================

4.2 Budget
----------

The skew at the pins adds the clock skew, the spread of the ODDRX1F and of
the output buffer, and the board.

* Skew: 0.100 + (0.743 - 0.739) + (1.766 - 1.736) + 0.100 = 0.234 ns.
* Margin: 0.500 - 0.234 = 0.266 ns.

The registers that feed the ODDRX1F cells must meet tx_clk at the I/O cell,
that is an arrival of at most 8.000 - 0.113 = 7.887 ns. The report check
also fails when any of the six pins is not driven from its I/O register or
is clocked by another clock, because the skew above holds only for that
arrangement.

5 USB FIFO bridge
=================

5.1 Interface
-------------

The bridge chip drives a 60 MHz CLKOUT and samples and drives every bridge
signal on its rising edge. CLKOUT enters the bridge PLL, whose feedback is
taken from the usb_clk network, so the usb_clk registers see CLKOUT delayed
by the pad buffer and the PLL phase error. Every device output (RD#, WR#,
OE#, SIWU#, the data and the data enables) leaves from a register in its own
I/O cell, and the data from the chip is caught by an input register in the
same cell. RXF# and TXE# are used in the fabric in the cycle they arrive,
because the write strobe and the byte for the next cycle depend on them.

The pin registers of usb_io are listed below. Each is loaded every usb_clk
cycle with the next value that host_bridge computes for its fabric copy, so
the pins show the same sequence as the copies.

==============  ===================  ===========  ==========================
Pin             Register             Reset        Loaded with
==============  ===================  ===========  ==========================
usb_rd_n        OFS1P3BX             1 (preset)   next read strobe
usb_wr_n        OFS1P3BX             1 (preset)   next write strobe
usb_oe_n        OFS1P3BX             1 (preset)   next output enable
usb_siwu_n      OFS1P3BX             1 (preset)   next send-immediate pulse
usb_data out    OFS1P3DX per bit     0            next answer byte
usb_data T      OFS1P3BX per bit     1, released  next drive, inverted
usb_data in     IFS1P3DX per bit     0            pad, written one cycle later
==============  ===================  ===========  ==========================

The chip figures below are assumed, with values typical of a USB 2.0
high-speed bridge chip in 245-style synchronous FIFO mode. The board and PLL
figures are assumed as well.

=====================  =======  ===============================================
Key                    Value    Figure
=====================  =======  ===============================================
usb_period             16.667   CLKOUT period
chip_setup             8.000    chip input setup to CLKOUT, assumed
chip_hold              0.000    chip input hold from CLKOUT, assumed
chip_output_min        1.000    CLKOUT to chip output, fastest, assumed
chip_output_max        7.150    CLKOUT to chip output, slowest, assumed
board_delay            0.500    every bridge trace, assumed
pll_phase_error        0.200    bridge PLL static phase error, assumed
oreg_output            1.018    I/O output register, clock to buffer
tsreg_output           0.763    I/O enable register, clock to buffer
tsreg_tsdata_setup     0.155    I/O enable register data setup
ireg_setup             0.317    I/O input register data setup
ireg_hold              0.258    I/O input register data hold
=====================  =======  ===============================================

The last five figures are from the Trellis database (IOLOGIC modes OREG,
TSREG and IREG, speed grade 8). The report check of section 7 does not yet
compare them with the database.

5.2 Budget
----------

Times are taken from a CLKOUT edge at the chip. The usb_clk registers are
clocked 0.500 + 0.921 - 0.200 = 1.221 ns to 0.500 + 0.970 + 0.200 = 1.670 ns
after it. The margins at the pins are fixed by the I/O cells and are listed
below.

==================  ================================================  =======
Check               Arithmetic                                        Margin
==================  ================================================  =======
output setup        16.667 - 8.000 - (1.670 + 1.018 + 2.193 + 0.500)  3.286
output hold         1.221 + 1.018 + 1.819 + 0.500 - 0.000             4.558
enable setup        16.667 - 8.000 - (1.670 + 0.763 + 2.542 + 0.500)  3.192
data input setup    16.667 + 1.221 - (0.500 + 7.150 + 0.970 + 0.317)  8.951
data input hold     0.500 + 1.000 + 0.921 - (1.670 + 0.258)           0.493
==================  ================================================  =======

Two fabric paths remain. The I/O registers must meet usb_clk at the I/O
cell, so the routed arrival at an output register may be at most
16.667 - 0.113 = 16.554 ns and at an enable register 16.667 - 0.155 =
16.512 ns. RXF# and TXE# pass the pad buffer and the fabric to registers
in the slices and in the I/O cells. Their routed arrival b after the pad
buffer must meet 0.500 + 7.150 + 0.970 + b + 0.287 <= 16.667 + 1.221, so b
may be at most 8.981 ns, and their hold needs b of at least -0.519 ns.

5.3 Routed figures
------------------

The routed run of seed 1 (make pnr SEED=1 on the RTL of commit 7052517,
with the checks run by hand because nextpnr stopped on tx_clk and on the
receive hold) gives the latest arrivals at the pin registers listed below.
They are read from the detailed net timings, because nextpnr's usb_clk
figure (76.1 MHz) does not include the data inputs of the I/O registers.

==========================  ==========  =======  ========  ======================
Register input              Routed      Limit    Margin    Source
==========================  ==========  =======  ========  ======================
usb_data out (bit 0)        14.842      16.554   1.712     usb_clk
usb_wr_n                    14.407      16.554   2.147     usb_clk
usb_rd_n                    13.903      16.554   2.651     usb_clk
usb_oe_n                    13.543      16.554   3.011     usb_clk
usb_data enable (bit 6)     16.099      16.512   0.413     usb_clk
usb_siwu_n                  9.661       9.155    -0.506    TXE# pad
==========================  ==========  =======  ========  ======================

The send-immediate pin sits on the top edge and TXE# on the bottom edge, so
the path from the pad across the die to its register missed. The register
is now loaded from a fabric register one clock later, and the enable and
data paths no longer pass the response pointer compare. Neither change has
been routed yet. The arrivals from RXF# and TXE# to the other registers are
hidden in the report behind the later usb_clk arrivals at the same inputs,
so their budget was not checked. tests/release/io_budget.py still expects
the bridge outputs to be driven from the fabric and the data pads to be
named after the pins, and fails on every bridge pin of this run for that
reason.

6 SDRAM
=======

The SDRAM interface budget is part of the shoal-iptfs Trace Capture and
Readout document (section on the SDRAM interface), which derives the phase of
the forwarded clock
sdram_clk_shift from it. The SDRAM pins are not checked by io_budget.py.

7 Report check
==============

tests/release/io_budget.py reads the figures of this document and a routed
run (``report.json`` and ``routed.json`` of one seed folder) and prints one
line per port and direction. It fails in any of these cases:

1. a figure of this document is missing, given twice or cannot be read,
2. a device figure differs from the Trellis database, or the database cannot
   be read,
3. a report or routed netlist is missing, cannot be parsed, or has no
   detailed net timings,
4. an RGMII data pin has no I/O cell, is not captured or launched in it, or
   is clocked by another clock than its own RXC or tx_clk,
5. a pin has another I/O standard than the one its budget takes (LVCMOS25
   for RGMII, LVCMOS33 for the bridge),
6. a routed path that a budget needs is missing (a receive pin without its
   pad to IDDRX1F path, an output or enable without a path from usb_clk, a
   bridge input without a path from its pad),
7. any margin of sections 3 to 5 is negative.

The check was seen to fail on two inputs in tests/cases/release/ (written by
make_budget_cases.py), one with the receive path of rgmii_rxd[5] removed and
one with usb_wr_n arriving late, and to pass on a third built to meet every
budget.
