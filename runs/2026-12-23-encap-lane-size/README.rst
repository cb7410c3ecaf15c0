=======================================
Encap lane size after the drop counters
=======================================

1 Cause and changes
===================

At commit 1793f6e the design packed to 80,532 of 83,640 COMB cells (96.3 %)
and did not place and route. Each encap lane was redesigned for less logic
with the same function, widths and depths. Every distributed RAM of 16 x 4
bits (TRELLIS_DPR16X4) costs six COMB cells, four RAM LUTs and the two LUTs
that its write port blocks, so the stored bits were cut first.

The transmit queue held 161 bits per payload, 96 of them the SPI and outer
addresses that the closer read from SA words 0 and 1. The transmitter now
reads those words itself for the payload at the head of the queue, while the
previous frame sends its data words, and the queue holds 64 bits. The host
rewrites words 0 and 1 only after a quiesce, which waits for every queued
payload of the SA, so the frame carries the values of the close, as the
specification's disable, quiesce and rekey section states. The reads add no
time between frames sent back to back. A frame that finds the transmitter
idle starts after the two reads, which moves the outer stream and the close
events by a few cycles against 1793f6e.

The packer keeps slot records of 32 bits instead of 34 and partial words of
56 bits instead of 64, clamps the payload size with bit tests, and searches
one candidate vector for the idle, age, flush, link-down and disable closes
instead of five. The transmitter forms the IP total length as (size + 4) x 8.

Lane counters 1 to 3, 6 to 12 and 17 are not read by the subsystem, so the
flat netlist drops them. A shared incrementer for the eight close counters
saved 112 CCU2C in the lane alone but nothing in the flat netlist, and was
not kept.

2 Figures
=========

The whole design was synthesized with ``make synth`` and packed with
``make pack`` on commit 59f2254, with the results below.

====================  ============  ============  ========
Cell                  1793f6e       59f2254       Change
====================  ============  ============  ========
TRELLIS_COMB          80,532        79,584        -948
LUT4                  55,788        55,526        -262
CCU2C                 5,949         5,944         -5
TRELLIS_DPR16X4       1,536         1,424         -112
TRELLIS_FF            40,093        39,684        -409
====================  ============  ============  ========

One lane was also synthesized flat on its own (synth_ecp5 -nowidelut), with
only the seven counters that the subsystem reads as outputs. COMB counts
LUT4, two per CCU2C and six per TRELLIS_DPR16X4. The steps are listed below.
A change of a few lines elsewhere in the lane moves these counts by up to 30.

=========  ==============================  =====  =====  ====  =====
Commit     Change                          LUT4   CCU2C  DPR   COMB
=========  ==============================  =====  =====  ====  =====
1793f6e    --                              2,683  266    109   3,869
70062c5    transmit queue of 64 bits       2,693  266    84    3,729
e27ba67    packer records and searches     2,610  266    81    3,628
59f2254    total length                    2,578  266    81    3,596
=========  ==============================  =====  =====  ====  =====

The saving is 237 COMB cells per lane in the whole design, short of the 250
that were aimed for.

3 Checks
========

``make lint`` and ``make test-subsystem-short`` (40 of 40, with the ASIC and
FPGA builds equal cycle for cycle) passed on 59f2254. Planted fault 1 of the
fault table, in the packer's LRU loop, was caught by test-subsystem-short.
The other rows of ``make test-faults``, ``make test-core-units``,
``make test-wrappers`` and ``make units-compare`` were not run on this tree,
and no placement or timing run was made.
