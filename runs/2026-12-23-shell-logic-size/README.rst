=========================================
Shell logic size without change of function
=========================================

1 Cause
=======

At commit 1793f6e the design packs to 80,532 of 83,640 TRELLIS_COMB cells
(96.3 %) and does not place and route (record
2026-12-23-drop-counters-closure). In the shell, most of the carry chains
belonged to counters whose value is never seen: interval timers in the reset
controller and the PAUSE refresh, a fill adder whose only users compare it
with two constants, two octet adders per MAC of which one is idle in any
clock, and a binary count beside every gray event count. Each CCU2C costs two
COMB cells, so these were taken out first. Widths, depths, counts and rates
are unchanged, and so is every cycle seen at the ports and registers.

2 Changes
=========

The changes are listed below with the saving of each, measured by
synthesizing rgmii_port and reset_controller alone with the options of
``make synth`` (LUT4 plus two per CCU2C plus six per DPR16X4).

=====================================================  ===============  ========
Change                                                 Unit             Saving
=====================================================  ===============  ========
Interval timers on a Galois LFSR (cycle_timer), final  reset_controller  235
state found by squaring, same cycle counts             pause_control    20 x 8
XOFF and XON compared on stored words and output       rgmii_port       36 x 8
valid against constants, next mark count kept in the
transmit FIFO
One adder for octet top-up and drain in both MACs,     rgmii_port       28 x 8
room test as an OR of the free count's upper bits
Event counts stepped in gray code from a parity flop,  rgmii_port       70 x 8
decoded once after the counter bank's select
=====================================================  ===============  ========

The LFSR timer starts from 1 and holds x^n modulo a primitive polynomial
after n steps. Its width is chosen so that the period exceeds the interval,
so the final state does not occur earlier. The refresh timer saturates where
the binary count wrapped, which is not seen because refresh_due stays set
until the next PAUSE restarts the timer.

The gray step was first written as a conditional inversion. Yosys mapped it
as an enable and an inverter on each bit, which cost more than the binary
count, so it is written as an exclusive or of each bit with its change.

3 Results
=========

Flat synthesis and packing (``make synth pack``) of the whole design before
and after are listed below.

==========================  ==========  ==========
Figure                      1793f6e     after
==========================  ==========  ==========
TRELLIS_COMB                80,532      78,797
logic LUTs                  55,788      55,615
carry LUTs (CCU2C x 2)      11,898      10,800
RAM and RAMW LUTs           9,216       9,216
other COMB cells            3,630       3,166
TRELLIS_FF                  39,946      39,778
block RAMs                  201         201
==========================  ==========  ==========

The hierarchical unit report (``make units``) gives rgmii_port 1,760 LUT
cells before and 1,645 after, reset_controller 438 and 235, and the design
77,365 and 76,238. It keeps the unused outputs of each unit, so it shows
less of the saving than the flat netlist.

Out of context (``make ooc-rgmii``, static placer), the port bridge meets
its 166.7 MHz receive and transmit targets and its 66.7 MHz core target on
every seed tried, before and after. Achieved frequencies in MHz are listed
below.

==============  =======  ========================  ========================
Variant         Seed     1793f6e core / rx / tx    after core / rx / tx
==============  =======  ========================  ========================
inner           1        136.4 / 246.6 / 190.0     138.5 / 245.6 / 190.1
outer           1        137.7 / 243.4 / 196.9     135.8 / 242.8 / 186.5
outer           2        147.2 / 241.1 / 194.1     140.1 / 254.3 / 186.4
outer           3        139.3 / 240.7 / 185.9     132.4 / 249.8 / 188.6
==============  =======  ========================  ========================

The worst transmit path after the change runs through the MAC's next-byte
selection, and the worst core path from the receive FIFO's block RAM output
to the receive stream register. Neither contains changed logic, and the
spread between seeds is as large as the difference. Hold is met on every run
(worst slack 0.327 to 0.407 ns).

4 Checks
========

Besides the project's benches, each changed unit was compared with its
version at 1793f6e. The receive and transmit MACs were proved equal by
Yosys (equiv_make, equiv_simple, equiv_induct). rgmii_port as a whole left
13 of 4,144 equivalence points unproven, all in the changed state encodings
(xoff_level, refresh_due, the transmit FIFO's next mark gray code).
reset_controller, pause_control, async_fifo, cdc_stat_counter and
port_counter_bank were run beside their old versions in Icarus under random
clocks, resets, events and reads, and every output matched on every cycle.
Each of these comparisons failed on a copy with a planted fault. The
comparison benches are not committed.

``make ooc-rgmii`` failed at 1793f6e before these changes, because the timing
check looked for build/rgmii/nextpnr.log for its hold analysis. The target
now passes each variant's own log.

Place and route of the whole design, and therefore the crossing check, were
not run on this netlist. No crossing was added or removed, and the capture
cells keep their names.

The project's checks were run on commits 2a2267e to 3eaa01f, with the
results listed below. The commits between them change only the widths of the
cycle timer's polynomial constants and the ooc-rgmii target, and the
comparisons with the old units were run again after the first.

==============================  ==============================================
Check                           Result
==============================  ==============================================
make lint                       passes
make test-rgmii                 passes, planted faults caught
make test-port-counters         passes on both builds, planted fault caught
make test-wrappers              passes, ASIC and FPGA traces equal
make test-trace                 43 passed, 0 failed
make check-constraints          passes
make test-subsystem-short       40 passed, 0 failed
make synth pack                 packs, 78,797 COMB cells
make ooc-rgmii                  passes on both variants
fault table                     every row plants on its line, row 3 caught by
                                check-constraints; the other rows were not run
make test-top-short             71 passed, 0 failed, 1 listed miss
                                (counter_forwarding), at three jobs
==============================  ==============================================
