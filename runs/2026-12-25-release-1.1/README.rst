======================================================
Quiesce tracking, port counter resets and make release
======================================================

1 Changes
=========

The release run is of commit 85e7b40. The commits before it change the
design in two places, and the sign-off checks and one planted fault, as
listed below. They also set the release's placement and routing limits to
90 and 40 minutes (ebc614e) and the committed seed to 3.

==================================  ==========================================  =========================================
Change                              Before                                      After
==================================  ==========================================  =========================================
SA context quiesce tracking         one quiesce tracked, a host write of word   one quiesce per lane, waiting disables in
(7901251)                           0 waits while it is outstanding; a second   a 256-entry table sent by a scan; every
                                    disable beside a paused lane answered       command answered within 24 cycles
                                    after about 24,000 cycles
Port counter source counts          cleared at a lone receive or transmit       cleared at a core reset only, events
(da30a74)                           reset, freeze from the FIFO holds; 84 of    retimed once; 0 of 400 resets move a
                                    400 skewed resets move a count by 78        count
Planted fault 2 (a6363e0)           listed as equivalent, not run               run, caught by test-rgmii
Routed-delay model (20c833d)        7,946 of 111,052 core_clk inputs up to      nextpnr's arrival at every input
                                    1.001 ns earlier than nextpnr
reset_recovery.py (9c64ef4)         fails only when its arrival is later        fails on a difference either way
check_crossings.py (9c64ef4)        seven release rows                          every two-flop release found and
                                                                                measured, 38 on seed 3
==================================  ==========================================  =========================================

The sizes of sa_context alone, from make ooc UNIT=sa_context on seed 2,
are 2,896 LUT cells at 76.24 MHz before and 3,218 at 74.62 MHz after. The
flat netlist of the whole design goes from 52,555 to 52,811 LUT4, 5,226 to
5,235 CCU2C, 1,181 to 1,199 distributed-RAM write ports and 39,937 to
39,401 flip-flops (flow/flat_stat.txt of 9a39af6 and of the release
commit's tree).

2 Routed-delay model
====================

Seed 3 of commit 9a39af6 was placed and routed again on this machine, with
three other jobs beside it. It took 1,295 s to synthesize, 3,199 s to place
and 900 s to route (254 router iterations), and reproduced the figures of
record 2026-12-24-lut-mapping exactly: core_clk 50.64 MHz, tx_clk 145.52,
sdram_clk 109.96, usb_clk 87.35, the receive clocks at least 191.20 MHz.

flow/lane_slack.py compares the arrival that flow/routed_timing.py computes
from the routed delays with nextpnr's at every core_clk input. On this seed
7,946 of 111,052 inputs differed, every one later in nextpnr's report. The
route delays of each net agreed with nextpnr's, so the difference came from
cell delays. Along the model's path to the worst input (a bit of the trace
capture's records_dropped counter, 1.001 ns later in nextpnr) the gap grew
by 0.056 ns per slice of each carry chain. The model split a slice's carry
as the Trellis database gives it, FCI to FCO once per slice. nextpnr times
each half of the slice as a carry cell of its own with the lower half's FCI
arcs, so a slice takes FCI to FCO twice. The three splits tried give the
counts below.

=========================================================  ==========  ================
Upper half of a CCU2 slice                                 Inputs      Largest
                                                           differing   difference
=========================================================  ==========  ================
FCO 0, F from FCI to F1 less FCI to FCO (before)           7,946       1.001 ns later
FCO as FCI to FCO, F as FCI to F1 less FCI to FCO          3,847       0.105 ns later
FCO as FCI to FCO, F as FCI to F1                          3,858       0.063 ns earlier
FCO as FCI to FCO, F as FCI to F0 (committed)              0           --
=========================================================  ==========  ================

With the committed split lane_slack passes on that seed (worst core_clk
setup slack 0.254 ns, decap lane 3). flow/reset_recovery.py now follows the
same model from every core_clk register and requires nextpnr's arrival at
each of the 33,001 inputs of the core_reset release, later or earlier. All
agree, and the worst reset path keeps 5.870 ns with 2.0 ns of insertion.
check_crossings.py found 38 two-flop releases, the worst resolving in
5.602 ns (receive release of port 0). The releases that no row listed
before resolve in 6.388 ns or more (port count releases, port 7) and
8.535 ns (SDRAM clock run).

3 Release run
=============

``make release`` was run from a clean clone of commit 85e7b40 with an empty
HOME and the clone's own empty build folder, started at 11:53 UTC on
2026-12-25. CI ran from another clone of the same commit beside it until
13:01, and from 13:18 units-compare and test-wrapper-builds ran again by
hand beside place and route. The shared bench builds took 690 s of their
900 s, with CI stopped for 155 s while they finished. The steps are listed
below with their wall times.

==========================  ========  =============================================
Step                        Result    Figures
==========================  ========  =============================================
release-pnr                 fail      no seed routed, 7,601 s
netlist-smoke-top           pass      drop_trigger_one_sa 52 of 52 on the netlist,
                                      116 records equal to the RTL's, 2,971 s
coverage                    pass      94.3 % of 5,048 RTL lines, 3,903 s
netlist-smoke-subsystem     pass      smoke on the RTL and the netlist, outputs
                                      equal in every cycle, 2,499 s
test-top-lossy              pass      52 of 52 checks, 9,866 to 9,902 of 10,000
                                      frames per inner port at 78.8 to 79.2 %,
                                      no PAUSE, 13,624 records, MERGE_LOST 0,
                                      3,606 s
test-top-line-rate          pass      50 of 50 checks, inner 100.0 %, outer
                                      98.8 % of line rate, no PAUSE, 70,318 of
                                      70,318 records, MERGE_LOST 0, 3,004 s
test-wrapper-builds         fail      stopped at its limit of 1,200 s
test-top-trace-long         pass      40,468 of 40,468 records, 675 s
units-compare               fail      stopped at its limit of 1,200 s, in the
                                      synthesis of release 1.0's tree
test-top-outer-release      pass      93 of 93 checks in both cases, one more
                                      drop caught, 260 s
model                       pass      window 4,819,298 states, pipeline 218,928,
                                      three planted faults caught, 357 s
four-state                  pass      planted missing reset caught, 330 s
test-subsystem-long         pass      5 of 5, 75 s
io-budget                   fail      no routed committed seed, 2 s
release-bitstream           fail      no routed committed seed, 1 s
==========================  ========  =============================================

The release took 8,296 s and ended with ``10 passed, 5 failed``. The
summary of flow/release_summary.py reads::

      Seed  Role       Result  Worst clock (achieved of target MHz), hold
         3  committed  FAIL    routing stopped at the 40m time limit, no routed result
         1  other      FAIL    placement stopped or failed, no placed result
         2  other      FAIL    placement stopped or failed, no placed result
         4  other      FAIL    routing stopped at the 40m time limit, no routed result
    release-pnr: FAIL, committed seed missed, 0 of 3 other seeds met

4 Place and route
=================

Synthesis took 1,350 s. The seeds' logs give the figures below. The
overuse is router2's count of overused wires.

====  ===============  ===========================  ============  ==============
Seed  Placement        Least overuse (iteration)    Last          Placer estimate
                                                                  core_clk MHz
====  ===============  ===========================  ============  ==============
1     stopped at 90    --                           --            --
      min, HeAP
      iteration 19
2     stopped at 90    --                           --            --
      min, HeAP
      iteration 21
3     3,258 s          881 (40)                     6,898 (69)    49.40
4     3,831 s          2,731 (25)                   10,184 (50)   46.82
====  ===============  ===========================  ============  ==============

Seeds 1 and 2 printed no HeAP iteration after about 13:20, some 30 minutes
before the limit, the legaliser stall seen with plan R (record
2026-12-24-lut-mapping). The routers of seeds 3 and 4 fell to their least
overuse and then grew, and each iteration took one to two minutes after
the least, against about three seconds for seed 3 of 9a39af6, which
routed in 254 iterations. The clocks took their global networks (core_clk
on network 0, as in 9a39af6). The placement of seed 3 is shown in
placed-seed3.png, in the colours of flow/placement_map.py. The decap lanes
(red) take the right half and the encap lanes (green) the middle, as in
the committed floorplan.

The netlist changes little: 256 more LUT4, 9 more carry cells, 18 more
distributed-RAM write ports and 536 fewer flip-flops than 9a39af6's.
At 87.5 % of the LUTs such a change gives new placements, and none of the
four routed, where on 9a39af6's netlist seed 3 met every clock and seeds 1
and 4 routed (record 2026-12-24-lut-mapping). The cause of the difference was not
found.

5 Limits
========

Two steps were stopped by limits set before the LUT mapping of 4b00798.
units-compare synthesizes release 1.0's tree and the current one, each
hierarchically. With abc9's longer scripts one such synthesis took 1,219 s
in CI beside the release, so the step cannot end within 1,200 s.
test-wrapper-builds builds the subsystem bench four times, and beside CI
and the release's first six steps it took more than 1,200 s against 717 s
in release 918af37. Both steps were run again by hand on a clean clone of
85e7b40, beside place and route, after the release's other steps had ended.
units-compare passed in 1,031 s, with the current tree's synthesis left
from a first attempt that was stopped by hand: each decap lane grows by
8.7 to 9.7 % of its release 1.0 size (6,829 to 6,889 against 6,280 to
6,338 LUTs), within the limit of 10 %. test-wrapper-builds passed in
2,366 s with its planted gate and latch caught. The limits of both are
3,600 s after the release commit (Release Checks, section 6.2).

6 Not run or unchecked
======================

* The crossing, lane, reset release, LUT permutation and I/O budget checks
  and the bitstream have no routed result of commit 85e7b40 to run on.
* ABC aborted with an assertion in &blut while mapping encap_transmitter in
  every hierarchical synthesis of this commit (CI's units step, both
  units-compare runs). Yosys went on with the network that ABC had written
  before the abort, and flow/check_mapping.py passed, because it counts
  only the &verify calls that ran. The flat synthesis that is placed had
  no abort.
* The decap lane was timed out of context on seeds 1 and 2 with the RTL of
  85e7b40: 62.46 and 58.82 MHz against the 66.7 MHz margin.
