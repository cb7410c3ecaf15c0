===============================
shoal-iptfs Top-Level Testbench
===============================

1 Design
========

The top-level testbench (``tests/top/tb_top.v``) runs shoal_top in Verilator
with ``--binary --timing`` and drives it only through its pins. Eight RGMII
PHY models feed the receive pins, eight capture models watch the transmit
pins, and a 245-style FIFO bridge model with its host drives the USB pins. The
outer transmitter of each tunnel is looped back to its own outer receiver
through a channel. The testbench reads a stimulus directory and writes a
capture directory in the formats of the top-level run files, so
``check_run.py`` compares every run with the reference model. The time step
is 1 fs, so a receive clock offset of 100 ppm is kept to 0.01 ppm.

The parts of the testbench are listed below.

=====================  ====================================================
File                   Content
=====================  ====================================================
tb_top.v               oscillator, board reset, device, SDRAM model, core
                       cycle count, occupancy monitor, end of run
tb_rgmii_source.v      PHY receive model of one port, with the channel of an
                       outer port
tb_rgmii_sink.v        PHY transmit capture of one port and its frame check
tb_usb_host.v          bridge chip model, host command stream, trace readout
                       and register read-back
tb_text.vh             line reading, parsing and the FCS function
tb_reset_watch.v       PLL loss events, frames and host commands held for
                       a release, PAUSE obeyed by the PHY models, the
                       reset log, the reset assertions, the waits after a
                       release, the counter reads after a release, the
                       PAUSE levels and the event counter forwarding count
                       (bound into tb_top)
reset_cases.py         stimulus of the reset, PLL, PAUSE, link-loss and
                       host protocol cases
readback_list.py       every counter of the register map, added to the
                       read-back list of each case
reset_epochs.py        checks of runs past a core reset and of the outcome
                       of each reset
run_top.py             case lists and the stimulus, simulation and check of
                       each case
top.mk                 make targets
=====================  ====================================================

2 Models
========

2.1 Receive
-----------

Each PHY model has its own 125 MHz clock, offset by the ppm figure of
clocks.txt, with edges computed from the start time so that no rounding
accumulates. Data is driven centred between the clock edges, as a PHY with its
receive delay on gives it. A frame is sent as seven preamble bytes, the SFD,
the frame bytes and the FCS after the gap of its line. Flag ``E`` sends a
wrong FCS, and ``X<k>`` sends one byte with RX_ER after k bytes and drops the
rest. Between frames the in-band status carries link, 1 Gb/s and full
duplex. While a PHY is in reset or its link is down the status reports the
link down. An inner frame then waits, and an outer frame is discarded. A
stopped clock cuts the running frame, and the log records the cut.

2.2 Transmit and channel
------------------------

Each capture model samples the transmit pins 2 ns after each edge of the
forwarded clock. It checks the preamble, the SFD, RX_ER and the FCS, and
writes every frame to tx<n>.txt with flag ``E`` when any check fails. PAUSE
frames are counted for pause.txt and are never looped back. Every other frame
of an outer port is handed to the channel of its tunnel, which applies the
next line of channel<t>.txt. Frames that the channel sends go back to back
with a 12-byte gap.

2.3 Host bridge
---------------

The bridge chip model runs usb_clkout at 16.666 ns. It samples the device
pins 1 ns before each rising edge and changes its own outputs 2 ns after it.
The period keeps the half period exact in the 1 ps steps of the PLL model,
which would otherwise drift against the pin clock. The chip ignores the
device pins for its first 300 clocks, because they have no value in a
two-state simulation until the bridge PLL locks and the usb reset reaches
them. With ``+usb_stall=<n>`` usb_txe_n is raised for three of every n clocks.

The host sends the commands of host.txt one at a time and waits for the
answer length that the command bytes give (one byte for a write or an
unknown byte, five for a read). A command with a time waits for that traffic
cycle. The first timed command ends the setup phase, and traffic starts in
the next core cycle. After the run the host reads the trace ring to its end
and the registers of readback.txt into counters.txt (section 2.4). The chip
holds at most 4,096 bytes for the host and raises usb_txe_n while fewer than
four places are free, so a long readout answer is never cut by the model.

2.4 Trace readout
-----------------

The checker reads the trace that the host reads back over the bridge pins,
never a signal inside the design. Before the first command of host.txt the
host reads the trace STATUS register until the ring is ready (the SDRAM
power-up takes 200 us), writes CONTROL = 0x3 (ENABLE and ARM, no start
trigger) and reads STATUS until the ARM has reached the ring. Every filter
keeps its reset value, so every record is stored. A core reset keeps the
ring and leaves capture triggered with every filter open, so the setup
written after it does not arm the trace again.

During the traffic the host polls the ring with the readout command 0xA3
while it waits for a timed command. A poll starts only when its answer can
end before the next timed command or clock event of clocks.txt, and none
starts within 2,000 cycles after a clock event. Once the run is quiet the
host reads the ring to its end and then reads the registers of
readback.txt. Every record goes to trace.txt and every poll to readout.txt.
The figures of the readout are listed below.

=======================================  ===============================
Figure                                   Value
=======================================  ===============================
records a poll asks for, at most         64
core cycles allowed a record             40
spare cycles before a timed command      400
wait after an empty answer               500 core cycles
records an end-of-run answer asks for    4,096
=======================================  ===============================

The trace at each reset is checked as the specification's reset section and
the resets section of shoal-iptfs Trace Capture and Readout state it. The
outcome that the checker expects is listed below.

==============  ==============================================================
Reset           Trace read back
==============  ==============================================================
core            The ring is kept. Records still in the core side of the
                record FIFO are lost, so an epoch that ends in a core reset
                may miss its last records, and the model's closes and drops
                left over at its end are not required. Timestamps restart at
                0, and a fall of more than 64 cycles starts an epoch.
sdram           The ring is emptied. The run is compared with its twin run,
                as given below.
board, main     The ring is emptied. The run is checked against the model up
PLL             to the last poll before the reset that emptied the ring (an
                answer with fewer records than asked for), less 50 cycles.
                RECORDS_LOST must equal the counts of the records-lost
                records read back.
usb, bridge     No poll runs across a usb reset or a bridge PLL loss, so no
PLL             answer is cut and every record is read back.
tx, rx          no effect on the trace
==============  ==============================================================

A reset of the sdram domain alone leaves every lane running, so its case
(sdram_reset_mid_traffic) is run twice. The twin stimulus in twin/ writes
SCRATCH at the time of the reset write, which keeps the register bus timing,
and the twin run is checked against the model in full. The run itself is
then checked as follows.

* Its transmit captures, counters and frame records are checked against the
  model with the twin's trace in place of its own, because the twin's trace
  holds the timed closes and drops that the ring lost.
* Its trace equals the twin's up to the first record that the ring lost.
  The records-lost record comes next when RECORDS_LOST is not zero, with
  that count, and the remaining records equal the twin's last records.
* The twin's records that are missing were written between the last poll
  that emptied the ring (less 50 cycles) and the end of the SDRAM power-up,
  10,010 core cycles after the release. At most RECORDS_LOST of them were
  written more than 64 cycles after the reset asserted, and RECORDS_LOST is
  at most their number.

2.5 Monitors and end of run
---------------------------

With ``+trace_tap`` the unfiltered record stream inside the design
(``dut.subsystem.trace_valid`` and ``trace_record``) is also written to
trace_tap.txt, for debugging only. The checker never reads it. The occupancy
monitor takes the encap buffer and open payload gauges and the decap slot
gauge of every tunnel in every core cycle, and writes their maximum and mean
to occupancy.txt. Each PHY model counts the frames that it sent into
phy.txt: good ones, PAUSE frames, errored ones, those shorter than 64 bytes
and those cut by a clock stop.

A run ends when every command and clock event has been issued and no port
has sent or received for 20,000 core cycles, or for the idle and gap timers
that the host wrote plus 1,000 cycles when that is longer, so that the last
timed closes and gap declarations are captured. The host then reads the
ring to its end and reads back the registers, and the bench writes run.txt.
A run that passes ``+max_cycles`` (4,000,000 traffic cycles unless given)
ends with status ``timeout``, and a run with a missing or unreadable
stimulus file ends with status ``error``.

The bench built with ``-DNETLIST`` runs on the netlist that the flow
synthesizes from shoal_top. It counts core cycles on the core clock net of
the netlist, has no occupancy monitor and leaves tb_reset_watch.v out.

2.6 Resets, PLLs and PAUSE
--------------------------

A PLL loses lock when the testbench holds its input low with a force on the
PLL's CLKI for the time that clocks.txt gives. The PLL model drops LOCK after
1.5 input periods and stops its outputs, so a main PLL loss also stops
core_clk, tx_clk and sdram_clk until the PLL has locked again and the reset
controller has released their resets. A board reset pulses board_reset_n.

A first-cycle frame is held in its PHY model from the cycle that clocks.txt
gives until the next rx reset of its port, or the next core reset, has
ended. The release is synchronous to the receive clock, so the PHY model
puts the first preamble nibble on the pins before the first rising edge
after it. The log records the held frame, and the check requires its record.
A held outer frame waits in the channel queue, so its hold starts earlier to
make sure that a frame is waiting.

A host command can be held in the same way (``first host`` and ``first
host_assert`` of clocks.txt). The watch then keeps the host's next timed
command until the named domain's reset has asserted, or until it has also
been released, and the host sends it at once after that. Section 2.11
gives the use.

With ``+honour_pause`` each PHY model obeys the PAUSE frames that its port
sends. It finishes the frame on the wire, starts no frame until the quanta
have run out, and ends the wait at once on a zero quanta. The wait is polled
every 64 ns.

2.7 Reset assertions
--------------------

tb_reset_watch.v checks at every port that no transfer is accepted while the
logic behind the port is in reset. It reads design signals by hierarchical
reference, so it runs on the RTL only. The checks are listed below. Each
samples its signals before the clock edge, as the design's flops do.

=====================  ===============================  =========================
Check                  Transfer                         Reset
=====================  ===============================  =========================
rx_sample <n>          sample buffer write pointer      rx_reset[n]
                       advances
rx_fifo_write <n>      receive FIFO write               tx_clk copy of rx_reset
rx_stream <n>          rx_valid and rx_ready            core_reset
tx_stream <n>          tx_valid and tx_ready            core_reset
tx_start <n>           TX_CTL rises at the MAC          port copy of tx_reset
host_read, host_write  usb_rd_n or usb_wr_n falls       usb_reset
register_bus           reg_request with reg_done        core_reset
trace_store            store_valid and store_ready      core_reset
sa_request             any SA context grant             core_reset
trace_fifo_read        trace record FIFO read           sdram_reset
sdram_request          SDRAM controller request taken   sdram_reset
sdram_command          a command other than NOP on the  sdram_reset
                       pins, at the forwarded clock
=====================  ===============================  =========================

The transmit FIFO's read side is not checked, because the specification lets
it take the rest of a frame open at a tx reset. The power-on reset is not
excluded. With ``+plant_reset_check=<k>`` the k-th check of the table (from
0, with host_read and host_write as one) sees its reset asserted over the
whole traffic phase, which the case planted_reset_transfer uses.

2.8 Waits after a release
-------------------------

The watch also writes one line per release of the core and sdram domains
with the cycles of the port's own clock from the release to the end of its
wait, to its first transfer, and whether a transfer was waiting when the
wait ended. The checker requires every first transfer at or after the end
of its wait, the wait itself as listed below, and a waiting transfer taken
within the prompt figure. The power-on release is checked as well.

=============  ===================  ==========  ======  ==============================
Transfer       Wait                 Clock       Cycles  Waiting transfer taken within
=============  ===================  ==========  ======  ==============================
sa_request     SA context clear     core_clk    2,048   0 cycles
trace_store    event counter clear  core_clk    192     not checked
sdram_request  SDRAM power-up       sdram_clk   20,020  4 cycles
=============  ===================  ==========  ======  ==============================

The power-up takes 20,000 cycles of wait, then PRECHARGE ALL, two AUTO
REFRESH and LOAD MODE REGISTER at their spacings (2, 7, 7 and 2 cycles), and
two more cycles until the ring sees the controller ready. A waiting record
is raised to the controller in the next cycle, the decision waits one cycle,
and the burst is accepted after the ACTIVE and T_RCD, 4 cycles after the
end of the wait. After an sdram reset alone the first record stored is
checked by the twin comparison of section 2.4.

2.9 PAUSE levels
----------------

For inner ports 0 to 3 the watch logs the receive FIFO fill that each
change of the XOFF level was decided on, the highest fill and the highest
sample buffer fill. In the cases that list pause_levels the checker
requires the figures below, and every PAUSE frame that the port sends must
alternate XOFF (quanta 0xFFFF) and XON (quanta 0), one for each decision.
That rule holds only for XOFF levels shorter than 2^21 tx_clk cycles
(16.8 ms), because a longer one is sent again (specification section 8.4).

==========================  ===========  ===========================================
Figure                      Limit        Source
==========================  ===========  ===========================================
fill at XOFF                125 to 127   specification section 8.4, with up to two
                                         words published together after a frame's
                                         type field
fill at XON                 61           half the XOFF level, one word read a cycle
highest FIFO fill           1,021        XOFF level and the 896 words that section
                                         8.4 lets arrive after it
highest sample buffer fill  10           Clock and Reset Plan, section 4.1
==========================  ===========  ===========================================

2.10 SDRAM model
----------------

The SDRAM model checks every command against its timing parameters and the
power-up sequence, the pin setup and hold times and the refresh interval.
The controller has no power-down mode and lowers CKE only while it is in
reset, so the model takes a falling CKE as the start of a new power-up
sequence. It closes every row, drops its bursts and read data, and counts
the power-up wait from that edge. The bench writes the model's restarts and
errors to sdram.txt, and a run with any error fails.

Before this rule the model printed three messages in the short cases, all
after the controller's own reset and none from a fault of the controller.
They are listed below with the runs that printed them.

=====================================  =====================================  =========================================
Message                                Cases                                  Cause
=====================================  =====================================  =========================================
refresh stopped                        board_reset_mid_traffic,               no refresh from the reset until the new
                                       main_pll_unlock,                       sequence, which the model did not accept
                                       main_pll_receive_reset,
                                       sdram_reset_mid_traffic
bank open beyond tRAS maximum          board_reset_mid_traffic,               rows left open by the reset stay open
                                       sdram_reset_mid_traffic                through the 200 us wait
refresh interval exceeded              all four above                         first AUTO REFRESH of the new sequence
                                                                              measured from the last one before the
                                                                              reset
=====================================  =====================================  =========================================

The other messages of the model were never printed. Each stays an error.

2.11 Counter reads after a release
----------------------------------

Each reset case reads a drop counter over the bridge as soon after the
release as the pins allow, and host.txt gives the answer that the interface
document (section 5) requires. The counter is reason 0 of encap SA 0, which
counts frame 2 of inner port 0, sent with a bad FCS before the reset
(SA 255 slot 0 in drop_counters_core_release). A reset that clears the core
domain must answer 0, and every other reset must answer the count of 1.

The watch numbers the releases of every domain in traffic and logs, for
each, the core cycles from the release to the first drop counter read on
the register bus. A request already held at the release counts from its
first cycle. Check counter reads requires a read after every release of
the domains that the case names, within the bound given below. How early a
read can come depends on where the register path waits, as the table
shows.

==========================  ==========  =========================================  ======  =====  ========
Case                        Domain      Read                                       Answer  Bound  Measured
==========================  ==========  =========================================  ======  =====  ========
core_reset_mid_traffic,     core        sent once the core reset has asserted,     0       4      3
drop_counters_core_release              held by the host bridge until the release
main_pll_unlock,            core        sent once the core reset has asserted,     0       4      3
main_pll_receive_reset                  taken by the usb side, held in the host
                                        bridge
board_reset_mid_traffic     core        sent once the core reset has asserted,     0       20     11
                                        waits in the chip for the usb release
usb_reset_first_cycle       usb         waits in the chip for the release          1       20     12
bridge_pll_unlock           usb         waits in the chip for the release          1       20     12
sdram_reset_mid_traffic     sdram       sent when the host sees the release        1       20     12
counter_read_each_release   tx, rx0 to  sent when the host sees the release        1       20     12 to 13
                            rx7
==========================  ==========  =========================================  ======  =====  ========

The bounds are core cycles. A held request crosses the core synchronizer in
3 cycles, and a 3-byte read passes the chip and the usb side of the host
bridge in 11 to 13. No register access waits for the tx, sdram or rx
domains, so the host sends the read when it sees the release, and the read
reaches the register file 12 to 13 cycles later. The measured figures are
those of the runs at the commit that added the reads. The check was shown
to fail by tests/model/test_check_run.py, on a read one cycle beyond its
bound, on a release without a read and on a domain without a release.

3 Runs
======

The make targets are listed below. Each prints one line per case and a final
line ``N passed, N failed``, and fails when any case fails.

=====================  ====================================================
Target                 Cases
=====================  ====================================================
test-top-short         short cases with stalls, errors, resets of every
                       domain, PLL losses, link loss, PAUSE and drifting
                       clocks, minimum-size frames at line rate on every
                       port, every register word, the drop-reason counter
                       and counter trigger cases, and eight planted faults
                       (CI)
test-top-idle-close    idle_close alone (12 frames per port at 3 % load,
                       ENCAP_IDLE_CYCLES 1,500), which takes over two
                       minutes (CI, after the other steps)
test-top-line-rate     10,000 frames per inner port at 100 % load, frame
                       sizes 64 to 1,518 bytes, eight SAs per tunnel, channel
                       in order, inner receive clocks at or below tx_clk,
                       stop trigger on reason 24 (refused) of every SA at
                       threshold 1, which must never match
test-top-lossy         10,000 frames per inner port at 80 % load, window 8,
                       eight SAs per tunnel, lossy channel, stop trigger on
                       reason 16 (payloads declared lost) of every SA at
                       threshold 4
test-top-lossy-short   the first 500 frames of test-top-lossy, at most two
                       slot exhaustion refusals on each tunnel
test-top-trace-long    5,000 64-byte frames into every port at line rate,
                       every frame traced (190.5 MB/s of records) and read
                       back over the bridge
coverage-top           the short cases built with line coverage, reported
                       per RTL file against the 90 % target
=====================  ====================================================

The full-length targets also print, per port, the frames and bytes sent and
the share of line rate while sending, the PAUSE frames per port and the
occupancy figures. ``run_top.py <set> --frames N`` runs a generated set with
N frames per inner port, which tries a full-length set's setup in minutes.

Every run reads the 4,096 drop-reason counters over the bridge at its end,
which takes about 82,000 core cycles (20 cycles per register read) and adds
about 40 s to each case. The drop-reason counter and counter trigger cases of
the short set are listed in the run files' README (section 6.1).

The short cases are listed below. Cases named after a directory take it from
the subsystem cases, or from tests/cases/top when it holds a directory of
that name, and the others are generated with the options shown in
``run_top.py``.

=================================  =============================================
Case                               Content
=================================  =============================================
tb_top:smoke                       30 frames per port at 50 %, USB stalls
tb_top:errors_aborts_not_ip        bad FCS, aborts and non-IP inner frames
tb_top:drifting_clocks             90 % load with offsets up to 100 ppm
tb_top:lossy_short                 lossy channel, USB stalls
tb_top:outer_link_down_flush       two outer link losses
tb_top:inner_rxc_stop_mid_frame    receive clock of port 1 stopped for 500
                                   cycles
tb_top:outer_rxc_stop_mid_frame    receive clock of port 4 stopped for 500
                                   cycles
tb_top:soft_resets_mid_traffic     receive clock stop, rx and tx soft resets
tb_top:sequence_top                sequence numbers from 0xFFFFFFF8
tb_top:sequence_zero_refused       first sequence number 0
tb_top:payload_512                 payload size 512
tb_top:rollback_mid_word           one SA, 25 % errored inner frames
tb_top:payload_512_straddle_error  subsystem case directory
tb_top:write_enabled_sa_refused    subsystem case directory
tb_top:payload_size_504_refused    subsystem case directory
tb_top:host_flush                  subsystem case directory
tb_top:replay_far_behind           subsystem case directory
tb_top:duplicate_late_replay       subsystem case directory
tb_top:gap_timer_split_packet      subsystem case directory
tb_top:trace_line_rate_minimum     500 64-byte frames into every port at line
                                   rate, the outer ones with a bad trailer
                                   (status 0x16), every frame traced and read
                                   back
tb_top:host_protocol               every register word written and read back
                                   after the traffic (section 3.1)
tb_top:eviction_ninth_sa           nine SAs on every tunnel with
                                   ENCAP_IDLE_CYCLES 20,000, so that open
                                   payloads are evicted, ENCAP_CLOSED_EVICTED
                                   above 0 on every tunnel
tb_top:hold_released_on_idle       an outer frame held for 30 frames and a
                                   break in the inner traffic, so that the
                                   held frame leaves on the 20,000-cycle idle
                                   release
tb_top:planted_bit_error           one bit of the first frame on port 4
                                   flipped in the capture; check outer 0 must
                                   fail
tb_top:planted_missing_clocks      clocks.txt removed; check files must fail
tb_top:planted_trace_byte          a status bit of the 11th record read back
                                   flipped; check classify 1 must fail
tb_top:planted_trace_lost          the 11th record read back dropped; check
                                   trace readout must fail
tb_top:planted_counter             bit 0 of p0.RX_FRAMES flipped as it is read
                                   back; check counters must fail
tb_top:planted_drop_counter        bit 0 of the counter of SA 128 reason 19
                                   flipped as it is read back; check drop
                                   counters trace must fail
=================================  =============================================

The reset, PLL, PAUSE and link-loss cases are listed below. Their stimulus is
written by reset_cases.py, and each run is checked by the run checker with the
checks that the case's config.json names (tests/top/README.rst, section 4).

================================  =============================================
Case                              Content
================================  =============================================
tb_top:rx_reset_mid_frame         rx soft reset of port 1 inside a long frame,
                                  RX_ABORTED 1 on port 1 and 0 elsewhere, then
                                  first-cycle frames after rx resets of ports
                                  5 and 1
tb_top:core_reset_mid_traffic     core soft reset in traffic, reset values read
                                  after the SA clear, setup written again, the
                                  later traffic checked as its own epoch
tb_top:core_reset_first_cycle     as above, with a frame on port 0 in the first
                                  receive clock after the core release
tb_top:board_reset_mid_traffic    board_reset_n low for 50 osc_clk cycles in
                                  traffic, checked as a core reset
tb_top:main_pll_unlock            main PLL input stopped for 400 ns in traffic,
                                  checked as a core reset
tb_top:main_pll_receive_reset     as above, and every tx_clk copy of the
                                  receive resets asserted by the loss
tb_top:bridge_pll_unlock          bridge PLL input stopped for 400 ns, a read
                                  sent during the loss, registers kept
tb_top:sdram_reset_mid_traffic    sdram soft reset in traffic, run twice and
                                  checked against its twin (section 2.4)
tb_top:usb_reset_mid_command      usb soft reset, then a read sent as soon as
                                  its answer arrives
tb_top:usb_reset_first_cycle      usb soft reset, then a read sent 60 cycles
                                  later, which waits in the chip for the
                                  release
tb_top:counter_read_each_release  tx and rx 4, 0, 5, 1, 6, 2, 7 and 3 soft
                                  resets in turn, each next frame of the port
                                  held for its release, and a drop counter
                                  read after every release (section 2.11)
tb_top:pause_obeyed               PAUSE of 200 quanta from the PHY of inner
                                  port 2 in traffic
tb_top:inner_pause_headroom       16 SAs of each tunnel in turn with 64-byte
                                  frames at line rate, PHYs obeying PAUSE, no
                                  receive FIFO overflow, PAUSE levels of
                                  section 2.9
tb_top:inner_pause_headroom_fast  as above, with every inner receive clock
                                  100 ppm above tx_clk
tb_top:counter_forwarding         eight SAs per tunnel and a FLUSH of all four
                                  encap lanes, seven times in traffic, and at
                                  least one event counter update that takes
                                  the value in flight (a listed miss)
tb_top:slow_sa_lossless           subsystem case directory
tb_top:outer_rxc_loss_line_rate   RXC of port 5 stopped for 12,000 cycles at
                                  line rate, gap timer 8,000
tb_top:outer_link_loss_line_rate  in-band link of port 6 down for 12,000
                                  cycles at line rate
tb_top:inner_rxc_loss_line_rate   RXC of port 2 stopped for 12,000 cycles
tb_top:inner_link_loss_line_rate  in-band link of port 1 down for 12,000
                                  cycles
tb_top:planted_reset_transfer     usb_reset_mid_command with the rx_stream
                                  check planted; check assertions must fail
tb_top:planted_epoch_bit_error    core_reset_mid_traffic with a bit of port 4
                                  flipped; check epoch 0 outer 0 must fail
================================  =============================================

3.1 Register and trace cases
----------------------------

The case host_protocol runs 20 frames per inner port at 40 % load and then,
once every timer has run out, sends 1,624 commands with their expected
answers. The words that it covers are listed below. Every written value is
read back at once and the value of the setup is written again afterwards.

=======================  =====================================================
Words                    Commands
=======================  =====================================================
global registers         reset or setup value read, two patterns written and
                         read back with the unused bits zero, GAP_TIMER_CYCLES
                         = 0 refused, FLUSH and SOFT_RESET read as 0, a write
                         to every read-only word refused and the value kept
station addresses        both words of every port, each written with two
                         patterns and read back from its distributed-RAM copy
port counters            a write to each of the twelve refused
tunnel words             next hop, peer and DEFAULT_SA of every tunnel, read
                         back from their distributed-RAM copies, and a write
                         to every counter and gauge refused
rule staging             words 4 to 1 of every rule of every tunnel written,
                         read back at its own address and at another rule's,
                         word 0 of rule 15 written and read back at rule 0,
                         offsets 0x14 answered 0x02
SA context               all eight words of a free SA written and read in both
                         halves, a write to word 1 of an enabled SA refused,
                         a disable with a new SPI refused, enables with a
                         payload size of 504 bytes and with window 0 refused,
                         one enable accepted, REFUSED_SA_WRITES read as 4
trace registers          CONTROL read and written with ENABLE, every filter,
                         trigger and count word written and read back (the
                         trigger enables clear, so capture never stops), a
                         write to every read-only word refused
unmapped                 twenty addresses, unaligned ones among them, read and
                         written with status 0x02, and the unknown command
                         byte 0x55 answered 0xFF
=======================  =====================================================

The case trace_line_rate_minimum sends 64-byte frames at line rate into all
eight ports. The inner frames classify to eight SAs per tunnel, and the
outer ones come from outer<t>.txt, each with the tunnel's SPI, a sequence
number one above the last and a trailer that is not 0x90, so that the decap
lane traces every one as malformed and keeps no slot. The frames of the
channel are discarded. The eight ports offer 8 x 1,488,095 records a second,
190.5 MB/s, which is four times what the bridge reads, so the ring fills
during the traffic and is read to its end afterwards. The run must read back
every record that RECORDS_WRITTEN counts, with RECORDS_LOST and MERGE_LOST
at 0, one frame record for every frame sent, and every record as the model
gives it.

3.2 Errored frames in SA context word 7
---------------------------------------

Every run compares the counter words of each decap SA that was not rekeyed
with the drop counters that keep the same count (check drop counters words
of the run files' README, section 4.3). The errored half of word 7 (bits
31:0) is compared with reason 21 as a whole. The specification counts in
that half every frame record with status 0x15 and SA known, which is
exactly the counting record of reason 21 (sections 3.4 and 11.3 of the
specification), so no subset of reason 21 has to be taken. The record of a
frame that ends with error before its SPI has been matched carries no SA
known and counts in neither.

The decap lane counts an errored frame in word 7 once its SA has matched,
whether its header test then passed, found a replay or sequence number 0,
found the SA disabled or found AGGFRAG sub-type 1. The case
drop_errored_subtype sends such a frame on SA 160 among full-size payloads,
together with a malformed frame of sub-type 1 and an errored frame whose
header passed, and word 7 low must equal reason 21 and the model (2).

The errored frame of a disabled SA is not sent by any case, because every
SA is enabled at its setup and the words of a rekeyed SA are not compared.

4 Limits
========

The testbench does not model the PHY management interface, RGMII setup and
hold margins, or any speed other than 1 Gb/s. The host never polls the
ring across a usb reset, so an answer cut by one is not exercised. The
occupancy gauges are read inside the design, so the netlist build has no
occupancy check. A mid-frame clock stop depends on the seed, and only the
log shows whether a frame was cut. A first-cycle access is forced only for
a receive frame and, through the bridge chip, for a host command. A drop
counter read after a tx, sdram or rx release reaches the register file 12
to 13 cycles after it, because the register path does not wait for those
domains (section 2.11). PAUSE frames are never looped through the channel.

The PAUSE cases fill the receive FIFO to 156 words at most, because the PHY
models react at once and send 64-byte frames, so the 896 words of headroom
are not approached at the top level. The loop from the pins to the PAUSE
decision is measured on the RGMII bench only. No case reaches the event
counters' forwarding of an update to the word being written
(counter_forwarding is a listed miss).
