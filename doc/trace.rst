=====================================
shoal-iptfs Trace Capture and Readout
=====================================

1 Design
========

Every unit event becomes a 128-bit trace record in trace capture (format in
the specification's trace record section). The merged record stream
(``trace_valid``, ``trace_record``) feeds the tunnel counters, the drop
counters and the testbenches unfiltered. The drop counters return the stream
delayed by a fixed three core cycles on both builds, with the result of the
counter trigger registered beside each record. Trace capture filters that
delayed stream by port, event type and SA, applies the start and stop
triggers and offers the surviving records to the trace buffer in the shell.
The timestamp is taken in the merge, so the delay changes no stored
record.

The trace buffer carries the records from core_clk to sdram_clk through a
128-bit asynchronous FIFO of 512 records in four block RAMs, and writes them
into a ring of 4,194,304 records (64 MB) in the external SDR SDRAM. The host
reads the ring with the readout command 0xA3 of the host bridge. The records
cross to usb_clk through a 1,024-word FIFO in two block RAMs and leave most
significant byte first.

The units of the trace path are listed below.

==================  ==========  =====================================================
Module              Domain      Content
==================  ==========  =====================================================
trace_capture       core        merge, timestamp, filters, triggers, registers
trace_buffer        all three   record FIFO, ring writer and reader, readout FIFO,
                                ring state crossing
trace_fifo          two         dual-clock FIFO with commit pointer and reset
                                handshake
sdram_controller    sdram       power-up, refresh, open-row bursts of four words
sdram_io            sdram       pin registers in the I/O cells, forwarded clock
host_bridge         usb, core   readout command and answer bytes
usb_io              usb         bridge pin registers in the I/O cells
==================  ==========  =====================================================


2 Capture
=========

2.1 Filters
-----------

A record is stored only when all three filters pass it. The port filter is a
16-bit enable over the 4-bit port field, so records without a port (port 15)
have their own bit. The event filter is a 64-bit enable over the 6-bit event
code space, and an event type above 0x3F never passes. The SA filter is a
256-bit enable, one bit per SA. A records-lost record (event 0x3F, port 15)
always passes, so that every loss reaches the ring. After a core reset every
filter is open.

2.2 Triggers and states
-----------------------

Capture is in one of four states: armed, triggered, post-trigger and
stopped. A core reset leaves it triggered with every filter open, so a run
is captured without any setup. A write of ARM empties the ring and enters the
armed state when the start trigger is enabled, else the triggered state.

A trigger matches a record whose event type equals the trigger's type and
whose status and SA equal the trigger's values in every bit set in its mask.
When bit 30 of START_TRIGGER or STOP_TRIGGER is set, that trigger uses the
counter trigger instead of the event match.

The counter trigger matches a record whose update takes a selected counter
from a value below the threshold T to T or above. A counter is selected when
its SA is COUNTER_TRIGGER_SA[7:0], or any SA when bit 8 is set, and bit r of
COUNTER_TRIGGER_MASK is set for its reason index r (encap reasons in bits
15:0, decap reasons in bits 31:16). The test is old < T <= old + count on 33
bits, so an update that wraps past 2^32 does not match, and T = 0 never
matches. A record that is not counted never matches. For example, with
every SA selected, mask bit 19 and T = 1, the first duplicate of any decap
SA matches, and an encap drop of index 3 does not. The match is registered
with the delayed record, so the trigger position is exact and the same on
both builds.

Triggers look at every record, whether or not the filters pass it. The state
changes are listed below.

===============  ===============================  ================================
State            Records stored                   Leaves on
===============  ===============================  ================================
armed            as pre-trigger records, of       start match: triggered
                 which the ring keeps the last
                 PRE_TRIGGER_COUNT
triggered        every record that passes         stop match: post-trigger, or
                                                  stopped when POST_TRIGGER_COUNT
                                                  is 0
post-trigger     every record that passes, and    POST_TRIGGER_COUNT stored
                 each one is counted              records: stopped
stopped          none                             ARM
===============  ===============================  ================================

The start record is the first record after the pre-trigger records. The stop
record is stored when it passes the filters, and POST_TRIGGER_COUNT further
stored records follow it. While ENABLE is clear nothing is stored and the
triggers are not evaluated.

2.3 Store path
--------------

The filter and trigger results are registered with the record, so the store
path runs one core cycle behind the delayed stream, four behind the merge. Every cycle at most one
record is offered to the trace FIFO, and it is taken or dropped at once,
because the unfiltered stream never waits. A dropped record is counted in
RECORDS_LOST and in a pending count. The pending count is written as one
records-lost record (event 0x3F, port 15, length = count, at most 0xFFFF) in
the first cycle that has no other record to offer. A records-lost record
that the FIFO refuses is offered again and is not counted in RECORDS_LOST.

ARM and CLEAR reach the ring as a command in the FIFO, in order with the
records. A record tapped before the command is offered before it, and one
tapped after it waits one cycle in a skid register. The command carries
PRE_TRIGGER_COUNT.

2.4 Ring
--------

Record n of the ring is at byte address 16 n modulo 64 MB. A record is four
32-bit words, bits 127:96 first. The ring writer takes one record per burst.
The read pointer moves past a record when the record is read out, or when a
pre-trigger record is written while the ring already holds PRE_TRIGGER_COUNT
records. A normal record waits while the ring is full, so the FIFO fills and
later records are dropped and counted. The ring therefore never overwrites a
record that has not been read, except a pre-trigger record.

2.5 Ring writer and reader timing
---------------------------------

The record at the front of the record FIFO waits in a head register. The head
register is reloaded from the FIFO only when it is empty, so its 130-bit load
never depends on the choice of the next request. A record can therefore leave
the FIFO every second sdram_clk cycle, against one burst every four cycles.

The choice between a write and a read uses only registered flags, which are
listed below.

=======================  ===============================================  ===========
Flag                     Meaning                                          Age
=======================  ===============================================  ===========
write_first              record FIFO holds 256 records or more            1 cycle late
used_nonzero             ring holds at least one record                   exact
remaining_nonzero        records of the current answer still to read      exact
read_room                readout FIFO has room for every word promised,   2 cycles late
                         one more burst and 8 spare words
=======================  ===============================================  ===========

The exact flags are prepared from the next value of their count, with the
controller's accept selecting between the candidates. The free space of the
readout FIFO is itself registered, which makes read_room two cycles old. At most one word is pushed per cycle, so the 8 spare words cover
that age. A record is committed to the record FIFO one cycle after the
controller accepts it, which delays the free space seen by the core side by
one cycle and nothing else. The order of the records, the loss count and the
behaviour of the ring are the same as without the registers.

The readout count from the usb domain is sampled every sdram_clk cycle by one
register, and the sample is used only after the request has passed its
synchronizer. The count changes only together with a rising request, so the
sample is steady by then.


3 Registers
===========

The trace registers occupy 0x8000 to 0x80FF and are listed below. The offsets
are from 0x8000. Offsets not listed and unaligned addresses answer status
0x02, and a write to a read-only register answers 0x01 and changes nothing.

======  =========================  ======  ==========  ===========================================
Offset  Name                       Access  Reset       Content
======  =========================  ======  ==========  ===========================================
0x00    CONTROL                    RW, WP  0x00000001  bit 0 ENABLE (RW), bit 1 ARM (WP), bit 2
                                                       CLEAR (WP)
0x04    STATUS                     RO      --          bit 0 armed, 1 triggered or post-trigger,
                                                       2 stopped, 3 ring ready, 4 ring full,
                                                       5 ARM or CLEAR not yet in the FIFO
0x08    PORT_ENABLE                RW      0x0000FFFF  bit p passes port p
0x10    EVENT_ENABLE_LOW           RW      0xFFFFFFFF  bit c passes event code c (0 to 31)
0x14    EVENT_ENABLE_HIGH          RW      0xFFFFFFFF  bit c passes event code c + 32
0x18    START_TRIGGER              RW      0           bit 31 enable, bit 30 counter trigger,
                                                       23:16 event type, 15:8 status, 7:0 SA
                                                       (write mask 0xC0FFFFFF)
0x1C    START_MASK                 RW      0           15:8 status bits compared, 7:0 SA bits
                                                       compared
0x20    STOP_TRIGGER               RW      0           as START_TRIGGER
0x24    STOP_MASK                  RW      0           as START_MASK
0x28    PRE_TRIGGER_COUNT          RW      0           22:0 pre-trigger records kept
0x2C    POST_TRIGGER_COUNT         RW      0           23:0 records stored after the stop record
0x30    RECORDS_WRITTEN            RO      0           records taken by the trace FIFO, records-
                                                       lost records included
0x34    RECORDS_LOST               RO      0           records that passed the filters and were
                                                       lost: dropped at the FIFO, or in the FIFO
                                                       when the sdram domain reset
0x38    MERGE_LOST                 RO      0           events lost in the merge queues, any
                                                       nonzero value fails a run
0x40    SA_ENABLE_0                RW      0xFFFFFFFF  bit k passes SA 32 n + k, for SA_ENABLE_n
...     ...                                            at 0x40 + 4 n, n = 0 to 7
0x5C    SA_ENABLE_7                RW      0xFFFFFFFF
0x60    WRITE_POINTER              RO      0           22:0 ring write pointer in records, bit 22
                                                       the wrap
0x64    READ_POINTER               RO      0           22:0 ring read pointer in records
0x68    COUNTER_TRIGGER_SA         RW      0           bit 8 every SA, 7:0 SA
0x6C    COUNTER_TRIGGER_MASK       RW      0           bit r selects reason index r
0x70    COUNTER_TRIGGER_THRESHOLD  RW      1           31:0 threshold T
======  =========================  ======  ==========  ===========================================

The merge keeps four entries for each classifier and for the SA context and
sixteen for each encap and decap lane, the depths derived in the
specification's merge queue section. Bit 64 of a record is kept through the
queues. An entry holds only the bits that its source can change and the low
eight timestamp bits. The merge rebuilds the other bits from values fixed
per source and the high timestamp bits from the current timestamp, which
needs trace_ready held high, as the subsystem holds it. The stored bits and
the bound on the age of an entry are given in the same section.

ARM and CLEAR both empty the ring. CLEAR also zeroes RECORDS_WRITTEN,
RECORDS_LOST and the pending loss count, and leaves the state unchanged.
WRITE_POINTER and READ_POINTER are sdram-domain values taken through a
handshake, so they may be a few cycles old. Both restart at 0 after an sdram
reset.


4 Readout
=========

4.1 Command
-----------

The readout command is three bytes, and its answer is a header of three bytes
followed by the records, as listed below.

==========================  =============================================================
Bytes                       Content
==========================  =============================================================
host: 0xA3, n[15:8],        read up to n records
n[7:0]
answer: status, m[15:8],    status 0x00 and m = min(n, records in the ring), or status
m[7:0]                      0x01 and m = 0 while the SDRAM is not initialised or the
                            sdram domain is in reset
answer: 16 m bytes          the m oldest records, each bits 127:120 first
==========================  =============================================================

A record leaves the ring when it is read. A readout never passes the write
pointer, because m is fixed from the ring's fill when the command starts.
Records written while the answer is sent stay in the ring for the next
command. The USB side sends four answer bytes in five usb_clk cycles, 48 MB/s,
so the whole ring takes 1.4 s to read.

4.2 Readout while capture runs
------------------------------

The ring writer and the reader share the SDRAM. Writes take precedence
whenever the record FIFO holds 256 records or more. Otherwise the reader
keeps the bus for up to 16 bursts in a row, so that the bus turns round once
per batch. The capture rate of section 7 leaves the SDRAM more than half idle,
so a readout during capture loses no record.

An ARM or CLEAR that reaches the ring during an answer empties the ring, and
the rest of the answer is sent as records of 16 zero bytes. Event type 0
never occurs in a real record, so the host can tell them apart.


5 Resets
========

The effect of each reset on the trace path is listed below.

==========  ===============================================================
Reset       Effect
==========  ===============================================================
core        capture state, registers and counts return to their reset
            values, and the core side of the record FIFO restarts empty.
            The ring and its pointers are kept.
sdram       records in the record FIFO are dropped and counted in
            RECORDS_LOST, the ring restarts empty at record 0 after the
            SDRAM power-up sequence (200 us), and the records already in the
            ring are discarded. Capture keeps running, and records offered
            meanwhile are dropped and counted. The first records-lost record
            after the restart carries the count.
usb         an answer in progress is lost, and the records already taken
            out of the ring for it are not read again.
==========  ===============================================================

No port of the trace path accepts a transfer while the logic behind it is in
reset. The record FIFO refuses records while either side is in reset or in
its restart handshake, and a readout command answers 0x01 while the sdram
side is held. An answer cut by an sdram reset is completed with zero bytes.


6 SDRAM controller
==================

6.1 Operation
-------------

The controller runs on sdram_clk at 100 MHz. After its reset it holds CKE
low for 200 us, raises CKE 16 cycles before the end of the wait, and then
issues PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER (burst length 4,
sequential, CAS latency 2). A refresh is requested every 741 cycles
(7.41 us) and served after the burst in progress, with a PRECHARGE ALL when
a row is open.

The controller decides on a request from its row compare and bank timers as
registered in the previous cycle. A timer that was at 0 or 1 then is at 0
now, because every reload of a timer comes with a command. A request must
stay steady while request_valid is high, and request_valid must be low for
at least one cycle between two requests. The decision therefore waits one
cycle in the first cycle of each request and after each command. At a burst
spacing of four cycles this costs 8 of 5,000 data cycles in the saturated run
of the trace bench (section 7). A simulation check in the controller stops
the run when a request breaks either rule.

A record address a (22 bits) maps to column {a[6:0], 00}, bank a[8:7] and
row a[21:9], so consecutive 2 KB rows rotate over the four banks. Each bank
keeps its row open until a request needs another row or a refresh closes it.
A write burst puts its first word on the bus with the WRITE command, so
back-to-back writes fill every data cycle. The precharge and activate of a
row change overlap the data of the previous burst.

6.2 Timing parameters
---------------------

The command spacing in sdram_clk cycles is listed below, with the device
figures it covers (assumed for a 512 Mb x32 part of the 100 MHz grade).

=========  ======  ================  =================================
Parameter  Cycles  Device (assumed)  Between
=========  ======  ================  =================================
T_RCD      2       18 ns             ACTIVE and READ or WRITE
T_RP       2       18 ns             PRECHARGE and ACTIVE or REFRESH
T_RAS      5       42 ns             ACTIVE and PRECHARGE
T_RC       6       60 ns             ACTIVE and ACTIVE, one bank
T_RRD      2       12 ns             ACTIVE and ACTIVE, two banks
T_RFC      7       60 ns             AUTO REFRESH and any command
T_WR       2       15 ns             last write data and PRECHARGE
T_MRD      2       2 cycles          LOAD MODE REGISTER and any command
=========  ======  ================  =================================

A WRITE follows a READ after CAS latency + 5 cycles, so the device has
released the bus (tHZ) before the pin drives it. Read data reaches the
controller CAS latency + 3 cycles after the READ command leaves the
controller, one cycle of it in each pin register.


7 Bandwidth
===========

Eight ports of minimum-size frames give 8 x 1,488,095 = 11,904,760 records a
second, 190.5 MB/s. The SDRAM moves 400 MB/s, of which 70 % (280 MB/s) is
taken as usable. One record is one four-cycle burst, so the records take
11,904,760 x 4 / 100 MHz = 47.6 % of the data cycles. The costs on top are
listed below.

=========================  ===========================================  ======
Cost                       Arithmetic                                   Share
=========================  ===========================================  ======
refresh                    about 12 cycles (precharge, tRP, tRFC,       1.6 %
                           activate) every 741 cycles
row change                 1 cycle per 128 records (512 data cycles)    0.2 %
total                      47.6 % data + 1.8 % overhead                 49.4 %
=========================  ===========================================  ======

The record FIFO holds 512 records, 43 us of records at this rate, against
stalls of at most about 20 cycles (0.2 us) for a refresh. The 64 MB ring
holds 4,194,304 / 11,904,760 = 0.35 s of records.

The figures measured by the trace bench are listed below. The line-rate run
offers eight sources of 1,488,095 records a second each for 2 ms, and the
saturated run offers one record every core cycle (800 MB/s). The bus
efficiency is from make test-trace at commit 7052517. The line-rate rows
come from make test-trace-full before the registered request decision of
section 6.1, which moves the first access of a request by at most one cycle.

=======================================  ============================
Figure                                   Result
=======================================  ============================
records offered, line-rate run           23,809 in 2,000 us, 190.5 MB/s
data cycles, line-rate run               95,236 of 200,199 (47.6 %)
refreshes and activates, line-rate run   270 and 455
record FIFO high-water mark              4 records of 512
records lost, line-rate run              0
read back and compared                   23,809, all equal and in order
bus efficiency, FIFO never empty         98.2 % (4,908 of 5,000 cycles)
longest refresh interval seen            7.56 us
=======================================  ============================


8 SDRAM interface timing
========================

8.1 Clocking
------------

The controller and every pin register run on sdram_clk. The SDRAM clock is
forwarded from sdram_clk_shift through an ODDRX1F, so its edge at the device
follows sdram_clk by the PLL phase plus the forwarding delay. Commands,
addresses, masks and write data leave from output registers in the I/O cells,
and read data is caught by input registers in the I/O cells on sdram_clk, two
cycles after the device edge that launched it.

8.2 Figures
-----------

The figures of the budget are listed below. Figures from the Trellis
speed-grade-8 timing database are marked as such, and every other figure is
assumed.

=================================  ================  =======================
Figure                             Value             Source
=================================  ================  =======================
output register, clock to output   1.02 ns           database (IOLOGIC OREG)
ODDRX1F, clock to output           0.74 ns           database
LVCMOS33 output buffer             1.82 to 2.19 ns   database
LVCMOS33 input buffer              0.92 to 0.97 ns   database
input register setup, hold         0.32, 0.26 ns     database (IOLOGIC IREG)
skew of the two PLL outputs        +-0.3 ns          assumed
board trace, every signal          0.4 to 0.6 ns     assumed
SDRAM input setup, hold            1.5, 0.8 ns       assumed
SDRAM access time, CL 2            6.0 ns            assumed
SDRAM output hold                  2.5 ns            assumed
SDRAM output disable (tHZ)         5.4 ns            assumed
=================================  ================  =======================

8.3 Margins
-----------

With the phase p of sdram_clk_shift behind sdram_clk, the device clock edge
arrives E = p + 2.66 to p + 3.83 ns after the sdram_clk edge, and commands and
write data arrive 3.24 to 3.81 ns after it. Read data launched at device
edge E is caught 20 ns after the same sdram_clk edge. The margins are listed
below.

==============  ====================================================  ===========
Check           Arithmetic                                            p = 6.0 ns
==============  ====================================================  ===========
write setup     (p + 2.66) - 3.81 - 1.5 = p - 2.65                    3.35 ns
write hold      10 + 3.24 - (p + 3.83) - 0.8 = 8.61 - p               2.61 ns
read setup      20 - 0.32 - (p + 3.83) - 6.0 - 0.6 - 0.97             2.28 ns
                = 8.28 - p
read hold       (p + 2.66) + 10 + 2.5 + 0.4 + 0.92 - 20 - 0.26        2.22 ns
                = p - 3.78
==============  ====================================================  ===========

The smallest margin is largest at p = 6.03 ns, so the phase is set to 6.0 ns
(216 degrees), three VCO periods of 2 ns (CLKOS3_CPHASE 7, CLKOS3_FPHASE 0
with CLKOS3_DIV 5). The window is 3.78 to 8.28 ns wide, so the placeholder
of 7.5 ns also works, with 0.78 ns of read setup margin. At CAS latency 3 the
access time is 5.4 ns and the read setup margin grows by 0.6 ns.

The trace bench runs the controller, the pin registers and the SDRAM model
with p = 6.0 ns and nominal delays (3.5 ns out, 3.25 ns clock, 1.45 ns in),
and the model drives unknown data outside its valid window, so a read caught
at the wrong edge fails the comparison. The bench does not sweep the corners
of the table.


9 Ports
=======

9.1 trace_capture
-----------------

The ports added to trace_capture are listed below. Every flop changes only
while clock_enable is high, and store_valid is qualified by clock_enable.

=====================  ====  =====  ================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ================================================
trace_reg_request      in    1      register access requested, held until done
trace_reg_write        in    1      1 write, 0 read
trace_reg_address      in    8      byte offset in 0x8000 to 0x80FF
trace_reg_write_data   in    32     write data
trace_reg_done         out   1      access finished, held until request falls
trace_reg_status       out   8      status byte of the host protocol
trace_reg_read_data    out   32     read data
store_valid            out   1      record or ring command offered
store_kind             out   2      0 record, 1 pre-trigger record, 2 ring clear
store_record           out   128    record, or the pre-trigger count of a clear
store_ready            in    1      FIFO takes the offer in this cycle
store_lost_valid       in    1      records lost in the FIFO by an sdram reset
store_lost_count       in    16     their count
ring_write_pointer     in    23     ring write pointer, core domain copy
ring_read_pointer      in    23     ring read pointer, core domain copy
ring_ready             in    1      SDRAM initialised, both FIFO sides running
ring_full              in    1      ring holds 4,194,304 records
=====================  ====  =====  ================================================

The register port is a four-phase handshake of levels, so the register file
on the divided clock can drive it directly.

9.2 trace_buffer, sdram_io and host_bridge
------------------------------------------

trace_buffer connects to trace_capture by the store and ring ports of the
same names, to sdram_io by its SDRAM ports and to host_bridge by its readout
ports. Its clocks and resets are core_clk, sdram_clk and usb_clk with the
reset of each domain. The SDRAM ports of trace_buffer are those of
sdram_controller (sdram_cke to sdram_dq_oe and sdram_dq_in), which match
sdram_io's controller side one to one. sdram_io takes sdram_clk, sdram_clk_shift
and the sdram reset, and its pin side maps one to one onto the SDRAM ports of
shoal_top. The readout ports are listed below, all in the usb domain.

=================  ====================  =====  ================================================
Port               Dir (host_bridge)     Width  Meaning
=================  ====================  =====  ================================================
readout_request    out                   1      readout wanted, held until the header word
readout_count      out                   16     records asked for, steady with the request
readout_valid      in                    1      answer word available
readout_data       in                    32     header {status, 0, m} first, then record words
readout_take       out                   1      word taken
readout_hold       in                    1      sdram side in reset or restarting
=================  ====================  =====  ================================================


10 Verification
===============

The trace bench (make test-trace) runs trace_capture, host_bridge,
trace_buffer, sdram_controller, sdram_io and the SDRAM model in Icarus with
all three clocks, and prints its checks and a count of passed and failed
ones. It covers the reset values and refusals, a readout refused during the
SDRAM power-up, 250 us of records at line rate read back through 0xA3 and
compared record for record, a saturated run with the bus efficiency and the
loss count checked against the records-lost records, the three filters, both
triggers with pre- and post-trigger counts, readouts during capture, an sdram
reset in traffic and a core reset. It also sends one register write (0xA1)
and one register read (0xA2) through the bridge to a stub register bus and
checks the address, data and status that cross. A third access is held open
by the stub while the core is reset, and must reach the bus again after the
release and be answered. A bridge whose core side ends that access at the
reset instead must fail the check (make test-trace-in-flight). A bridge
whose command and answer FIFO reads do not wait for a row being written
must stop in the bridge's row check (make test-trace-rows, specification
section 8.7). The SDRAM model checks every command
against the timing parameters and the power-up sequence, the pin setup and
hold times, bus contention and the refresh interval. The run is planted with
one flipped SDRAM word first, and must fail. The 2 ms line-rate run of
section 7 is make test-trace-full, outside CI.

The bench drives the trace registers directly and not through the register
file, and a usb reset during an answer is not exercised. It runs trace_capture
with eight sources and full-width queue entries apart from the timestamp.

The merge queue bench (make test-trace-merge) runs two trace_merge units on
the same 13 event streams in Icarus, one with full-width entries and one
with the stored bits and eight timestamp bits of the subsystem, and requires
their record, record valid and MERGE_LOST outputs to be equal in every
cycle. The sources change rate every 3,000 cycles, from idle to one event a
cycle, with every source busy in every fourth phase, the clock enable low in
about one cycle of eight in some phases and a reset in mid-traffic. The
oldest head taken must be within 20 cycles of the bound of 209 and not above
it. Four planted runs must each fail with their own message: an event with a
port bit off its fixed value, an output stall of 400 cycles, seven
timestamp bits, and one stored bit changed at the input of the packed unit
only.

The register request crosses from usb_clk to core_clk without a synchronizer
on its fields, which the usb side holds from the rising request until it
sees done. Two simulation checks in host_bridge stop any run in which the
fields change while the request is high, or in which they have not been
steady for one core_clk cycle when the core takes them. Synthesis may copy
the core's sample register into the register file and the trace capture,
and the checks cover those copies because they load under the same
condition. make test-trace-crossing plants a change of the address in each
of the two windows and requires the matching check to stop the run.


11 Timing closure
=================

The sdram_clk logic is closed out of context at 133.3 MHz, a third above
its 100 MHz clock, with flow/ooc_clocks.py setting core_clk to 66.7 MHz and
usb_clk to 80 MHz. The read path of the ring is kept short by the registered
flags of section 2.5 and the registered row compare of section 6.1. The
results of make ooc UNIT=<unit> SEED=<n> at commit b3fb360 are listed below.
The hold check is that of flow/check_timing.py, which adds 0.1 ns of clock
skew to nextpnr's figures.

================  ====  ==============  ===========  ==============================
Unit              Seed  sdram_clk MHz   Worst hold   Hold result
================  ====  ==============  ===========  ==============================
trace_buffer      1     156.0           0.297 ns     met
trace_buffer      2     146.6           -0.010 ns    1 violation, block-RAM address
trace_buffer      3     147.3           0.300 ns     met
trace_buffer      4     146.3           -0.010 ns    1 violation, block-RAM address
sdram_controller  1     183.8           0.308 ns     met
trace_fifo        1     221.6 (read),   0.297 ns     met
                        225.0 (write)
================  ====  ==============  ===========  ==============================

Before these changes trace_buffer reached 116.3 MHz on seed 1 (commit
55cc385), through the request address, the controller's row compare, the
accept and the record FIFO's commit pointer. The two hold violations are
a FIFO pointer driving a block-RAM address input directly, 0.010 ns inside
the assumed skew margin. nextpnr reports no hold violation on any of the
four seeds.

In the routed full design (make pnr SEED=1 on the RTL of commit 7052517)
sdram_clk reaches 117.2 MHz against 100 MHz, with no hold violation in the
sdram domain, where commit 4ec98d9 reached 82.2 MHz on the same seed. Its
worst path runs from the ring count through the clipped count compare to
the remaining-record counter of a new answer (9.54 ns, 7.42 ns of it
routing). The usb_clk to sdram_clk crossing of the readout count now takes
1.837 ns against its 10 ns bound (9.265 ns at 4ec98d9). Only seed 1 was
routed.

