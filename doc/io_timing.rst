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
and is marked so in the tables. Every other figure comes from one of three
sources:

* the Project Trellis timing database for speed grade 8, table of cell
  timings, entries for the cell types PIO (LVCMOS25 and LVCMOS33), IOLOGIC
  (IDDRX1F, ODDRX1F, OREG, TSREG and IREG modes) and SLOGICB, worst of the
  three corners,
* the routed nextpnr report of the full design (``report.json`` of a seed
  run, with ``--detailed-timing-report``), which gives the earliest and latest
  arrival at every register input after the launching clock edge,
* the route delay dump of the same run (``route_delays.json``, written by
  flow/route_delays.py from the routed netlist), which gives nextpnr's routed
  delay into every cell input.

nextpnr treats the ECP5 clock networks as ideal and the Trellis database has
no figure for them, so the delay of a DCCA and a primary network is assumed.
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
pio33_enable_min       2.113    LVCMOS33 output enable to pad, fastest
pio33_enable_max       2.542    LVCMOS33 output enable to pad, slowest
iddr_setup             0.305    IDDRX1F data setup to its clock
iddr_hold              0.197    IDDRX1F data hold from its clock
oddr_output_min        0.739    ODDRX1F clock to I/O buffer, fastest
oddr_output_max        0.743    ODDRX1F clock to I/O buffer, slowest
oreg_txdata_setup      0.113    I/O output register data setup
oreg_output            1.018    I/O output register clock to I/O buffer
tsreg_setup            0.155    I/O enable register data setup
tsreg_output           0.763    I/O enable register clock to I/O buffer
ireg_setup             0.317    I/O input register data setup
ireg_hold              0.258    I/O input register data hold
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
PHY, so the clock arrives near the middle of the data eye. Each data pin is
captured in its own I/O cell by an IDDRX1F, after a DELAYG whose routed
setting is read from the routed netlist. RXC enters on a PCLKT pin, passes
the DCCA clocks.receive[n].buffer and reaches the I/O cells of its port as
rx_clk[n] on a primary network.

The check follows the clock input of each receive I/O cell back to its
driver. When that is a DCCA, it follows the DCCA input on to its driver. The
trace must end at the output of the rgmii_rxc[n] pad, and the check fails
otherwise. A clock that reaches the I/O cells straight from the pad is on
general routing and is timed with its routed delay c into each I/O cell. The
clock path from the pad is made up as listed below.

===========================  ===========================  =====================
Part of the clock path       Figure                       Source
===========================  ===========================  =====================
pad buffer                   pio25_in_min, pio25_in_max   Trellis database
pad to DCCA input            routed delay g               route delay dump
DCCA and primary network     primary_insertion_min,       assumed
                             primary_insertion_max
pad to I/O cell, general     routed delay c, less         route delay dump,
routing                      general_clock_spread at the  spread assumed
                             fast corner
===========================  ===========================  =====================

nextpnr 0.11.1 gives the DCCA no delay from CLKI to CLKO, and its route
delay dump gives 0 ps at every sink of rx_clk[n], because it does not model
the global networks. The Trellis database has no entry for the DCCA or the
networks. Both parts are therefore assumed, as one figure. The data route r
is the sum of the two routed hops in the I/O cell, pad to PADDI and INDD to
DI, from the same dump. nextpnr gives one delay per hop, at the slow corner,
and it is used at both corners.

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
primary_insertion_min  1.000    DCCA input to I/O cell over the primary
                                network, fastest, assumed
primary_insertion_max  2.000    as above, slowest, assumed
general_clock_spread   0.300    shortening of a routed receive clock at the
                                fast corner, assumed
delay_tap              0.025    DELAYG step, assumed
=====================  =======  ===============================================

The insertion figures were first taken for the whole path from the pin
buffer. They are kept as they were and start at the DCCA input, so the routed
pad to DCCA delay comes on top of them.

3.2 Budget
----------

At the pins the data is valid for a setup window before each RXC edge and a
hold window after it.

* Setup window: 2.000 - 0.200 - 0.500 - 0.100 = 1.200 ns.
* Hold window: 3.600 - 2.000 - 0.200 - 0.500 - 0.100 = 0.800 ns.

Inside the device the data path is the pad buffer, the routed data delay r
and the DELAYG setting d. r is taken from the route delay dump, because
nextpnr's arrival at the IDDRX1F input starts at the receive clock pin. It
holds the clock's own routed delay and 0.5 ns of clock-to-output that nextpnr
gives the pad path, which the pad buffer figure above already covers.

* Data path: 0.826 + r + d to 0.876 + r + d.
* Clock path on a primary network: 0.826 + g + 1.000 = 1.826 + g to 0.876 +
  g + 2.000 = 2.876 + g.
* Setup margin: 1.200 - 0.305 - (0.876 + r + d - 1.826 - g) = 1.845 + g - r
  - d.
* Hold margin: 0.800 - 0.197 - (2.876 + g - 0.826 - r - d) = r + d - g -
  1.447.
* Clock path on general routing: 0.826 + c - 0.300 to 0.876 + c, so the
  setup margin is 1.200 - 0.305 - (0.876 + r + d - 0.526 - c) = 0.545 - r -
  d + c and the hold margin 0.800 - 0.197 - (0.876 + c - 0.826 - r - d) =
  0.553 + r + d - c.

On general routing the clock reaches the I/O cells in its own bank quickly,
so the data paths must be kept short instead. The two margins add to 1.098
ns whatever r, d and c are, so a window exists, but the routed data delay r
differs from pin to pin.

The Trellis database gives the IDDRX1F window against the rising edge only,
and the same window is taken for the falling edge.

The RTL asks for DEL_MODE SCLK_CENTERED, but the routed I/O cells hold
DELAY.DEL_VALUE 0, so that preset does not reach the bitstream in this flow,
and a data delay has to be set as USER_DEFINED with a DEL_VALUE. On a primary
network the routed run of section 9 has r = 0.150 ns and g = 0.250 ns on
every receive pin. A data delay between 1.547 ns and 1.945 ns then closes
both sides, and 70 taps (1.750 ns) leave 0.195 ns of setup and 0.203 ns of
hold margin. On general routing each pin needs its own delay, from 0 up to
0.545 + c - r, and at least c - r - 0.553. The delay tap and the insertion
delay are both assumed, so the setting must be confirmed on the board.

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
signal on its rising edge. CLKOUT enters on A19 and is the reference of the
bridge PLL clocks.usb_pll, whose CLKOP is usb_clk. RD#, WR#, SIWU#, the data
and the data enables leave from registers in their own I/O cells, and the
data from the chip is caught by an input register in the same cell. OE#
leaves from a fabric flip-flop. RXF# and TXE# are used in the fabric in the
cycle they arrive, because the write strobe and the byte for the next cycle
depend on them.

The data pins are bidirectional buffers instantiated in usb_io
(usb_pins.data_register[n].buffer), so nextpnr gives their I/O cells those
names and not the names of the cells that it inserts itself. The check
therefore finds the pad of every pin by its package net (usb_data[n],
usb_rd_n), and the I/O logic beside it by nextpnr's suffix $IOL. An output
is taken as launched from an I/O register when the I/O logic has OUTREG (or
TSREG for an enable) in FF mode. The check then takes the register's
clock-to-output from the Trellis database, adds the routed hop a from the
I/O logic to the pad, and checks the fabric path into the register against
the usb_clk period. An output without such a register is timed over its
routed path from usb_clk to the pad. A data pin must have its input register
(FF.INREGMODE FF) on the usb_clk network, and the check fails otherwise.

The pin registers of usb_io are listed below. Each is loaded every usb_clk
cycle with the next value that host_bridge computes for its fabric copy, so
the pins show the same sequence as the copies.

==============  ===================  ===========  ==========================
Pin             Register             Reset        Loaded with
==============  ===================  ===========  ==========================
usb_rd_n        OFS1P3BX             1 (preset)   next read strobe
usb_wr_n        OFS1P3BX             1 (preset)   next write strobe
usb_oe_n        fabric flip-flop     1 (preset)   next output enable
usb_siwu_n      OFS1P3BX             1 (preset)   next send-immediate pulse
usb_data out    OFS1P3DX per bit     0            next answer byte
usb_data T      OFS1P3BX per bit     1, released  next drive, inverted
usb_data in     IFS1P3DX per bit     0            pad, written one cycle later
==============  ===================  ===========  ==========================

usb_oe_n is on T3, a bank 8 configuration pin in an SPICB0 tile, which has
no I/O logic in the Trellis database, so ecppack refuses an I/O register
there (commit e08f524 routed, but did not pack). Its register is a fabric
flip-flop, and its clock-to-output and route to the pad are taken from the
routed design (section 5.4). Its preset is asynchronous, as those of the I/O
registers are, so OE# goes high as soon as the usb domain enters reset, also
when CLKOUT has stopped. The floorplan keeps it, with the host bridge logic,
in a region beside the strobe and flag pins.

The bus turns around through an idle cycle in each direction. After a write
the device's data enables are released in the cycle that ends the write
phase, and OE# is asserted no earlier than two usb_clk cycles later. After a
read OE# is deasserted in the turnaround cycle, and the device drives the
data again no earlier than the cycle after it. OE# leaves its fabric
flip-flop up to 2.304 ns later than the enables leave their I/O registers
(the usb_oe_n setup row), well inside the 16.667 ns of the idle cycle, so the
device and the chip never drive the bus at once.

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
=====================  =======  ===============================================

The I/O register figures of the bridge are those of section 2.

5.2 Clock at the registers
--------------------------

The bridge PLL runs with FEEDBK_PATH CLKOP, so it aligns the clock at its
CLKFB pin with CLKOUT at its CLKI pin. In the routed design CLKFB is on clocks.usb_clk,
the net driven straight from CLKOP. nextpnr puts its own DCCA
($gbuf$clocks.usb_clk) on the same net, and every usb_clk register, in the
fabric and in the I/O cells, is clocked from its output
$glbnet$clocks.usb_clk. The feedback therefore bypasses the DCCA and the
primary network. Their insertion delay is not cancelled and adds to usb_clk
at every bridge register.

The check decides this from the routed netlist. It finds clocks.usb_pll,
the net on its CLKFB pin and the one DCCA that CLKOP drives. When CLKFB is on
the output of that DCCA, the insertion is taken as cancelled. When CLKFB is
on the CLKOP net, the insertion figures primary_insertion_min and
primary_insertion_max of section 3.1 are added. The check fails when the
PLL, its CLKFB net or the DCCA cannot be found, or when CLKFB is on any other
net, and every USB result line names the case that applied.

The usb_clk edge at the registers follows the CLKOUT edge at the chip by the
parts listed below.

========================  =======  =======  ===================================
Part                      Min      Max      Source
========================  =======  =======  ===================================
board trace               0.500    0.500    board_delay, assumed
pad buffer                0.921    0.970    Trellis database
PLL phase error           -0.200   0.200    pll_phase_error, assumed
DCCA and primary network  1.000    2.000    primary_insertion_min and
                                            primary_insertion_max, assumed
total as routed           2.221    3.670
total with feedback from  1.221    1.670    network part cancelled
the network
========================  =======  =======  ===================================

Three routed hops around the PLL are left out of the arrival. On seed 1 of
commit fa1f060 the route delay dump gives 0.250 ns from the A19 pad to CLKI,
0.696 ns from CLKOP to CLKFB and 0.150 ns from CLKOP to the DCCA. With the
feedback taken ahead of the DCCA they would move usb_clk by 0.250 - 0.696 +
0.150 = -0.296 ns, that is earlier. Leaving them out is the safe side for
every hold and every output setup, and it overstates the input setup margins
by 0.296 ns.

5.3 Budget
----------

Times are taken from a CLKOUT edge at the chip, with the clock of the routed
design, 2.221 ns to 3.670 ns. The margins at the pins are set by the I/O
cells and two routed hops, a from the I/O logic to the pad and q from the
pad to the input register, both from the route delay dump. The input delay
setting of the I/O cell, if any, is added to q. The margins are listed
below.

================  ==========================================================  ===========
Check             Arithmetic                                                  Margin
================  ==========================================================  ===========
output setup      16.667 - 8.000 - (3.670 + 1.018 + a + 2.193 + 0.500)        1.286 - a
output hold       2.221 + 1.018 + a + 1.819 + 0.500 - 0.000                   5.558 + a
enable setup      16.667 - 8.000 - (3.670 + 0.763 + a + 2.542 + 0.500)        1.192 - a
enable hold       2.221 + 0.763 + a + 2.113 + 0.500 - 0.000                   5.597 + a
data input setup  16.667 + 2.221 - (0.500 + 7.150 + 0.970 + q + 0.317)        9.951 - q
data input hold   0.500 + 1.000 + 0.921 + q - (3.670 + 0.258)                 q - 1.507
================  ==========================================================  ===========

The data input hold needs q of at least 1.507 ns. The routed hop q is 0.050
ns and the I/O cells of the usb_data pins hold no input delay, so the pins
miss it (section 9). With the feedback taken from the network the clock is
1.221 ns to 1.670 ns, and the same rows give 3.286 - a, 4.558 + a, 3.192 -
a, 4.597 + a, 8.951 - q and 0.493 + q.

5.4 Fabric paths
----------------

The I/O registers must meet usb_clk at the I/O cell, so the routed arrival
at an output register may be at most 16.667 - 0.113 = 16.554 ns and at an
enable register 16.667 - 0.155 = 16.512 ns. The data caught by an input
register must reach the registers it feeds within 16.667 - 0.287 = 16.380
ns. These limits are counted from the clock at the registers, so they do not
depend on the insertion. The check reports them on a register row of each
pin (for example usb output usb_data[1] register, usb output usb_data[7]
enable register and usb input usb_data[3] register).

OE# has no I/O register, so its whole path from usb_clk to the T3 pad is in
the fabric. Its routed arrival t at the pad is nextpnr's arrival at the
output buffer input, that is the slice clock-to-output plus the route. The
chip setup then gives 16.667 - 8.000 - (3.670 + t + 2.193 + 0.500) >= 0, so
t may be at most 2.304 ns (4.304 ns with the feedback from the network). The
hold, 2.221 + t + 1.819 + 0.500 >= 0, holds for any t. The row usb output
usb_oe_n setup checks t.

RXF# and TXE# pass the pad buffer and the fabric to registers in the slices
and in the I/O cells. They are limited by the setup and hold of those
registers through the fabric path, and not by the bridge chip, which only
drives them. Their routed arrival b after the pad buffer must meet 0.500 +
7.150 + 0.970 + b + 0.287 <= 16.667 + 2.221, so b may be at most 9.981 ns,
and their hold, 0.500 + 1.000 + 0.921 + b - (3.670 + 0.232) >= 0, needs b of
at least 1.481 ns. With the feedback from the network the limits are 8.981
ns and -0.519 ns. The rows usb input usb_rxf_n setup and hold, and usb input
usb_txe_n setup and hold, check b.

nextpnr lists a register input once for each clock that launches a path to
it, but its report names only the first launching clock of each net. The
check therefore takes the earliest and the latest of all the entries of an
input. At the bridge registers the later entry is the path from the RXF# or
TXE# pad. The ``<async>`` to usb_clk critical path of the run in section 9.1
starts at the TXE# pad and ends at the enable register of usb_data[7] after
15.470 ns, which is the arrival taken for TXE# there. The same arrival is
then also taken for the fabric path into the register, which is the safe
side.

5.5 Closing the insertion
-------------------------

The insertion that the feedback leaves out takes 2.000 ns from every output
setup and every input hold. The design changes that would recover it are
listed below. None of them has been made in the RTL or routed.

==========================  =====================================  ===================================
Change                      Effect                                 Cost
==========================  =====================================  ===================================
CLKFB from the usb_clk      insertion cancelled, clock 1.221 to    a DCCA instantiated in the clock
network                     1.670 ns, data input hold 0.493 + q    plant, whose output also drives
                                                                   CLKFB
usb_clk from a second PLL   clock earlier by the lead, for         a second PLL output and its
output with a phase lead    example 1.667 ns (one VCO period at    constraint, and a lead that rests
                            600 MHz), which leaves a data input    on the assumed insertion, so the
                            hold of q + 0.160                      check must read the phase
input delay on the          q grows by the delay, for example 70   only the usb_data holds close, and
usb_data input registers    taps (1.750 ns at the assumed step)    the setup falls by the same amount
==========================  =====================================  ===================================

The Trellis database has a seven-bit DELAY.DEL_VALUE in the bottom-edge PIC
tiles of the usb_data pins (EFB0_PICB0, EFB1_PICB1, EFB2_PICB0, EFB3_PICB1,
PICB0 and PICB1 in row 95 of the LFE5U-85F). The tile of T3 (SPICB0) has
none, so OE# cannot be helped this way.

6 SDRAM
=======

6.1 Interface
-------------

The controller and every SDRAM pin register run on sdram_clk. The SDRAM
clock leaves through an ODDRX1F on sdram_clk_shift, a later phase of the same
PLL, so its edge at the device follows sdram_clk by the phase p plus the
forwarding delay. Commands, addresses, masks and write data leave from output
registers in the I/O cells, and read data is caught by input registers in the
I/O cells two sdram_clk cycles after the device edge that launched it. The
check reads p from the CLKOS and CLKOS3 settings of the routed PLL.

The SDRAM figures are listed below. The SDRAM and board figures are those of
the shoal-iptfs Trace Capture and Readout document (section on SDRAM
interface timing), and are assumed.

=====================  =======  ===============================================
Key                    Value    Figure
=====================  =======  ===============================================
sdram_period           10.000   sdram_clk period
osc_frequency          25.000   main PLL reference, MHz
sdram_pins             56       SDRAM pins besides the clock
pll_output_skew        0.300    skew between two outputs of the PLL, assumed
sdram_board_min        0.400    every SDRAM trace, shortest, assumed
sdram_board_max        0.600    every SDRAM trace, longest, assumed
sdram_setup            1.500    SDRAM input setup, assumed
sdram_hold             0.800    SDRAM input hold, assumed
sdram_access           6.000    SDRAM access time at CAS latency 2, assumed
sdram_output_hold      2.500    SDRAM output hold, assumed
=====================  =======  ===============================================

6.2 Budget
----------

The device clock edge arrives E = p - 0.300 + 0.739 + 1.819 + 0.400 = p +
2.658 to p + 0.300 + 0.743 + 2.193 + 0.600 = p + 3.836 ns after the sdram_clk
edge, and commands and write data 1.018 + 1.819 + 0.400 = 3.237 to 1.018 +
2.193 + 0.600 = 3.811 ns after it.

* Write setup: (p + 2.658) - 3.811 - 1.500 = p - 2.653.
* Write hold: 10.000 + 3.237 - (p + 3.836) - 0.800 = 8.601 - p.
* Read setup: 20.000 - 0.317 - (p + 3.836 + 6.000 + 0.600 + 0.970) = 8.277 - p.
* Read hold: (p + 2.658) + 10.000 + 2.500 + 0.400 + 0.921 - 20.000 - 0.258 =
  p - 3.779.

Inside the device, the routed arrival at every output register must leave
its setup within the sdram_clk period, and every register fed by an input
register must be reached within the period less the slice setup.

7 MDIO
======

MDIO management is not fitted. MDC is held low and MDIO is released, so
neither pin has a timed path. The check fails when MDC is driven by anything
but a constant or MDIO is driven or sampled, because the management interface
then needs a budget of its own.

8 Report check
==============

tests/release/io_budget.py reads the figures of this document and a routed
run (``report.json``, ``routed.json`` and ``route_delays.json`` of one seed
folder) and prints one line per port and direction. It fails in any of these
cases:

1. a figure of this document is missing, given twice or cannot be read,
2. a device figure differs from the Trellis database, or the database cannot
   be read,
3. a report, routed netlist or route delay dump is missing or cannot be
   parsed, the report has no detailed net timings, or the dump has no delay
   for a hop that a budget needs,
4. the package net of a pin reaches no pad or more than one,
5. an RGMII data pin is not captured or launched in its I/O cell, a receive
   clock does not trace back to its own rgmii_rxc[n] pad, directly or
   through one DCCA, or a transmit pin is clocked by another clock than
   tx_clk,
6. a pin has another I/O standard than the one its budget takes (LVCMOS25
   for RGMII, LVCMOS33 for the bridge),
7. the bridge PLL, its CLKFB net or the one DCCA on its CLKOP cannot be
   found, or CLKFB is on another net than CLKOP or the DCCA output,
8. a usb_data pin has no input register on the usb_clk network, or its input
   register feeds no register,
9. a routed path that a budget needs is missing (a receive pin without its
   pad to IDDRX1F path, an output or enable without a path from usb_clk, a
   bridge input without a path from its pad, an SDRAM register without its
   fabric path),
10. the SDRAM clock is not forwarded from sdram_clk_shift through an
    ODDRX1F, the routed PLL settings cannot be read, fewer SDRAM pins than
    listed are routed, or an SDRAM pin has no output register or another clock,
11. an MDIO pin is driven or sampled,
12. any margin of sections 3 to 7 is negative.

With ``--table`` the check also writes the worst margin of each interface
and check as a table for a run record. ``make io-budget`` writes it to
build/release/io_budget.rst. It runs the check on six cases in
tests/cases/release/ and then on the committed seed. The cases are cut down
by make_budget_cases.py from a routed run to the cells, report entries and
route delays that the check reads. The committed ones come from seed 1 of
commit fa1f060. In the passing report the known misses of that run that do
not come from the clock are cleared: every receive pin gets 70 delay taps,
OE# reaches its pad 3.5 ns after usb_clk, and no path from the RXF# or TXE#
pad arrives later than 8.5 ns. The passing netlist (budget_feedback_routed)
has the bridge PLL feedback moved onto $glbnet$clocks.usb_clk, so the
insertion is cancelled. The check must pass on it with the passing report
and name the cancelled insertion. Each of the other cases holds faults on
separate rows, and the check must fail each of them with its expected lines
and no other. The cases are listed below.

==========================  ==============================  ==================================
Report and netlist          Fault                           Expected failing lines
==========================  ==============================  ==================================
budget_passing_report with  bridge PLL feedback ahead of    usb output usb_oe_n setup, usb
budget_routed               the DCCA, as in the routed run  input usb_rxf_n hold and usb_txe_n
                                                            hold, usb input usb_data[n] hold
                                                            for every n, each naming the
                                                            insertion as not cancelled (11
                                                            lines)
budget_passing_report with  CLKFB of the bridge PLL         usb bridge clock
budget_no_feedback_routed   unconnected
budget_passing_report with  the DCCA on the bridge PLL      usb bridge clock
budget_no_buffer_routed     output removed
budget_faults_report with   receive path of rgmii_rxd[5]    rgmii receive port 1, usb output
budget_feedback_routed      removed, OE# 2 ns late at its   usb_oe_n setup, usb output
                            pad, SIWU# register reached     usb_siwu_n register, usb input
                            after 16.7 ns, the register     usb_data[1], sdram output
                            behind the input register of    registers
                            usb_data[1] on core_clk, an
                            SDRAM output register reached
                            after 10.5 ns
budget_passing_report with  port 2 clocked from its pad on  rgmii receive port 2 setup, rgmii
budget_faults_routed        general routing with 1.0 ns of  receive port 3, usb input
                            routed clock, the DCCA of port  usb_data[3], usb input
                            3 fed from rgmii_rxc[4],        usb_data[6], three usb_data[5]
                            usb_data[3] without its input   lines, mdio left
                            register, the input register
                            of usb_data[6] feeding
                            nothing, the usb_data[5] net
                            on no pad, MDC driven from a
                            register
==========================  ==============================  ==================================

The faults netlist is built on the passing netlist, so its bridge PLL takes
the feedback from the network. The SIWU# register carries the late-register
fault because the RD# and WR# registers are also reached from the RXF# and
TXE# pads, whose rows would then fail as well. A bridge PLL missing from the
netlist and a CLKFB on a third net are not planted.

9 Routed figures
================

The check was run on the committed seed 5 of release 1.1 (``make release``
at commit 8e99dce, record 2026-12-26-release-signoff). It passes all 127
lines, and its worst figure of each check is listed below in ns. Seeds 1
and 2 of the same netlist also pass all 127 lines (by hand on the routed
results of the same record, section 3).

================  ========================  =========  ========================================
Interface         Check                     Worst ns   Where
================  ========================  =========  ========================================
RGMII receive     setup                     0.195      rgmii receive port 0 setup
RGMII receive     hold                      0.203      rgmii receive port 0 hold
RGMII transmit    skew                      0.266      rgmii transmit port 0 skew
RGMII transmit    register                  5.838      rgmii transmit port 0 register
USB outputs       register                  7.938      usb output usb_siwu_n register
USB outputs       setup                     2.944      usb output usb_oe_n setup
USB outputs       hold                      4.658      usb output usb_rd_n hold
USB outputs       enable register           8.906      usb output usb_data[0] enable register
USB outputs       enable setup              3.142      usb output usb_data[0] enable setup
USB outputs       enable hold               4.647      usb output usb_data[0] enable hold
USB inputs        setup                     0.581      usb input usb_rxf_n setup
USB inputs        hold                      0.543      usb input usb_data[0] hold
USB inputs        register                  14.189     usb input usb_data[2] register
SDRAM             write setup               4.847      sdram write setup
SDRAM             write hold                1.101      sdram write hold
SDRAM             read setup                0.777      sdram read setup
SDRAM             read hold                 3.721      sdram read hold
SDRAM             output registers          4.848      sdram output registers
SDRAM             input registers           6.736      sdram input registers
MDIO left         not fitted                --         MDC constant, MDIO released
MDIO right        not fitted                --         MDC constant, MDIO released
================  ========================  =========  ========================================

Every receive clock is on a primary network through its DCCA, and every
receive data pin takes 70 delay taps, so the receive rows keep 0.195 ns of
setup and 0.203 ns of hold on the assumed insertion of section 3.2. The
bridge PLL takes its feedback from the usb_clk buffer, so its insertion is
cancelled, and the usb_data inputs keep 0.543 ns of hold. usb_oe_n comes
from its fabric register in the USB bridge region and keeps 2.944 ns of
setup. RXF# and TXE# keep 0.581 ns, their worst routed arrival being 8.400
ns at a fabric register of the bus phases in the bridge region. TXE#
reaches no block-RAM input, because the response FIFO's block is read
whenever the bridge's spare or prefetch register is free.

9.1 Before the fixes
--------------------


The check of commit 65007f4 was run on the routed results of seed 1 of
commit fa1f060, the committed seed of record 2026-12-22-release-pnr-fa1f060
(``python3 tests/release/io_budget.py`` with that run's ``report.json``,
``routed.json`` and ``route_delays.json``). It gives 106 passing and 21
failing lines, summarized below.

================  ================  ========  =================================
Interface         Check             Worst ns  Cause
================  ================  ========  =================================
RGMII receive     setup             1.945     --
RGMII receive     hold              -1.547    0 delay taps on every pin, all
                                              eight ports
RGMII transmit    skew              0.266     --
RGMII transmit    register          5.330     --
USB outputs       register          1.187     --
USB outputs       setup             -3.528    usb_oe_n from its fabric
                                              flip-flop, 5.832 ns to the pad
USB outputs       hold              5.658     --
USB outputs       enable register   1.042     --
USB outputs       enable setup      1.142     --
USB outputs       enable hold       5.647     --
USB inputs        setup             -5.489    usb_txe_n, 15.470 ns to the
                                              usb_data[7] enable register
                                              (usb_rxf_n -4.702, 14.683 ns to
                                              the RD# register)
USB inputs        hold              -1.457    every usb_data pin, insertion
                                              not cancelled (usb_txe_n -0.708,
                                              usb_rxf_n -0.400)
USB inputs        register          12.176    --
SDRAM             write setup       4.847     --
SDRAM             write hold        1.101     --
SDRAM             read setup        0.777     --
SDRAM             read hold         3.721     --
SDRAM             output registers  4.643     --
SDRAM             input registers   7.006     --
MDIO              not fitted        --        --
================  ================  ========  =================================

Every receive clock of that run is on a primary network through its DCCA,
and the routed pad to DCCA delay is 0.250 ns on every port. Every receive
data pin has r = 0.150 ns and 0 delay taps, so every port misses hold by the
same 1.547 ns and needs the data delay of section 3.2. The bridge PLL takes
its feedback ahead of the DCCA, so every USB line is computed with usb_clk
at 2.221 ns to 3.670 ns. The 21 failing lines are the eight receive holds,
the setup of usb_oe_n, the setups and holds of usb_rxf_n and usb_txe_n, and
the eight usb_data input holds. Every usb_data pin has its three I/O
registers. The routed hop a is 0.100 ns to the data output and 0.050 ns to
the enable, and q is 0.050 ns.

The USB lines of the same design are compared below with those of the check
of commit 7e199ac, which took the insertion as cancelled. Each figure is the
worst over the pins named.

==========================  =========  =========
Line                        7e199ac    65007f4
==========================  =========  =========
output setup, I/O register  3.186      1.186
output hold, I/O register   4.658      5.658
enable setup                3.142      1.142
enable hold                 4.647      5.647
usb_oe_n setup              -1.528     -3.528
usb_oe_n hold               9.306      10.306
usb_rxf_n setup             -5.702     -4.702
usb_rxf_n hold              1.600      -0.400
usb_txe_n setup             -6.489     -5.489
usb_txe_n hold              1.292      -0.708
usb_data input setup        8.901      9.901
usb_data input hold         0.543      -1.457
==========================  =========  =========

The register lines (1.187, 1.042 and 12.176 ns) do not depend on the clock
arrival and are the same in both. The insertion adds ten failing hold
lines (RXF#, TXE# and the eight data inputs) to the misses that were already
known, takes 2.0 ns more from OE#, and gives 1.0 ns back to the RXF# and
TXE# setups.

The routed main PLL sets sdram_clk_shift 7.500 ns behind sdram_clk
(CLKOS3_CPHASE 7, CLKOS3_FPHASE 6), and not the 6.0 ns centre chosen in the
Trace Capture and Readout document, for the reason given in the Clock and
Reset Plan (section 2). The SDRAM margins above are for 7.500 ns, and the
check reads the phase from the routed PLL. The assumed
figures are marked in sections 3 to 6, and none of them has been measured
on a board.
