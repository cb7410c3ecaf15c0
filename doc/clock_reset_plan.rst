=================================
shoal-iptfs Clock and Reset Plan
=================================

1 Clocks
========

The 25 MHz board oscillator enters on ULC_GPLL0T_IN (A4) and feeds the main
PLL and the reset controller. The USB bridge chip drives its 60 MHz CLKOUT
onto URC_GPLL1T_IN (A19), and a second PLL deskews it. Each PHY drives its
RXC onto a PCLKT pin of its own bank, from which the receive clock runs
without a PLL. Every clock is treated as asynchronous to every other,
including two outputs of one PLL.

A receive clock drives only the pin capture of its port, the write side of the
receive sample buffer (section 4.1), the clock-presence divider and the
receive reset release. The receive MAC and everything behind it run on tx_clk,
so no receive clock reaches a block RAM or a logic input. Each RXC is buffered
by a DCCA in clock_plant (clocks.receive[n].buffer) and reaches its loads as
rx_clk[n] on a primary network, as every other clock does (section 1.1).

The clocks are listed below. The nets are named as they appear after
synthesis, which is also the name used in the LPF. A receive clock is
constrained at its pin (rgmii_rxc[n]), and nextpnr carries the constraint
through the buffer to rx_clk[n].

================  =========  ==============================  ===========================  =====================
Clock             Frequency  Source                          Net                          Users
================  =========  ==============================  ===========================  =====================
osc_clk           25 MHz     oscillator, A4                  osc_clk                      main PLL, reset
                                                                                          controller
tx_clk            125 MHz    main PLL CLKOP                  clocks.tx_clk                RGMII transmitters,
                                                                                          receive MACs and
                                                                                          receive FIFO writes
sdram_clk         100 MHz    main PLL CLKOS                  clocks.sdram_clk             SDRAM controller,
                                                                                          SDRAM reset
core_clk          50 MHz     main PLL CLKOS2                 clocks.core_clk              subsystem, FIFO core
                                                                                          sides, host bridge
sdram_clk_shift   100 MHz    main PLL CLKOS3, 270 degrees    clocks.sdram_clk_shift       forwarded SDRAM clock
usb_clk           60 MHz     bridge PLL CLKOP, DCCA          clocks.usb_clk               host bridge
usb_clkout        60 MHz     bridge chip, A19                usb_clkout                   bridge PLL only
rx_clk[n]         125 MHz    PHY n RXC, PCLKT pin, DCCA      rgmii_rxc[n]                 pin capture and sample
                                                                                          buffer writes n,
                                                                                          clock-loss detector n
================  =========  ==============================  ===========================  =====================

The register clock of the subsystem is core_clk with a one-in-two enable in the
FPGA build, so it is not a separate net. The SDRAM clock pin (sdram_clk) is
clocks.sdram_clk_shift forwarded through an ODDRX1F in the SDRAM pin block, as
given in shoal-iptfs Trace Capture and Readout, section 9.2.

1.1 Global networks
-------------------

Every clock and the core reset run on the sixteen primary networks, and
nextpnr 0.11.1 assigns them. It promotes every instantiated DCCA and every
other net with at least five clock loads, and gives each buffer a network
when it routes the globals. It takes the buffers in the order of its cell
store: first those that it inserted itself, from the clock with the fewest
clock loads, then the instantiated ones in descending order of name. Each
takes the lowest free network. A buffer with any load other than a clock
pin (a block-RAM clock, a PLL reference input, an LSR) can take only
networks 0 to 7. One that finds them taken is skipped without a message,
and its net is left unrouted.

Six buffers have logic loads, and the forwarded SDRAM clock, served first,
takes one more of networks 0 to 7. The receive buffers must therefore be
served last. Their names sort below core_reset_buffer, so they take
networks 7 to 14. Promoted by nextpnr itself, with 120 weighted clock loads
each (an I/O register counts 11), they would be served before the USB,
SDRAM, transmit and core clocks and take their networks. flow/floorplan.py
replays the assignment before placement and stops a run that would leave a
buffer without a network (shoal-iptfs Floorplan, section 6).

The order was taken from nextpnr's logs on the small design
tests/cases/flow/global_networks.v, which has the clock plant, eight
receive-style clocks with IDDRX1F cells, flip-flops and a distributed-RAM
write port each, four block-RAM clocks with 300 flip-flops each, the core
reset buffer and the forwarded SDRAM clock. It was synthesized with
``synth_ecp5 -nowidelut`` in three arrangements and routed with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constraints/shoal_top.lpf --placer static --seed 1`` at commit 8040851. The
networks are listed below.

================================  ===========================  =============================
Receive clock buffers             Networks                     Global nets left unrouted
================================  ===========================  =============================
none, promoted by nextpnr         osc_clk 0, SDRAM clock out   usb_clk, tx_clk, sdram_clk,
(``-DPROMOTED``)                  1, receive clocks 2 to 9     core_clk, core_reset
instantiated as                   oscillator, SDRAM clock out  core_reset
rgmii[n].receive_buffer           and block-RAM clocks 0 to
(``-DSTARVED``)                   5, receive clocks 6 to 13
clock_plant,                      oscillator, SDRAM clock out  none
clocks.receive[n].buffer          and block-RAM clocks 0 to
                                  5, core reset 6, receive
                                  clocks 7 to 14
================================  ===========================  =============================

nextpnr ended normally in every arrangement. It gives an unrouted global
net no delay, so in the first arrangement it reported the starved block-RAM
clocks above 500 MHz.
flow/check_timing.py fails the first two on the unrouted nets.

The networks of the whole design are listed below from the routed netlist
of ``make pnr SEED=1`` and ``make pnr SEED=2`` at commit 816b016, read by
flow/check_timing.py at commit 766d90b. Both seeds have the same networks,
and they are the ones that flow/floorplan.py predicted.

=======  ======================  ============================================
Network  Net                     Loads other than clock pins
=======  ======================  ============================================
0        clocks.sdram_clk_shift  none
1        osc_clk                 main PLL reference input
2        clocks.usb_clk          6 block-RAM clock ports
3        clocks.sdram_clk        6 block-RAM clock ports
4        clocks.tx_clk           20 block-RAM clock ports
5        clocks.core_clk         354 block-RAM clock ports
6        core_reset              20,097 LSR, 987 CE and 776 LUT inputs
7 to 14  rx_clk[7] to rx_clk[0]  none
15       free
=======  ======================  ============================================

Each block RAM has two clock ports, so the 386 block-RAM clock ports are
those of the 193 blocks of the netlist.

nextpnr gives a global net no routing delay, so its hold analysis sees no
skew on any of these clocks. The real skew of a primary network is not
modelled (section 5). Nor is its insertion delay, which the Trellis timing
database does not give either. On a receive clock it is the delay of the
DCCA and the network from the PCLKT pin to the IDDRX1F cells, which delays
the capture clock against RXD and moves the receive window. The shoal-iptfs
I/O Timing Budgets take it as 1.0 to 2.0 ns, assumed (section 3.1 of that
document). With the receive clocks on primary networks the receive rows
need the 70 input delay taps that the design sets, and on seed 1 of commit
407720e they pass with 0.195 ns of setup and 0.203 ns of hold margin on
those assumed figures (record 2026-12-22-release-pnr-407720e). On core_reset it delays the
release at 20,097 LSR, 987 CE and 776 LUT inputs, whose recovery paths
nextpnr therefore times as if the network took no time. The core_clk
insertion is the same at the reset register and at the inputs it releases,
so only the reset network's own insertion is missing. flow/reset_recovery.py
adds it, at the 2.0 ns upper end of the assumed range, to every path from
the reset register through core_reset_buffer to a core_clk input, and fails
a seed on which any of them misses setup. Each place-and-route run calls it.
Its arrival follows the reset paths alone, from the routed delay of every
net and the cell delays that nextpnr uses. The same model is also followed
from every core_clk register, and at every input of the cone that arrival
must equal nextpnr's own within 2 ps, later or earlier. An input that
another clock also reaches is listed by nextpnr with the latest arrival of
all, so there the model may only be earlier. The check fails on a
difference, on an input with no arrival in the report, and on a negative
slack.

On the committed seed 5 of release 1.1 the cone holds 32,455 inputs
(23,056 LSR, 8,282 CE and 1,117 data inputs behind logic), and the model
gives nextpnr's arrival at every one. The worst keeps 6.167 ns with the
insertion, at the CE input of a slot state register of decap lane 0's
window (record 2026-12-26-release-signoff). Hold only gains from a later
release.

2 PLL settings
==============

Both PLLs use CLKOP as feedback. The main PLL feedback divider makes the VCO
25 MHz x 5 x 4 = 500 MHz, and the bridge PLL VCO is 60 MHz x 1 x 10 = 600 MHz.
Both are inside the 400 to 800 MHz VCO range. A CPHASE equal to DIV - 1 is the
zero-degree setting, and each CPHASE step adds one VCO period and each FPHASE
step an eighth of one. The settings are listed below.

==========  ========  ======  ===  ======  ======  =========  ==========================
PLL         Output    Clock   DIV  CPHASE  FPHASE  Phase      Note
==========  ========  ======  ===  ======  ======  =========  ==========================
main        CLKOP     125     4    3       0       0          feedback, CLKI_DIV 1,
                                                              CLKFB_DIV 5
main        CLKOS     100     5    4       0       0
main        CLKOS2    50      10   9       0       0
main        CLKOS3    100     5    7       6       270 (7.5   inside the SDRAM read
                                                   ns)        window, see below
bridge      CLKOP     60      10   9       0       0          feedback through the
                                                              usb_clk buffer, CLKI_DIV
                                                              1, CLKFB_DIV 1
==========  ========  ======  ===  ======  ======  =========  ==========================

The Trace Capture and Readout document centres the SDRAM read window at a
phase of 6.0 ns. The top-level testbench connects the SDRAM model to the pin
registers without delays, and at 6.0 ns it reads every trace word at the
wrong edge (all short top-level cases failed on the trace read back at
commit 74068c8). The phase is therefore kept at 7.5 ns, which the window
also holds with 0.78 ns of read setup margin on the assumed figures, and
the trace bench, which has the nominal pin delays, runs at 6.0 ns.

The loop-filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are the values that the vendor
tools use for this VCO range. The behavioural model in sim/ecp5/EHXPLLL.v
measures the input period, raises LOCK after 64 stable input cycles, drops it
when the input stops for 1.5 periods, and produces each output with the
configured divider and phase. It runs under Icarus and under Verilator with
``--timing``.

3 Resets
========

The reset controller runs on osc_clk. The board reset input is synchronized to
osc_clk and clears the whole controller. Its flops power up asserted, so the
FPGA build starts in reset even when the board never pulses the pin. The
sources of each domain reset are listed below.

===========  ================  ==========================================================
Reset        Released on       Asserted by
===========  ================  ==========================================================
core_reset   core_clk          board reset, main PLL not locked, soft reset bit 0
tx_reset     tx_clk            board reset, main PLL not locked, soft reset bit 1
sdram_reset  sdram_clk         board reset, main PLL not locked, soft reset bit 2
usb_reset    usb_clk           board reset, bridge PLL not locked, soft reset bit 3
rx_reset[n]  rx_clk[n]         board reset, main PLL not locked, receive clock n lost,
                               soft reset bit 4+n
phy_reset_n  osc_clk           board reset only, released after 262,144 osc_clk cycles
===========  ================  ==========================================================

The core reset reaches about 21,000 flip-flops, so the FPGA build carries it
from the controller's output flop through a DCCA on a primary network. Each
port bridge also releases a copy of rx_reset[n] on tx_clk through a two-flop
synchronizer, for the part of its receive path that runs on tx_clk (section
4.1). The copy is asserted together with rx_reset[n] and released two or
three tx_clk cycles after it. Because that part runs on a main PLL output,
the main PLL is also a source of every rx_reset[n] (section 3.2).

The trace ring and its SDRAM controller take two copies of sdram_reset, one
for the ring and its FIFOs and one for the controller, each asserted with it
and released one sdram_clk cycle after it, so that each copy is placed among
its own loads. The SDRAM pin registers use sdram_reset
itself. The pins stay idle during that cycle, because the controller's
outputs are still held in their reset state.

A PLL counts as locked after its LOCK output has been high for 256 osc_clk
cycles (10.2 us) without a drop. Every domain reset is asserted
asynchronously as soon as one of its sources is seen on osc_clk, stays
asserted for 16 osc_clk cycles after the last source has cleared, and is then
released through a two-flop synchronizer clocked by the target domain. A
receive domain also counts 64 rx_clk cycles after its synchronizer releases,
so it is released 66 rx_clk cycles (528 ns) after the hold drops. The PHY reset
lasts 10.5 ms after the board reset.

The soft reset requests are the SOFT_RESET register bits, held by the host
bridge as levels in the usb_clk domain. Each bit holds its domain in reset for
as long as it is set. A bit must stay set for at least two osc_clk cycles
(80 ns) to be seen.

3.1 Receive clock loss
----------------------

Each receive clock drives a free-running four-bit divider. Bit 3 of it holds
each level for 8 rx_clk cycles (64 ns), which is longer than one osc_clk
period, so the osc_clk sampler sees every change. The detector marks the clock
lost when no change is seen for 16 osc_clk cycles (640 ns, 80 rx_clk cycles),
and present again at the first change after that.

The ports run at 1000 Mb/s only, so the PHYs must not link at a lower
speed. A PHY linked at 100 Mb/s gives a 25 MHz RXC, whose divider holds each
level for 320 ns, and the detector takes the clock as present. At 10 Mb/s
the 2.5 MHz RXC holds each level for 3.2 us, so the clock is marked lost
within every level and the port stays in receive reset, because its
release needs 66 rx_clk cycles (26 us) without a loss. The RGMII bench
(rgmii_clock_speed_tb) checks both outcomes and a stopped clock. Frames at
100 Mb/s are not received correctly, because the MAC takes a byte from both
edges of every clock, and this is not simulated. A lost clock asserts
rx_reset[n] asynchronously. Because the receive domain has no clock while it
is lost, its reset is released only after the clock returns, through the
two-flop synchronizer and the 64-cycle count above.

3.2 Main PLL loss of lock
-------------------------

tx_clk, core_clk and sdram_clk come from the main PLL and may stop or glitch
while it is unlocked. A loss of lock therefore asserts core_reset, tx_reset,
sdram_reset and all eight rx_reset[n] together, each asynchronously on the
fourth osc_clk edge after LOCK falls (120 to 160 ns), or one edge later if
the first lock synchronizer flop resolves late. The edges are two for the
lock synchronizer, one for the lock count and one for the hold flop.
rx_reset[n] also holds the tx_clk side of port n's receive path through its
copy, so the sample buffer, the receive MAC, the write side of the receive
FIFO, the PAUSE quanta handshake source and the receive counter sources are
all held, on both clocks, until the PLL is stable again. usb_reset and
phy_reset_n are not asserted. A flop on tx_clk that a glitch upsets before
its reset arrives is cleared by that reset. Registers without a reset of
their own are cleared synchronously while their reset is held, and every
hold lasts until the PLL has been locked for 256 osc_clk cycles, so they are
cleared on a stable clock.

The releases follow a stable lock of 256 osc_clk cycles and the 16-cycle
stretch, as listed below. The cycle counts are those of the release
synchronizers and are exact to one cycle of the target clock.

==========================  ========================================
Reset                       Released after the hold drops
==========================  ========================================
core_reset                  2 core_clk cycles
tx_reset                    2 tx_clk cycles
sdram_reset                 2 sdram_clk cycles
ring and controller copies  3 sdram_clk cycles
rx_reset[n]                 66 rx_clk[n] cycles
tx_clk copy of rx_reset[n]  2 or 3 tx_clk cycles after rx_reset[n]
==========================  ========================================

The outcome at the ports and registers is listed below. The counters live in
the core domain, so the core reset clears them, and nothing that the loss of
lock cuts is counted.

==================  ============================================================
Item                Outcome
==================  ============================================================
receive, in flight  On every port the frames in the receive FIFO, the frame
                    being received and the samples in the sample buffer are
                    dropped. A frame that was being delivered on rx_valid
                    ends there without a last word, because its consumer is
                    reset with it. Nothing of these frames is delivered after
                    the release, and none is counted in RX_ABORTED.
receive, after      Each port discards bytes after its rx_reset[n] release
                    until RX_CTL has been seen low, and takes the next frame
                    start whole. Its link reads down until the receive FIFO
                    handshake has ended after the later of the core release
                    and the tx_clk copy release, and the PHY's in-band status
                    has been seen between frames.
transmit            Frames queued in the transmit FIFOs are discarded and a
                    frame on the wire is cut without its FCS. After the
                    release nothing is sent until the core sends a new frame.
core domain         Cleared as after a core reset (Interface, section 5).
                    Every port counter reads 0 after the release.
kept                The usb domain with its command and answer FIFOs, and
                    the PHYs, whose reset is not asserted.
==================  ============================================================

4 Clock crossings
=================

Every crossing is a gray-coded asynchronous FIFO, a two-flop synchronizer of a
level, or a toggle handshake whose data word is held steady until the
destination has taken it. nextpnr ignores set_false_path, so the crossings are
left unconstrained in the placer and their routed delays are bounded after
routing instead.

Three bounds are used. A gray-code pointer, a gray event count or a held data
word must arrive within the period of the faster clock of the pair, so that
two bits of one value never land in different destination cycles and a held
word is settled before the synchronized toggle that releases it. A level into
a two-flop synchronizer must arrive within one destination period. A reset
hold into a release synchronizer is not a data path. It asserts the
synchronizer asynchronously, and its release may fall anywhere in the
destination cycle, so its routed delay only adds to the release latency. Such
a row is bounded by the latency that its domain can accept, which is taken as
one destination period unless a longer one is derived (section 4.2). What
protects a release synchronizer against metastability is the time that its
first stage has to resolve, which is checked on the stage-to-stage path
(section 4.2). The measured delay runs from the launching clock edge at its
source to the capturing flop's input, the routed delay of a clock on general
routing, clock-to-output and any logic in front of the flop included.

The crossings are listed below by the cells that capture them, after
flattening (``*`` matches any text, ``[n]`` stands for port n, 0 to 7). A path
belongs to the first row whose clocks and cells it matches, so the
synchronizers of a unit are listed ahead of the unit's other cells. The PLL
LOCK outputs and the board reset input are not launched by a clock and have
no routed bound. They enter osc_clk through two-flop synchronizers.

===============  ===============  ====================================================  ==============================  =====
From             To               Capture cells                                         Signals                         Bound
===============  ===============  ====================================================  ==============================  =====
rx_clk[n]        tx_clk           rgmii[n].bridge.receive_release.*                     receive reset hold              40 ns
rx_clk[n]        tx_clk           rgmii[n].bridge.sample_buffer.*                       sample buffer write pointer     8 ns
tx_clk           rx_clk[n]        rgmii[n].bridge.sample_buffer.*                       sample buffer read pointer      8 ns
rx_clk[n]        core_clk         rgmii[n].bridge.sync_rx_divider.*                     clock-present level             20 ns
rx_clk[n]        core_clk         status_meta*                                          receive reset state             20 ns
tx_clk           core_clk         rgmii[n].bridge.receive_fifo.sync_*                   receive FIFO reset handshake    20 ns
tx_clk           core_clk         rgmii[n].bridge.receive_fifo.*                        receive FIFO write pointer      8 ns
tx_clk           core_clk         rgmii[n].bridge.receive_quanta.sync_*                 PAUSE quanta toggle             20 ns
tx_clk           core_clk         rgmii[n].bridge.receive_quanta.*                      PAUSE quanta, held              8 ns
tx_clk           core_clk         rgmii[n].bridge.sync_link.*                           link level                      20 ns
core_clk         tx_clk           rgmii[n].bridge.receive_fifo.sync_*                   receive FIFO reset handshake    8 ns
core_clk         tx_clk           rgmii[n].bridge.receive_fifo.*                        receive FIFO read pointer       8 ns
core_clk         tx_clk           rgmii[n].bridge.receive_quanta.sync_*                 PAUSE quanta acknowledge        8 ns
core_clk         tx_clk           rgmii[n].bridge.transmit_fifo.sync_*                  transmit FIFO reset handshake   8 ns
core_clk         tx_clk           rgmii[n].bridge.transmit_fifo.*                       transmit FIFO write pointer     8 ns
core_clk         tx_clk           rgmii[n].bridge.settings.sync_*                       port settings toggle            8 ns
core_clk         tx_clk           rgmii[n].bridge.settings.*                            port settings, held             8 ns
core_clk         tx_clk           rgmii[n].bridge.transmitter.*                         port settings, held, at their   8 ns
                                  rgmii[n].bridge.flow_control.*                        users
core_clk         tx_clk           rgmii[n].bridge.sync_xoff.*                           PAUSE request level             8 ns
core_clk         tx_clk           rgmii[n].bridge.counter_bank.*                        counter reset hold              8 ns
tx_clk           core_clk         rgmii[n].bridge.transmit_fifo.sync_*                  transmit FIFO reset handshake   20 ns
tx_clk           core_clk         rgmii[n].bridge.transmit_fifo.*                       transmit FIFO read pointer      8 ns
tx_clk           core_clk         rgmii[n].bridge.settings.sync_*                       port settings acknowledge       20 ns
tx_clk           core_clk         rgmii[n].bridge.counter_bank.*                        port event counts, gray         8 ns
tx_clk           core_clk         status_meta*                                          transmit reset state            20 ns
usb_clk          core_clk         host.core_request_meta*                               register request level          20 ns
usb_clk          core_clk         host.*                                                register address and data,      16.7 ns
                                                                                        held
usb_clk          core_clk         subsystem.registers.sa_high_TRELLIS_FF_Q              register address bit 2, held,   16.7 ns
                                                                                        register file copy
usb_clk          core_clk         subsystem.trace.sa_enable_host.*_RAD_TRELLIS_FF_Q*    register address bits 2 to 4,   16.7 ns
                                                                                        held, trace capture copy
core_clk         usb_clk          host.cross_done_meta*                                 register done level             16.7 ns
core_clk         usb_clk          host.*                                                register status and answer,     16.7 ns
                                                                                        held
core_clk         sdram_clk        ring.record_fifo.*_sync.*                             record FIFO reset handshake     10 ns
core_clk         sdram_clk        ring.record_fifo.*                                    record FIFO commit pointer      10 ns
core_clk         sdram_clk        ring.snapshot_ack_crossing.*                          ring snapshot acknowledge       10 ns
sdram_clk        core_clk         ring.record_fifo.*_sync.*                             record FIFO reset handshake     20 ns
sdram_clk        core_clk         ring.record_fifo.*                                    record FIFO read pointer        10 ns
sdram_clk        core_clk         ring.snapshot_toggle_crossing.*                       ring snapshot toggle            20 ns
sdram_clk        core_clk         ring.*                                                ring pointers and state, held   10 ns
sdram_clk        core_clk         status_meta*                                          SDRAM reset state               20 ns
sdram_clk        usb_clk          ring.readout_fifo.*_sync.*                            readout FIFO reset handshake    16.7 ns
sdram_clk        usb_clk          ring.readout_fifo.*                                   readout FIFO commit pointer     10 ns
usb_clk          sdram_clk        ring.readout_fifo.*_sync.*                            readout FIFO reset handshake    10 ns
usb_clk          sdram_clk        ring.readout_fifo.*                                   readout FIFO read pointer       10 ns
usb_clk          sdram_clk        ring.readout_request_crossing.*                       readout request level           10 ns
usb_clk          sdram_clk        ring.*                                                readout count, held             10 ns
osc_clk          core_clk         resets.core_release.*                                 core reset hold                 20 ns
osc_clk          tx_clk           resets.tx_release.*                                   transmit reset hold             8 ns
osc_clk          sdram_clk        resets.sdram_release.*                                SDRAM reset hold                10 ns
osc_clk          usb_clk          resets.usb_release.*                                  USB reset hold                  16.7 ns
osc_clk          rx_clk[n]        resets.rx_domain[n].*                                 receive reset hold              8 ns
                                  resets.detector[n].*
rx_clk[n]        osc_clk          resets.detector[n].toggle_meta*                       clock-loss divider bit          40 ns
usb_clk          osc_clk          resets.soft_meta*                                     soft reset requests             40 ns
sdram_clk        sdram_clk_shift  sdram_pins.clock_run*                                 forwarded clock enable reset    10 ns
===============  ===============  ====================================================  ==============================  =====

Two rows name their cells after aliases in the flattened netlist. Synthesis
keeps a second copy of bits 2 to 4 of the core-side register address
(reg_address of the host bridge). It names bit 2 after the register file's
sa_high, and the copies after the read address of the trace capture's SA
enable RAM (sa_enable_host), which they drive. All are loaded from
cross_address under the same enable as the other reg_address bits. The usb
side sets cross_address on the edge that raises cross_request and holds it
until it has seen done, and the core loads it only while core_request_sync is
high, at least two core_clk edges after the request. The copies therefore
follow the held-word protocol of the host bridge and carry its 16.7 ns bound.
If these bits are later resynchronized in the RTL, the two rows change with
them.

flow/check_crossings.py reads this table, the tables of sections 4.1 and 4.2
and the clock table of section 1 from this document, together with the
routed report, the routed netlist and the route delays of a seed. It fails a
run when a crossing path matches no row, when a row matches no path of the
routed design (a crossing that cannot be measured), or when a path is longer
than its row's bound. ``make pnr`` runs it on every seed.

nextpnr's report lists an input once for each clock that launches a path to
it, but writes a single launch clock for each net, that of its first input.
The check therefore finds the launching clocks of every input in the routed
netlist, by tracing back through combinational cells to registers, block RAM
outputs and I/O registers. An input that two or more clocks reach is given,
for each of them, the latest arrival that the report lists for it, which can
only overstate a crossing.

The check was run on the routed results of the four release seeds at commit
4ec98d9 (``python3 flow/check_crossings.py --report
build/flow/seedN/report.json``, with the tables of this document and the
route delays dumped from each routed netlist). The results are listed below,
with the worst figure of each kind over the eight ports, in ns.

====  ========  =============  ==========  =========  ==========  ==========  ======
Seed  Unlisted  Receive reset  RAM write   RAM write  RAM read    Resolution  Result
                hold (40 ns)   (8 ns)      hold       (16 ns)     (2 ns)
====  ========  =============  ==========  =========  ==========  ==========  ======
1     0         6.828          6.170       0.014      2.361       6.561       pass
2     0         8.131          7.368       -0.175     2.846       4.817       fail
3     0         7.183          6.350       -0.186     3.014       4.601       fail
4     0         7.327          7.226       -0.252     2.822       3.938       fail
====  ========  =============  ==========  =========  ==========  ==========  ======

Seeds 2 to 4 fail on the hold of the sample buffer's RAM write inputs, on two
ports each. The RAM's write clock arrives later over general routing than the
clock of the registers that drive its address and data, by more than their
path delay less the RAM's hold time. This is the same skew of the receive
clocks that causes nextpnr's hold violations on the capture registers, and
it has the same fixes: the receive clocks on primary networks, or the write
side of the sample buffer placed on one branch of its clock. The crossings
themselves pass on every seed.

4.1 Receive sample buffer
-------------------------

Each port captures RXD and RX_CTL on rx_clk[n] in its IDDRX1F cells and
writes the ten bits of every receive clock cycle into a 16-entry distributed
RAM, with gray-coded write and read pointers crossing through two-flop
synchronizers. The read side runs on tx_clk and hands one sample to the
receive MAC on each cycle in which the buffer is not empty. The MAC advances
only on those cycles. The receive reset rx_reset[n] clears the write side,
and a copy released through a two-flop synchronizer on tx_clk clears the read
side, the MAC, the write side of the receive FIFO, the PAUSE quanta handshake
and the receive counter sources.

When the receive clock is slower than tx_clk, the read side finds the buffer
empty about once in 10,000 cycles and the MAC simply waits. When it is
faster, the write side deletes idle samples (RX_CTL low on both edges) while
its fill count is above 8, half of the buffer. The first two idle samples
after a non-idle one are always written, because the MAC spends the first on
ending the frame and may need the second to leave its discard state. A
sample that is not idle is never deleted, so no sample inside a frame is
lost or repeated. The write side also refuses a write to a full buffer, which
the bound below never reaches.

A stretch of samples with no idle sample cannot be shortened. A jumbo
frame of 9,000 bytes at 100 ppm gains 0.9 samples, and the buffer stays
within the bound below. The MAC ends such a frame with an error at its
length limit. A stretch of more than about 60,000 samples without idle
(babble or a long false carrier) at 100 ppm fills the buffer, and the write
side then refuses one sample in about 10,000. The refused samples lie inside
the stretch, which is already an errored frame or no frame, and the buffer
drains again in the idle after it, so the frames that follow are received
whole. The RGMII bench (rgmii_long_stream_tb) sends a 9,000-byte frame and
an 80,000-sample false carrier with the receive clock 100 ppm fast, and
checks that no sample of the jumbo frame is refused, that the false carrier
fills the buffer, and that every frame around them is received unchanged.
A babble of that length with RX_DV high is not simulated.

The fill count of the write side includes entries that the read side has
already taken, because it sees the read pointer up to four rx_clk cycles late.
The specification allows the two clocks to differ by 100 ppm. Between two
deletable idle samples there are at most the largest outer frame of 2,098
bytes, its 8 bytes of preamble and SFD and the two idle samples that are kept,
2,108 samples in all. Over that stretch a receive clock 100 ppm above tx_clk
writes 0.21 samples more than tx_clk reads, so at most one. The fill count
therefore stays at or below 10 of 16 entries, 8 for the threshold, one for an
idle sample written at exactly the threshold and one for the sample gained
over a frame, and six entries are spare. While the count is above 8, every gap
of three or more idle samples deletes at least one sample, which exceeds the
0.21 sample gained per frame. The drift test of the RGMII bench runs 64
back-to-back frames of 2,098 bytes with 12-byte gaps with the receive clock
100 ppm above and below tx_clk, and once more with deletion disabled, which
must fail. The results are listed below, with the samples that the write side
did not write and the peak of its fill count.

======================  ======  =======  =========  ============================
Receive clock           Frames  Deleted  Peak fill  Result
======================  ======  =======  =========  ============================
100 ppm faster          64      12       9          pass
100 ppm slower          64      0        6          pass
faster, no deletion     64      5        16         5 frames corrupted, as
                                                    planted
======================  ======  =======  =========  ============================

The sample words themselves cross through the distributed RAM. An entry is
written on the rx_clk edge that also advances write_gray. The read side
captures write_gray in write_gray_meta no earlier than the first tx_clk edge
after that, in write_gray_sync one edge later, and the MAC takes the sample on
the edge after that, the third. The entry is therefore stable for at least two
tx_clk periods (16 ns) before it is used, plus the routed delay of the write
pointer, which covers the skew of rx_clk between the RAM and the pointer
flops. In the other direction, an entry is rewritten only after the write
side has seen the read pointer move past it, at least two rx_clk periods
after the read.

nextpnr times the RAM write inputs against rx_clk and the read address
against tx_clk, but not the RAM from its write clock to its read output. The
crossing check measures both halves, and the RAM rows are listed below.

===========  ==========  ===============================================  ===========  ==========
Write clock  Read clock  RAM cells                                        Write bound  Read bound
===========  ==========  ===============================================  ===========  ==========
rx_clk[n]    tx_clk      rgmii[n].bridge.sample_buffer.samples.*          8 ns         16 ns
===========  ==========  ===============================================  ===========  ==========

The write side is the latest arrival at a RAM write input (data, address and
write enable) after the rx_clk edge, plus its setup from the Trellis timing
database (0.266 ns for the write enable). It must fit in one rx_clk period,
which rx_clk's own constraint also covers. The check also prints the hold
slack of the write inputs and fails when it is negative. nextpnr's arrivals
start at the clock pin, so on general routing they include the routed delay
of rx_clk to the launching register. The hold slack is therefore the
earliest arrival less the routed delay of rx_clk to the RAM and less the
largest hold of the Trellis database for the pin (up to 0.278 ns). The read
side is the RAM's write-clock-to-output time from the Trellis database
(0.717 ns), plus any lateness of the RAM's write clock against the earliest
rx_clk[n] register, plus the longest path from the RAM output, setup
included, to every register that it reaches, each of which must be clocked by
tx_clk. It must fit in the 16 ns of
the protocol. nextpnr reports no arrival for that path, because it starts at
a combinational output, so the check times it itself from nextpnr's routed
delay of every net (flow/route_delays.py, run inside nextpnr on the routed
netlist) and the cell delays of the Trellis database, slowest corner, split
between the two halves of a slice as nextpnr's chip database splits them.
lane_slack.py checks on every run that this timing reproduces nextpnr's own
arrival at every core_clk input.

4.2 Reset release synchronizers
-------------------------------

rx_reset[n] clears the write side of the sample buffer on rx_clk[n] and,
through the receive_release synchronizer on tx_clk, the read side. After the
release the write side can start writing at once, in mid-frame, while the
read side waits for its own release. A refused write loses a sample, so the
read side must start reading before the write side's fill count reaches 16.
From the release of the write side, the write side sees the first read after
the sum of these delays:

* the routed delay d of rx_reset[n] to receive_release,
* three tx_clk periods through the synchronizer, one of them for a
  metastable first stage (24 ns),
* two tx_clk periods for the read side to see the write pointer (16 ns),
* four rx_clk periods for the write side to see the read pointer (32 ns).

The fill count may reach 15 before a write, and one entry is kept for the
sample gained over a frame when rx_clk runs 100 ppm fast (section 4.1), so 14
entries (112 ns) are available. d must therefore stay below 112 - 24 - 16 -
32 = 40 ns, which is the bound of the receive reset hold in section 4. The
earlier bound of 8 ns took the hold as a level into a synchronizer. It was
missed by 0.131 ns on seed 2 of the routed design at commit 4ec98d9, where
the hold net (resets.rx_domain[3].settled_reset) also drives every write-side
flop of port 3. That bound guarded nothing that the design relies on. The
other reset hold rows keep one destination period, which is stricter than
their domains need.

The first stage of a release synchronizer can go metastable when the release
falls close to a clock edge. It has the rest of the period after its
clock-to-output, its route to the second stage and the second stage's setup
(0.287 ns) to resolve, plus any lateness of the second stage's clock against
the first's. The report's arrival at the second stage starts at the first
stage's clock pin, so the check takes off that routed clock delay to find the
stage delay. The Trellis database gives no metastability figures for the
ECP5, so the required resolution time rests on assumed ones: a
resolution time constant of 50 ps and a capture window of 100 ps, a 125 MHz
clock and one release a microsecond, far more often than any reset. A mean
time between failures of 1,000 years (3.2e10 s) then needs
e^(t/0.05 ns) >= 3.2e10 x 1e-10 x 1.25e8 x 1e6 = 3.9e14, that is t >= 1.7 ns,
and 2 ns is required of every synchronizer. The check finds the stage pairs
among the listed cells by their connection and prints the resolution time
of each row.

The check also finds every two-flop release of the routed netlist by its
form, whether listed or not. Its first stage is a flip-flop that is set or
cleared asynchronously (SRMODE ASYNC) from a net that a register of another
clock or a pin drives, and that loads a constant (nextpnr ties a constant
data input to $PACKER_GND or $PACKER_VCC). Its second stage is a flip-flop
of the same clock that takes the first stage's output directly. The run
fails when a release found in this way is not a pair of a listed row, has
no routed path from its first stage to its second, or has no second stage.
The resolution time of every release is printed, one line each. The
two-flop synchronizers of data (gray pointers, levels and toggles) are not
measured for resolution. The synchronizers are listed below.

===============  ==================================================  ==========
Clock            Synchronizer cells                                  Resolution
===============  ==================================================  ==========
tx_clk           rgmii[n].bridge.receive_release.*                   2 ns
rx_clk[n]        resets.rx_domain[n].release_sync.*                  2 ns
tx_clk           rgmii[n].tx_release.*                               2 ns
tx_clk           rgmii[n].bridge.counter_bank.rx_count_release.*     2 ns
tx_clk           rgmii[n].bridge.counter_bank.tx_count_release.*     2 ns
core_clk         resets.core_release.*                               2 ns
tx_clk           resets.tx_release.*                                 2 ns
sdram_clk        resets.sdram_release.*                              2 ns
usb_clk          resets.usb_release.*                                2 ns
sdram_clk_shift  sdram_pins.clock_run*                               2 ns
osc_clk          resets.board_*                                      2 ns
===============  ==================================================  ==========

5 Timing checks
===============

``make pnr`` runs nextpnr with the report and the detailed net timings, and
flow/check_timing.py then fails the run in any of these cases:

1. the report is missing or cannot be parsed,
2. a FREQUENCY constraint of the LPF has no clock in the report, unless every
   load of that clock is a PLL reference input (usb_clkout),
3. a clock misses its target, or its constraint in the report differs from
   the LPF,
4. the report holds a clock that the LPF does not constrain,
5. a global net is not routed on exactly one network, a net with logic loads
   is on network 8 or above, or a block RAM is clocked from a net that is not
   global,
6. a hold check fails, its verdict differs from nextpnr's, or it could not
   run,
7. an input has less than 0.1 ns of hold slack, which is kept for the skew
   of a primary network.

A clock that reaches its loads through an instantiated DCCA is reported
under the buffer's output net (rx_clk[n]) and matched to the LPF constraint
of the buffer's input (rgmii_rxc[n]).

nextpnr checks hold after routing and logs each violation, and logs nothing
when there is none. The checker repeats the calculation. The detailed net
timings give the earliest arrival of every clocked input, counted from the
clock source and including the launch clock's routing and the
clock-to-output time. nextpnr gives a global net no routing delay, so on a
clock that runs on a global network the slack is that arrival less the hold
time of the input pin, from the Trellis timing database for grade 8 (the
largest value of the cell's modes). The checker fails when it finds a
violation and nextpnr's log does not, or the reverse. The report does not
give the capture clock's routing of a clock on general routing, so the
inputs of such a clock are not checked and the run fails. Paths between
clocks are not checked for hold, as they are asynchronous.

The real skew of a primary network is modelled neither by nextpnr nor by
the checker, so the checker keeps an allowance of 0.1 ns of hold slack for
it (item 7). Until commit 766d90b the checker took the largest hold of each
cell type (0.323 ns, the block RAM's WEB) for every input plus the 0.1 ns,
and found block-RAM address inputs 0.010 ns short (record
2026-12-22-full-size, section 8). Checked again with commit 766d90b, the
worst of them (ADB4 of an encap buffer block, seed 4 of commit 4ec98d9) has
0.327 ns of slack against its own hold of 0.086 ns. From then until the
allowance was made a failure, inputs under 0.1 ns were only counted. The
flow self-test (make flow-test) has a block-RAM address input with 0.064 ns
of slack, which must fail, and one with 0.114 ns, which must pass. No
routed run of the current design has been checked with the allowance.

flow/check_clocks.py compares every FREQUENCY constraint of the LPF with the
clock table of section 1 and fails on a missing, extra, repeated or wrong
constraint. It runs in ``make check-constraints``.
