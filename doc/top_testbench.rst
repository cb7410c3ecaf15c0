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
                       cycle count, trace and occupancy monitors, end of run
tb_rgmii_source.v      PHY receive model of one port, with the channel of an
                       outer port
tb_rgmii_sink.v        PHY transmit capture of one port and its frame check
tb_usb_host.v          bridge chip model and host command stream
tb_text.vh             line reading, parsing and the FCS function
tb_reset_watch.v       PLL loss events, frames held for the first cycle
                       after a release, PAUSE obeyed by the PHY models, the
                       reset log and the reset assertions (bound into
                       tb_top)
reset_cases.py         stimulus of the reset, PLL, PAUSE and link-loss
                       cases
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
the next core cycle. After the run the host reads the registers of
readback.txt into counters.txt.

2.4 Monitors and end of run
---------------------------

The trace monitor writes every record of ``dut.subsystem.trace_valid`` and
``trace_record`` to trace.txt. The occupancy monitor takes the encap buffer
and open payload gauges and the decap slot gauge of every tunnel in every core
cycle, and writes their maximum and mean to occupancy.txt. A run ends when
every command and clock event has been issued and no port has sent or
received for 20,000 core cycles, or for the idle and gap timers that the host
wrote plus 1,000 cycles when that is longer, so that the last timed closes
and gap declarations are captured. It then reads back the registers and
writes run.txt. A run that passes ``+max_cycles`` (4,000,000 traffic cycles unless
given) ends with status ``timeout``, and a run with a missing or unreadable
stimulus file ends with status ``error``.

2.5 Resets, PLLs and PAUSE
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

With ``+honour_pause`` each PHY model obeys the PAUSE frames that its port
sends. It finishes the frame on the wire, starts no frame until the quanta
have run out, and ends the wait at once on a zero quanta. The wait is polled
every 64 ns.

2.6 Reset assertions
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

3 Runs
======

The make targets are listed below. Each prints one line per case and a final
line ``N passed, N failed``, and fails when any case fails.

=====================  ====================================================
Target                 Cases
=====================  ====================================================
test-top-short         short cases with stalls, errors, resets of every
                       domain, PLL losses, link loss, PAUSE and drifting
                       clocks, and four planted faults (CI)
test-top-line-rate     10,000 frames per inner port at 100 % load, frame
                       sizes 64 to 1,518 bytes, eight SAs per tunnel, channel
                       in order, inner receive clocks at or below tx_clk
test-top-lossy         10,000 frames per inner port at 80 % load, window 8,
                       eight SAs per tunnel, lossy channel
coverage-top           the short cases built with line coverage, reported
                       per RTL file against the 90 % target
=====================  ====================================================

The full-length targets also print, per port, the frames and bytes sent and
the share of line rate while sending, the PAUSE frames per port and the
occupancy figures.

The short cases are listed below. Cases named after a directory take it from
the subsystem cases, and the others are generated with the options shown in
``run_top.py``.

==============================  =============================================
Case                            Content
==============================  =============================================
tb_top:smoke                    30 frames per port at 50 %, USB stalls
tb_top:errors_aborts_not_ip     bad FCS, aborts and non-IP inner frames
tb_top:drifting_clocks          90 % load with offsets up to 100 ppm
tb_top:lossy_short              lossy channel, USB stalls
tb_top:outer_link_down_flush    two outer link losses
tb_top:inner_rxc_stop_mid_frame receive clock of port 1 stopped for 500
                                cycles
tb_top:outer_rxc_stop_mid_frame receive clock of port 4 stopped for 500
                                cycles
tb_top:soft_resets_mid_traffic  receive clock stop, rx and tx soft resets
tb_top:sequence_top             sequence numbers from 0xFFFFFFF8
tb_top:sequence_zero_refused    first sequence number 0
tb_top:payload_512              payload size 512
tb_top:rollback_mid_word        one SA, 25 % errored inner frames
tb_top:payload_512_straddle_…   subsystem case directory
tb_top:write_enabled_sa_refused subsystem case directory
tb_top:payload_size_504_refused subsystem case directory
tb_top:host_flush               subsystem case directory
tb_top:replay_far_behind        subsystem case directory
tb_top:duplicate_late_replay    subsystem case directory
tb_top:gap_timer_split_packet   subsystem case directory
tb_top:planted_bit_error        one bit of the first frame on port 4
                                flipped in the capture; check outer 0 must
                                fail
tb_top:planted_missing_clocks   clocks.txt removed; check files must fail
==============================  =============================================

The reset, PLL, PAUSE and link-loss cases are listed below. Their stimulus is
written by reset_cases.py, and each run is checked by the run checker with the
checks that the case's config.json names (tests/top/README.rst, section 4).

==============================  =============================================
Case                            Content
==============================  =============================================
tb_top:rx_reset_mid_frame       rx soft reset of port 1 inside a long frame,
                                RX_ABORTED 1 on port 1 and 0 elsewhere, then
                                first-cycle frames after rx resets of ports
                                5 and 1
tb_top:core_reset_mid_traffic   core soft reset in traffic, reset values read
                                after the SA clear, setup written again, the
                                later traffic checked as its own epoch
tb_top:core_reset_first_cycle   as above, with a frame on port 0 in the first
                                receive clock after the core release
tb_top:board_reset_mid_traffic  board_reset_n low for 50 osc_clk cycles in
                                traffic, checked as a core reset
tb_top:main_pll_unlock          main PLL input stopped for 400 ns in traffic,
                                checked as a core reset
tb_top:main_pll_receive_reset   as above, and every tx_clk copy of the
                                receive resets asserted by the loss
tb_top:bridge_pll_unlock        bridge PLL input stopped for 400 ns, a read
                                sent during the loss, registers kept
tb_top:sdram_reset_mid_traffic  sdram soft reset in traffic, traffic checked
                                without disturbance, trace records accounted
tb_top:usb_reset_mid_command    usb soft reset, then a read sent as soon as
                                its answer arrives
tb_top:usb_reset_first_cycle    usb soft reset, then a read sent 60 cycles
                                later, which waits in the chip for the
                                release
tb_top:pause_obeyed             PAUSE of 200 quanta from the PHY of inner
                                port 2 in traffic
tb_top:inner_pause_headroom     16 SAs of each tunnel in turn with 64-byte
                                frames at line rate, PHYs obeying PAUSE, no
                                receive FIFO overflow
tb_top:slow_sa_lossless         subsystem case directory
tb_top:outer_rxc_loss_line_rate RXC of port 5 stopped for 12,000 cycles at
                                line rate, gap timer 8,000
tb_top:outer_link_loss_line_rate in-band link of port 6 down for 12,000
                                cycles at line rate
tb_top:inner_rxc_loss_line_rate RXC of port 2 stopped for 12,000 cycles
tb_top:inner_link_loss_line_rate in-band link of port 1 down for 12,000
                                cycles
tb_top:planted_reset_transfer   usb_reset_mid_command with the rx_stream
                                check planted; check assertions must fail
tb_top:planted_epoch_bit_error  core_reset_mid_traffic with a bit of port 4
                                flipped; check epoch 0 outer 0 must fail
==============================  =============================================

4 Limits
========

The testbench does not model the PHY management interface, RGMII setup and
hold margins, or any speed other than 1 Gb/s. Trace records are taken from
inside the design, not read back over the host bridge, because trace readout
is not built. A mid-frame clock stop depends on the seed, and only the log
shows whether a frame was cut. A first-cycle access is forced only for a
receive frame and, through the bridge chip, for a host command. For trace
records, SDRAM requests and lane requests the log gives the cycles from each
release to the first transfer, which are not checked. PAUSE frames are never
looped through the channel, and the SDRAM model's protocol errors are
printed in the log but do not fail a run.
