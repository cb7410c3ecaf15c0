=====================================================================
Two-process place and route, LUT permutation rules and lane blocks
=====================================================================

1 Starting point
================

Commit 92532dc had no routed seed: router2's overuse on every placement
fell to a least value of 1,090 to 4,296 wires and then grew (record
2026-12-24-transmit-enable). A flow that places in one nextpnr process and
routes a copy of the placed netlist in a second (branch of 076473e, so
that the router can run with timing_driven off) stopped on the full design
in router2's first iteration:

::

  ERROR: Failed to route arc 8.0 of net 'subsystem.classify[0].unit.fifo_pop',
  from X27/Y33/F5_SLICE to X27/Y35/D5_SLICE.

Seeds 2, 4 and 5 of the same placements stopped the same way on other
arcs (subsystem.counters.clearing, subsystem.sa.internal_pending).

2 Cause of the first-iteration failure
======================================

Runs on the placed netlist of seed 2, each stopped or read in its first
iteration:

=====================================================  =====================
Routing run                                            First iteration
=====================================================  =====================
placed netlist as written, timing on, router2          arc not routed
copy with timing on and the multiplier of 1.0          arc not routed
copy with timing off (the flow of 076473e)             arc not routed
as written, --disable-router-lutperm                   arc not routed
as written, every LUT cell bound again before routing  routed, 63,829
(pre-route script)                                     overused wires
=====================================================  =====================

A script run in nextpnr on the read-back netlist (--run, no routing) found
both failing arcs reachable by a breadth-first search over free wires and
pips, and showed the permutation pips into the LUT inputs of slice C at
X26/Y25 (0_0_A5->0_0_D5_SLICE and the like) unavailable, while the same
pips of X27/Y35 were available. The ECP5 architecture of nextpnr sets a
slice's permutation rule (any permutation for logic, A with B and C with D
for carry logic, none for distributed RAM) in bindBel, from the flags of
the cell being bound (ecp5/arch.h of the nextpnr source, read in the
public repository). When a placed netlist is read back, the cells are
bound before those flags are set, so the rules are not the cells' own.
With router LUT permutation turned off altogether the arcs fail the same
way, so the design needs permutations to route at all.

The routing run now binds every LUT cell again in a pre-route script
(flow/lut_rules.py, 74,742 cells), after which all four placements routed
past the first iteration. A new check, flow/check_lutperm.py, reads every
net's routing in the routed netlist and fails on a permutation that its
slice's mode does not allow; on the one-process routed seed 8 of 1c67584
it finds 126,880 permutations in logic slices, 7,297 pair swaps in carry
slices and none in distributed-RAM slices. Eight self-test cases cover it,
among them a permutation in a RAM slice and a swap across the pairs of a
carry slice, which fail.

3 Untimed and timed routing of the committed floorplan
======================================================

The four placements of 92532dc (committed floorplan, seeds 1, 2, 4 and 5)
were routed without timing, and seed 5 also with timing, all with the
multiplier of 1.0. Every run was stopped by hand once its overuse had grown
for over ten iterations.

=====  ======  ===================  ===================
Seed   Timing  Least overuse        Last read
               (wires, iteration)   (wires, iteration)
=====  ======  ===================  ===================
1      off     3,562 at 17          11,520 at 34
2      off     4,938 at 18          9,608 at 30
4      off     5,868 at 15          12,631 at 26
5      off     4,592 at 17          12,192 at 31
5      on      3,627 at 29          9,694 at 41
=====  ======  ===================  ===================

Untimed routing falls faster but turns at the same level as timed routing,
so the criticality scaling of router2's congestion cost is not what stops
these placements from routing.

4 LUT fill along the block-RAM rows
===================================

LUTs per logic tile of 8 on the placement of seed 1, in bands of ten
columns (first column given) between the block-RAM rows:

::

  rows \ cols   2    12    22    32    42    52    62    72    82    92   102   112   122
   2-9        5.92  6.69  7.79  5.89  7.36  7.41  6.42  7.60  8.00  8.00  7.71  6.25  5.21
  11-21       5.35  5.69  6.81  7.06  7.50  6.56  5.54  6.87  7.99  8.00  7.77  5.98  5.85
  23-33       5.22  5.50  7.05  7.75  7.86  7.30  6.45  7.85  8.00  8.00  7.88  6.75  5.39
  35-45       5.15  5.29  4.71  7.35  6.92  7.99  7.49  7.85  8.00  8.00  8.00  6.24  5.00
  47-57       7.49  7.17  6.68  6.82  7.61  7.94  7.89  7.71  7.85  7.91  7.79  6.80  5.33
  59-69       6.07  7.40  7.77  7.51  7.12  7.87  7.54  7.61  7.95  8.00  7.97  6.63  5.39
  71-81       5.83  6.02  6.81  6.52  7.76  7.91  6.89  8.00  8.00  8.00  8.00  7.86  6.06
  83-93       5.53  7.21  7.64  7.93  7.46  6.78  7.25  8.00  8.00  8.00  7.83  6.82  5.64

The committed floorplan lays every decap lane's 16 blocks in columns 69 to
109 of its row, so the four decap lanes, about 6,850 LUTs each, lie one
above the other in a band that holds about 23,800 LUTs. The band is full
from the top row to the bottom, while the columns outside the lanes hold 5
to 6 LUTs per tile. Earlier records found most of router2's overuse in
columns 70 to 109 (record 2026-12-24-bottom-rows); no congestion map was
made of these runs.

5 Two other block-RAM plans
===========================

Two plans that spread the decap lanes were placed and routed with timing,
the multiplier of 1.0 and router2's bounding-box margin of 3 (the
interleaved plan's seeds 3 and 4 without timing):

* Interleaved: the encap and decap lanes of each row share one span of
  sites (columns 33 to 109), the decap lane's blocks between the encap
  lane's. HeAP's legalised wirelength rose from 700,000 to 740,000 on the
  committed plan to 820,000 to 870,000, and router2's least overuse was
  14,743, 15,208 and 14,855 wires on seeds 1 to 3 (iterations 9 to 13),
  growing from there; seed 4 was stopped at 25,056 wires at iteration 4.
  Picture: interleaved-seed1.png, against committed-seed5.png for the
  committed plan (red decap, green encap, yellow classifier, blue and cyan
  inner and outer port bridges, white outlines the bound blocks and the
  USB bridge region).
* Staggered: rows 46 and 82 lay the decap lane before the encap lane, so
  that each column span holds two decap lanes. Seeds 1 and 2 reached a
  least overuse of 2,757 and 3,842 wires (both at iteration 25) and grew.

On 92532dc the committed plan placed in one process on seeds 6 to 9 reached
2,833, 2,114, 1,180 and 1,501 wires (iterations 26 to 43) before growing.
Neither plan is better than the committed one, which stays; the
floorplan's comment records the two.

6 Router bounding box and multiplier
====================================

router2 routes each arc inside the box of its net plus a margin of 3
tiles, widened by one tile every third iteration in which the net fails
(router2.cc of the nextpnr source, read in the public repository), and
only the nets with overused wires are routed again. With the lane band
full at 8.00 LUTs per tile, a margin of 3 keeps most of its nets inside
it. The committed placement of seed 5 and the staggered placement of seed
2 were routed again with a margin of 8 (settings router2/bbMargin/x and
/y) and with 16 on seed 5, and seeds 6 to 9 of the committed plan were
placed once and routed with both margins:

============  ======  ==========  ===================  ===================
Placement     Margin  Multiplier  Least overuse        Last read
                                  (wires, iteration)   (wires, iteration)
============  ======  ==========  ===================  ===================
seed 5        3       1.0         3,627 at 29          9,694 at 41
seed 5        8       1.0         2,626 at 29          10,479 at 47
seed 5        16      1.0         2,825 at 31          9,496 at 46
staggered 2   3       1.0         3,842 at 25          5,057 at 35
staggered 2   8       1.0         2,141 at 35          12,344 at 52
seed 6        3       1.0         4,019 at 24          7,042 at 34
seed 6        8       1.0         3,631 at 27          5,566 at 38
seed 7        3       1.0         3,378 at 26          6,562 at 38
seed 7        8       1.0         3,037 at 29          5,338 at 38
seed 8        3       1.0         2,823 at 30          7,032 at 47
seed 8        8       1.0         1,917 at 33          3,947 at 51
seed 9        3       1.0         2,428 at 28          8,125 at 53
seed 9        8       1.0         1,626 at 35          6,534 at 58
seed 5        8       0.05        2,200 at 139         3,865 at 204
staggered 2   8       0.05        2,704 at 135         3,612 at 208
============  ======  ==========  ===================  ===================

With the multiplier of 0.05 the present-congestion weight stays near its
start, the overuse falls slowly for over a hundred iterations and then
rises again slowly; with 1.0 it turns after 25 to 35 iterations and grows
fast. Every run was stopped by hand.

A margin of 8 lowered the least overuse on all six placements routed both
ways, by 10 to 44 %, and none converged. The route settings take the
margin of 8 (flow/route_settings.py), with the multiplier of 1.0.

7 Eight more seeds with the committed settings
==============================================

Seeds 10 to 17 were placed and routed with the committed flow as merged
(timing-driven routing, multiplier 1.0, margin 8), eight side by side.
Seed 10 came closest of any placement of 92532dc: its overuse held between
262 and 330 wires from iteration 60 to 95 and then grew.

====  ===================  ===================
Seed  Least overuse        Last read
      (wires, iteration)   (wires, iteration)
====  ===================  ===================
10    262 at 72            18,627 at 129
11    2,496 at 28          15,339 at 56
12    1,634 at 36          15,144 at 63
13    2,519 at 28          18,202 at 54
14    3,717 at 28          15,695 at 46
15    3,590 at 27          20,364 at 49
16    4,107 at 26          11,683 at 44
17    3,950 at 24          17,199 at 44
====  ===================  ===================

Seed 10's placement was routed again with a multiplier of 0.5, so that the
present-congestion weight rises half as fast through the range in which
the overuse had held. It reached 493 wires at iteration 79 and grew from
iteration 88, to 6,857 at iteration 128. Picture of seed 10's placement:
committed-seed10.png.

8 Not done
==========

No placement of 92532dc routed, so the transmit enable changes still have
no routed tx_clk figure, release 1.1 is not made and make release was not
run. The two-process flow's timing-driven routing was compared with the
one-process flow only through the overuse of different seeds, not on one
placement. No routed result came out of the two-process flow, so its
checks after routing, the new permutation check among them, have run only
on their self-test cases and, for the permutation check, on the
one-process seed 8 of 1c67584. No congestion map was made of these runs. The LUT count was not
reduced; the decap lanes hold 27,574 of the design's 73,491 LUTs (make
units at 92532dc).
