==========================
shoal-iptfs Interface
==========================

1 Design
========

The device is seen from outside through eight RGMII ports, two PHY
management groups, a 32-bit SDR SDRAM bus and a 245-style synchronous USB
FIFO bridge. Inner ports 0 to 3 are on the left side of the device and outer
ports 4 to 7 on the right. Tunnel t carries traffic from inner port t to outer
port t+4 and back. Every setting, counter and SA context word is reached
through 32-bit registers in a 16-bit byte address space, which the host reads
and writes with byte commands over the USB FIFO bridge.

The register file sits in the core domain and runs on the core clock divided
by two. In the ASIC build it has its own divided clock, and in the FPGA build
it runs on core_clk with a one-in-two enable. Every value seen through the
registers is a core-domain value. The formats, status codes and lane rules
referred to below are those of the shoal-iptfs IP-TFS Subsystem
Specification.


2 Top-level ports
=================

2.1 Port list
-------------

The ports of shoal_top are listed below. Pins and banks are given in the pin
and bank plan. Every RGMII port n uses bits [4n+3:4n] of rgmii_rxd and
rgmii_txd and bit n of the other RGMII buses.

=====================  ======  =====  =========  ============================================
Port                   Dir     Width  Standard   Meaning
=====================  ======  =====  =========  ============================================
osc_clk                in      1      LVCMOS25   25 MHz oscillator, main PLL reference
board_reset_n          in      1      LVCMOS25   board reset, active low, asynchronous
rgmii_rxc              in      8      LVCMOS25   receive clock from PHY n, 125 MHz
rgmii_rxd              in      32     LVCMOS25   receive data, DDR on rgmii_rxc
rgmii_rx_ctl           in      8      LVCMOS25   RX_DV on the rising edge, RX_DV XOR RX_ER
                                                 on the falling edge
rgmii_txc              out     8      LVCMOS25   transmit clock to PHY n, 125 MHz,
                                                 edge-aligned with the data
rgmii_txd              out     32     LVCMOS25   transmit data, DDR on rgmii_txc
rgmii_tx_ctl           out     8      LVCMOS25   TX_EN on the rising edge, TX_EN XOR TX_ER
                                                 on the falling edge
phy_mdc_left           out     1      LVCMOS25   management clock of PHYs 0 to 3, held low
phy_mdio_left          inout   1      LVCMOS25   management data of PHYs 0 to 3, released
                                                 (pull-up)
phy_reset_n_left       out     1      LVCMOS25   reset of PHYs 0 to 3, active low
phy_mdc_right          out     1      LVCMOS25   management clock of PHYs 4 to 7, held low
phy_mdio_right         inout   1      LVCMOS25   management data of PHYs 4 to 7, released
                                                 (pull-up)
phy_reset_n_right      out     1      LVCMOS25   reset of PHYs 4 to 7, active low
sdram_clk              out     1      LVCMOS33   SDRAM clock, 100 MHz
sdram_cke              out     1      LVCMOS33   SDRAM clock enable
sdram_cs_n             out     1      LVCMOS33   SDRAM chip select, active low
sdram_ras_n            out     1      LVCMOS33   SDRAM row address strobe, active low
sdram_cas_n            out     1      LVCMOS33   SDRAM column address strobe, active low
sdram_we_n             out     1      LVCMOS33   SDRAM write enable, active low
sdram_addr             out     13     LVCMOS33   SDRAM address
sdram_ba               out     2      LVCMOS33   SDRAM bank address
sdram_dqm              out     4      LVCMOS33   SDRAM byte masks, bit k masks dq[8k+7:8k]
sdram_dq               inout   32     LVCMOS33   SDRAM data
usb_clkout             in      1      LVCMOS33   60 MHz clock from the bridge chip
usb_siwu_n             out     1      LVCMOS33   send immediate, active low
usb_data               inout   8      LVCMOS33   bridge data, driven by the chip while
                                                 usb_oe_n is low
usb_rxf_n              in      1      LVCMOS33   low while the chip holds bytes from the host
usb_txe_n              in      1      LVCMOS33   low while the chip can take bytes for the host
usb_rd_n               out     1      LVCMOS33   low to take one byte per clock
usb_wr_n               out     1      LVCMOS33   low to give one byte per clock
usb_oe_n               out     1      LVCMOS33   low to let the chip drive usb_data
=====================  ======  =====  =========  ============================================

The PHYs are strapped for internal delay on both clocks, so rgmii_rxc arrives
centred in the receive data eye and rgmii_txc leaves edge-aligned. The RGMII
in-band status (link, speed, duplex), which the PHY drives on rgmii_rxd
between frames, gives the link of each port. Only 1 Gb/s full duplex is
supported.

2.2 Pin behaviour outside normal operation
------------------------------------------

PHY management is not built. The management clocks are held low and the
management data pins are released, so the PHYs keep their strapped settings.
The PHY resets are driven by the reset controller and are asserted while the
board reset is asserted.

While the sdram domain is in reset, the forwarded sdram_clk is held low,
sdram_cke is low, the command pins carry a NOP and the data pins are
released. The command pin registers have no reset of their own and take
these values from the controller on the first sdram_clk edge of the reset,
and the data enables are preset by the reset directly. The trace ring's
local reset copy is released one sdram_clk cycle after the domain reset, and
in that cycle the controller is still in its power-up wait with the pins as
above.

While the usb domain is in reset, usb_rd_n, usb_wr_n and usb_oe_n are held
high and usb_data is released. While the transmit domain is in reset, every
rgmii_tx_ctl is held low. A frame cut short on the wire by that reset is seen
by the PHY as a short frame with a bad FCS.


3 Host bridge protocol
======================

3.1 Commands
------------

The host sends commands as bytes through the USB FIFO bridge and receives an
answer of fixed length for each. Commands are executed one at a time in the
order received, and their answers are sent in the same order. The host may
send further commands before earlier answers have arrived. The command bytes
are listed below.

========  ==============================  ==========================================
Command   Bytes sent by the host          Answer
========  ==============================  ==========================================
write     0xA1, address[15:8],            1 byte: status
          address[7:0], data[31:24],
          data[23:16], data[15:8],
          data[7:0]
read      0xA2, address[15:8],            5 bytes: status, data[31:24],
          address[7:0]                    data[23:16], data[15:8], data[7:0]
trace     0xA3, count[15:8], count[7:0]   3 bytes: status, m[15:8], m[7:0], then m
readout                                   records of 16 bytes, each bits 127:120
                                          first (section 4.7)
other     any other first byte            1 byte: 0xFF
========  ==============================  ==========================================

A read always returns four data bytes. They are zero when the status is not
0x00. After an unknown command byte the next byte is taken as the first byte
of a new command. A host that has lost count of its bytes can realign by
sending seven bytes of 0x00 and discarding the answers, because every
possible tail of a command is then completed or answered as unknown.

3.2 Status codes
----------------

The status byte takes one of the values below.

======  ==================  ===============================================
Status  Meaning             Cause
======  ==================  ===============================================
0x00    done                the access was carried out
0x01    refused             write to a read-only register, a value outside
                            the range of its field where the table says so,
                            or an SA context write refused by the rules of
                            section 4.6
0x02    no such register    address not in the map of section 4, or an
                            address not a multiple of 4
0xFF    unknown command     first byte not 0xA1, 0xA2 or 0xA3
======  ==================  ===============================================

A refused write changes nothing. A read with status 0x02 has no side effect.

3.3 Bridge signalling and flow control
--------------------------------------

The bridge chip runs in 245-style synchronous FIFO mode. Every bridge signal
is sampled and driven on the rising edge of usb_clkout. The device lowers
usb_oe_n one clock before it lowers usb_rd_n, and it takes a byte in every
clock in which usb_rd_n and usb_rxf_n are both low. It gives a byte in every
clock in which usb_wr_n and usb_txe_n are both low. After the last byte of an
answer, usb_siwu_n is pulsed low for one clock, so that the chip sends a short
answer to the host without waiting for its latency timer.

The device stops taking bytes when its command FIFO is full and stops giving
bytes while usb_txe_n is high. A host that never reads its answers therefore
stalls the command stream, and no command or answer is lost.


4 Registers
===========

4.1 Address map
---------------

Every register is 32 bits wide and is addressed by its byte address. Bits not
shown in a register table read as zero and ignore writes. Counters are 32-bit,
wrap modulo 2^32, are read-only and are cleared only by a core reset,
except the drop counters, which the host can also clear (section 4.8). Gauges
show a present count and are also read-only. The regions of the address space
are listed below.

===============  =====================================  ==============
Address          Region                                 Section
===============  =====================================  ==============
0x0000..0x00FF   global registers                       4.2
0x0100..0x02FF   port n at 0x0100 + 0x40 n (n = 0..7)   4.3
0x0300..0x03FF   none
0x0400..0x07FF   tunnel t at 0x0400 + 0x100 t           4.4
                 (t = 0..3)
0x0800..0x0FFF   rule r of tunnel t at                  4.5
                 0x0800 + 0x200 t + 0x20 r (r = 0..15)
0x1000..0x3FFF   none
0x4000..0x7FFF   word w of SA s at 0x4000 + 64 s + 8 w  4.6
0x8000..0x80FF   trace control                          4.7
0x8100..0xBFFF   none
0xC000..0xFFFF   drop counter slot k of SA s at         4.8
                 0xC000 + 64 s + 4 k (k = 0..15)
===============  =====================================  ==============

The access types used in the tables are RO (read-only), RW (read and write)
and WP (write pulse: a bit written as 1 acts once and reads as 0).

4.2 Global registers
--------------------

The global registers are listed below.

=======  ====================  ======  ===========  ========================================
Offset   Name                  Access  Reset        Content
=======  ====================  ======  ===========  ========================================
0x0000   ID                    RO      0x53484F4C   design identifier
0x0004   VERSION               RO      0x00010001   major version in 31:16, minor in 15:0
0x0008   SOFT_RESET            WP      0            domain resets, fields below
0x000C   STATUS                RO      --           clock and link status, fields below
0x0010   SCRATCH               RW      0            free for the host
0x0014   ENCAP_IDLE_CYCLES     RW      50,000       23:0 idle time of an open payload in
                                                    core cycles, 0 turns the idle timer off
0x0018   GAP_TIMER_CYCLES      RW      100,000      23:0 gap timer in core cycles, a write of
                                                    0 is refused
0x001C   FLUSH                 WP      0            bit t flushes encap lane t
0x0020   PAUSE_ENABLE          RW      0xFF         bit n lets port n send and obey PAUSE
0x0024   REFUSED_SA_WRITES     RO      0            counter of SA context writes answered
                                                    0x01
0x0028   SA_ECC_CORRECTED      RO      0            counter of corrected SA context reads
0x002C   SA_ECC_UNCORRECTED    RO      0            counter of uncorrectable SA context
                                                    reads
0x0030   ENCAP_AGE_CYCLES      RW      60,000       23:0 age limit of an open payload in
                                                    core cycles, 0 turns the age close off
0x0034   CLOCK_GATE_ENABLE     RW      0            4:0 gate g may close when idle
0x0038   CLOCK_GATE_STATUS     RO      0            5:0 gate g is closed
0x003C   DROP_COUNTER_CLEAR    WP      0            7:0 SA whose 16 drop counters are
                                                    zeroed (section 4.8)
0x0040   DROP_ECC_CORRECTED    RO      0            counter of corrected drop counter
                                                    words
0x0044   DROP_ECC_UNCORRECTED  RO      0            counter of uncorrectable drop counter
                                                    words
=======  ====================  ======  ===========  ========================================

The reset values are 0x0000C350 for ENCAP_IDLE_CYCLES (1 ms), 0x000186A0
for GAP_TIMER_CYCLES (2 ms) and 0x0000EA60 for ENCAP_AGE_CYCLES (1.2 ms).
ENCAP_AGE_CYCLES must be set against the gap timer of the far end by the
rule of the specification's payload age limit section: the age limit plus
16,040 cycles plus the network's reorder must stay below the far end's
GAP_TIMER_CYCLES.

The gate bits of CLOCK_GATE_ENABLE and CLOCK_GATE_STATUS are listed below.
What each gate stops, its idle condition and its wake request are given in
the specification's clock gate section. A gate opens in the cycle after its
enable bit is cleared.

======  ==================  ================================================
Bit     Gate                Closes when enabled and
======  ==================  ================================================
3:0     encap lane t in     the lane holds no payload and is at rest, and
        bit t               classifier t offers no word
4       SA context          no request, response or quiesce for 8 cycles,
                            and the reset clear has ended
5       trace capture       never, so bit 5 of CLOCK_GATE_STATUS reads 0 and
                            CLOCK_GATE_ENABLE has no bit 5
======  ==================  ================================================

Gating changes no frame, record, counter or register value, only their
timing. A frame, response or record that meets a closed gate is delayed by
one core cycle for each such gate. A read of CLOCK_GATE_STATUS is a snapshot
taken in one cycle, and a gate can open or close in the next.

The fields of SOFT_RESET are listed below. Each bit asserts the reset of one
clock domain, as the specification describes for that domain. The bit order
is the order of the reset controller's request bus.

======  ===========================================
Bits    Domain reset requested
======  ===========================================
0       core
1       tx (the eight transmitters)
2       sdram
3       usb (host bridge, USB side)
11:4    rx n (receiver of port n) in bit n+4
======  ===========================================

A write to SOFT_RESET is answered with status 0x00 before the reset asserts.
The reset asserts only after the last byte of the answer has been given to
the bridge chip. If the host does not read its answers, the reset waits. The
reset controller holds a requested domain in reset for at least 16 osc_clk
cycles. The host must not send another command until the answer to a write
that resets the core or usb domain has arrived, because bytes held in the
command FIFO at the reset are discarded.

The fields of STATUS are listed below.

======  ===========================================
Bits    Content
======  ===========================================
0       main PLL locked
1       bridge PLL locked
2       tx domain in reset
3       sdram domain in reset
15:8    link up of port n in bit n+8
23:16   rx domain of port n in reset in bit n+16
======  ===========================================

Link up means that the receive clock of the port is present, its rx domain is
out of reset and the PHY reports link in its in-band status. Bit 0 reads as 1
whenever STATUS can be read, because the core domain is held in reset while
the main PLL is unlocked.

4.3 Port registers
------------------

The registers of port n at 0x0100 + 0x40 n are listed below. The station
address is the source address of the frames that the port sends, PAUSE
frames included. Its reset value is 02-00-00-00-00-0n. A write that reaches
the port while it sends a PAUSE frame can leave that frame with bytes of
both addresses.

=======  ====================  ======  ===========  ======================================
Offset   Name                  Access  Reset        Content
=======  ====================  ======  ===========  ======================================
0x00     STATION_ADDRESS_LOW   RW      n            address bits 31:0 (bytes 2 to 5)
0x04     STATION_ADDRESS_HIGH  RW      0x00000200   15:0 address bits 47:32 (bytes 0
                                                    and 1, byte 0 in 15:8)
0x08     RX_FRAMES             RO      0            frames received whole and good, type
                                                    0x8808 excluded
0x0C     RX_OCTETS             RO      0            octets of those frames, destination
                                                    address to FCS
0x10     RX_FCS_ERRORS         RO      0            frames with a bad FCS or RX_ER
0x14     RX_LENGTH_ERRORS      RO      0            frames shorter than 64 bytes or longer
                                                    than the port's maximum
0x18     RX_OVERFLOW_DROPS     RO      0            frames cut because the receive FIFO was
                                                    full
0x1C     RX_ABORTED            RO      0            frames ended by a reset or a lost
                                                    receive clock
0x20     TX_FRAMES             RO      0            frames sent with a good FCS, PAUSE
                                                    frames excluded
0x24     TX_OCTETS             RO      0            octets of those frames, destination
                                                    address to FCS
0x28     TX_UNDERRUNS          RO      0            frames sent with an inverted FCS,
                                                    because the transmit FIFO ran empty or
                                                    the frame was marked in error
0x2C     TX_DROPPED            RO      0            frames or frame tails dropped while the
                                                    tx domain was in reset
0x30     PAUSE_SENT            RO      0            PAUSE frames sent
0x34     PAUSE_RECEIVED        RO      0            PAUSE frames received and obeyed
=======  ====================  ======  ===========  ======================================

The maximum frame is 1,518 bytes on inner ports and 2,098 bytes on outer
ports, both counted from the destination address to the FCS. A bad frame is
counted in exactly one error counter, the first that applies in the order
RX_ABORTED, RX_OVERFLOW_DROPS, RX_LENGTH_ERRORS, RX_FCS_ERRORS.

The receive MAC takes every frame whatever its destination address. A frame
of type 0x8808 is never passed on, and is not counted in RX_FRAMES or
RX_OCTETS whatever its opcode. It is obeyed as PAUSE when its opcode is 1
and the port's bit of PAUSE_ENABLE is set, and is then counted in
PAUSE_RECEIVED. A good frame of type 0x8808 that is not obeyed, such as one
with opcode 2 or a PAUSE frame while the port's bit of PAUSE_ENABLE is
clear, is counted in no register. One with a bad FCS or length is counted
as an error like any other frame.

4.4 Tunnel registers
--------------------

The registers of tunnel t at 0x0400 + 0x100 t are listed below. The
addresses are destination addresses of the frames that the tunnel sends. The
outer next-hop address is used by encap lane t on port t+4, and the inner
peer address by decap lane t on port t.

=======  =====================  ======  ======  ============================================
Offset   Name                   Access  Reset   Content
=======  =====================  ======  ======  ============================================
0x00     OUTER_NEXT_HOP_LOW     RW      0       address bits 31:0
0x04     OUTER_NEXT_HOP_HIGH    RW      0       15:0 address bits 47:32
0x08     INNER_PEER_LOW         RW      0       address bits 31:0
0x0C     INNER_PEER_HIGH        RW      0       15:0 address bits 47:32
0x10     DEFAULT_SA             RW      0       8 enable, 7:0 SA used when no rule matches
=======  =====================  ======  ======  ============================================

The tunnel counters and gauges follow in the same block. Each status counter
counts the trace records of one event type and status, so that the counters
and the trace agree.

=======  ========================  ======  ======================================================
Offset   Name                      Source  Content
=======  ========================  ======  ======================================================
0x40     INNER_FORWARDED           class.  inner frames with status 0x00
0x44     INNER_ERRORED             class.  inner frames with status 0x01
0x48     INNER_NOT_IP              class.  inner frames with status 0x02
0x4C     INNER_MALFORMED           class.  inner frames with status 0x03
0x50     INNER_NO_RULE             class.  inner frames with status 0x04
0x54     INNER_SA_REFUSED          class.  inner frames with status 0x05
0x60     ENCAP_PACKETS             encap   packets packed whole into payloads
0x64     ENCAP_ROLLBACKS           encap   packets dropped, reason 0x01 (rolled back)
0x68     ENCAP_STOPPED_DROPS       encap   packets dropped, reason 0x06
0x6C     ENCAP_LINK_DOWN_DROPS     encap   packets dropped, reason 0x07
0x70     ENCAP_PAYLOADS_SENT       encap   outer frames given to port t+4
0x74     ENCAP_PAYLOADS_DISCARDED  encap   closed payloads freed without being sent
0x78     ENCAP_CLOSED_FULL         encap   payloads closed, reason 0x20
0x7C     ENCAP_CLOSED_IDLE         encap   payloads closed, reason 0x21
0x80     ENCAP_CLOSED_EVICTED      encap   payloads closed, reason 0x22
0x84     ENCAP_CLOSED_FLUSH        encap   payloads closed, reason 0x23
0x88     ENCAP_CLOSED_LINK_DOWN    encap   payloads closed, reason 0x24
0x8C     ENCAP_CLOSED_DISABLE      encap   payloads closed, reason 0x25
0x90     ENCAP_CLOSED_ROLLBACK     encap   payloads closed, reason 0x26
0x94     ENCAP_BUFFERS_IN_USE      encap   gauge, buffers not free (0 to 18)
0x98     ENCAP_OPEN_PAYLOADS       encap   gauge, open payloads (0 to 8)
0x9C     ENCAP_ECC_CORRECTED       encap   buffer reads corrected
0xA0     ENCAP_ECC_UNCORRECTED     encap   buffer reads uncorrectable
0xA4     ENCAP_CLOSED_AGE          encap   payloads closed, reason 0x27
0xC0     DECAP_KEPT                decap   outer frames with status 0x10
0xC4     DECAP_KEPT_BEYOND         decap   outer frames with status 0x11
0xC8     DECAP_LATE                decap   outer frames with status 0x12
0xCC     DECAP_DUPLICATE           decap   outer frames with status 0x13
0xD0     DECAP_REPLAY              decap   outer frames with status 0x14
0xD4     DECAP_ERRORED             decap   outer frames with status 0x15
0xD8     DECAP_MALFORMED           decap   outer frames with status 0x16
0xDC     DECAP_SA_MISMATCH         decap   outer frames with status 0x17
0xE0     DECAP_EXHAUSTED           decap   outer frames with status 0x18
0xE4     DECAP_SEQUENCE_ZERO       decap   outer frames with status 0x19
0xE8     DECAP_SLOTS_IN_USE        decap   gauge, slots not free (0 to 16)
0xEC     DECAP_PACKETS_SENT        decap   inner frames given to port t
0xF0     DECAP_PACKETS_LOST        decap   inner packets lost across a gap (event 0x14)
0xF4     DECAP_PAYLOADS_LOST       decap   sequence numbers declared lost (events 0x10,
                                           0x11 and 0x13), adding the 32-bit count of
                                           length and argument
0xF8     DECAP_ECC_CORRECTED       decap   slot words that stalled the drain with a
                                           correctable error, once per stall
0xFC     DECAP_ECC_UNCORRECTED     decap   slot words that stalled the drain with an
                                           uncorrectable error, once per stall
=======  ========================  ======  ======================================================

Every tunnel counter and gauge is read-only with reset value 0. Offsets not
listed are reserved and answer status 0x02. ENCAP_PACKETS counts a packet
when it ends whole in the lane, also when its payload is later freed at a
stopped SA. The packed half of SA context word 3 counts the packets of a
payload when the payload is closed, and those of a payload freed at a
stopped SA go to the dropped half instead, so the two packed counts differ
after a stop. DECAP_ECC_CORRECTED and DECAP_ECC_UNCORRECTED count only
words that the drain parses. The word that the drain reads in the cycle in
which it stops, which can be word 0 of a slot that no payload has written
since power-up, is never counted and never stalls the drain, on either
build (the specification's drain section). A packet whose frame ends in
error after it has been passed to the encap lane is counted both in
INNER_ERRORED and in ENCAP_ROLLBACKS. Its frame record has argument bit 0
set, and the drop counters count it once, from the lane's record.

4.5 Classifier rules
--------------------

Rule r of tunnel t has five words at 0x0800 + 0x200 t + 0x20 r, which hold the
160-bit rule of the specification's classifier rule format. The words are
listed below.

=======  ======  =====================  ======================================
Offset   Access  Rule bits              Content
=======  ======  =====================  ======================================
0x00     RW      159:128                valid, IPv6, DSCP match, DSCP, prefix
                                        length, SA in 142:135 (word bits 14:7)
0x04     RW      127:96                 prefix bits 127:96 (IPv4 address)
0x08     RW      95:64                  prefix bits 95:64
0x0C     RW      63:32                  prefix bits 63:32
0x10     RW      31:0                   prefix bits 31:0
=======  ======  =====================  ======================================

Offsets 0x14 to 0x1C are reserved and answer status 0x02. Words 1 to 4 of a
write are staged in the register file. A write of word 0 stages it and then
writes all five staged words as one rule into rule r of classifier t in one
cycle, so the host writes words 4, 3, 2 and 1 first and word 0 last. One
staging copy serves every rule of every tunnel. A read returns the staged
word, whatever the rule address, because the rule memory has no read path to
the host. A rule memory write is never refused.

4.6 SA context
--------------

Word w of SA s (w = 0..7, s = 0..255) appears at 0x4000 + 64 s + 8 w as two
registers. The low half (word bits 31:0) is at offset 0 and the high half
(word bits 63:32) at offset 4. The word layouts are those of the
specification's SA context entry layout. The behaviour of the two halves is
listed below.

=======  ==========  ==========================================================
Offset   Operation   Effect
=======  ==========  ==========================================================
0        write       the value is staged in the register file, answered 0x00
4        write       writes {value, staged low half} to the word with OP_WRITE
                     and a full mask through requester port 12, answered 0x00
                     or 0x01
0        read        reads the whole word with OP_READ, returns bits 31:0 and
                     latches bits 63:32
4        read        returns the latched high half without an SA context access
=======  ==========  ==========================================================

One staging register and one latch serve the whole window. The staged low half
is used by the next high-half write whatever its address, and the latched
half is that of the last low-half read whatever its address. A word is written
by a low-half write followed by a high-half write of the same address, and
read by a low-half read followed by a high-half read.

The SA context refuses a write to an enabled SA by the rules of the
specification's disable, quiesce and rekey section, and such a write is
answered 0x01. The register file also refuses a write to word 0 that sets
enabled when word 2 of the SA does not hold a usable setting. For an encap SA
(direction 0 in the value written) the payload size field must be 64 to 256
(512 to 2,048 bytes), and for a decap SA the window size must be 1 to 15. The
register file reads word 2 with OP_READ before it writes word 0 for this test.
Bit 58 (quiesced) is kept by the SA context, and the value written there by
the host is ignored.

A write to word 0 that clears enabled and changes any other field of the word
is refused, so that the payload that the encap lane closes for the disable
leaves with the SPI it was packed for.

A host rekey of SA s therefore runs as follows:

1. Write word 0 with enabled clear and every other field unchanged.
2. Read word 0 until quiesced is set.
3. Write words 1 to 7.
4. Write word 0 with enabled set.

4.7 Trace control
-----------------

The trace registers at 0x8000 to 0x80FF, the readout answer and the outcome
of a readout while capture runs are given in shoal-iptfs Trace Capture and
Readout, sections 3 and 4. In short, a readout command returns status 0x00 and
m = min(count, records in the ring) records, oldest first, or status 0x01 and
m = 0 while the SDRAM is not initialised or the sdram domain is in reset.
Records leave the ring as they are read, and a readout never passes the ring
write pointer.

4.8 Drop counters
-----------------

Each SA has 16 drop counters, one per reason, which count the trace records
of its drops by the reason table of the specification's drop-reason counter
section. Slot k of an encap SA holds reason k, and slot k of a decap SA
holds reason 16 + k. Every counter is 32 bits, read-only, wraps modulo 2^32
and is zeroed by a core reset and by DROP_COUNTER_CLEAR. The window is read
one counter per access. The accesses are listed below.

===================  ==========  ============================================
Address              Operation   Effect
===================  ==========  ============================================
0xC000 + 64 s + 4 k  read        returns slot k of SA s, answered 0x00
0xC000 + 64 s + 4 k  write       refused, answered 0x01, nothing changes
0x003C               write       zeroes the 16 counters of SA (value) 7:0,
                                 answered 0x00
===================  ==========  ============================================

A counter read returns the corrected value of a word with a correctable
error and counts it in DROP_ECC_CORRECTED. A word with an uncorrectable
error returns 0 and is counted in DROP_ECC_UNCORRECTED, and its next update
restarts both of its counters from the count it adds. A read of a word at or above the reset
clear pointer returns 0. A read waits for a cycle in which no record needs
the counter memory, at most 1,162 cycles plus the counter pipeline (the
specification's host access section), and then finishes like any other
register access.

After a core release the counters are cleared one word a cycle for 2,048
cycles while records are counted. The rules of that clear are given in the
specification's reset clear section. A counter read in this time returns 0
for a word not yet cleared unless the word has been updated since the
release, and then returns the count since the release. A write of
DROP_COUNTER_CLEAR in this time is answered 0x00 and does nothing.

A write of DROP_COUNTER_CLEAR takes effect in one core cycle, the clear
cycle. Counts of the SA from before that cycle are discarded, a record of the
SA in that cycle is lost, and records after it count from 0. The eight words
of the SA are written in the following cycles in which no update needs the
write port, and the access finishes when the last word is written.


5 Resets seen by the host
=========================

Each clock domain can be reset alone through SOFT_RESET. What each reset
clears and keeps is given in the specification's reset section. The outcomes
seen at the registers are listed below.

===========  =================================================================
Reset        Outcome at the registers
===========  =================================================================
core         every register returns to its reset value, every counter and
             gauge reads 0, the SA context reads as zero (every SA disabled)
             and every rule is invalid. An access held while the core is in
             reset is carried out after the release.
tx           registers and counters are kept. Frames cut by the reset count
             in TX_DROPPED of their port.
sdram        registers and counters are kept.
usb          registers and counters are kept. The command being received
             and any bytes held in the command FIFO are discarded, and an
             answer not yet given to the chip is lost.
rx n         registers and counters are kept. A frame cut by the reset counts
             in RX_ABORTED of port n, and the link of port n reads down until
             the release.
board        as core, tx, sdram, usb and every rx together, and the PHYs are
             reset.
===========  =================================================================


6 Concurrent requests
=====================

Several requesters can meet on one register, SA or memory. The outcome of
each such case, or the fact that its order is free, is listed below.

==============================  =============================================
Case                            Outcome
==============================  =============================================
Host and a lane on one SA       The SA context grants one request per cycle
word in one cycle               round robin over its thirteen ports. Each
                                operation reads and writes its word
                                atomically in grant order, so no update is
                                lost. Which of the two is granted first is
                                free.
Host write to an enabled SA     Refused by the rules of the specification's
                                disable, quiesce and rekey section, answered
                                0x01 and counted in REFUSED_SA_WRITES.
Host read of an enabled SA      Returns the word as of its grant, before or
while a lane updates it         after the lane's operation, order free. Both
                                halves come from that one grant.
Two lanes on one SA             Served in grant order, each operation atomic.
                                A classifier reading word 0 and the encap
                                lane of its tunnel updating the same SA see
                                each other's operations in grant order.
Host disables an SA while a     The lanes finish the operation they have
lane uses it                    outstanding, then quiesce the SA and
                                acknowledge. Quiesced is set only after the
                                lane of the SA's tunnel and direction has
                                acknowledged. The disable is answered at once
                                and never waits on another SA's quiesce.
Second disable on a lane that   Answered at once. Its request is sent when
is still quiescing              the lane has acknowledged the first.
Enable of an SA whose quiesce   The request is dropped or cancelled, and
is outstanding                  quiesced stays clear.
Counter read while it counts    The value is a snapshot taken in one core
                                cycle, before or after an increment in that
                                cycle, order free. The same holds for gauges.
Two counter reads               Each is its own snapshot. No two registers
                                are read in the same cycle.
Rule write while the            A frame whose search starts after the rule
classifier searches             write sees the new rule. A frame under search
                                sees the old or the new rule, order free, but
                                never part of each.
Host flush while a packet is    Every payload open when the flush arrives is
being packed                    closed (reason 0x23). A payload that a packet
                                is still filling is closed when that packet
                                ends. Payloads opened after the flush are not
                                affected.
Address or payload setting      Frames built while the two halves of an
changed under traffic           address are being written may carry old and
                                new halves. Change them while the tunnel is
                                idle.
Trace readout while capture     The answer holds the records in the ring when
runs                            the command starts, oldest first. Records
                                written meanwhile stay for the next command.
                                An ARM or CLEAR during the answer turns the
                                rest of it into zero records.
Access in the first cycle       The access is carried out and answered 0x00
after a core reset ends         with reset values. A write takes effect. An
                                SA context access waits until the SA context
                                clear has finished and then sees the cleared
                                entry.
Access in the first cycle       Carried out normally. Registers in the core
after any other domain reset    domain were not reset.
Soft reset of the domain        The write is carried out and answered 0x00
behind a register               before the reset takes effect (section 4.2).
Commands sent back to back      Executed in order. A read after a write of the
                                same address returns the written value, or
                                the value after the write's side effect.
Drop counter read while         The read enters the counter pipeline in the
records count it                first cycle in which no record is counted, and
                                its answer holds every record that reached
                                the counters before that cycle and none after
                                it. A record in the same cycle goes first.
DROP_COUNTER_CLEAR while        The SA's eight words are cleared in word order,
records count on the SA         each in a cycle in which no record is counted.
                                A record that reached the counters before the
                                clear of its word is erased with it, a later
                                one counts from zero. The write is answered
                                after the eighth clear, so a later read sees
                                the cleared words.
Drop counter access during      Every word at or above the clear pointer reads
the reset clear                 as zero. DROP_COUNTER_CLEAR is answered 0x00
                                and does nothing.
Record during the reset clear   A record for a word below the pointer counts
                                normally and holds the clear for one cycle. A
                                record for the word at the pointer counts from
                                zero and its write moves the pointer on. A
                                record for a word above the pointer would be
                                zeroed by the clear later. None arrives, since
                                the SA context grants no lookup during its own
                                clear of the same length.
==============================  =============================================
