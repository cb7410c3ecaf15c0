=====================================
Routing of the merged design
=====================================

1 Runs
======

``make release-pnr JOBS=4`` was run on commit d4b16d0, which carries every
change merged since 4ec98d9, and on commit 6d305ac, which makes the RGMII
port bridges flat again in synthesis. A copy of 6d305ac with the router's
congestion weight growing by 0.02 an iteration instead of 0.05
(flow/route_settings.py) was run on seeds 1 and 2. nextpnr-ecp5 0.11.1 with
the static placer, router2 with its alternate weights and the block-RAM
plan of doc/floorplan.rst was used in every run. No run finished: each was
stopped by hand once its overuse had risen for several hundred iterations.

2 Results
=========

The packed size and the router's progress of each run are listed below.
Overuse is the count of overused wires.

=========================  ==========  =====  ==============  ===============
Run                        LUT cells   Seeds  Least overuse   Last overuse
=========================  ==========  =====  ==============  ===============
d4b16d0, 0.05              73,331      1-4    about 900 near  2,567 to 3,567
                           (87.7 %)           iteration 240   at 394 to 426
6d305ac, 0.05              73,074      1-4    1,124 (seed 1)  7,900 to 8,566
                           (87.4 %)           956 (seed 2)    at 501 to 550
6d305ac, 0.02              73,074      1-2    753 (seed 1)    3,785 and
                                              617 (seed 2)    3,641 at 913
                                                              and 938
=========================  ==========  =====  ==============  ===============

The router log of seed 1 of 6d305ac with the weight growing by 0.02 reads::

    iter=150 wires=1410723 overused=1198 overuse=1199 archfail=NA
    iter=300 wires=1421433 overused=927 overuse=927 archfail=NA
    iter=450 wires=1432373 overused=1072 overuse=1072 archfail=NA
    iter=600 wires=1442944 overused=1311 overuse=1312 archfail=NA
    iter=900 wires=1466710 overused=3638 overuse=3644 archfail=NA

In every run the wire count grows steadily while the overuse falls to its
least and then rises, so the nets detour further as the congestion weight
grows and the detours crowd new wires. The netlist of 816b016, with 71,179
LUT cells, routed on three seeds in 297 to 426 iterations with the weight
growing by 0.05 (record 2026-12-22-global-networks). The LUTs added since
then (receive path pipelining, age close and clock gating, trace ring and
USB I/O changes, about 1,900 cells) are therefore the likely cause. Taking
the port bridges' 646-LUT hierarchy back saved only 257 packed cells.

The post-placement estimates of seed 1 of d4b16d0 were tx_clk 104.7 MHz and
sdram_clk 91.2 MHz, both still short of 125 and 100 MHz.

3 Not checked
=============

No run routed, so no timing, hold, crossing, lane slack or I/O budget figure
exists for these commits, and no placement picture was made. The router's
congestion map was not taken. The unit table of the merged design was not
compared with that of 816b016, so which units grew is not known in detail.
