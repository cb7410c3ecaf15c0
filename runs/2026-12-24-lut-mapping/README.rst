===========================================
LUT mapping with abc9's longer scripts
===========================================

1 Starting point
================

No placement of commit 92532dc routed: its four decap lanes fill columns 72
to 111 at 8.00 LUTs per tile from the top block-RAM row to the bottom, and
router2's overuse on 27 placements fell to a least value of 262 to 15,000
wires and then grew (record 2026-12-24-two-process-route). The design packed
to 74,742 LUT cells (89.4 %), against 73,929 (88.4 %) for release 1.0, of
which three of four seeds routed.

synth_ecp5 of Yosys 0.69 is a wrapper of synth_lattice and maps LUTs with
``abc9 -maxlut 4 -W 300`` and abc9's default script, one delay-oriented
mapping with area recovery. The options -abc2 and -noabc9 of older
versions are no longer read and gave the same netlist. abc9 also carries
longer scripts, which are selected through Yosys' scratchpad
(``abc9.script``).

2 Scripts compared
==================

Each script mapped the netlist of commit cf79cb4 after synth_ecp5 had run
up to its map_luts step, so every other step is the same. The figures are
abc9's own: its delay estimate of each module (ps, with 300 ps per wire) and
its LUT count, from the synthesis logs. Ranges cover the instances of one
module; the flat top is everything outside the modules that keep their
hierarchy.

===================  ===========================  ===========================  ===========================
Module               default script               flow3                        flow
===================  ===========================  ===========================  ===========================
flat top             6,378 ps, 26,219 LUTs        5,729 ps, 25,691             5,996 ps, 25,188
decap window (4)     6,368-6,571, 3,390-3,436     5,065-5,154, 3,345-3,404     6,804-9,074, 3,182-3,367
decap drain (4)      6,304, 1,213                 5,773, 1,207                 5,970, 1,215
RGMII port (8)       2,949, 1,138-1,151           2,612-2,741, 1,122-1,138     2,711-2,914, 1,110-1,132
whole design LUT4    54,100                       53,312                       52,033
whole design CCU2C   5,235                        5,250                        5,226
===================  ===========================  ===========================  ===========================

The decap drain's figures are those of its one module; nextpnr flattens it
into each lane. flow3 is below the default script on both figures in every
module. flow gives the fewest LUTs, and is below the default on delay in
every module but the decap windows, where it is up to 42 % above it. The
decap window holds the slot table and the counter pushes, whose worst
core_clk setup slack on the last routed seed (seed 8 of 1c67584, a copy of
flow/lane_slack.py with one row per decap unit, run by hand) was 1.311 to
4.748 ns. A delay 42 % above the default script's could take that back, so
the windows stay on flow3. The drain loop's decision is the design's
tightest core_clk path (0.346 to 1.649 ns on the same seed), and flow3's
drain estimate is the lowest of the three, so the drain is on flow3 too.

The area script (``abc9.script.default.area``), flow2 and flow with a delay
target (``abc9 -D``) were tried on one decap lane alone: the area script
raised the window's delay estimate to 12,537 ps, flow2 cut fewer LUTs than
flow, and the delay target bounds only flow's first mapping, so its later
rounds still rose to 8,538 to 8,776 ps.

3 Mapping in the flow
=====================

flow/map_luts.tcl runs after synth_ecp5's steps up to map_luts. It saves
the design, maps it with flow3, saves that result, maps the saved design
again with flow, and replaces the decap window and drain modules with
their flow3 results. synth_ecp5 then runs from its map_cells step. The full
synthesis (make synth), the per-unit report (both the checkout and the
release 1.0 baseline) and the out-of-context units use it. Synthesis now
takes about 11 minutes, against about 6.

ABC ends each module's mapping with its combinational equivalence check
(&verify). flow/check_mapping.py fails a synthesis unless the log holds at
least one check, every check answers "Networks are equivalent." and the log
ends its script. It passed on the synthesis of the default script (15 of 15
mappings) and of this flow (30 of 30, make synth at commit cf79cb4 with
this change), and its six self-test cases, five of them bad logs, give the
expected result (flow/selftest.sh, 86 of 86 cases).

The packed design (make pack on the same netlist):

============================  ===============  ===============  ===============
Resource                      918af37          92532dc          this change
============================  ===============  ===============  ===============
LUT cells                     73,929 (88.4 %)  74,742 (89.4 %)  73,171 (87.5 %)
logic LUT4                    --               54,100           52,555
CCU2C                         --               5,235            5,226
distributed-RAM write ports   1,100            1,181            1,181
flip-flops                    40,318           39,940           39,937
block RAMs                    193 of 208       201 of 208       201 of 208
============================  ===============  ===============  ===============

4 Place and route on eight seeds
================================

Seeds 1 to 8 were placed and routed with the committed flow (make -k -j8
build/flow/seedN/timing.ok, two-process flow, router2 margin 8 and
multiplier 1.0) on the netlist of section 3, with the netlist smoke test,
the packing check and the per-unit report beside them. The routing runs
were stopped by hand once their overuse had grown to more than five times
its least value.

====  ==============  ===================  ===================
Seed  HeAP time (s)   Least overuse        Last read
                      (wires, iteration)   (wires, iteration)
====  ==============  ===================  ===================
1     1,482           447 at 46            5,175 at 82
2     1,538           411 at 56            6,658 at 90
3     1,165           688 at 38            10,549 at 80
4     1,269           606 at 49            10,947 at 86
5     1,377           460 at 50            8,849 at 87
6     1,721           939 at 40            7,486 at 70
7     1,358           1,496 at 40          12,094 at 68
8     1,303           1,690 at 34          11,026 at 65
====  ==============  ===================  ===================

No seed routed. The least overuse of the eight, 411 to 1,690 wires, lies
below the 1,090 to 4,296 of the seven committed-floorplan placements of
92532dc routed with the same multiplier and a margin of 3, and within the
262 to 4,107 of seeds 10 to 17 of 92532dc with the same settings (records
2026-12-24-transmit-enable and 2026-12-24-two-process-route). The growth
after the least value is the same as on 92532dc.

5 Where the overuse lies
========================

The placement of seed 2 was routed again with router2's congestion
heatmap (setting router2/heatmap, same seed and settings); its overuse
figures matched the first run at every iteration read (427, 455, 411 and
429 wires at iterations 54 to 57). At its least value, iteration 56, the
heatmap holds 822 units of overuse:

* 78 % in rows 70 to 89 and 92 % in columns 70 to 109, one area between
  the block-RAM rows of tunnels 2 and 3 (picture
  congestion-seed2-iteration56.png, 6 pixels per tile, the same frame as
  the placement picture committed-seed2.png);
* by net, 450 on decap lane 3 (drain 181, realign 64, window 62, slot
  memory and its read data 107) and 120 on decap lane 2; no encap lane,
  classifier or the SA context holds more than 6.

flow/box_density.py on the same placement gives 7.95 LUTs per logic tile
of 8 in columns 70 to 105, rows 68 to 92 (decap lane 3 4,314 LUTs, decap
lane 2 1,731), 7.65 in the same columns in rows 2 to 45 (decap lanes 0 and
1), and 5.84 and 6.16 in the edge columns 2 to 21 and 112 to 124.

The cause is the space between the block-RAM rows. The logic rows of the
device (Floorplan, section 2) give tunnels 1 and 0, in rows 22 and 46,
19 + 22 + 11 = 52 logic rows, and tunnels 2 and 3, in rows 70 and 82, which
are 12 apart, 11 + 11 + 11 = 33. Both bottom decap lanes lie in one column
span, with the SA context, the event counters, both halves of the drop
counters and the USB bridge region in the same rows.

6 Two faults of the routing run
===============================

The first placements that routed (section 7) showed two faults of the
two-process flow, which no routing run had reached before.

* **Clock constraints.** flow/check_timing.py failed every clock of the
  first routed result with "constrained at 12.00 MHz". nextpnr applies the
  LPF's FREQUENCY constraints while it packs and carries them onto the
  global nets it inserts; the routing run reads a placed netlist and does
  not pack, so every clock was timed at nextpnr's default of 12 MHz, and
  nextpnr's own report passed core_clk at 44.68 MHz. flow/route_clocks.py,
  a second pre-route script, reads the LPF, constrains each named net or
  the net of each named port's I/O buffer, and follows every DCCA to the
  net it drives (29 nets from 15 constraints). Routed again with it, the
  same placement (section 7, plan B, seed 1) gave the same overuse at every
  iteration and the same wires, and nextpnr then failed core_clk at 50 MHz:
  router2 weighs an arc by its delay against its clock pair's longest path,
  not against the period, so the constraints change the report, the exit
  status and the check, not the routing. Its self-test places a small
  design once and routes it with the script and three LPFs, and once
  without the script, which the check fails at 12 MHz (flow/selftest.sh,
  five cases).
* **Global networks.** The same check found core_clk, tx_clk, sdram_clk and
  osc_clk "routed on networks none". nextpnr routes the global networks at
  the start of routing, one DCCA after another in the order of its cell
  store, and a DCCA with a load other than a clock pin can take only
  networks 0 to 7; one that finds them taken is skipped without a message
  and its clock goes to general routing. Read back from a placed netlist,
  the store runs in descending order of cell name: core_reset and the USB
  clock took networks 0 and 1, the eight receive clocks, which have only
  clock loads, took 2 to 9, and the four clocks with block-RAM or logic
  loads were routed on general wires. flow/route_settings.py now renames
  the DCCAs of the routing copy so that those with other loads come first
  in that order; the routing log then gives core_clk network 0, sdram_clk
  1, tx_clk 2, osc_clk 3, the USB clock 4, core_reset 5, sdram_clk_shift 6
  and the receive clocks 7 to 14. Two self-test cases check the order.
  On the placement of plan R, seed 3, the overuse with the clocks on their
  networks was within 5 % of the earlier run at iterations 5 to 12 (18,051
  against 18,489 at iteration 5, 5,324 against 5,683 at 12), with about
  72,000 more wires counted, those of the global networks.

Every routing result of the two-process flow before these fixes, those of
record 2026-12-24-two-process-route and of sections 4 and 5 here, had the
four clocks on general wires. Its overuse figures stand as measured; the
timing of the two routed results of section 7 is not a valid figure for
the device, because their clocks were not on the global networks.

7 Block-RAM plans
=================

Five plans were placed on the netlist of section 3 with the options of
make pnr, each from a copy of flow/floorplan.py changed as listed, and
routed with the routing steps of the flow. The names are this record's.

====  ==========================================================================
Plan  Change to the committed block-RAM plan
====  ==========================================================================
B     the event counters' block to the top row, between the trace ring and
      decap lane 1 (the committed plan from this record on)
P     in the bottom row the decap lane between the classifier and the encap
      lane, so that it lies under encap lane 2 and not under decap lane 2
PB    P and B together
S     SA context and event counters to the top row, trace ring to row 70
SP    S and P together
R     decap lanes by the logic rows around each block-RAM row: decap lanes 1
      and 2 in the top row, 0 and 3 in row 46, encap lanes 2 and 1 with the
      SA context in row 70, encap lanes 3 and 0 in row 82, the event
      counters in the top row
====  ==========================================================================

Routed with the clocks off their global networks (before section 6), P, PB,
S and SP reached a least overuse of 666 to 1,922 wires on five placements
and grew, as the committed plan did. Routed with the clocks on their global
networks, the committed plan, B and R gave the following (least overuse of
a run that did not converge, and each routed run's core_clk and tx_clk
from nextpnr's report with the LPF's clocks; every other clock passed):

==========  ====  ==========================================================
Plan        Seed  Result
==========  ====  ==========================================================
committed   1     least 70 at 92, 6,646 at 157, stopped
committed   2     least 133 at 67, 7,732 at 125, stopped
committed   3     routed at 243: core_clk 46.49 MHz (FAIL), tx_clk 136.82
committed   4     least 376 at 58, 8,859 at 105, stopped
committed   5     routed at 327: core_clk 49.34 (FAIL), tx_clk 105.00 (FAIL)
committed   6     least 509 at 53, 3,385 at 78, stopped
committed   7     least 707 at 44, 4,619 at 77, stopped
committed   8     least 1,279 at 35, 4,167 at 60, stopped
B           1     routed at 191: core_clk 51.29, tx_clk 119.40 (FAIL)
B           2     least 244 at 64, 11,755 at 127, stopped
B           3     routed at 254: core_clk 50.64, tx_clk 145.52, every clock met
B           4     routed at 473: core_clk 45.58 (FAIL), tx_clk 139.70
B           5     routed at 140: core_clk 51.44, tx_clk 128.52, every clock met
R           3     routed at 140: core_clk 49.44 (FAIL), tx_clk 136.50
R           4     routed at 190: core_clk 49.12 (FAIL), tx_clk 121.82 (FAIL)
R           6     routed at 131: core_clk 49.56 (FAIL), tx_clk 140.04
==========  ====  ==========================================================

Placements of R on seeds 1, 2 and 5 stayed for more than 30 minutes in one
iteration of HeAP's legaliser and were stopped by hand. The worst core_clk
paths of R run from a slot block through the drain loop of decap lanes 0
and 1, which R moves to the middle of their rows. The worst tx_clk paths
of the routed runs lie in the port bridges, on logic that the placer drew
toward the core: port 7's PAUSE settings register to its flow control (B
seed 1, 6.18 ns of route from (115,80) to (83,81)), port 7's transmitter
to its flow control (committed seed 5, two routes of 3.81 and 3.23 ns
around (80,92)), port 3's receive sample path to a byte register at
(36,21) (R seed 4), and port 3's transmit reset release flop (R seed 3
before section 6, 8.41 ns of route from (32,38) to (12,75)).

B is committed. Its two seeds with every clock met pass the flow's checks
run by hand on the routing result (below), and make
build/flow/seedN/timing.ok repeats seeds 3 and 5 from the committed files
(section 8).

Two other changes were tried and taken back. A region of 6 by 12 tiles
around each port's transmit pins for its transmit reset release flops left
every placement without a legal site for a release flop ("Unable to find
legal placement for cell rgmii[0].tx_release.stage_TRELLIS_FF_Q", eight
placements). HeAP's --placer-heap-beta 0.8 gave the same placement as the
default of 0.9 at every iteration read on seed 1. Mapping every module with
flow (section 2), decap windows included, gave 52,033 LUT4s and a least
overuse of 656 wires on seed 1 with the clocks off their networks, no
better than section 4.

8 The committed plan through make
=================================

``make -k -j2 build/flow/seed3/timing.ok build/flow/seed5/timing.ok`` at
commit 3ce3869 (synthesis, placement with the committed plan, routing with
the fixes of section 6, and the checks of timing.ok) repeated the routing
of section 7 exactly: seed 3 routed at iteration 254 and seed 5 at 140, with
the same clock figures. Excerpts of the flow's checks:

::

  seed 3  clocks.core_clk   50.00  50.64  0.254  PASS
          clocks.tx_clk    125.00 145.52  1.128  PASS
          check_timing: PASS
          hold: 102436 endpoints, worst slack 0.342 ns, 0 violations
          check_crossings: PASS, 2581 crossing paths in 235 listed crossings
          reset_recovery: PASS, 33001 inputs, worst slack 5.870 ns with 2.00 ns insertion
          lut permutations: PASS, 123060 in logic slices, 7277 pair swaps in carry slices
          lane_slack: FAIL, the routed delays give another arrival than nextpnr at 7946 of 111052 inputs
  seed 5  clocks.core_clk   50.00  51.44  0.560  PASS
          clocks.tx_clk    125.00 128.52  0.219  PASS
          check_timing: PASS; check_crossings: PASS; reset_recovery: PASS (6.130 ns)
          lut permutations: PASS
          lane_slack: FAIL, the routed delays give another arrival than nextpnr at 8393 of 111052 inputs

timing.ok is therefore not made for either seed: flow/lane_slack.py's own
cross-check fails. nextpnr's arrival is 0.005 to 1.001 ns later than the
one it computes from the routed delays, at flip-flop data, enable and
reset inputs and at block-RAM and distributed-RAM write inputs (seed 3, by
a copy of the script that lists each difference). The same check fails on
every routed result of the two-process flow, with and without the global
network fix; the cause is not found, and no lane table is given for
these seeds.

The picture plan-b-seed3.png shows the placement of seed 3. CI passed from
fresh clones with an empty HOME at e73201d (17 of 17 steps in 2,532 s,
beside up to fourteen place-and-route runs) and at 3ce3869 (17 of 17 in
1,872 s, beside two place-and-route runs and the other CI run); the
synthesis step took 877 s against about 360 s before the new mapping. The
committed seed in flow/seed stays 2, which did not route, and make release
has not run.
