======================================================
Design size after the drop counters, and a trial route
======================================================

1 Cause and changes
===================

At commit 1793f6e the design packed to 80,532 of the 83,640 LUT cells
(96.3 %) and did not place and route (record
2026-12-23-drop-counters-closure). The packing log gave the reason for most
of the gap to release 1.0: every TRELLIS_DPR16X4 takes six LUT cells, its
four RAM LUTs and the two LUTs of slice C that its write port blocks, and
the drop-counter change had added 436 of them, 416 in the merge queues of
trace capture. Widelut mapping was tried on the same netlist and gave
61,331 LUT4s against 55,788, so it was not used.

Five changes cut logic without removing a function or narrowing a field,
count, depth or rate. Each was synthesized and packed on its own against
1793f6e, with the results below.

=====================  ================================================  ============
Change                 Content                                           LUT cells
=====================  ================================================  ============
merge queues           each source stores only the bits it can           -2,020
                       change, and eight timestamp bits rebuilt at
                       the head (age at most 209 cycles)
decap lanes            narrower counter queue entries, shared            -1,181
                       adders and compares, gap scan index from
                       the cycle count (record
                       2026-12-23-decap-lane-size)
encap lanes            transmit queue of 64 bits, the SA words           -948
                       read at send time, one shared slot search
                       (record 2026-12-23-encap-lane-size)
shell                  LFSR cycle timers, constant FIFO                  -1,735
                       thresholds, one octet adder per MAC,
                       gray-coded port event counts (record
                       2026-12-23-shell-logic-size)
core units             SECDED groups shared between check bits,          -966
                       SA context next-sequence on the shared
                       adder, shared-row memories in 1024 x 18
                       blocks (record 2026-12-23-core-logic-reduction)
=====================  ================================================  ============

2 Whole design
==============

The five changes together, with the decap lane's word 7 fix, pack at
commit 78623c8 as listed below.

============================  ===============  ===============  ===============
Resource                      918af37          1793f6e          78623c8
============================  ===============  ===============  ===============
LUT cells                     73,929 (88.4 %)  80,532 (96.3 %)  74,175 (88.7 %)
logic LUT4                    --               55,788           53,533
CCU2C                         --               5,949            5,235
distributed-RAM write ports   1,100            1,536            1,181
flip-flops                    40,318           39,946           39,159
block RAMs                    193 of 208       201 of 208       201 of 208
============================  ===============  ===============  ===============

The savings add to 6,850 cells one by one and to 6,357 together, because
some feed-through cells that each change removed were the same.

3 Trial route
=============

Before the last commits of each change had landed, their heads were merged
in a trial tree (74,276 LUT cells, 88.8 %) and placed and routed with the
options of ``make pnr`` on seed 1, the seed that release 1.0 never routed.
Seed 2 was started beside it and stopped by hand in placement when the
release began. The run took 59 minutes beside the test runs of the changes.

=============================  ======================  ======================
Figure                         918af37 seed 1          trial seed 1
=============================  ======================  ======================
HeAP placement                 --                      1,662 s
overuse at iteration 100       852                     815
overuse at iteration 200       --                      50
result                         2,765 overused wires    routed at iteration
                               at iteration 465,       307, router2 1,126 s
                               stopped at 2 h
=============================  ======================  ======================

The routed trial meets every clock but one, and the flow's crossing, lane
and reset checks pass::

    clocks.core_clk                   50.00        51.02     0.400  PASS
    clocks.sdram_clk                 100.00       118.20     1.540  PASS
    clocks.tx_clk                    125.00       124.91    -0.006  FAIL
    clocks.usb_clk                    60.00        88.72     5.396  PASS
    check_crossings: PASS, 2581 crossing paths in 235 listed crossings, 8 RAM crossings and 28 synchronizers, every one within its bound
    lane_slack: PASS, 9 lanes and units, worst core_clk setup slack 0.400 ns as in the report
    reset_recovery: PASS, 32351 inputs, worst slack 5.422 ns with 2.00 ns insertion

The tx_clk path runs from the port 0 receive MAC's state register through
two LUTs to the enable of a register of the PAUSE quanta handshake, 0.75 ns
of logic and 7.25 ns of routing from tile (8,15) to (35,62), because the
placer drew the handshake's registers toward the core that reads them. The
drain loops keep 0.400 to 1.640 ns, drop_counters 1.924 ns. The picture
placement.png shows the trial's placement. The release run of the same
design on four seeds decides the closure.
