==========================================
shoal-iptfs IP-TFS Subsystem Specification
==========================================

1 Design
========

The IP-TFS subsystem of the IPsec gateway chip packs inner IP packets into
fixed-size ESP payloads and rebuilds them at the far end. It runs in one core
clock domain of 50 MHz and is written as ASIC RTL. For prototyping it sits in
a shell on an LFE5U-85F-8BG381 that carries eight gigabit RGMII ports, a
245-style USB FIFO host bridge and a 32-bit SDR SDRAM for trace capture.

Four tunnels each pair one inner port with one outer port. Tunnel t uses inner
port t (ports 0 to 3, left side) and outer port t+4 (ports 4 to 7, right side).
Packets received on inner port t are classified to an SA by inner classifier t,
packed by encap lane t and sent on outer port t+4. Payloads received on outer
port t+4 are reordered and reassembled by decap lane t and sent on inner port
t. The 256 SAs are held in one SA context. Each SA is unidirectional and
belongs to one tunnel. The cipher is outside the subsystem, so every SA uses
the null transform with no ICV. The payload format follows RFC 9347,
section 2.2.

1.1 Units
---------

The units are listed below with their module names. The subsystem
(iptfs_subsystem and everything below it) is the ASIC RTL. The shell holds
what only the prototype needs: the port bridges, the PLLs and reset
controller, the host bridge and the SDRAM controller.

============================================  ===================  =====  ==========
Unit                                          Module               Count  Part
============================================  ===================  =====  ==========
RGMII port bridge                             rgmii_port           8      shell
Clocks and resets                             clock_plant,         1      shell
                                              reset_controller
Host bridge                                   host_bridge          1      shell
SDRAM controller                              sdram_controller     1      shell
Subsystem top                                 iptfs_subsystem      1      subsystem
SA context                                    sa_context           1      subsystem
Inner classifier                              inner_classifier     4      subsystem
Encap lane                                    encap_lane           4      subsystem
Decap lane                                    decap_lane           4      subsystem
Register file                                 register_file        1      subsystem
Trace capture                                 trace_capture        1      subsystem
Drop counters                                 drop_counters        1      subsystem
SRAM wrapper with SECDED                      sram_1r1w_ecc        6      both builds
Clock gate, clock divider                     clock_gate,          6, 1   both builds
                                              clock_divider
============================================  ===================  =====  ==========

The four decap lanes build their slot memories from the wrapper's macro,
encoder and decoder without the wrapper itself (section 6.5). The ASIC build
and the FPGA build differ only in the SRAM macro, clock gate and clock
divider wrappers (rtl/asic and rtl/fpga). Both builds must give the
same core-domain behaviour cycle for cycle. In the FPGA build a clock gate
becomes a clock enable and the divider becomes a one-in-two enable, so
core_clk is the only clock inside the subsystem. The gates are described in
section 1.4.

1.2 Numbering
-------------

Ports are numbered 0 to 7, tunnels 0 to 3 and SAs 0 to 255. Tunnel t owns
inner port t, outer port t+4, inner classifier t, encap lane t and decap
lane t. An SA belongs to exactly one tunnel and one direction (encap or
decap), both held in its SA context entry. The SA index of a received
payload is the low eight bits of its SPI.

1.3 Clocks
----------

The clocks are listed below. All of them are treated as mutually
asynchronous, even where two come from one PLL.

===============  =========  =================================  ==============================
Clock            Frequency  Source                             Users
===============  =========  =================================  ==============================
osc_clk          25 MHz     board oscillator                   main PLL, reset controller
core_clk         50 MHz     main PLL                           subsystem, FIFO core sides,
                                                               register bus
register clock   25 MHz     core_clk divided by two            register file
tx_clk           125 MHz    main PLL                           eight RGMII transmitters and
                                                               receive MACs
rx_clk[n]        125 MHz    RXC of PHY n, independent          pin capture, sample buffer
                                                               writes, clock-loss divider
                                                               and reset release of port n
sdram_clk        100 MHz    main PLL, and a shifted copy       SDRAM controller
usb_clk          60 MHz     bridge chip, deskewed by a PLL     host bridge
===============  =========  =================================  ==============================

Each receive clock drives the pin capture of its port, the write side of a
16-entry sample buffer, the clock-presence divider of the clock-loss detector
and the release of its receive reset. The receive MAC reads the buffer on
tx_clk and advances only on cycles that bring a sample. The buffer size, its
idle deletion rule, the PLL settings, the clock crossings and their bounds are
given in the clock and reset plan.

1.4 Clock gates
---------------

The subsystem has six clock gates. A gate stops its unit only when the host
allows it in CLOCK_GATE_ENABLE and the unit is idle, so that nothing can reach
the unit while it is stopped. Each gate is driven by its own flip-flop on
core_clk (gate_open). In the ASIC build that flip-flop drives the clock gate
cell, and in the FPGA build it is the clock enable of every flip-flop and
block RAM of the unit. Every gate is open during a core reset, so gated units
see their reset, and after it until the host sets the gate's bit. The gates
are listed below.

====  ==============  ==========================================  ==============================
Gate  Unit stopped    Idle condition                              Wake request
====  ==============  ==========================================  ==============================
0-3   encap lane t    no open, full or closed payload, every      word offered by classifier t,
                      state machine of the lane at rest, no SA    quiesce request for encap
                      context request, event, counter strobe or   lane t
                      quiesce under way, no word offered by
                      classifier t
4     SA context      the reset clear has ended (2,056 cycles     request offered on any of the
                      after the release), no quiesce is           13 requester ports
                      outstanding (quiesce_outstanding low),
                      and for the last 8 cycles no request,
                      response, quiesce request, quiesce
                      acknowledge or rekey event
5     trace capture   never                                       --
====  ==============  ==========================================  ==============================

A gate closes in the cycle after its bit, its idle condition and the absence
of a wake request hold together, and it opens in the cycle after a wake
request. The wake latency is one core cycle per closed gate that a request
meets. The requester is held meanwhile as follows:

* A word offered to a stopped encap lane waits in the classifier, because
  the lane holds in_ready low while it is idle.
* A request to a stopped SA context sees req_ready low, because the
  subsystem ANDs each grant with gate_open, and it is granted one cycle later
  at the earliest.
* A quiesce strobe for a stopped encap lane is held in the subsystem and
  given to the lane in its first running cycle. The SA context keeps the
  lane's byte of quiesce_sa until the lane's quiesce_done, so the SA index
  is still valid.
* A flush strobe for a stopped encap lane is dropped, because a lane with no
  open payload has nothing to flush. A change of the outer link has no effect
  on an idle lane.

The 8-cycle quiet time of the SA context covers its pipeline, in which a
granted request writes its word and updates its counters four cycles after
the grant, and the internal word 0 write that follows a quiesce acknowledge
ends four cycles after its issue. quiesce_outstanding stays high until that
write is issued.

Gating never changes the content or order of a frame, trace record, counter
or register value. It can delay them by the wake latency, so a run with
gating on is not cycle-identical to one with gating off. An encap lane's
timers count only while its clock runs, and because the gate closes only when
no payload is open, the idle and age of every payload are counted in full.
The position of the lane's slot scan can differ by up to seven slots from an
ungated run, which moves an idle or age close by up to seven cycles. The two
builds gate in the same cycles for any setting, so they stay cycle-identical
to each other.

The inner classifiers and decap lanes run on the ungated core clock, because
they report no idle state. Trace capture keeps the record timestamp and the
merge whose records the tunnel counters count, and both must run in every
cycle, so its gate never closes.


2 Formats
=========

2.1 Core stream
---------------

Every packet stream in the core domain uses the signals below, with a common
prefix (for example ``rx_``).

=========  =====  ==========================================================
Signal     Width  Meaning
=========  =====  ==========================================================
data       64     bytes left-aligned, first byte of the packet in bits 63:56
last       1      last word of the packet
bytes      3      valid bytes in a last word, 0 means 8, ignored otherwise
error      1      packet is bad, set only on a last word
valid      1      word offered
ready      1      word accepted, a word transfers when valid and ready are high
=========  =====  ==========================================================

Bytes past the valid count of a last word are don't-care. A stream with
sideband fields (``sa``, ``length``) holds them constant for every word of a
packet.

2.2 Buffer word and SECDED code
-------------------------------

Lane buffers and the SA context hold 64-bit data words with 8 check bits. The
code is a (72,64) Hsiao SECDED code. Data bit i (0 to 63) has the column
c(i) of the check matrix, where c(0) to c(55) are the 56 eight-bit values of
weight three in ascending numeric order and c(56) to c(63) are the first eight
eight-bit values of weight five in ascending numeric order. Check bit j is the
XOR of the data bits whose column has bit j set. The syndrome is the stored
check byte XOR the check byte recomputed from the read data. A zero syndrome
means no error, a syndrome equal to a data column flips that data bit, a
syndrome of weight one is a check-bit error (data unchanged), and any other
syndrome is uncorrectable. In memory the word is stored as {check[7:0],
data[63:0]}.

The columns are listed below in hex, eight data bits to a row.

=======  ====  ====  ====  ====  ====  ====  ====  ====
Bits     +0    +1    +2    +3    +4    +5    +6    +7
=======  ====  ====  ====  ====  ====  ====  ====  ====
0-7      07    0B    0D    0E    13    15    16    19
8-15     1A    1C    23    25    26    29    2A    2C
16-23    31    32    34    38    43    45    46    49
24-31    4A    4C    51    52    54    58    61    62
32-39    64    68    70    83    85    86    89    8A
40-47    8C    91    92    94    98    A1    A2    A4
48-55    A8    B0    C1    C2    C4    C8    D0    E0
56-63    1F    2F    37    3B    3D    3E    4F    57
=======  ====  ====  ====  ====  ====  ====  ====  ====

Check bits 0 to 7 therefore cover 28, 28, 28, 27, 27, 26, 23 and 21 data
bits. A corrected read and an uncorrectable read are counted (see the
interface document). A check-bit error counts as corrected. In the decap
slot memory a word is counted once each time it stalls the drain (section
5.5). An uncorrectable word is used as read. A frame or rebuilt packet with
bytes in it is sent with error set on its last word, so it leaves with a bad
FCS, and the SA context takes no action beyond the count.

2.3 Outer frame
---------------

An outer frame carries one ESP payload of P bytes, where P is the SA's payload
size, 512 to 2,048 in steps of 8. The ESP payload is the 4-byte AGGFRAG
header followed by D = P - 4 bytes of data blocks. The frame is laid out as
follows (offsets in bytes from the destination address).

======  ======  ==========================================================
Offset  Bytes   Content
======  ======  ==========================================================
0       6       destination address: tunnel's outer next-hop address
6       6       source address: outer port station address
12      2       type 0x0800
14      1       0x45 (IPv4, IHL 5)
15      1       0x00 (DSCP 0, ECN 0)
16      2       total length P + 32
18      2       identification 0x0000
20      2       flags and fragment offset 0x4000 (DF)
22      1       TTL 64
23      1       protocol 50
24      2       header checksum
26      4       source address from the SA
30      4       destination address from the SA
34      4       SPI
38      4       sequence number
42      1       AGGFRAG sub-type 0x00
43      1       reserved 0x00
44      2       block offset
46      D       data blocks
46+D    4       ESP trailer: padding 0x01 0x02, pad length 0x02, next header 0x90
50+D    4       FCS (added by the MAC)
======  ======  ==========================================================

The frame is P + 50 bytes on the wire without preamble, 2,098 bytes at
P = 2,048. Because P is a multiple of 8, the trailer always carries exactly two
padding bytes.

The block offset is the number of bytes at the start of the data blocks that
continue an inner packet begun in an earlier payload of the same SA. It may
exceed D, in which case the whole payload continues that packet. A data block
whose first byte has the high nibble 0 is a pad block and runs to the end of
the payload. Padding is written as zero bytes.

Extended sequence numbers are not supported. Sequence numbers start at 1.

2.4 Inner frames
----------------

Inner frames are Ethernet II frames of type 0x0800 (IPv4) or 0x86DD (IPv6),
64 to 1,518 bytes with FCS. The classifier strips the 14-byte Ethernet header
and any Ethernet padding past the IP length, so the encap lane receives the IP
packet alone. The IP length is the IPv4 total length or the IPv6 payload
length plus 40. The decap lane rebuilds the frame with the tunnel's inner
destination address, the inner port's station address and the type given by
the IP version, and the MAC pads it to 60 bytes with zeros.

2.5 Trace record
----------------

A trace record is 128 bits. Units emit the low 96 bits as an event and trace
capture adds the timestamp.

=========  =====  ======================================================
Bits       Width  Field
=========  =====  ======================================================
127:96     32     timestamp, core cycles since core reset
95:88      8      event type
87:80      8      status or reason
79:72      8      SA
71:68      4      port (0 to 7), 15 if none
67:65      3      reserved, 0
64         1      SA known
63:32      32     sequence number
31:16      16     length or count
15:0       16     argument
=========  =====  ======================================================

The event types are listed below. Fields that an event does not name are
zero. The port is the receiving port for event 0x01, port t+4 for every other
event of lane t, and 15 for event 0x3F. The SA of an inner frame that no SA
was found for is 0.

Bit 64 (SA known) is set when the record belongs to an SA that the unit has
matched against its SA context entry, and only such records are counted per
SA (section 11). The classifier sets it on a frame record once word 0 of the
SA has been read and has matched the classifier's tunnel and the encap
direction, whether or not the SA is enabled. The encap lane sets it on every
record that it writes for an SA. The decap lane sets it on a frame record
once the whole SPI, the tunnel and the direction of SA SPI[7:0] have
matched word 0, whether or not the SA is enabled, and on every other record
that it writes. Bit 64 is therefore clear on the frame record of a frame cut
before its SPI, of a non-ESP or malformed outer frame, of a foreign SPI and
of an inner frame with no rule, not IP, with a malformed header or of another
tunnel or direction. An inner frame whose IP length runs past its end is
found malformed only after its SA has been read, so its status 0x03 record
has bit 64 set. The rekey record of the SA context has bit 64 clear. Trace
capture keeps the bit through its queues.

====  ================  ==========================================================
Code  Event             Fields
====  ================  ==========================================================
0x01  frame received    one for every frame received on every port, written by
                        the inner classifier or the decap lane when the frame
                        ends. Status gives the outcome (section 2.6), length
                        the frame length without FCS. On an outer port SA is
                        SPI[7:0] and seq the ESP sequence number once the
                        Ethernet type and IPv4 header tests (section 5.3)
                        have passed, whether or not SA known is set, and both
                        are 0 before that
0x02  payload closed    encap. Status gives the reason (section 2.6), seq the
                        assigned sequence number, length the data bytes before
                        padding, argument the buffer index
0x03  packet dropped    encap. Status gives the reason, length the IP length
0x04  payload           encap transmitter, a closed payload freed without
      discarded         being sent while the outer link is down. Status
                        0x07, seq its sequence number, length the data bytes,
                        argument the buffer index
0x10  gap declared      decap gap timer. Seq is the first sequence number
                        declared lost, length and argument the count
0x11  window moved      decap beyond-window commit or refusal. Seq is the
                        first sequence number declared lost, length and
                        argument the count
0x12  slots exhausted   decap commit refused because no slot would stay free.
                        Seq is the refused payload
0x13  window flushed    decap flush on link loss or SA disable. Seq is the new
                        head, length and argument the count declared lost
0x14  packet lost       decap inner packet lost across a gap. Seq is the
                        payload where it began, length its IP length if known,
                        else 0
0x15  packet dropped    decap drain. Status 0x1A, 0x1B or 0x1C, seq the
      (decap)           payload where the packet began, length the IP length
                        as read, 0 if it was not read
0x20  rekey needed      encap SA reached sequence number 0xFFFFFFFF; status
                        0x06 and seq 0xFFFFFFFF
0x21  SA quiesced       lane acknowledged a disable
0x3F  records lost      trace capture overflow, length the count lost
====  ================  ==========================================================

A count can exceed 16 bits after a long outage, so events 0x10, 0x11 and
0x13 carry count bits 15:0 in bits 31:16 and count bits 31:16 in bits 15:0.
Every counter that adds a count (DECAP_PAYLOADS_LOST, SA context word 4 and
the drop counters) adds the whole 32-bit count. For example, a jump of
70,006 sequence numbers gives length 0x1176 and argument 0x0001.

An inner frame record with status 0x01 has argument bit 0 set when the
classifier had already passed the frame to the encap lane, whose
packet-dropped record then counts the drop.

Event 0x14 is written only for a packet whose start the drain has read. Its
length is 0 when the packet's length field had not been read when the packet
was lost. A packet that starts in a lost payload is never seen, gives no
event and is not counted, and its tail is skipped at the block offset of the
next held payload.

2.6 Status and reason codes
---------------------------

The status codes are listed below.

====  ======================================================================
Code  Meaning
====  ======================================================================
0x00  inner frame forwarded to the encap lane
0x01  inner frame error (FCS, length, abort or rollback)
0x02  inner frame not IP
0x03  inner IP header malformed
0x04  no rule matched and no default SA
0x05  SA disabled, wrong tunnel or wrong direction
0x06  SA stopped at sequence number 0xFFFFFFFF
0x07  outer link down
0x10  outer payload kept inside the window
0x11  outer payload kept beyond the window (window moved)
0x12  outer payload late (below the head at commit)
0x13  outer payload duplicate (already held)
0x14  outer payload replay (below the head at the header)
0x15  outer frame error (FCS, length, abort)
0x16  outer frame malformed (Ethernet, IPv4, ESP, AGGFRAG or trailer)
0x17  outer SA mismatch (SPI, disabled, tunnel or direction)
0x18  outer payload refused, slots exhausted
0x19  outer sequence number 0
0x1A  inner packet start malformed in the drain (section 5.5)
0x1B  inner packet length inconsistent with the successor's block offset
0x1C  inner packet length above 1,500 bytes
0x20  payload closed full
0x21  payload closed by the idle timer
0x22  payload closed by eviction
0x23  payload closed by host flush
0x24  payload closed by outer link down
0x25  payload closed by SA disable
0x26  payload closed after rollback
0x27  payload closed by the age limit
====  ======================================================================

2.7 Data blocks
---------------

The data blocks of a payload are inner IP packets laid end to end, each
starting at any byte offset, followed by at most one pad block. The lane
tells the kind of a block from the high nibble of its first byte, as listed
below.

=======  ==========  ===================================================
Nibble   Block       Length
=======  ==========  ===================================================
0x4      IPv4        total length, bytes 2 and 3 of the block
0x6      IPv6        payload length (bytes 4 and 5) plus 40
0x0      pad         to the end of the payload
other    malformed   the rest of the payload is dropped, status 0x1A
=======  ==========  ===================================================

The length field of a packet can lie in the next payload when the packet
starts in the last bytes of a payload. The drain then treats it like any
other packet that spans that payload.


3 SA context
============

3.1 Entry layout
----------------

The SA context holds 256 entries of eight 64-bit words in one 2,048 x 72
memory. Word w of SA s is at address 8s + w. The layout is given below. Bits
not listed are zero.

====  ======  =====================  ===========================================
Word  Bits    Encap SA               Decap SA
====  ======  =====================  ===========================================
0     63      enabled                enabled
0     62      direction 0            direction 1
0     61:60   tunnel                 tunnel
0     58      quiesced               quiesced
0     31:0    SPI                    SPI
1     63:32   outer source IPv4      outer source IPv4 (peer)
1     31:0    outer destination      outer destination IPv4 (local)
2     63:32   next sequence number   --
2     31      stopped                --
2     8:0     payload size P / 8     --
2     32:0    --                     head (33 bits)
2     39:36   --                     window size, 1 to 15
3-7   63:0    counters (3.4)         counters (3.4)
====  ======  =====================  ===========================================

3.2 Requests
------------

The SA context has thirteen requester ports: inner classifiers 0 to 3 (ports
0 to 3), encap lanes 0 to 3 (ports 4 to 7), decap lanes 0 to 3 (ports 8 to 11)
and the register file (port 12). Each port carries the signals below. A
requester has at most one request outstanding. Every accepted request returns
exactly one response.

============  =====  =====================================================
Signal        Width  Meaning
============  =====  =====================================================
req_valid     1      request offered
req_ready     1      request accepted
req_op        3      operation (below)
req_sa        8      SA index
req_word      3      word index
req_data      64     write data or addend
req_mask      64     bits written by OP_WRITE
rsp_valid     1      one-cycle response strobe
rsp_data      64     word value before the operation
rsp_refused   1      host write refused (port 12 only)
============  =====  =====================================================

The operations are listed below. Every operation reads the word and returns
its value before the operation.

====  ============  =======================================================
Code  Name          Effect on the word
====  ============  =======================================================
0     OP_READ       none
1     OP_WRITE      new = (old & ~mask) | (data & mask)
2     OP_ADD        high half += data[63:32], low half += data[31:0], each
                    wrapping modulo 2^32
3     OP_NEXT_SEQ   encap word 2: when stopped is clear, the sequence
                    number is returned and incremented. When the returned
                    number is 0xFFFFFFFF, stopped is set and the sequence
                    field is left at 0xFFFFFFFF. When stopped is already set
                    the word is unchanged and the caller drops the payload.
====  ============  =======================================================

Requests are granted round robin, one per cycle. Operations on one word take
effect in grant order, and a response always reflects every earlier granted
operation. Two requests on one SA in one cycle are served in round-robin
order, so the order is free between requesters but exact per grant. A
request waits for at most twelve grants to other ports and the internal word
0 writes of up to eight quiesce acknowledges, because each port has at most
one request outstanding.

3.3 Disable, quiesce and rekey
------------------------------

The host never rewrites a live SA. A host write (port 12) to word 1 to 7 of an
enabled SA, or a write to word 0 that keeps enabled set while changing any
other field, is refused, counted and answered with rsp_refused. A host write
that clears enabled is answered at once and queues a quiesce request for the
lane of the SA's tunnel and direction at that write. A later rewrite of word
0 does not move the request. The encap lane closes the SA's open payload
(reason 0x25), the decap lane flushes the SA's window (section 5.8), and the
lane then raises quiesce_done. The SA context then sets quiesced with an
internal write of word 0, only if the SA is still disabled. A host write
that sets enabled clears quiesced. While an SA is disabled, classifiers drop
its packets (status 0x05) and the decap lane drops its payloads (status
0x17). The host sequence and the register file's own checks on an enabling
write are given in the interface document.

Four further rules close the gaps around a disable. A host write to word 0
that clears enabled must leave every other field of the word unchanged, and
is refused otherwise, so that the payload closed for the disable leaves with
the SPI it was packed for. The encap lane raises quiesce_done only after
every closed payload of the SA has been sent or freed, because a queued
payload reads words 0 and 1 when it is sent. The encap lane reads word 0
together with word 2 when it opens a payload, and drops the packet with
status 0x05 when the SA is not enabled, so that a packet classified before
the disable cannot open a payload after it. The decap lane frees a frame of
a disabled SA at commit with status 0x17, and raises quiesce_done only when
no slot and no arriving frame belongs to the SA.

Each lane has one quiesce request outstanding at most, and no SA is sent to
a lane while a lane still holds a request for it. A request that cannot
leave waits in the SA context, so a disable never waits on a lane, and a
lane that cannot finish delays only its own requests. Waiting requests are
sent by a scan over the SA indexes that passes every index once in 512
cycles, plus up to five cycles for each host write of word 0, and a request
leaves when the scan passes it with its lane free. Requests for one lane
therefore leave in scan order. An enable drops the SA's waiting request and
cancels one already sent, whose acknowledge then sets nothing. A refused
write sends no request.

3.4 Counters
------------

Counters are 32-bit halves updated with OP_ADD.

====  =======================  ==========================  ============================
Word  Half                     Encap SA                    Decap SA
====  =======================  ==========================  ============================
3     63:32 / 31:0             packets packed / dropped    payloads kept / packets sent
4     63:32 / 31:0             payloads sent / closed      payloads declared lost / late
                               early
5     63:32 / 31:0             bytes packed / pad bytes    duplicates / replays
6     63:32 / 31:0             reserved                    slots exhausted / packets lost
7     63:32 / 31:0             reserved                    malformed / errored frames
====  =======================  ==========================  ============================

Payloads declared lost add the 32-bit count of their window record. The
malformed half of word 7 counts outer frames dropped with status 0x16 after
the SA became known and inner packets dropped by the drain (statuses 0x1A,
0x1B and 0x1C). The errored half counts every frame record with status 0x15
and bit 64 set. Section 11.4 relates these halves to the drop counters.

3.5 Reset and clear
-------------------

After the release of core reset the SA context writes zero data with its
check bits to all 2,048 words, one per cycle, so every SA starts disabled and
the ASIC macro never returns an uncorrectable word from its power-up
contents. Every req_ready stays low during the clear, which takes 2,048
cycles (41 us), and a request offered meanwhile is accepted when it ends.


4 Inner classifier and encap lane
=================================

4.1 Classifier
--------------

Each classifier has 16 rules, held across five block RAMs side by side so
that one whole rule is read per cycle. A rule is 160 bits.

========  =====  =========================================================
Bits      Width  Field
========  =====  =========================================================
159       1      valid
158       1      IPv6 (0 IPv4)
157       1      DSCP match enable
156:151   6      DSCP
150:143   8      prefix length (0 to 32 for IPv4, 0 to 128 for IPv6)
142:135   8      SA
127:0     128    destination prefix (IPv4 in bits 127:96)
========  =====  =========================================================

Rules are searched in order from 0, one per cycle, and the first valid rule
whose version, prefix and DSCP (when enabled) match gives the SA. With no
match the tunnel's default SA is used when it is enabled, else the frame is
dropped with status 0x04. The classifier then reads word 0 of the SA and
drops the frame with status 0x05 unless the SA is enabled, encap and on the
classifier's tunnel. Frames of another type are dropped with status 0x02. An
IPv4 header with version not 4, IHL below 5 or a total length below 20 or
beyond the frame, and an IPv6 header whose length runs beyond the frame, are
dropped with status 0x03. A frame that ends with error gets status 0x01
whatever its other tests give. When it has already been passed to the encap
lane, it ends the packet with error (rollback in the lane).

A prefix length beyond the address width compares the whole address. Bits
134:128 of a rule are unused. After the release of core reset every rule is
cleared to invalid, which takes 16 cycles.

4.2 Encap buffers
-----------------

Each encap lane owns 18 buffers of 2 KB in one 4,608 x 72 memory (buffer b
at words 256b to 256b + 255). At most eight payloads are open at once, one
per SA. A buffer holds the ESP payload from its first byte: word 0 holds the
AGGFRAG header in bytes 0 to 3 and data bytes 0 to 3 in bytes 4 to 7. The
number of buffers is derived in section 8.2.

A buffer is free, open for one SA, full and held for the packet that filled
it, or closed and queued for the outer transmitter. A full payload no longer
counts as open.

4.3 Packing
-----------

Packets are handled in the order the classifier passes them. For a packet of
SA s:

1. When s has an open payload, the packet is appended at its next free byte.
2. Otherwise, when eight payloads are open, the least recently written open
   payload is closed early (reason 0x22). Then a free buffer is opened for s
   with block offset 0, its payload size read from the SA. When no buffer is
   free the lane waits.
3. When the payload reaches D bytes and the packet continues, the payload is
   full. A new buffer is opened for s with the block offset equal to the bytes
   of the packet still to come, and the packet continues there.
4. A payload that is full is closed when the packet that filled it ends
   without error (reason 0x20). A payload that ends exactly with a packet is
   closed at once.

An open payload is also closed when no byte has been written to it for the
idle time (reason 0x21, register ENCAP_IDLE_CYCLES), when it has been open
for the age limit (0x27, register ENCAP_AGE_CYCLES), on a host flush (0x23),
when the outer link goes down (0x24) and on SA disable (0x25). Closing takes
the next sequence number with OP_NEXT_SEQ and pads the payload. A payload
whose SA is stopped is freed and counted and raises a rekey event. Closed
payloads are sent in the order they were closed.

A close for idle, age, flush, link down or disable of the payload that the
current packet is still filling takes effect when that packet ends.

The age of a payload counts from the cycle in which it is opened, and for a
payload opened for the continuation of a split packet, from the split.
Packets appended later do not restart it. The lane tests one of its eight
slots per cycle against both limits, so a close is found at most eight
cycles after its limit. A payload that has passed both limits is closed as
idle (0x21). A limit of 0 turns its close off. Ages are counted modulo
2^25 cycles, so an age limit set while a payload is already older than
2^25 cycles (0.67 s) can close that payload up to 2^25 cycles late. The age
limit is derived against the far end's gap timer in section 8.15.

Before step 2 the lane reads words 0 and 2 of the SA. A packet of an SA that
is not enabled is dropped with status 0x05, and a packet of a stopped SA with
status 0x06, and in both cases no payload is evicted. A payload counts as
written, for the eviction order, whenever a packet is appended to it, even a
packet that is later rolled back.

4.4 Rollback
------------

When a packet ends with error, its bytes are removed. In its first payload
the write position returns to the byte where the packet began, and the word
that held that byte is restored from the copy the lane kept when the packet
began. Payloads opened for the packet's continuation are freed. A payload that
the packet filled is closed with its tail from the packet's first byte turned
into padding (reason 0x26). When the packet began at data byte 0 of that
payload it is still closed and sent as all padding. The packet-dropped
record (reason 0x01) is written before that payload-closed record.

The kept copy matters because the word in which a packet begins can also
hold the end of the previous packet, and that word may already have been
written to the buffer.

4.5 Outer link down
-------------------

While the outer link is down, open payloads are closed (reason 0x24), closed
payloads are freed without being sent and counted, and new packets are dropped
with status 0x07. Each freed payload gives an event 0x04 record. The
transmitter frees the next payload only after that record has been taken by
the lane's event port.

4.6 Sequence numbers
--------------------

A payload takes its sequence number when it is closed, so the numbers of one
SA rise in the order in which its payloads leave. When OP_NEXT_SEQ returns
0xFFFFFFFF that payload is sent, and the SA is then stopped. The next close of
the SA finds it stopped, frees the payload, counts its packets as dropped and
raises event 0x20. Its payload-closed record, with its close reason and
sequence number 0xFFFFFFFF, is still written before event 0x20, and the
ENCAP_CLOSED counter of that reason counts it. A later packet of the SA
finds stopped set in word 2 when it would open a payload and is dropped
with status 0x06. A stopped SA runs again only after a rekey.

4.7 Payload size
----------------

The payload size is 512 to 2,048 bytes in steps of 8. The lower limit keeps a
1,500-byte packet within four payloads. At P = 512 the data area is D = 508
bytes, and a packet that starts in the last byte of a payload puts 1 byte
there and 1,499 bytes into the next three (3 x 508 = 1,524), so it spans four
payloads. Four payloads are what the rollback holds in the encap lane (one
open and up to three full) and what the decap drain must hold at once to send
the packet. Below 512 bytes the same packet can span five or more payloads,
and below 104 bytes more than sixteen, which no decap lane could hold. The
register file refuses to enable an SA with a smaller size.

Small payloads cost line rate, because every payload carries 70 bytes of
frame overhead on the wire. Section 8.1 shows that the even frame mix needs
P of at least 1,512 bytes to run without PAUSE.


5 Decap lane
============

5.1 Slots
---------

Each decap lane owns 16 slots of 2 KB in one 4,096 x 72 memory (slot k at
words 256k to 256k + 255). A slot holds the data blocks of one payload from
data byte 0. The slot metadata (state, SA, sequence number, block offset, data
length and successor slot) is held in registers and small distributed
memories beside the slot memory. One slot is always free for
the arriving frame.

5.2 Sequence numbers and the head
---------------------------------

Sequence numbers are compared as plain unsigned numbers. Each decap SA has a
head of 33 bits, the lowest sequence number that has been neither received nor
declared lost, and a window size W of 1 to 15. A host enable sets the head to
the value written (normally 1). Accepting sequence number 0xFFFFFFFF moves the
head to 0x100000000, so nothing is accepted after it until a rekey.

The head is the lower edge of the window. It is not the drain position: a
payload below the head can still be held, waiting to be drained. Because the
encap side never wraps (section 4.6), no comparison ever needs a modular
difference, and a replayed payload far behind the head is always below it.

5.3 Header tests
----------------

At the header the lane checks the Ethernet type, the IPv4 header (version 4,
IHL 5, protocol 50, no fragment), the ESP SPI against word 0 of SA SPI[7:0]
(enabled, decap, tunnel and the whole SPI), the AGGFRAG sub-type 0, and the
sequence number. A sequence number of 0 is dropped with status 0x19. A
sequence number below the head is dropped as a replay with status 0x14. Any
other payload streams into the free slot. The replay test takes the head
from the lane's head register of the SA when the lane holds one, and from
word 2 of the SA context only when it does not. A head register is released
only after its value has been written back to word 2 (section 9), so the
test never sees an older head than the lane has used.

The header is frame bytes 0 to 45, and an errored last word supplies none of
them, because the word that closes a frame cut by a reset or a lost receive
clock holds no received bytes (section 7.3). The frame record of a frame
that ends before its header has been received carries SA 0 and sequence
number 0, no SA counter is updated, and its length counts the closing word
as eight bytes. For example, an outer receive clock that stops
when 40 bytes of a payload have reached the lane gives a record of status
0x15, SA 0, sequence number 0 and length 48.

5.4 Commit
----------

A frame that ends with error frees its slot with status 0x15 and never
changes the window. A frame whose trailer or length is inconsistent is dropped
with status 0x16. A good frame commits, and the decision is taken against the
head in that cycle. The first row that applies gives the outcome.

========================  ==================================================
Condition                 Outcome
========================  ==================================================
seq < head                freed, late (0x12)
seq already held          freed, duplicate (0x13)
head <= seq < head + W    kept (0x10)
seq >= head + W           kept (0x11). Every sequence number from the head
                          to seq - W that is not held is declared lost, and
                          the head moves to seq - W + 1
========================  ==================================================

After a keep, the head moves past every held sequence number contiguous with
it. A beyond-window commit writes its window record (event 0x11) only when
it declares at least one sequence number lost, and a beyond-window keep
writes it after its frame record, as a refusal does. A kept payload whose
commit would leave no slot free is refused instead (status 0x18), and its
data is discarded. The window then changes as if the payload had been kept
and lost at once. A refused payload beyond the window moves the head to
seq - W + 1 and declares lost every sequence number that it passes and that
is not held. When the head then reaches the refused sequence number,
through held payloads or because it was already at the head, that number is
declared lost as well, and the head moves on past the held payloads above
it. A refused payload inside the window and above the head leaves the
window unchanged. The declarations of a refusal are written as one window
record (event 0x11) after the refusal records.

A 2,098-byte frame takes 839 core cycles to arrive, and the head can move
meanwhile, which is why only the replay test is taken at the header.

5.5 Drain
---------

A held payload of SA s is drainable when its sequence number is below the head
of s and it is the lowest held payload of s. The order of draining across SAs
is free, and within one SA it follows the sequence number. A payload entered
from the start resumes at its block offset. At each packet start the lane reads
the IP version and length. A pad block (version 0) ends the payload. The
drain drops a packet at its start in the cases below, writes event 0x15 with
the status given, and counts it in the malformed half of SA context word 7.

* Another version than 4 or 6, or an IPv4 total length below 20 (status
  0x1A). The rest of the payload is dropped.
* An IPv4 total length above 1,500, or an IPv6 payload length plus 40 above
  1,500 (status 0x1C). The rest of the payload is dropped at once, and the
  drain resumes at the block offset of the next payload. The SA therefore
  never holds its slots for a length that no payload chain can carry. The
  IPv6 sum is taken without wrap, so a payload length of 0xFFFF gives status
  0x1C, and event 0x15 carries the sum modulo 2^16.

A packet that runs past the end of the payload it starts in, with r > 0
bytes still to come at that end, is consistent only when r equals the block
offset of the successor payload (the next sequence number of the SA),
because the encap lane writes every block offset of one packet from the
same count. When the successor is held and r differs from its block offset
(r above it is an overrun, r below it would end the packet inside the
successor before its block offset), the packet is not sent. It is dropped
with status 0x1B, and the drain resumes at the successor's block offset. A
successor whose block offset is at or beyond its data length holds no
packet start, so the drain then goes on to the block offset of the payload
after it, as after a lost packet. When the length field of the packet lies
in the successor, r is taken as the IP length less the bytes of the packet
in its first payload, and the test is made once the length has been read.
Only the successor's block offset is compared. A packet that ends exactly
at the end of its payload is not checked.

The
lane sends a packet only when every payload that it spans is held. When a
payload that it spans is below the head and not held, it has been declared
lost, so the packet is lost (event 0x14) and draining resumes at the block
offset of the next held payload. When a payload that it spans is at or above
the head, the drain of that SA waits for it. The drain records the start of
the waiting packet, blocks the SA's payloads and drains the other SAs
meanwhile. Any change of the SA's window (a keep, a gap declaration or a
flush) unblocks it, and the drain resumes at the recorded start. A payload
is freed when its last byte has been sent or skipped.

The drain loop reads one word of the head slot per cycle, parses it and
chooses the next read address in the same cycle, with the memory's one-cycle
read latency and no output register. The next read address itself comes from
registered state only. The parse uses the word as the memory gives it, and
the SECDED syndrome is checked beside it. A clean word takes one cycle.

The drain never skips a word inside a payload. Each packet start is parsed in
the word that holds it, and an entry at a block offset or at a recorded
resume point reads the word of that start first. A word that holds a packet
start or the length of a packet (a decision word) is parsed only once the
room from the start to the end of the chain of held payloads has settled.
The room is unsettled in the cycle after a parsed decision word or a parsed
last word of a slot, and after a move to the next payload until the walk of
the new chain has ended. A decision word that meets an unsettled room is read
again in the next cycle. The walk visits one payload per cycle, and a change
of the lane's window restarts it. The window also holds a new start until the
counts of the previous run have been passed to the SA context, which is
delayed further by a commit, the end of a window update or a full count
queue.

The cycles of each drain step are listed below. Here h is the number of held
payloads that follow the current one in its chain (0 to 14), j is the index
of a word in its payload, and n is the number of nonzero counts among the
packets sent and the packets lost that a run leaves.

============================================  ============  ==============================
Step                                          Cycles        Note
============================================  ============  ==============================
clean word                                    1
word with a nonzero syndrome                  2             the word after it is read
                                                            twice, and a stall in a cycle
                                                            held for the room adds none
realigner full                                1 per cycle   the word is read again
packet start with its length in the same      0 more
word
length in the next word                       3 more        the next word is held once
                                                            and parsed, then the start
                                                            word is read again
length in word 0 of the next payload          3 more        as above
length split over the last word and word 0    5 more        both length words are held
of the next payload                                         once
move to the next payload in mid-packet        0 more        word 0 follows the last word
decision word j after such a move             3 + h - j     when positive
                                              more
start taken to first word parsed              4 + h
stop to the next start, no counts left        2
stop to the next start, counts left           3 + 2n
============================================  ============  ==============================

These figures are the least counts. A change of the window restarts the walk
and delays the next decision word or first word. A jump to another
payload through a stop takes at least 6 + h cycles from the stopped word to
the first word of the next payload, and 9 + h when the run sent packets and
lost none. make test-decap-drain checks every word parsed in directed slots
against the table on both builds, and passes at commit 6c1933b. make test-drain-entry checks that no start
and no first word in six short subsystem cases comes before its count. At
commit 028e8e5, 80 of 635 first words came at 4 + h cycles after the start
and 544 came two cycles later. In smoke each of those followed a change of
the window after the start.

A word with a nonzero syndrome (a data-bit, check-bit or uncorrectable error)
stalls the loop for one cycle. In that cycle the raw word has no effect:
nothing is sent, queued, counted, freed or reported, no event is raised and
the parse state is unchanged. The read address chosen from that state is
issued, and the decoder output of the word is registered. In the next cycle
the word is parsed from that registered copy, the memory output is ignored,
and the same read address is issued again, so the word after it is read twice
and parsed once. The stalled word is counted once in DECAP_ECC_CORRECTED or
DECAP_ECC_UNCORRECTED. A word that is parsed twice, as the start and length
words of a length fetch are, stalls and is counted each time. The registered copy of a check-bit error is the data as
read, and that of an uncorrectable word is the data as read with an error
mark, so every packet with bytes in the word is sent with error set. A wrong
version or length in an uncorrectable word is parsed as read. It can drop
the packet with status 0x1A or 0x1C, and a wrong length of a packet that
runs into the next payload is caught against that payload's block offset
and dropped with status 0x1B, where release 1.0 misplaced the packet starts
up to the next payload's block offset. A wrong length of a packet that ends
inside its own payload still misplaces the following starts of that
payload. The reference model has no slot memory errors, so
only runs with correctable errors can be checked against it.

The syndrome is checked only while the drain runs, on the word that the read
of the previous cycle returns. The drain reads outside a payload in one case
only. A stop at the last word of a slot (a packet that ends with the slot, or
a pad block, wait, loss or malformed start in that word) still issues the read
of word 0 of the slot that the successor pointer names, unless the stop
follows a length read, which reads the start word again. A slot without a held
successor keeps the pointer of an earlier use, and after power-up the pointer
can name any slot, because the slot table has no reset. That word can
therefore be one that was never written. A stop anywhere else reads a word of
the same payload. In both cases the drain is idle when the word
returns, so the word is not parsed, does not stall the loop and is not
counted, and the first word of the next entry is read after its start is
taken. The outcome is the same on the ASIC build, whose macro holds
arbitrary data in words never written, and on the FPGA build, whose block
RAMs start at zero with a zero syndrome. make test-decap-unwritten starts
every slot word with a data-bit or an uncorrectable error and every
successor pointer at slot 15. At commit 028e8e5 it found 60 reads of
unwritten words in payload_end_aligned, with no stall and no count in any
case.

The requirements ask for a single-cycle loop that also corrects the word. That
target is not met. Three designs with the correction inside the loop were
built, and none met the core clock with margin. The first reached 42.3 MHz out
of context on the lane before commit 7d6cfcb, and no record or seed of that
run was kept. Two later designs on the present lane, one correcting the whole
word (commit 6ccb03a) and one correcting only the six bytes at the decision
lane (commit 47c242c), reached 51.5 to 53.5 MHz out of context on seeds 1 to
4. The better of them, the whole-word design, reached 45.4 to 48.1 MHz on
core_clk in the whole design on seeds 1 to 3, where the design with the stall
met 50 MHz (record 2026-12-22-drain-ecc). The stall is therefore kept. Because
a packet is sent only when all of it is held, the inner transmitter never
underruns.

5.6 Gap timer
-------------

When an SA holds a payload above its head, or the drain waits on it for a
payload at or above the head, for GAP_TIMER_CYCLES, the lane declares
lost every sequence number from the head up to the lowest held sequence number
above the head, or the head alone when none is held above it. The head then
moves as after a keep. The declaration is written to the trace (event 0x10).

The second case covers a split packet whose next payload has not arrived,
even when nothing above the head is held.

The gap timer must be longer than the longest time for which the far end can
keep a payload open and then queue it, or a packet that runs into that
payload is declared lost on a lossless link. The far end's age limit bounds
that time, and section 8.15 gives the rule that relates the two.

The timer starts when the condition first holds and restarts only when the
head moves, so later commits of the same SA do not delay it. The lost range
ends before, and does not include, the lowest held payload
above the head. The drain counts as waiting only when the payload that it
waits for is at or above the head of that cycle and is not held. One head
update is made per SA and cycle: when a commit and a gap expiry fall on one
SA in one cycle, the commit is taken and the expiry is decided again from the
new state in the next cycle.

The lane tests the timer of each of its 16 SA entries once in 16 cycles, so it
finds an expiry at most 30 cycles after GAP_TIMER_CYCLES have passed, up to 15
cycles to the first test and 15 to round the timer up to a multiple of 16. The
timer counts steps of 16 cycles in 21 bits, one more than the register needs,
so it reaches every value of GAP_TIMER_CYCLES before it wraps. The declaration
then waits for the lane's window engine and record slot, which serve a frame's
header and commit, a flush, a quiesce record and the expiries of
lower-numbered entries first. With none of these pending and room in the
lane's SA context count queue, the record leaves the lane at most 11 + W
cycles after the test, plus one cycle for each slot of the SA that the drain
frees meanwhile (at most W). With W = 15 that is at most GAP_TIMER_CYCLES + 71
cycles after the condition first holds. The 11 + W cycles are 3 to start the
engine, one for each sequence number declared or held payload appended (W at
most), 3 to finish, 2 to write the record and one each for two counter updates
and a drain record in the way.

5.7 Slot exhaustion
-------------------

A commit that would leave no slot free is refused (section 5.4). The refusal
depends on drain timing, so it is written to the trace (event 0x12), and the
window change that follows from it is the same as for any payload that was
declared lost at arrival. A refusal at the head or beyond the window therefore
ends the wait of its SA at once, and the drain frees the payloads that the SA
held. A refused payload inside the window and above the head is declared lost
later, by the beyond-window rule or the gap timer. The traffic under which
no refusal happens is derived in section 8.5.

5.8 Flush
---------

When the outer link goes down, or on SA disable, the lane flushes the SAs
concerned. For every such SA with held payloads, every sequence number from
the head to the highest held one that is not held is declared lost, the head
moves past the highest held payload, and a packet that continues beyond the
highest held payload is lost. The highest held payload is recorded as the
SA's flush limit. The drain loses a packet that runs past the limit at once,
without waiting for the next payload, and resumes at the block offset of the
next held payload. The limit is cleared when the drain frees the payload at
the limit. The held payloads then drain. The flush writes one record (event
0x13) for every SA that holds a payload, with count 0 when it declares
none. After the link returns, a payload that lands at least W above the
head resynchronises the window through the beyond-window rule. A payload
that lands inside the window waits for the gap timer to declare the payloads
that the far end freed while the link was down.

The records of one lane are written in the order in which their decisions
take effect, so a gap declaration and a commit taken in one cycle appear in
that order.

A lost outer port never stalls another lane, and no shared unit waits on a
lane that has stopped.


6 Unit ports
============

Every subsystem unit has ``clk``, ``reset`` (active high, synchronous release)
and ``clock_enable`` (1 in the ASIC build, where the clock is gated instead).
Streams follow section 2.1 with the prefix shown. The SA context requester
port of a unit uses the prefix ``sa_`` and the signals of section 3.2. The
event port of a unit is ``event_valid`` and ``event_record[95:0]`` (low 96
bits of section 2.5), with no back-pressure. Counter buses carry the
counters named in the interface document.

6.1 inner_classifier #(TUNNEL)
------------------------------

The classifier ports are listed below.

========================  =====  ======  ======================================
Port                      Dir    Width   Meaning
========================  =====  ======  ======================================
in_*                      in     stream  frames from inner port TUNNEL
out_*                     out    stream  IP packets to the encap lane
out_sa                    out    8       SA of the packet
out_length                out    11      IP length of the packet
sa_*                      --     --      SA context requester
rule_write                in     1       write rule_index with rule_data
rule_index                in     4       rule number
rule_data                 in     160     rule (section 4.1)
default_sa_enable         in     1       use default_sa when no rule matches
default_sa                in     8       default SA
event_*                   out    --      events
counters                  out    --      inner frame counters
========================  =====  ======  ======================================

6.2 encap_lane #(TUNNEL)
------------------------

The encap lane ports are listed below.

========================  =====  ======  ======================================
Port                      Dir    Width   Meaning
========================  =====  ======  ======================================
in_*, in_sa, in_length    in     --      packets from the classifier
out_*                     out    stream  outer frames to port TUNNEL+4
outer_link_up             in     1       outer port link status
outer_source_mac          in     48      station address of port TUNNEL+4
outer_destination_mac     in     48      tunnel next-hop address
idle_cycles               in     24      idle time, 0 disables
age_cycles                in     24      age limit, 0 disables
flush_request             in     1       one-cycle host flush strobe
quiesce_request           in     1       one-cycle disable strobe
quiesce_sa                in     8       SA being disabled
quiesce_done              out    1       one-cycle acknowledge
sa_*                      --     --      SA context requester
event_*                   out    --      events
counters                  out    --      encap counters and gauges
idle                      out    1       idle condition of the lane's clock
                                         gate (section 1.4)
========================  =====  ======  ======================================

The lane's clock_enable is the gate's enable. The gate closes only when idle
is high, and idle is high only when in_ready, out_valid, sa_req_valid,
event_valid and quiesce_done are low and every counter is steady.

6.3 decap_lane #(TUNNEL)
------------------------

The decap lane ports are listed below.

========================  =====  ======  ======================================
Port                      Dir    Width   Meaning
========================  =====  ======  ======================================
in_*                      in     stream  outer frames from port TUNNEL+4
out_*                     out    stream  rebuilt inner frames to port TUNNEL
outer_link_up             in     1       outer port link status
inner_source_mac          in     48      station address of port TUNNEL
inner_destination_mac     in     48      tunnel inner peer address
gap_cycles                in     24      gap timer
quiesce_request           in     1       one-cycle disable strobe
quiesce_sa                in     8       SA being disabled
quiesce_done              out    1       one-cycle acknowledge
sa_*                      --     --      SA context requester
event_*                   out    --      events
counters                  out    --      decap counters and gauges
========================  =====  ======  ======================================

6.4 sa_context
--------------

The SA context carries thirteen requester ports as flattened buses (port n in
bits n*W+W-1 : n*W of each bus), quiesce_request[7:0] and quiesce_done[7:0]
(bit t for encap lane t, bit t+4 for decap lane t), quiesce_sa[63:0] (bits
8n+7 : 8n for lane n, held from the request to the lane's quiesce_done),
quiesce_outstanding (high while a request waits, is unacknowledged or its
internal write is not yet issued, section 1.4), a refused-write counter and
a rekey event port. Its req_ready is a
combinational grant, which the subsystem ANDs with the gate's enable before
it reaches the requesters (section 1.4).

6.5 sram_1r1w_ecc #(DEPTH, ADDRESS_WIDTH)
-----------------------------------------

The wrapper has one write port (write_enable, write_address, write_data[63:0])
and one read port (read_enable, read_address, read_data[63:0],
read_corrected, read_uncorrectable). Read data is valid in the cycle after
read_enable, decoded combinationally from the macro output, which has no
output register. A read of the address being written in the same cycle is
illegal and is caught by an assertion in simulation.

The decap lane does not use the wrapper. Its drain parses the word before
correction (section 5.5), so the lane instantiates the wrapper's parts
itself: the encoder on the write data, the macro, and the decoder on the
macro output, whose corrected data and flags go to the drain beside the raw
word. The SA context and the encap lanes use the wrapper.

6.6 Register bus
----------------

The host bridge passes one register access at a time to the register file
over the bus below, in the core domain. The register file runs on the
register clock (core_clk divided by two), so the bus uses a four-phase
handshake of levels, which each side samples on its own clock and which never
depends on the phase of the divided clock.

=================  =====  =====  ==========================================
Signal             Dir    Width  Meaning
=================  =====  =====  ==========================================
reg_request        in     1      access requested, held until reg_done
reg_write          in     1      1 write, 0 read
reg_address        in     16     byte address
reg_write_data     in     32     write data
reg_done           out    1      access finished, held until reg_request
                                 falls
reg_status         out    8      status byte of the host protocol
reg_read_data      out    32     read data, 0 unless the status is 0x00
=================  =====  =====  ==========================================

Directions are those of the register file. The request fields are stable
while reg_request is high, and reg_status and reg_read_data are stable while
reg_done is high. An access to the SA context window finishes only after the
SA context clear has ended. Strobes that the
register file sends to full-rate units (rule writes, flush requests) are one
core cycle wide, aligned to the divided clock's phase. At this bus, address
0x0008 (SOFT_RESET) reads 0, and a write is answered 0x00 and does nothing,
because the host bridge acts on SOFT_RESET itself.

The register file reads the MAC counters of the port bridges over the port
counter bus below, with the same four-phase handshake and directions. One
request bit is set at a time, and a bridge answers at the next visit of the
counter, within 12 core cycles.

=====================  =====  =====  ==========================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================
port_counter_request   out    8      bit n reads a counter of port n, held
                                     until port_counter_done bit n rises
port_counter_index     out    4      counter k, port register 0x08 + 4k, held
                                     until port_counter_done bit n rises
port_counter_done      in     8      bit n set when the read of port n has
                                     finished, held until port_counter_request
                                     bit n falls
port_counter_data      in     256    counter of port n in bits 32n+31:32n,
                                     held while port_counter_done bit n is high
=====================  =====  =====  ==========================================


7 Resets
========

7.1 Reset sources
-----------------

The reset controller runs on osc_clk and drives one reset per clock domain.
Each reset is asserted asynchronously and released synchronously to its own
clock, and is held for at least 16 osc_clk cycles after its last source has
cleared. The sources of each reset are listed below.

=========  ===========  =========================================================
Domain     Clock        Asserted by
=========  ===========  =========================================================
osc        osc_clk      board_reset_n only
core       core_clk     board reset, main PLL unlocked, SOFT_RESET bit 0
tx         tx_clk       board reset, main PLL unlocked, SOFT_RESET bit 1
sdram      sdram_clk    board reset, main PLL unlocked, SOFT_RESET bit 2
usb        usb_clk      board reset, bridge PLL unlocked, SOFT_RESET bit 3
rx n       rx_clk[n]    board reset, main PLL unlocked, receive clock n lost,
                        SOFT_RESET bit 4+n
=========  ===========  =========================================================

A receive domain whose clock has stopped is released a fixed number of
rx_clk cycles after the clock returns. The receive domains follow the main
PLL because the receive MAC of each port runs on tx_clk behind a copy of its
rx reset. A loss of lock therefore resets the core, tx, sdram and every rx
domain together, and its outcome is given in the Clock and Reset Plan,
section 3.2. The register clock is derived from
core_clk and shares the core reset. The osc domain holds only the reset
controller, so its reset is the board reset and resets every domain.

7.2 Effect of each reset alone
------------------------------

The table below gives what a reset of one domain clears and what it keeps.
Every other domain keeps running. A main PLL loss resets the core, tx,
sdram and rx domains together (Clock and Reset Plan, section 3.2).

The inner link and receive clock of a port bear only on its receive side.
While the inner port of tunnel t has no link or no receive clock, decap
lane t keeps rebuilding packets and the port's transmitter sends them at
line rate, where a PHY without link drops them. The decap lane is never
held by the inner link state.

=========  ======================================  ======================================
Reset      Clears                                  Keeps
=========  ======================================  ======================================
core       every core-domain flop: lanes,          nothing of the core domain. The
           classifiers, register file, trace       memories are overwritten by the
           merge, the core sides of all FIFOs,     clears. Other domains keep their
           every counter. Open, closed and held    state, and the MAC counters restart
           payloads are discarded without events   from zero because they live in the
           and without taking sequence numbers.    core domain.
           After release the SA context and the
           rules are cleared (sections 3.5 and
           4.1). A register access in flight
           is carried out again after the
           release, because the host bridge
           holds its request until it sees
           done. Its answer is that of the
           access after the release.
tx         the eight transmitters and the tx       every register, counter, SA and
           sides of the transmit FIFOs. Frames     buffer. The lanes keep their
           on the wire are cut.                    payloads and resume sending after
                                                   the release. The receivers run on
                                                   tx_clk but keep running, because
                                                   only their own resets clear them.
sdram      the SDRAM controller, the sdram side    everything in the core domain. Trace
           of the trace FIFO and the ring          records written meanwhile are lost
           pointers. The ring restarts empty       and counted (event 0x3F).
           after the SDRAM power-up sequence,
           and records already in it are not
           read again.
usb        the USB side of the host bridge and     every register. An access already
           of its command and answer FIFOs         passed to the register file is
                                                   carried out, and its answer is lost.
rx n       the pin capture and sample buffer of    everything in the core domain and
           port n, and through a copy of the       the transmit side of port n. The
           reset released on tx_clk, receiver n    link of port n is down until the
           and the write side of its receive       release, with the outcomes of a link
           FIFO                                    loss (sections 4.5 and 5.8) when n
                                                   is an outer port.
board      every domain, and the PHYs are reset    nothing
=========  ======================================  ======================================

7.3 Transfers across a reset
----------------------------

No port accepts a transfer while the logic behind it is in reset. The
crossings are listed in the Clock and Reset Plan, section 4. Each side
of an asynchronous FIFO tells the other side, through a synchronizer, that it
is in reset or has lost its clock. When one side of a FIFO enters reset or
loses its clock in mid-frame, the other side ends the open frame itself. The
outcome for each FIFO is listed below.

===============  =====================================  =====================================
Crossing         Write side resets or loses its clock   Read side resets
===============  =====================================  =====================================
receive          The core side ends the open frame      rx_valid stays low. The receiver
(tx_clk to       with one extra last word of eight      drops the frame it is writing and
core_clk)        zero bytes with error set, counted in  discards bytes until the next frame
                 RX_ABORTED. A half word already read   start.
                 is dropped. After the release the
                 receiver discards bytes until the
                 next frame start.
transmit         The tx side ends the frame on the      tx_ready stays low for new frames.
(core_clk to     wire with an inverted FCS, and         The rest of an open frame is taken
tx_clk)          discards words until the next frame    and discarded, counted in TX_DROPPED.
                 start after the release.
register         The request falls. An access already   The core drops the access in
request          passed to the register file is         progress. The usb side keeps its
(usb_clk to      carried out, and its answer is lost.   request and goes on taking command
core_clk, held   A partly received command and the      bytes into its FIFO, so the access
word)            bytes in the command and answer        is carried out again after the
                 FIFOs, which are on usb_clk, are       release and answered.
                 discarded.
trace            Records are dropped and counted        The core side drops records and
(core_clk to     (event 0x3F after the release).        counts them.
sdram_clk)
===============  =====================================  =====================================

A frame tail is therefore never spliced onto another frame. The transmit FIFO
takes and discards the rest of a frame that was open when the tx domain
reset. This is the one case in which a port keeps taking words while the
logic behind it is in reset, and it is needed because the sender would
otherwise be held in mid-frame. No word of that frame reaches the logic in
reset.

7.4 First cycle after a release
-------------------------------

Every port accepts a frame start or a command in the first cycle after the
release of the logic behind it, and the unit then behaves as after a board
reset. After a core release, SA context requests wait for the 2,048-cycle
clear, so a frame that arrives meanwhile waits for its SA read and is then
dropped (status 0x04 or 0x05), because no SA is enabled. The classifiers
and decap lanes take no port stream while the event counters clear their
192 words after a core release (192 cycles, 3.84 us), so every record of a
frame taken after the release is counted. The port receive FIFOs hold the
frames meanwhile, below their PAUSE threshold. A decap lane then takes the
first outer frame into its free slot while the frame's SA read waits, and
takes nothing more until that frame is dropped as an SA mismatch (status
0x17) about 2,056 cycles after the release. At line rate the outer receive
FIFO cannot hold what arrives meanwhile, and section 8.4 gives the outcome.

After the host bridge answers a soft reset command it takes no byte from
the bridge chip until the reset request's hold of 64 usb_clk cycles ends.
A command that the host sends after that answer therefore waits in the
chip and is answered after the reset. A command sent before the answer
arrives can be lost in a usb reset, so the host waits for the answer. The
register-level outcomes are given in the interface document.


8 Derivations
=============

8.1 Line rate
-------------

Every frame costs 20 byte times on the wire beyond its own length (7
preamble bytes, the SFD and a 12-byte gap), and one byte time is 8 ns. The
even mix of frame sizes from 64 to 1,518 bytes has a mean frame of 791 bytes,
811 byte times on the wire and a mean IP packet of 773 bytes (the frame less
the 14-byte header and the FCS). An outer frame at P = 2,048 carries 2,044
data bytes in 2,048 + 50 + 20 = 2,118 byte times. The resulting rates are
listed below.

==========================================  ===============================  ===========
Quantity                                    Arithmetic                       Result
==========================================  ===============================  ===========
inner IP rate, even mix                     125 MB/s x 773 / 811             119.14 MB/s
outer data capacity, P = 2,048              125 MB/s x 2,044 / 2,118         120.63 MB/s
outer link load, even mix                   119.14 / 120.63                  98.8 %
inner IP rate, 1,518-byte frames only       125 MB/s x 1,500 / 1,538         121.91 MB/s
overload, 1,518-byte frames only            121.91 / 120.63                  101.1 %
smallest P for the even mix                 125 x (P - 4) / (P + 70)         1,512 bytes
                                            >= 119.14, so P >= 1,509
outer data capacity, P = 512                125 MB/s x 508 / 582             109.1 MB/s
minimum frames per second                   125 MB/s / 84                    1,488,095
core cycles per minimum frame               50 MHz / 1,488,095               33.6
core cycles per 2,098-byte outer frame      2,098 / 2.5 bytes per cycle      839
core path per lane                          8 bytes x 50 MHz                 400 MB/s
==========================================  ===============================  ===========

The even mix at 100 % load therefore runs without PAUSE only at P of 1,512
bytes or more. A load of maximum-size frames alone exceeds the outer link by
1.1 %, so the encap lane runs out of buffers and the inner port sends PAUSE.
That load is outside the line-rate requirement, which is stated for the even
mix.

8.2 Encap buffers and SAs per tunnel
------------------------------------

A lane keeps at most eight payloads open. A ninth active SA on a tunnel forces
an eviction for nearly every packet change, and each evicted payload leaves
with part of its data area padded, so the outer link, already 98.8 % loaded,
falls behind. Line rate therefore holds for at most eight active SAs per
tunnel.

The buffer count follows from eight SAs that receive frames of one size in
turn. Their payloads then fill one after another, and each fill needs a new
buffer for the continuation while the full payload waits for the outer link.
With frames of the mean size the eight fills are spread over seven frame
times, 7 x 811 = 5,677 byte times. The outer link sends one payload per 2,118
byte times, so it completes two in that time. The peak is 8 open + 8 closed -
2 sent = 14 buffers. With minimum frames in turn the fills are spread over
only 7 x 84 = 588 byte times, no payload is completed, and the peak is 16
buffers.

The queue never holds more than one such wave. The next eight fills need 8 x
2,044 = 16,352 bytes of packets, which arrive in 16,352 x 811 / 773 = 17,156
byte times, while the eight closed payloads leave in 8 x 2,118 = 16,944 byte
times. With maximum-size frames alone the packets arrive in 16,766 byte
times, and the queue grows, as section 8.1 predicts. A packet that fills a
payload holds it until it ends. At P = 2,048 a packet spans at most two
payloads, and the held payload is one of the eight closed ones counted above.

The lane has 18 buffers, which covers the worst case of 16 with two whole
buffers to spare. The 4,608-word memory is nine 512 x 72 block pairs, 18 block
RAMs.

The estimate of eight block RAMs per lane holds eight buffers. With eight
payloads open, the first payload that fills finds no buffer for its
continuation, and the full payload cannot close before its packet ends, so the
lane would stall until an open payload is evicted. If the lane instead waits
for each full payload to leave, every fill stops the inner side for 2,118 byte
times, and a wave of eight fills takes 17,156 + 16,944 = 34,100 byte times for
16,352 bytes, about 60 MB/s against 119 MB/s offered. The estimate contradicts
the line-rate requirement, so the requirement is kept and the lane has 18
block RAMs.

8.3 Classifier search
---------------------

A rule is 160 bits, of which 153 are used. Five block RAMs side by side give
a 180-bit word, so one rule is read per cycle and 16 rules take 16 cycles,
against 33.6 cycles per minimum frame. One 36-bit-wide block RAM would need
five reads per rule, 80 cycles for 16 rules, which is 2.4 times the time
available. The search of one frame overlaps the arrival of the next. The
IPv6 destination address ends at frame byte 53, and the search (16 cycles)
and the SA read (at most 13 cycles of arbitration and 2 of latency) hold the
frame back by about 54 + 31 x 2.5 = 132 bytes.

8.4 Inner receive FIFO and PAUSE
--------------------------------

An inner receive FIFO holds 4,096 bytes in two block RAMs. When its free space
falls below a threshold, the port requests PAUSE, and the bytes that still
arrive are bounded as listed below.

=================================================  ============
Contribution                                       Byte times
=================================================  ============
own transmitter finishes a maximum frame           1,538
PAUSE frame with preamble                          72
partner reaction, 1,024 bit times at 1 Gb/s        128
PHY and cable latency, both ways (assumed 2.4 us)  300
partner finishes a maximum frame                   1,538
total                                              3,576
=================================================  ============

The partner reaction time is taken from IEEE 802.3, Annex 31B. The threshold
must therefore be at least 3,576 bytes of free space. The port adds 24
bytes (LOOP_BYTES) to it for the request loop below, so XOFF is requested
when more than 496 bytes (124 words) are held. At line rate the
classifier holds back about 132 bytes (section 8.3), so PAUSE is sent only
when the encap lane stops taking packets, for example when it has no free
buffer. While the XOFF level holds, the port sends XOFF again once 2^21
tx_clk cycles (16.8 ms) have passed since the last PAUSE frame started,
inside the 65,535 quanta (33.6 ms) that it asks for, and PAUSE_SENT counts
each one.

The request is raised from the fill that the core side sees, which trails
the bytes at the pins. The stages from the receive MAC's decision to write a
word are listed below, with their worst case.

=================================================  ===========  ============
Stage                                              Cycles       Time (ns)
=================================================  ===========  ============
MAC decision to FIFO write                         1 tx_clk     8
write pointer to published gray pointer            1 tx_clk     8
pointer synchronizer, with the sampling phase      3 core_clk   60
gray decode in two one-LUT stages                  2 core_clk   40
fill compare to xoff_level                         1 core_clk   20
xoff_level synchronizer, with the sampling phase   3 tx_clk     24
PAUSE request to the transmitter's decision        1 tx_clk     8
total                                                           168
=================================================  ===========  ============

These stages add 21 byte times. In front of them the receive path holds the
bytes of the word in the pin capture and sample registers, the sample buffer
(up to 10 entries at its peak fill, Clock and Reset Plan section 4.1), the
buffer's write pointer synchronizer, the MAC's byte register, its 4-byte FCS
delay line and the word being packed. The whole loop is measured by the
RGMII bench (rgmii_pause_loop_tb) from the pin time of the byte that
completes the XOFF word to the first cycle of the PAUSE request. It is 44
byte times with the receive clock 100 ppm above tx_clk, where the sample
buffer reaches a fill of 9, and 40 byte times 100 ppm below it (make
test-rgmii at commit 5b112ac). The stages
in front of the MAC decision therefore add about 23 byte times. The first
word of a frame is published up to 5 byte times later still, when the type
field has shown that the frame is not a PAUSE frame, so the loop is at most
49 byte times.

A maximum frame of 1,518 bytes writes 379 words (its 1,514 bytes before the
FCS) in 1,538 byte times. The XOFF request is raised at a fill of 125 words
and leaves 899 words free. In 3,576 + 49 = 3,625 byte times at most two
whole maximum frames and 549 byte times of a third arrive, which write 2 x
379 + 138 = 896 words, and a mix of smaller frames writes no more, because
every frame spends 20 byte times on preamble and gap. The headroom therefore
holds with 3 words to spare, and the loop may grow to 64 byte times before
the 899 words are reached. The bench fails when the measured loop and the 5
byte times of a first word exceed that limit. The earlier threshold of 131
words allowed 40 byte times, which the loop exceeds.

The threshold must also stay above what a port holds while its stream waits
for the event counter clear after a core release (section 7.4). The receive
FIFO restarts empty at the release, and 3.84 us of line rate bring at most
480 bytes (120 words), 5 words below the threshold.

The registered full, empty and mark flags of the FIFOs delay a word or a
mark by at most one clock when the FIFO is within one word of full or empty,
and never limit the rate while more words are held. The receive FIFO's core
side reads one word per core_clk cycle (200 MB/s) against at most 125 MB/s
written, and the transmit FIFO's core side writes one word per core_clk
cycle against 125 MB/s read, so line rate holds without PAUSE. A word of
the transmit FIFO reaches its read side at most one core_clk and six tx_clk
cycles (68 ns) after it is written, two tx_clk cycles later than before,
and a release mark written with it arrives about four tx_clk cycles earlier.
The transmitter needs the second word of a frame 13 tx_clk cycles after it
sees the mark, so a released frame does not underrun.

An outer receive FIFO holds 2,048 bytes in one block RAM, which is less than
this headroom and less than a 2,098-byte outer frame. PAUSE cannot protect
it, so its XOFF level is half the FIFO. It does not need PAUSE in normal
operation, because the decap lane takes every outer frame at up to 400 MB/s
into the slot that is always kept free, and stops only for its header SA
read of at most 15 cycles (38 bytes).

After a core release the lane stops for much longer (section 7.4). It takes
the first frame that starts after the release from cycle 192, and then
nothing until that frame's SA read returns, 2,056 cycles after the release
in the top-level case below. With back-to-back 2,098-byte frames, one every
847 cycles, the next frame fills the FIFO at 2.5 bytes per cycle. A frame's
data can fill the FIFO only up to one word short of full, because its
closing word must always fit. When the first frame starts less than about
377 cycles after the release, the next frame reaches that limit before the
lane resumes and is cut with an errored last word, which the lane drops with
status 0x15. Below about 357 cycles the frame after that also finds the FIFO
full at its start and is dropped whole. Each such frame counts once in
RX_OVERFLOW_DROPS. Below about 784 cycles the FIFO also passes its XOFF
level, and the port then sends an XOFF and an XON PAUSE frame, because
PAUSE_ENABLE returns to 0xFF with the core. A far end that obeys the XOFF
holds back the frame after the cut one, so only the cut frame is lost.
Every SA is disabled after a core release until the host writes it again,
so these frames would be dropped with status 0x17 anyway, unless the host
enables their SA within about 2,600 cycles (52 us) of the release.

The outcomes of the RGMII bench rgmii_outer_release_tb (make test-rgmii at
commit 247d6c4) are listed below. The bench drives an outer port with
back-to-back frames that ignore PAUSE, and takes its stream as the lane does
after a release, resuming at cycle 2,056. A lane that resumes later moves
the limits by the same number of cycles.

=====================  =================  =============  ==========
Release to next frame  RX_OVERFLOW_DROPS  Frames taken   PAUSE_SENT
start (cycles)                            with error
=====================  =================  =============  ==========
30 to 345              2                  1              2
367                    1                  1              2
390 to 770             0                  0              2
810                    0                  0              0
=====================  =================  =============  ==========

make test-top-outer-release runs the whole design with the release 248
cycles before a frame start, and both runs pass the run checker (commit
4a724fa). With a far end that ignores PAUSE it finds 2 overflow drops, and
with one that obeys it 1, in both cases with 2 PAUSE frames, one errored
frame and the lane's first record 2,056 cycles after the release.


8.5 Decap slot budget
---------------------

A lane holds at most 15 payloads, because one of its 16 slots is kept for the
arriving frame. A payload of 2,044 data bytes takes the inner transmitter
2,044 x 811 / 773 = 2,144 byte times (17.2 us, 858 core cycles) to send. At
an inner load rho, the tunnel's payloads arrive every 2,144 / rho byte times.

A packet is sent only when every payload that it spans is held (section 5.5),
so each SA keeps its newest payload while the packet at its end waits for the
next payload of the SA. Nearly every payload ends inside a packet, so with m
SAs in turn the lane holds about m slots in steady traffic, and one more while
the drain sends the rest of a payload whose packet has just been completed.
The full-length line-rate run with eight SAs (commit 0b2314b, record
2026-12-22-top-full-length-10000) held 9.2 to 9.6 slots on average and 12 at
most, counting the slot of the arriving frame.

At 100 % load the inner transmitter has no spare time, because the decap lane
rebuilds exactly the frames that its inner port received. Every drain stall
leaves a backlog that never clears, the one-cycle stall on a slot word with
an ECC error (section 5.5) among them. A reorder of depth k leaves k payloads
behind, and a lost payload leaves up to W. A receive clock 100 ppm above
tx_clk brings 125 MB/s x 100 ppm = 12.5 KB/s more than the transmitter can
send, one 2,044-byte slot every 164 ms, and 15 slots in 2.45 s. At 100 % load
the slots therefore never run out only when the channel keeps order and loses
nothing and every inner receive clock is at or below tx_clk. The line-rate
runs are set up that way.

With a lossy channel the load must leave time to clear each event. A dropped,
corrupted or late payload n of SA s stalls the drain of s until payload n+W
of s arrives (beyond-window) or the gap timer fires. With m SAs in turn that
is min(m x W, G) tunnel payloads, where G = GAP_TIMER_CYCLES x rho / 858 is
the gap timer in payload times (116.6 rho at the default). Meanwhile s holds
W slots: payload n-1, whose last packet runs into n, and payloads n+1 to
n+W-1. Each of the other m - 1 SAs holds its newest payload, and the drain
can hold one more. Payload n+W then needs one slot while one stays free. When
the stall ends the W held payloads of s become drainable at once. The
transmitter gains 1/rho - 1 payloads of work on each arrival, so this backlog
clears after W x rho / (1 - rho) further tunnel payloads. Slots never run out
when

* W + (m - 1) + 1 + 1 <= 15, that is W + m <= 14, and
* successive channel events on a tunnel are at least min(m x W, G) +
  W x rho / (1 - rho) tunnel payloads apart, and
* a held (reordered) payload is released within G payload times, so that the
  gap timer never declares a merely delayed payload lost.

The lossy-channel runs use rho = 80 %, W = 8, eight SAs per tunnel, at least
128 outer frames between channel events on a tunnel and hold depths of at
most 16 frames. The arithmetic is listed below.

=====================================  ================================  ===========
Condition                              Arithmetic                        Result
=====================================  ================================  ===========
slots held when payload n+W commits    8 + 7 + 1 + 1                     17 > 15
gap timer in payload times             100,000 x 0.8 / 858               93.2
stall                                  min(8 x 8, 93.2)                  64
backlog clearing                       8 x 0.8 / 0.2                     32
event spacing needed                   64 + 32                           96 <= 128
longest hold                           16 x 858 / 0.8 cycles             17,160 <
                                                                         100,000
clock drift, 100 ppm                   against 20 % spare                negligible
=====================================  ================================  ===========

The first condition is not met, so a dropped payload in these runs can fill
the lane, and their losses come from the channel and from slot exhaustion. A
window of 6 with eight SAs, or a window of 8 with six SAs, meets it. A
refusal declares the refused payload lost together with the gap that it
closes (section 5.4), so an exhausted lane recovers at the next arrival of a
stalled SA rather than at the gap timer. The model takes the refusals from
the trace. A directed case drives slot exhaustion on purpose (section 10).

8.6 SA context load
-------------------

The SA context grants one request per cycle, 50 million a second. At line
rate with minimum frames, the four classifiers read one word per frame (5.95
million a second), the four decap lanes read one word per outer frame header
(at most 5.95 million a second), and the encap lanes need about six
operations per payload (open, sequence number, two header reads, two counter
updates) at 59,018 payloads a second per lane (1.4 million a second). The
total is about 13.3 million a second, 27 % of the grants. A request waits at
most 12 grants (section 3.2).

8.7 Block RAM
-------------

The block RAMs of each unit are listed below. In a buffer memory every whole
row of 2,048 words is built of eight 2048 x 9 blocks, and the remainder of
512 x 72 pairs of 512 x 36 blocks. Both shapes hold 18 Kbit of data a block,
so the count is the same, and the decap slot memory needs a two-way row
select instead of an eight-way one. A 2048 x 9 block keeps two words in one
row of its array, so a read must never address the other word of a row that
is written in the same cycle. The slot and payload memories meet this because
a slot or buffer is never read while it is written. The SA context and the
drop counters can read and write neighbouring words in the same cycle, so
their memories are built of 1024 x 18 blocks, which keep one word in a row,
as two rows of 1,024 words with a two-way row select. The FPGA wrapper stops
the simulation when the rule is broken.

The command and answer FIFOs of the host bridge are inferred by yosys into
2048 x 9 blocks. Where yosys cannot show that a read never meets a write to
the same entry, it delays the block's write by one clock and bypasses it in
the fabric to keep the read-first order of the RTL. A read of either FIFO
therefore waits while its row is written in the same clock or was written in
the clock before, which holds for both forms, and the bridge stops the
simulation when a read meets such a write. With these waits yosys maps both
writes without the delay.

==========================  =====  ===========  ==================  ======  ========
Unit                        Count  Each         Memory              Total   Estimate
==========================  =====  ===========  ==================  ======  ========
RGMII port bridge, inner    4      3            4 KB receive,       12      8
                                                2 KB transmit
RGMII port bridge, outer    4      2            2 KB receive,       8       8
                                                2 KB transmit
SA context                  1      8            2,048 x 72          8       8
Inner classifier            4      5            16 x 180            20      4
Encap lane                  4      18           4,608 x 72          72      32
Decap lane                  4      16           4,096 x 72          64      64
Host bridge                 1      2            command, answer     2       2
Trace capture               1      6            record and          6       6
                                                readout FIFOs
Event counters              1      1            256 x 32            1       0
Drop counters               1      8            2,048 x 72          8       0
total                                                               201     132
==========================  =====  ===========  ==================  ======  ========

The device has 208 block RAMs in four rows of 52. Each tunnel takes one row
and needs 3 + 2 + 5 + 18 + 16 = 44 of its blocks. The shared units need 8 +
2 + 6 + 1 + 8 = 25 blocks, placed in the 4 x 8 = 32 left over, so 7 blocks of
the device stay free. Every block is bound to its site before placement.
The order of the tunnels on the rows and the sites of each group are given
in the floorplan.

8.8 ECC logic
-------------

One SECDED encoder and decoder pair costs about 240 LUTs (55 for the
encoder and 185 for the decoder, synthesized alone), because the check bits
share four-bit XOR groups of the data. There is one pair per memory, ten in
all (four encap lanes, four decap lanes, the SA context and the drop
counters), which is 10 x 240 = 2,400 LUTs of the 3,000-LUT estimate for the
wrapper set. The clock gates and the divider take most of the remaining 600
in the ASIC build and almost none in the FPGA build, where they are enables.
A pair per 2 KB buffer, 72 encap and 64 decap buffers, would have cost
about 136 x 240 = 32,640 LUTs.

8.9 Pins
--------

The pins are counted below.

==========================================  =====  ========
Group                                       Pins   VCCIO
==========================================  =====  ========
RGMII, 8 ports x 12                         96     2.5 V
PHY management and resets, 2 x 3            6      2.5 V
oscillator and board reset                  2      2.5 V
SDRAM: 32 data, 13 address, 2 bank,         57     3.3 V
4 mask, 6 clock and control
USB FIFO bridge: 8 data, 7 control          15     3.3 V
total                                       176    of 205
==========================================  =====  ========

The 2.5 V side banks use 53 of 65 pins on the left and 51 of 67 on the right.
The 3.3 V banks (0, 1 and 8) hold 60 + 13 = 73 pins against 72 needed, so the
bridge is split between bank 8 and the top banks. Bank 8 holds the sysCONFIG
dual-purpose pins, so the device is configured over JTAG and the bitstream
releases them to user I/O. The assignment is given in the pin and bank plan.

8.10 Trace bandwidth
--------------------

One 16-byte record per minimum frame on all eight ports is 8 x 1,488,095 x
16 = 190.5 MB/s. The SDRAM gives 400 MB/s, of which 70 % (280 MB/s) is taken
as usable, so the records use 68 % of it. Refresh every 7.8 us and a row
change every 2 KB cost about 2 % of the bus. The 64 MB ring (67,108,864
bytes) holds 0.35 s of that traffic.

8.11 Drain loop
---------------

The drain loop runs from the slot block's output through the row select of
the 2048 x 9 blocks, the choice between the raw word and its registered
copy, the parse and the drain decision into the drain's state registers
(start, word, slot, mode, fetch, in_packet and the outcome strobes). Beside
it the syndrome tree (an XOR of 22 to 29 bits per check bit, the stored
check bit and 21 to 28 data bits), its zero test and the stall enable reach the clock enables of the same registers. The
next read address is formed from those registers in the following cycle,
on a separate and shorter path to the block's address inputs, so the
correction no longer lies on the loop.

At grade 8 the B-port clock-to-output of a block is 4.26 ns, the same for
every port width in the timing data (the A port would give 4.07 ns, but the
read leaves on the B port), and nextpnr gives a flip-flop's clock enable no
setup time. At 50 MHz this leaves 15.74 ns for the logic and the routing of
the loop. Out of context the lane must meet 66.7 MHz (15.0 ns), which leaves
10.74 ns. The margin of 5 ns is kept for the routing that the lane gains in
the whole design, where the loop grew by 2.5 to 2.8 ns over its
out-of-context delay on seeds 2 to 4 of commit 4ec98d9, and by up to 3.3 ns
in a design with the correction in the loop (record 2026-12-22-drain-ecc,
section 6).

The loop paths of ``make ooc UNIT=decap_lane SEED=1`` at commit edfe0d4 are
listed below. The lane reaches 59.84 MHz, short of the out-of-context
target.

==========================================  ============  ==================
Path                                        Arrival (ns)  Levels
==========================================  ============  ==================
slot block DOB8 to in_packet clock enable   16.71         11 LUT4, one carry
                                                          chain
slot block to fixed_valid clock enable      15.02         --
(stall enable)
drain registers to slot block address       11.52         --
(ADB13)
==========================================  ============  ==================

The worst path takes 6.98 ns of logic and 9.73 ns of routing. Its carry
chain is a 16-bit length compare.


8.12 Clock rates
----------------

The clock rates follow from the interfaces they serve, as listed below.

==============  =========  =========================================  ============
Clock           Frequency  Arithmetic                                 Rate
==============  =========  =========================================  ============
osc_clk         25 MHz     main PLL VCO 500 MHz = 20 x 25 MHz         --
tx_clk, rx_clk  125 MHz    4 bits on both edges                       1 Gb/s
core_clk        50 MHz     VCO / 10, 64 bits a cycle                  3.2 Gb/s per
                                                                      lane
register clock  25 MHz     core_clk / 2                               --
sdram_clk       100 MHz    VCO / 5, 32 bits a cycle                   400 MB/s
usb_clk         60 MHz     8 bits a cycle from the bridge chip        60 MB/s
==============  =========  =========================================  ============

The core path gives each lane 3.2 times the line rate, which covers the
per-packet overhead of realignment and header work. A register write is seven
bytes on the bridge and a read answer five, so the host bridge is never the
limit of a register sequence.

8.13 Figures kept against the estimates
---------------------------------------

The requirements fix four tunnels, 256 SAs, sixteen 2 KB reorder slots per
decap lane, line rate on all eight ports and the unit estimates. Where an
estimate contradicts a requirement, the requirement is kept and the arithmetic
is recorded, as listed below. The LUT estimates are neither padded nor cut.

=============================  ===============  ==========  ==================
Figure                         Estimate         Kept        Arithmetic
=============================  ===============  ==========  ==================
encap block RAMs per lane      8                18          section 8.2
classifier block RAMs          1                5           section 8.3
inner port bridge block RAMs   2                3           section 8.4
block RAMs in total            132 of 208       201 of 208  section 8.7
pins                           about 175        176         section 8.9
ECC wrapper LUTs               3,000            2,450 for   section 8.8
                                                the pairs
=============================  ===============  ==========  ==================

8.14 Port counter widths
------------------------

Each port bridge keeps its twelve 32-bit totals in a distributed RAM and adds
one counter's increment per core cycle, so every counter is visited once in
12 core cycles (240 ns). An increment is the difference of two source counts
taken at two visits, so a source count must not wrap within the 240 ns
between them. The source counts restart from zero at a core reset only, and
a lone receive or transmit reset leaves them running, so no span is longer.

A span of T holds at most the whole part of T / P plus 2 events of period P,
one for the alignment of the span and one for a sample that resolves to the
older count. A clock 100 ppm fast adds less than 0.01 event. The widths follow
in the table below. Core-domain counts need no sampling margin.

=================  =======  ======  =====  =====  ==================================
Events             Period   240 ns  Width  Limit  Counters
=================  =======  ======  =====  =====  ==================================
octets             8 ns     32      7      127    RX_OCTETS, TX_OCTETS
runts, cut frames  24 ns    12      5      31     RX_LENGTH_ERRORS, RX_OVERFLOW_DROPS
frames             672 ns   2       3      7      RX_FRAMES, RX_FCS_ERRORS,
                                                  TX_FRAMES, TX_UNDERRUNS, PAUSE_SENT
core events        40 ns    6       3      7      RX_ABORTED, TX_DROPPED,
                                                  PAUSE_RECEIVED
=================  =======  ======  =====  =====  ==================================

The receive MAC needs three samples from one frame start to the next (the SFD,
the end and the status), and it takes at most one sample per tx_clk cycle,
which sets the period of a runt. A frame of 64 bytes or more takes 84 byte
times with its preamble and gap. Core events are taken as one per two core
cycles, well above their real rate of one per frame or per reset. One block
RAM for all 96 counters would visit each counter once in 96 cycles (1.92 us),
and the octet and runt counts would then need 9 and 8 bits.

8.15 Payload age limit
----------------------

A packet that splits opens its continuation payload at the split. The far
end cannot start its gap timer for that payload any earlier, because it
waits either at the split packet, whose first payload closes after the
split, or on a later payload of the SA, which closes after the continuation.
The continuation must then arrive within the far end's gap timer G. Its
longest path at P = 2,048 is listed below for an age limit A and a network
that reorders a payload by up to R. One byte time is 0.4 core cycles.

=====================================  =====================================  ===========
Step                                   Arithmetic                             Core cycles
=====================================  =====================================  ===========
age limit                              ENCAP_AGE_CYCLES                       A
slot scan                              one of eight slots per cycle           8
packet still being appended            1,538 byte times x 0.4, rounded up     616
closed payloads sent ahead             17 other buffers x 848 (2,118 byte     14,416
                                       times x 0.4, rounded up)
own frame, FIFOs, MACs, PHYs and       848, plus 152 assumed                  1,000
cable
network reorder                        --                                     R
total                                                                         A + 16,040 + R
=====================================  =====================================  ===========

The rule is therefore A + 16,040 + R < G. With the reset values A = 60,000
and G = 100,000 the network may hold a payload back by up to 23,959 cycles
(479 us). The lossy runs hold one for at most 17,160 cycles (section 8.5),
which leaves 6,799 cycles. The largest limit for a gap timer G is
G - 16,041 - R, which is 83,959 cycles with no reorder. The reference model
computes both figures, and its unit tests check the reset values against
them.

The idle timer cannot give this bound, because a payload that is written
once in every idle time never goes idle. Without the age limit an SA that
writes a 100-byte packet every 6,000 cycles keeps a 2,044-byte payload open
for about 120,000 cycles, past the default gap timer.

The limit is a register, ENCAP_AGE_CYCLES, rather than a figure derived from
GAP_TIMER_CYCLES, because the timer that matters is the far end's, set on
another device for its own network, while the local GAP_TIMER_CYCLES times
this device's decap lanes. The register is set like ENCAP_IDLE_CYCLES, in
core cycles, from the peer's gap timer and the network's reorder with the
rule above. A limit below ENCAP_IDLE_CYCLES is allowed, but then every close
of a sparse SA is an age close. The queue term assumes that the outer port
is not paused. A PAUSE from the next hop can stop the outer transmitter for
up to 65,535 quanta (33.6 ms), which no age limit bounds.


9 Protocol model check
======================

The window protocol and the decap pipeline are model-checked in Murphi, and
the models, what they leave out and what they found are recorded in the
shoal-iptfs Decap Window Model Checking document.

The checks led to three rules that are now part of section 5: the flush
limit of section 5.8, the order of a commit and a gap expiry in one cycle
and the waiting test of section 5.6. They also fixed one rule of the lane's
own design. The lane keeps the head of every SA that holds a slot or has a
frame in flight in a register, because the drain needs the head in every
cycle, and word 2 of the SA context is the home copy. A head goes back to
word 2 when its SA goes idle, and the register is released only after that
write has been granted and only if the head has not moved since, so that a
header read never sees a stale head. Head reads for headers go ahead of head
writes on the SA context port.


10 Test plan
============

10.1 Top-level cases
--------------------

The top-level testbench runs the cases below on shoal_top, each named
``tb_top:<case>``. Every case is checked by the run checker against the
reference model, frame for frame and record for record, and by the counters
read back over the host bridge. The pass condition column gives what a case
checks beyond that.

=============================  ==============================================  ==========================================
Case                           Traffic and events                              Pass condition
=============================  ==============================================  ==========================================
smoke                          short even mix on every tunnel, two SAs per     no drop, no PAUSE
                               tunnel, in-order channel
drifting_clocks                as smoke, every receive clock offset within     no drop, no PAUSE
                               100 ppm, inner clocks at or below tx_clk
line_rate                      full length, 100 % load, even mix, eight SAs    no PAUSE, no drop, outer load about
                               per tunnel, at least 1,000 frames per inner     98.8 %, slots in use at most 3
                               port, in-order channel
lossy                          full length, 80 % load, W = 8, lossy channel    no slot exhausted, every loss matches a
                               as section 8.5                                  channel event
encap_lockstep_minimum         eight SAs in turn with 64-byte frames at 100 %  buffers in use at most 16, no PAUSE
                               load
classifier_ipv6_minimum        minimum IPv6 frames at 100 % load matching      no drop, no PAUSE
                               only rule 15
classifier_rules               IPv4 and IPv6 rules, overlapping prefixes,      every status as the model
                               DSCP match, miss to the default SA, miss with
                               no default, non-IP and malformed frames
inner_pause_headroom           16 SAs per tunnel in turn with 64-byte frames   PAUSE sent, RX_OVERFLOW_DROPS 0
                               at 100 % load, so every packet evicts and the
                               encap lane runs out of buffers, PHY model
                               obeying PAUSE after its frame
pause_obeyed                   PAUSE of 200 quanta from an inner PHY in        no frame started within the quanta,
                               traffic                                         PAUSE_RECEIVED 1
rollback_mid_word              errored inner frame starting mid-word after     restored word as the model
                               another packet
payload_512_straddle_error     P = 512, 1,500-byte packet from the last byte   rollback over four payloads, then the
                               of a payload, ending in error, then good        same packet delivered
payload_size_504_refused       enable of an encap SA with P = 504              status 0x01, REFUSED_SA_WRITES 1
eviction_ninth_sa              nine SAs on one tunnel                          closes by eviction as the model
idle_close                     sparse traffic, short ENCAP_IDLE_CYCLES         idle closes allowed by the model
host_flush                     FLUSH while a packet is being packed            packet whole, flush closes as the model
rekey_under_traffic            disable, quiesce, rewrite and enable of an SA   no payload with a new SPI and an old
                               on every tunnel under traffic                   sequence number
write_enabled_sa_refused       writes to words 0 to 7 of an enabled SA         refusals and count as the interface
sequence_top                   sequence numbers preset near 0xFFFFFFFF on      stop, drops 0x06, event 0x20, head
                               both sides, through the stop and a rekey        0x100000000, later payloads replays
sequence_zero_refused          outer payload with sequence number 0            status 0x19
replay_far_behind              head 0x80000010, replay of sequence number 5    status 0x14, head unchanged
stale_head_replay              one SA, copies right after their payloads, a    status 0x14 for every copy, and in each
                               held payload, the lane's head register ahead    lane a copy tested while its head
                               of word 2 (subsystem bench)                     register is ahead of word 2
window_backlog                 W = 4, inner port paused, payload 14 arrives    payload 14 kept inside the window
                               while 10 is held
exhaustion_no_gap              inner port paused, in-order payloads fill 15    status 0x18, refused payload at the head
                               slots                                           declared lost, traffic resumes after the
                                                                               pause
exhaustion_with_gap            directed exhaustion with a gap held             refusals and gap declarations allowed
exhaustion_ends_stall          W = 15, one SA, payload n dropped, so payload   at most one refusal on each tunnel
                               n+15 finds 15 slots held (subsystem bench)
window15_reorder14_straddle    W = 15, reorder depth 14, a packet straddling   no exhaustion, packet delivered
                               into the delayed payload
late_copy_races_gap_timer      late copy of the head payload arriving as the   one outcome, late or kept, slot freed
                               gap timer fires
slow_sa_lossless               packet spanning into a payload that the far     no packet lost
                               end fills every 2,400 cycles, idle time 3,000,
                               gap timer 10,000, lossless channel
drain_two_sas_ready            two SAs with a backlog for the drain at once    each SA's order kept, both drain, no
                               (subsystem bench)                               loss; order across SAs free
beyond_window_bad_fcs          beyond-window frame with a bad FCS              status 0x15, window unchanged
duplicate_late_replay          duplicates inside and below the window          statuses 0x13, 0x12 and 0x14
gap_timer_split_packet         split packet waiting, nothing held above the    gap declared for the head alone
                               head
outer_link_down_flush          link down and up on one outer port in traffic   closes 0x24, drops 0x07, flush 0x13,
                                                                               resync, other tunnels untouched
outer_rxc_loss_line_rate       outer RXC stopped for longer than the gap       losses as the model, other tunnels at
                               timer at 100 % load on all ports                93 % of line rate or more with no idle
                                                                               time above 2,200 byte times, no PAUSE,
                                                                               the tunnel sends again after
outer_link_loss_line_rate      as above with the in-band link down             as above
inner_rxc_loss_line_rate       as above on an inner port                       as above
inner_link_loss_line_rate      as above on an inner port, in-band link down    as above
outer_rxc_stop_mid_frame       outer RXC stops 700 bytes into a payload,       no spliced frame, status 0x15, frame in
                               frame offered in the first cycle after          the first cycle accepted
                               release
outer_rxc_stop_in_header       outer RXC stops when 40 bytes of a payload      status 0x15 with SA 0 and sequence
                               have reached the lane (subsystem bench)         number 0, window unchanged
inner_rxc_stop_mid_frame       as above on an inner port                       rollback, no spliced packet
tx_reset_mid_frame             tx soft reset in mid-frame on all ports,        TX_DROPPED counts, no spliced frame
                               frame offered in the first cycle after
                               release
rx_reset_mid_frame             rx soft reset of one port in mid-frame          RX_ABORTED counts, other ports untouched
core_reset_mid_traffic         core soft reset in traffic                      reset values read, traffic after
                                                                               reconfiguration as the model
core_reset_first_cycle         as above, frame in the first receive clock      frame dropped with status 0x04 or 0x05
                               after the release                               and counted
sdram_reset_mid_traffic        sdram soft reset in traffic                     traffic untouched
usb_reset_mid_command          usb soft reset, next command sent as soon as    answer to the new command correct
                               the answer arrives
usb_reset_first_cycle          usb soft reset, command waiting in the bridge   answer to the new command correct,
                               chip at the release                             registers kept
board_reset_mid_traffic        board_reset_n pulsed in traffic                 as core_reset_mid_traffic
main_pll_unlock                main PLL input stopped in traffic               as core_reset_mid_traffic
main_pll_receive_reset         as above                                        tx_clk side of every receive path reset
bridge_pll_unlock              bridge PLL input stopped, command sent during   registers kept, answer correct, traffic
                               the loss                                        untouched
host_protocol                  unknown commands, 0xA3, unaligned, unmapped     statuses as the interface, realignment
                               and read-only addresses, GAP_TIMER_CYCLES 0,    by seven 0x00 bytes
                               back-to-back commands
=============================  ==============================================  ==========================================

10.2 Other runs
---------------

The runs below cover what the top-level cases do not.

===============================  ===================================================================
Run                              Content
===============================  ===================================================================
model unit tests                 hand-worked cases through the reference model, every row of the
                                 drop-reason table and the merge queue patterns of section 11.8
                                 (make test-model)
protocol model check             the Murphi models outside CI (make model), and their counterexamples
                                 as case files in tests/cases/model_check/
wrapper comparison               the same traffic through the ASIC and FPGA SRAM wrappers, compared
                                 cycle for cycle, single and double bit errors, in the encap lane's
                                 shape and in a shared-row shape of 2,048 words whose reads meet
                                 writes of the next word (make test-wrappers)
synthesis report                 LUTs and block RAMs per unit against section 8.7 (make synth)
out-of-context decap lane        drain-loop path at 66.7 MHz (make ooc UNIT=decap_lane)
slot memory errors               data-bit and check-bit flips in every decap slot word, checked
                                 against the model, each stall counted once, and one double-bit
                                 error in a stored length field per run, checked for the stall
                                 count, the error flag of the packets in the word and the model's
                                 frames from the next payload on (make test-decap-ecc)
drain step cycles                every word parsed in directed slots against the table of section
                                 5.5, on both builds (make test-decap-drain)
drain entries                    no start or first word of the drain before its count in section 5.5
                                 (make test-drain-entry)
unwritten slot words             slot words and successor pointers filled with errors at time zero,
                                 no stall and no count (make test-decap-unwritten)
outer release                    outer port 4 at line rate across a core reset on the whole design,
                                 overflow drops and PAUSE frames of section 8.4
                                 (make test-top-outer-release)
RGMII port benches               PAUSE loop from the pins with RXC 100 ppm fast and slow, a
                                 9,000-byte frame and a long false carrier into the sample buffer,
                                 clock-loss detector at 125, 25 and 2.5 MHz, the outer receive FIFO
                                 across a core release at line rate (make test-rgmii)
four-state run                   Icarus run with no unknown control output after reset
netlist smoke                    smoke on the synthesized netlist
===============================  ===================================================================

The model case files are listed below with the rule that each shows.

==================================  ===============================================
File in tests/cases/model/          Rule
==================================  ===============================================
encap_split_block_offset            split with block offset
encap_three_payloads                packet spanning three payloads at P = 512
encap_rollback_mid_word             rollback restores the kept word
encap_rollback_first_packet         rollback of a packet at data byte 0
encap_eviction_ninth_sa             eviction of the least recently written
encap_stop_rekey                    stop at 0xFFFFFFFF and rekey event
decap_middle_drop                   packets spanning a lost payload are lost
decap_duplicate_late_replay         duplicate, late and replay outcomes
decap_beyond_window                 beyond-window move and losses
decap_head_at_top                   head 0x100000000 refuses everything
decap_sequence_zero                 sequence number 0 refused
decap_replay_unsigned               replay far behind the head
decap_window_backlog                head separate from the drain position
decap_gap_split_packet              gap timer for a waiting split packet
decap_exhaustion                    refusal when no slot would stay free
decap_refusal_moves_window          refusals beyond the window and at the head
decap_flush_link_down               flush on link down
==================================  ===============================================


11 Per-SA drop-reason counters
==============================

11.1 Counting
-------------

Every drop of a frame, packet or payload of a known SA already produces a
trace record that carries the SA, the event type and the status. The unit
drop_counters sits on the merged record stream, the same stream that feeds
the tunnel counters, and keeps one 32-bit counter per SA and reason. An SA
has one direction, so an encap SA uses reason indexes 0 to 15 and a decap SA
indexes 16 to 31, and counter slot r mod 16 of the SA holds reason r. Only
records with bit 64 set (section 2.5) and a port other than 15 are counted.
A counted record adds the 32-bit count of events 0x10, 0x11 and 0x13, and 1
for every other event. A record with count 0 changes nothing. Counters wrap
at 2^32.

11.2 Reason table
-----------------

The reasons are listed below with the one record that counts each. No other
record is counted. In particular, statuses 0x00, 0x02, 0x03, 0x04, 0x10 and
0x11 of event 0x01, every event 0x02, event 0x12, event 0x21 and event 0x3F
are never counted, and indexes 6 to 15 and 29 to 31 stay 0.

=====  ======================================  =========================================
Index  Reason                                  Counting record
=====  ======================================  =========================================
0      inner packet errored or rolled back     event 0x03 status 0x01 (encap lane), or
                                               event 0x01 status 0x01 with argument bit
                                               0 clear (classifier, frame not passed on)
1      SA disabled                             event 0x01 status 0x05 (classifier), or
                                               event 0x03 status 0x05 (encap lane)
2      SA stopped                              event 0x03 status 0x06
3      outer link down                         event 0x03 status 0x07
4      payload discarded, link down            event 0x04 status 0x07
5      payload freed, SA stopped               event 0x20 status 0x06 (encap lane)
16     sequence numbers declared lost          events 0x10, 0x11 and 0x13, adding the
                                               count
17     inner packet lost across a gap          event 0x14
18     payload late                            event 0x01 status 0x12
19     payload duplicate                       event 0x01 status 0x13
20     payload replay                          event 0x01 status 0x14
21     outer frame error                       event 0x01 status 0x15
22     outer frame malformed                   event 0x01 status 0x16
23     SA disabled (SPI, tunnel and            event 0x01 status 0x17
       direction matched)
24     payload refused, slots exhausted        event 0x01 status 0x18
25     sequence number 0                       event 0x01 status 0x19
26     packet start malformed                  event 0x15 status 0x1A
27     packet length against block offset      event 0x15 status 0x1B
28     packet length above the bound           event 0x15 status 0x1C
=====  ======================================  =========================================

An errored inner frame that the classifier has passed on is counted once, by
the lane's packet-dropped record, and its frame record carries argument bit
0 = 1. An inner frame whose IP length runs past its end is passed on and
reported with status 0x03. The lane rolls it back with status 0x01, which
counts it at index 0. A packet that the lane drops for a disabled or stopped
SA or a lost link is reported with that status even when it ends in error,
so it is counted once. A refusal is counted at index 24 by its frame record.
Its event 0x12 is not counted, and the sequence numbers that its window
record declares lost are counted at index 16. A refused payload whose number
is declared lost, at the refusal or later by the gap timer, is therefore
also counted at index 16, because index 16 counts sequence numbers and must
equal SA context word 4. The SA context writes its own event 0x20 record
when an SA takes sequence number 0xFFFFFFFF, with the port of the
requesting lane. That payload is sent, so the record has bit 64 clear and is
not counted.

Some losses have no counting record. A packet sent with error set because a
slot or buffer word was uncorrectable, the packets inside a payload that is
discarded or freed stopped (counted as one payload), the tail of a packet
that began in a lost payload, frames dropped by the port bridges and
everything discarded by a core reset are not counted per SA.

11.3 SA context equalities
--------------------------

Every top-level run reads every counter of every SA at its end and compares
the counters of each decap SA with SA context words 4 to 7 by the equalities
below, modulo 2^32. The host rewrites words 3 to 7 at a rekey while the
counters keep counting, so for a rekeyed SA the growth of each counter since
the rekey is compared.

====  =======  ======================================  =========================
Word  Half     Content                                 Equals
====  =======  ======================================  =========================
4     63:32    payloads declared lost                  index 16
4     31:0     late                                    index 18
5     63:32    duplicates                              index 19
5     31:0     replays                                 index 20
6     63:32    slots exhausted                         index 24
6     31:0     packets lost                            index 17
7     63:32    malformed                               indexes 22 + 26 + 27 + 28
7     31:0     errored frames                          index 21
====  =======  ======================================  =========================

Word 3 of a decap SA counts payloads kept and packets sent, which are not
drops. The encap words have no equality. Word 3 low adds every packet
dropped by the lane (statuses 0x01, 0x05, 0x06 and 0x07) and the packets of
each payload freed stopped, while indexes 0 and 1 also count classifier
drops and index 5 counts payloads. The top-level checker compares the encap
counters with the reference model alone.

Release 1.0 counted two of these halves differently, and the decap lane
must change to meet the table. Its commit counted no status 0x16 frame in
word 7, so frames with a bad trailer, length or AGGFRAG sub-type after the
SA was known now count in the malformed half. It counted an errored frame in
word 7 only when the header had passed or found a replay or sequence
number 0, so errored frames of a disabled SA or with a bad sub-type now count
in the errored half as well.

11.4 Counter memory and update
------------------------------

The counters are held in one 2,048 x 72 memory behind sram_1r1w_ecc (eight
512 x 36 blocks on the FPGA build, one macro on the ASIC build). Word
address SA x 8 + slot[3:1] holds the even slot in bits 31:0 and the odd slot
in bits 63:32, with 8 SECDED check bits (section 2.2).

A counted record reads its word in the cycle it arrives, adds in the next
cycle and writes the word back. A record for the same word in the following
cycles takes the value in flight instead of the memory's, so consecutive
records of one SA are never lost. The record stream leaves drop_counters
delayed by a fixed D = 3 core cycles on both builds, together with the
registered result of the counter trigger, and trace capture applies its
filters and triggers to that delayed stream. Timestamps are taken before
the delay, so the stored trace differs from release 1.0 only in latency.

The ECC outcomes of an update are listed below.

=====================  ==========================================================
Word read              Outcome
=====================  ==========================================================
clean                  the count is added
correctable            the corrected word is used and written back corrected,
                       DROP_ECC_CORRECTED counts once
uncorrectable          both counters of the word restart, the counted one from
                       the count being added and the other from 0, and
                       DROP_ECC_UNCORRECTED counts once
=====================  ==========================================================

A word taken from the value in flight is not decoded again and counts
nothing. The outcome of a host read of a bad word is given in the interface
document.

11.5 Reset clear
----------------

After a core release the memory is cleared from the release cycle, one word
a cycle from address 0 up, 2,048 cycles in all, while traffic runs. The lanes
take their streams after 192 cycles, and holding them for the whole clear
would put about 5 KB into every inner receive FIFO and send PAUSE on every
core reset. The clear pointer p is the next word to be cleared. The rules
are:

* A word at or above p reads as zero, for an update and for a host read, so
  neither build ever returns power-up contents or a count from before the
  reset.
* An update's write-back takes the write port ahead of the clear, and p then
  waits for a free cycle.
* No update can reach a word at or above p. A record carries SA known only
  after its SA's word 0 has been read, and the SA context grants no lookup
  during its own reset clear, which starts in the same cycle and lasts as
  long. Such an update would be zeroed when the clear reaches its word, and
  the simulation model of drop_counters stops with an error if one occurs.
* A host clear of one SA during the reset clear is answered 0x00 and does
  nothing.

The clear ends when p reaches 2,048. It takes at most 2,048 cycles plus one
cycle for every update write-back that meets it.

11.6 Host access
----------------

The host reads one counter per register access at 0xC000 + 64 x SA + 4 x
slot and clears the 16 counters of one SA with DROP_COUNTER_CLEAR (interface
document). A host read uses the memory read port only in a cycle in which
no record needs it, and its answer passes from the memory output through one
register to the register bus answer register, so no wide multiplexer joins
the bus. The wait of a read is bounded by the longest run of cycles that
carry records.

The merge passes at most one record a cycle, and what it passes beyond the
long-run record rate must have been held in its queues, which hold 148
records (section 11.8). The long-run rate at line rate is derived below.

==============================  ========================================  =========
Source                          Arithmetic                                Records a
                                                                          cycle
==============================  ========================================  =========
inner port and its encap lane   frame record, and at most two closes or   0.089
                                a drop, per 64-byte frame (33.6 cycles)
outer port and its decap lane   frame, exhaustion, window and gap         0.129
                                records and 25 drain records per
                                512-byte payload (225 cycles)
four tunnels                    4 x (0.089 + 0.129)                       0.873
==============================  ========================================  =========

A run of records therefore lasts at most 148 / (1 - 0.8727) = 1,162 cycles,
and a host read waits at most 1,162 + D cycles (23.3 us) for the read port.
The merge model's longest run is 162 cycles, with two outer links lost at
once (section 11.8).

11.7 Counter trigger
--------------------

Trace capture can start or stop on a counter instead of an event match. The
trigger selects one SA or every SA, a 32-bit mask of reason indexes (encap
reasons in bits 15:0, decap reasons in bits 31:16) and a threshold T. It
matches the record whose update takes a selected counter from below T to T
or above, computed on 33 bits so that a wrap past 2^32 does not match. With
T = 1 it matches the first drop of that kind, and T = 0 never matches. The
registers and the trigger rule are given in shoal-iptfs Trace Capture and
Readout, sections 2.2 and 3.

11.8 Merge queues
-----------------

Trace capture keeps one queue per event source and merges them round robin,
one record a cycle (sources 0 to 3 the classifiers, 4 to 7 the encap lanes,
8 to 11 the decap lanes, 12 the SA context). The grant is registered, so an
event that finds 12 other sources waiting ahead of it is taken 14 cycles
after it is raised, and a source that stays busy is served once every 13
cycles. The queues must hold what a source raises while it waits, and
MERGE_LOST must stay 0.

The events of each source and their least spacing in the RTL are listed
below with the largest burst in one round of 14 cycles. The merge model of
the reference model (make test-model) runs the queues and round robin of
trace_merge cycle by cycle against these patterns.

=============  ================================  ========================  =====  =====
Source         Events                            Least spacing             Burst  Depth
=============  ================================  ========================  =====  =====
classifier     0x01                              8 cycles (60-byte frame   2      4
                                                 from a backlog, no rule
                                                 search)
encap lane     0x02, 0x03, 0x04, 0x20, 0x21      close 15, drop 8,         14     16
                                                 discard 1 (up to 18
                                                 queued payloads)
decap lane     0x01, 0x10 to 0x15, 0x21          commit record pair 1,     7      16
                                                 window run 4, drain 6,
                                                 flush 4 per SA (up to
                                                 15 SAs)
SA context     0x20                              15 for each encap lane    4      4
=============  ================================  ========================  =====  =====

The peaks found by the merge model with these depths are listed below. The
release 1.0 depths (1, 2 and 1) lose the window record of a refusal while
every source waits, as the first row shows.

=============================================  ===============  =====================
Case                                           Release 1.0      Depths 4, 16, 16, 4
=============================================  ===============  =====================
refusal in one decap lane, every source busy   1 lost           peak 3, none lost
refusal in every decap lane, every source      27 lost          peak 8 (decap), 4 (SA
busy, four SA stops                                             context), none lost
as above, every classifier draining a          --               peak 3 (classifier),
backlog of 64-byte frames                                       none lost
one outer link lost at line rate               --               peak 14 (encap), 7
                                                                (decap), none lost
two outer links lost at once                   --               peak 16, none lost
four outer links lost at once                  --               51 lost
=============================================  ===============  =====================

The four lanes of a loss of every outer link at once (for example one
SOFT_RESET write to all four outer receive domains) raise about 380 records
in 150 cycles, which no queue of this size absorbs. MERGE_LOST then counts
the loss, the run fails, and the drop counters miss the lost records. This
case is a known limit.

An entry holds only the event bits that its source can change, and the low
eight bits of the timestamp. A bit is left out only where the source's RTL
drives the same value in every event it raises, and the merge puts that
value back at the head, so the merged stream is the same as with full
128-bit entries. The stored bits of each source (record bit numbers as in
section 2.5) are listed below, with the DPR16X4 cells of one queue on the
FPGA build.

============  ==============================  ==================================  =====  ========
Source        Stored event bits               Fixed value of the other bits       Bits   DPR16X4
============  ==============================  ==================================  =====  ========
classifier t  82:72, 64, 31:16, 0             type 0x01, port t                   37     10
encap lane t  93, 90:88, 85, 82:72, 63:32,    port t + 4, SA known set            72     18
              26:16, 4:0
decap lane t  93:92, 90:88, 84:72, 64:0       port t + 4                          91     23
SA context    79:72, 71, 69:68                type 0x20, status 0x06, port bit    19     5
                                              2 set, seq 0xFFFFFFFF
============  ==============================  ==================================  =====  ========

Bits not named in the fixed value are 0. The bits counted include the eight
timestamp bits. A simulation check in trace_merge stops the run on any
event whose unstored bits differ from the fixed value.

Timestamp bits 31:8 are rebuilt when an entry is taken, from the current
timestamp, less one when the stored low bits are above the current low
bits. This is exact while every entry is taken within 256 cycles of its
event. trace_ready is tied high, so the merge takes a record in every cycle
that has one. A waiting source is then chosen again within 13 cycles of its
last choice, and its head is taken one cycle after it is chosen. The last
of 16 entries is therefore taken at most 13 x 16 + 1 = 209 cycles after its
event. The merge queue bench measures 208 cycles with every source busy,
and a simulation check in trace_merge stops the run when a head is taken
256 or more cycles after its event.
