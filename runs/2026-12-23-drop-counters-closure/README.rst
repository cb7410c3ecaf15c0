=====================================================
Place and route of the design with the drop counters
=====================================================

1 Runs
======

The netlist of commit 85498f7, the drop counters with the decap lanes'
length checks and merge queues of 4 and 16 entries, was placed with the
options of ``make pnr`` (HeAP, timing weight 25, router2) on a machine
shared with the CI and test runs. It packs as listed below.

============================  ===============  ==================
Resource                      85498f7          918af37
============================  ===============  ==================
LUT cells                     80,532 (96.3 %)  73,929 (88.4 %)
flip-flops                    39,946           40,318
distributed-RAM write ports   1,536            1,100
block RAMs                    201 of 208       193 of 208
============================  ===============  ==================

2 Placement
===========

The runs are listed below, with the position of the event counters' block
in the floorplan.

=====================  ============  =========================================
Floorplan              Seeds         Result
=====================  ============  =========================================
80ad5d7, event         1, 2, 3, 4    HeAP wrote no iteration after its first
counters beside the                  to fifth for 43 to 49 minutes, stopped
trace ring                           by hand
80ad5d7, static        2             strict legalisation of 76,126 cells ran
placer                               for 21 minutes, stopped by hand
0c853e8, event         2, 3, 4       no iteration after the second to fifth
counters in the                      for 17 to 19 minutes, stopped by hand
bottom row
0c853e8                1, 5, 6, 7    placed in 645 to 1,253 s
=====================  ============  =========================================

The placer's estimates of the placed seeds give core_clk 51.35 to 53.13 MHz,
for example on seed 1::

    Info: HeAP Placer Time: 1252.68s
    Info: Max frequency for clock        '$glbnet$clocks.core_clk': 53.13 MHz (PASS at 50.00 MHz)

3 Routing
=========

router2's overused wires on the four placed seeds are listed below, with
seed 1 of release 1.0 for comparison.

=========  =======  =======  =======  =======  ===============
Iteration  seed 1   seed 5   seed 6   seed 7   918af37 seed 1
=========  =======  =======  =======  =======  ===============
50         15,717   11,492   12,604   11,480   2,722
75         15,078   9,283    11,910   10,420   --
100        --       --       --       10,171   852
=========  =======  =======  =======  =======  ===============

Every seed keeps about ten times the overuse of the release 1.0 seed that
did not route, and the count falls by a few hundred wires per 25
iterations. No seed had a routed result when the record was written, so no
placement picture, routed timing, crossing, lane or reset check exists for
this netlist.

4 Cause
=======

The change adds about 6,600 LUT cells to a design that routed at 88.4 % on
three seeds of four and failed on the fourth. The unit report (make
units-compare at 85498f7) gives +1,840 LUTs in the four decap lanes,
1,345 in drop_counters and +769 in trace capture, whose merge queues moved
to distributed RAM with 16 entries for each lane. At 96 % the legaliser
stalls on most seeds and router2 cannot clear the overuse. The design must
shrink by about 4,000 LUTs to come back to the fill at which release 1.0
routed. No such change was made, and release 1.1 is not made.
