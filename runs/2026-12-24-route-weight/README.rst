=======================================
router2 congestion weight and tx_clk
=======================================

1 Cause and change
==================

On every seed of the release run at 78623c8 router2's overuse fell for
about 200 iterations and then grew until the two-hour limit (record
2026-12-24-release-78623c8). flow/route_settings.py set
``router2/currCongWeightMult`` to 0.05 beside ``--router2-alt-weights``.
router2 multiplies its present-congestion weight by that value after every
iteration, so the weight fell from 5.0 to nothing within a few iterations
and only the history cost kept nets apart. A multiplier of 1.05, which
keeps the weight growing by 5 % an iteration, was tried against it.

2 Runs
======

The netlist of commit c20bf37 (74,175 LUT cells, the RTL of the release
run with the encap quiesce fix) was placed and routed with ``make pnr`` on
seeds 5 to 8 with the old setting and, in a second tree with only the
setting changed, on seeds 5 and 6 with the new one. All ran side by side
with CI and the release run on the same machine. Placement does not
depend on the setting.

====  ========  =======================  ==========  ==========  ===========
Seed  Setting   Router result            core_clk    tx_clk      Other
                                         MHz         MHz         checks
====  ========  =======================  ==========  ==========  ===========
5     0.05      routed, iteration 472,   52.67       121.65      pass
                1,191 s
6     0.05      routed, iteration 595,   49.99       122.09      pass
                1,394 s
7     0.05      1,554 overused wires at  --          --          --
                iteration 355, growing
8     0.05      2,991 overused wires at  --          --          --
                iteration 478, growing
5     1.05      routed, iteration 257,   42.53       92.91       crossing
                546 s                                            check fails
6     1.05      routed, iteration 217,   48.10       123.56      pass
                526 s
====  ========  =======================  ==========  ==========  ===========

With the growing weight both seeds routed in about 250 iterations, but
seed 5 lost 10 MHz on core_clk and 29 MHz on tx_clk against the same
placement with the old setting, and a core_clk to tx_clk crossing path
took 10.763 ns against its 8.0 ns bound, because the router detoured
critical nets around congestion. The setting of 0.05 is therefore kept,
and the comment of flow/route_settings.py now says what it does. The
other checks of the routed seeds with the old setting are the hold check (worst slack 0.327 to 0.342 ns, no
violation), the crossing check (2,581 paths within their bounds), the lane
table and the reset release check. sdram_clk, usb_clk, osc_clk and the
receive clocks pass on every routed seed.

3 Timing
========

tx_clk misses on every routed seed, and on the trial route of record
2026-12-24-design-size-reduction (124.91 MHz), where release 1.0 reached
129.02 to 138.45 MHz. Each worst path is in the receive MAC of port 0, and
one LUT on it is placed 20 tiles or more away from the MAC, for example on
seed 6::

    routing  2.52  3.83 Net rgmii[0].bridge.receiver.frame_byte (4,15) -> (25,30)
    routing  1.99  6.00 Net rgmii[0].bridge.receiver.long_enough_..._C[3] (25,30) -> (4,16)
    1.48 ns logic, 6.72 ns routing

core_clk misses on two of the three routed seeds on the decap window's
header engine, from header_sequence through the write-back head adder to
the slot state, 3.58 ns of logic and 16.42 ns of routing across lane 3's
area (49.99 MHz on seed 6). The placement picture is seed 5 with the old
setting, the seed that meets core_clk.

4 Not done
==========

No seed met every clock, so no routed result of this netlist stands for
release 1.1. The tx_clk path of port 0 was not changed. Seeds 7 and 8 were
still routing when this record was written.
