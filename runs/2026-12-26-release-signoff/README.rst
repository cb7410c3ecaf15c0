=====================================================
Sign-off of the design with the quiesce and gap mends
=====================================================

1 Causes and changes
====================

On the design of 0e08121 the committed seed met every clock, but none of
seeds 1, 2 and 4 routed, and the I/O budget missed the USB bridge chip's
TXE# setup by 0.031 ns (record 2026-12-25-closure-0e08121). Three causes
had been found there, and commits c0fdf6e and 8e99dce address them.

* The worst tx_clk path of the routed seeds that missed tx_clk ran from
  body_count or control_quanta through the 18-way PAUSE byte select into
  next_byte, six LUT levels with routes of up to 4.6 ns. The transmit MAC
  now looks the byte up one clock ahead into control_next, so the select
  ends at its own register and next_byte takes a registered byte.
* TXE# reached the read enable of the host bridge's response block RAM,
  bound at the end of block-RAM row 82 outside the bridge region, through
  a 9.012 ns route. A spare entry between the block's output register and
  the output byte lets the block be read whenever the spare or the
  prefetch register is free, so the enable no longer depends on TXE#.
* router2's overuse lay mostly on decap lane 3 below block-RAM row 70,
  where the column spans of decap lanes 2 (75 to 109) and 3 (64 to 100)
  overlap over 26 columns 12 rows apart. The drop counters' block columns
  0 and 1 now lie ahead of decap lane 2 in row 70, which moves the lane to
  columns 84 to 118 and leaves 17 columns of overlap.

Synthesis of c0fdf6e (the netlist of every run below, input hash
d9cead0004277c1b of shoal_top.json) gave the figures below, with every
abc9 mapping proved equivalent (30 of 30).

==================  =========  =========
Cell                0e08121    c0fdf6e
==================  =========  =========
LUT4                52,737     52,479
CCU2C               5,248      5,277
TRELLIS_DPR16X4     1,203      1,203
TRELLIS_FF          39,402     39,519
DP16KD              201        201
LUT cells packed    73,541     73,377
==================  =========  =========

2 Tests of the changes
======================

Each change has a test that fails on the previous form and passes on the
new one.

===================================  ==================================  ==================================
Test                                 Before                              After
===================================  ==================================  ==================================
make test-paths, transmit MAC        5 LUT levels into next_byte and     4 levels, 222 registers
levels (synth_ecp5 -nowidelut)       the word buffer enable, FAIL
make test-paths, host bridge         usb_txe_n reaches CEB of            no DP16KD input reached from
                                     response_memory.0.0, FAIL           usb_txe_n or usb_rxf_n
tx_mac_lockstep_tb in test-rgmii     a PAUSE constant changed: differs   700,000 cycles, 3,718 data and 589
                                     at cycle 2,008, FAIL                PAUSE frames, equal in every clock
===================================  ==================================  ==================================

The lockstep bench runs the transmit MAC beside its version at 1ee3c29
with the same random stimulus (frames of every length, errors, underruns,
FIFO holds, 37 resets, 615 PAUSE requests in every sequencer state, quanta
0xFFFF, 0 and others) and compares every output in every clock. With the
station address changed at any clock (``+address_any_clock``) the two
differ when the address changes during a PAUSE frame's source address
bytes: the lookup takes the address one clock earlier. Both versions then
send bytes of both addresses, and the interface (section 4.3) now says so.
The default run changes the address between frames only. make lint,
test-rgmii, test-trace and test-top-short (74 of 74 cases) passed on the
changed RTL before place and route.

3 Place and route
=================

Seeds 1 to 7 were placed on the previous plan (A) and on the new plan (B)
side by side, 14 runs on 15 cores, with the flow of the release
(make build/flow/seedN/timing.ok, placement limit 110 minutes). Every
placement that left HeAP routed. The figures are listed below, in MHz;
"stalled" means that one HeAP iteration did not end in 50 minutes or more,
after which the run was stopped.

====  =====  ======  ==========  ==========  ==========  ========  ========  ===========================
Plan  Seed   Place   Router      core_clk    tx_clk      sdram     usb_clk   Result
             min     iterations                          _clk
====  =====  ======  ==========  ==========  ==========  ========  ========  ===========================
A     1      43      179         50.03       126.15      117.66    88.96     every clock, every check
A     2      82      198         49.23       131.22      110.99    84.42     core_clk missed
A     3      46      173         52.30       123.43      115.71    90.29     tx_clk missed
A     4      42      150         46.79       140.43      108.78    77.11     core_clk missed
A     5      48      167         49.36       122.79      108.48    91.34     core_clk and tx_clk missed
A     6      --      --          --          --          --        --        stalled at iteration 14
A     7      53      450         49.97       127.00      108.18    85.02     core_clk missed
B     1      62      225         50.61       131.56      114.53    91.36     every clock, every check
B     2      55      204         50.30       127.06      108.35    90.41     every clock, every check
B     3      --      --          --          --          --        --        stalled at iteration 10
B     4      --      --          --          --          --        --        stalled at iteration 16
B     5      54      185         50.48       145.24      104.70    90.29     every clock, every check
B     6      55      136         50.86       124.52      109.64    86.96     tx_clk missed
B     7      50      148         51.35       118.91      102.46    85.43     tx_clk missed
====  =====  ======  ==========  ==========  ==========  ========  ========  ===========================

"Every check" means hold with no violation (worst slack 0.342 ns on every
routed seed), the crossing check (2,581 crossing paths, 38 two-flop
releases), the lane table, the reset release check, the LUT permutation
check and the I/O budget (tests/release/io_budget.py by hand, 127 of 127
lines). The receive clocks reached 185 MHz or more on every routed seed.
On the 0e08121 netlist 7 of 18 placements of the previous plan had routed
and one had met every clock. Placement is not deterministic from the plan
alone, so the difference between plans A and B on seven seeds is no proof
that the stagger alone made it. Plan B gives three seeds that meet every
clock against one, and is committed with seed 5.

.. image:: placed-seed5.png

The remaining misses have three causes.

* core_clk (A2, A4, A5, A7) ends, as before, on a decap lane's drain: a slot
  block output through the word select and the drain's decision to the
  enables of its word, mode or start registers, with 13 to 15 ns of
  routing (known issue 5).
* tx_clk on A3 and A5 ends on the release of one port's transmit reset:
  7.4 ns of routing from the release register to an LSR at the far end of
  the port's transmit logic.
* tx_clk on B6 and B7 ends on control_next, the new lookup register. The
  lookup's cells of port 0 on B6 lie at columns 48 to 56, 50 columns from
  the port's pins, pulled there by the station address register of the
  settings handshake, whose data comes from the register file. On A1 the
  worst tx_clk path is that register's load enable (5.27 ns of routing).

4 Release run
=============

``make release`` ran from a clean clone of 8e99dce with an empty HOME,
beside the last run of section 3 (seed 2 of plan A, for its first 25
minutes) and, from the routing of its seeds on, beside CI. It took
7,756 s and all 15 steps passed. Synthesis gave the netlist of section 1
(the same input hash), and seeds 5, 1 and 2 reproduced the placements,
routings and clock figures of section 3 exactly.

=========================  =======  =======  ===========================================
Step                       Result   Time s   Figure
=========================  =======  =======  ===========================================
release-pnr                passed   6,840    committed seed met, 2 of 3 other seeds met
io-budget                  passed   16       127 of 127 lines on seed 5
release-bitstream          passed   21       packs, no sysCONFIG port enabled
test-top-line-rate         passed   3,204    50 of 50 checks, 70,318 records
test-top-lossy             passed   3,924    52 of 52 checks, 13,624 records
test-top-trace-long        passed   743      40,468 of 40,468 records
test-top-outer-release     passed   308      93 of 93 checks in each case
netlist-smoke-top          passed   2,854    52 of 52, 116 records equal to the RTL's
netlist-smoke-subsystem    passed   2,624    outputs equal in every cycle
coverage                   passed   2,527    94.3 % of 5,064 lines
units-compare              passed   2,060    largest decap lane growth 8.74 %
test-wrapper-builds        passed   1,512    planted gate and latch caught
test-subsystem-long        passed   698      6 of 6
model                      passed   316      window 4,819,298 states
four-state                 passed   259      planted missing reset caught
=========================  =======  =======  ===========================================

The release summary lists the four seeds below.

::

    Seed  Role       Result  Worst clock (achieved of target MHz), hold
       5  committed  PASS    clocks.core_clk (50.48 of 50.00), worst slack 0.342 ns
       1  other      PASS    clocks.core_clk (50.61 of 50.00), worst slack 0.342 ns
       2  other      PASS    clocks.core_clk (50.30 of 50.00), worst slack 0.342 ns
       3  other      FAIL    placement stopped or failed, no placed result
    release-pnr: PASS, committed seed met, 2 of 3 other seeds met

The routing run of the committed seed 5 ends with these lines of
nextpnr's log.

::

    Max frequency for clock       '$glbnet$clocks.sdram_clk': 104.70 MHz (PASS at 100.00 MHz)
    Max frequency for clock          'clocks.usb_clk_global': 90.29 MHz (PASS at 60.00 MHz)
    Max frequency for clock          '$glbnet$clocks.tx_clk': 145.24 MHz (PASS at 125.00 MHz)
    Max frequency for clock        '$glbnet$clocks.core_clk': 50.48 MHz (PASS at 50.00 MHz)

Seed 3 stayed in HeAP iteration 10, as in section 3, and was stopped at
the 90-minute placement limit. The I/O budget of the committed seed gives
0.581 ns of setup to RXF# and TXE# (routed 8.400 ns to a bus-phase
register in the bridge region), against the 0.031 ns miss of b0b6d51.
units-compare again logged an ABC abort (return code 134) in the
hierarchical synthesis and passed (known issue 32).

5 Not done or not checked
=========================

* Regions for the transmit MACs and PAUSE control of each pair of ports at
  its device corner were tried once on the netlist of 0e08121 with seed
  1, out of the flow (floorplan, section 4). HeAP did not end its first
  iteration in 10 minutes and the attempt was stopped.
* The stalled HeAP iterations (A6, B3, B4) were not investigated.
* The station address is not registered beside the lookup, and the
  transmit reset release is not replicated, so the tx_clk misses of
  section 3 stay open on other seeds.
