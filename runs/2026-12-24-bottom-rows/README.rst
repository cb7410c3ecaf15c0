==================================================================
tx_clk and core_clk paths, the bottom block-RAM rows and router2
==================================================================

1 Starting point
================

After the release run at 78623c8, seeds 5 and 6 of c20bf37 routed and
missed tx_clk (121.65 and 122.09 MHz), seed 6 also core_clk by 0.004 ns
(record 2026-12-24-route-weight). Each tx_clk worst path ran through port
0's receive MAC with one LUT placed 20 tiles or more from the MAC, and the
core_clk miss ran from the decap window's header_sequence across lane 3 to
the write-back head adder.

2 Changes
=========

Three RTL changes and one floorplan change were made, each from a path or
a figure read in the reports.

==========  =====================================================  ==========
Commit      Change                                                 Reason
==========  =====================================================  ==========
415c41d     rgmii_rx_mac: the packing word shifts bytes in         tx_clk
            under the one byte_exits enable, with no reset;
            the closing word left-aligns a part word
415c41d     decap_window: an inverted copy of the sequence         core_clk
            number's low four bits feeds the slot search and
            the slot write
36d38ef     inner_classifier: the rule and its written flag        core_clk
            are registered before the compare; a search takes
            one cycle more
36d38ef     floorplan: bottom block-RAM row laid mirrored,         router2
            decap lane first (taken back in 1c67584)               overuse
==========  =====================================================  ==========

The packing word's 32 flops each took a byte-lane enable and a clear from
one LUT, which also fed the MAC's own state logic. On seed 6 of c20bf37
that LUT sat at (25,30) and the flops at columns 23 to 28, rows 54 to 57,
while the MAC was at columns 2 to 10, rows 11 to 26. With one enable and
no reset the flops form one control set.

The header_sequence flop on seed 6 sat at (106,87) among the 16 slot
comparators, which read its low bits, and drove the adder at (83,54) over
4.10 ns. The copy is held inverted so that synthesis does not merge it
with the original.

On the one routed seed of 415c41d (section 3), core_clk missed by 0.398 ns
on inner classifier 0: block-RAM output (4.10 ns clock to output), 13 LUTs
and two routes of 3.39 and 3.56 ns into search_status, 20.40 ns. The
registered rule takes 620 flops over the four classifiers. The classifier
bench keeps line rate (lag 15 ns after 400 minimum frames on both builds).

make lint, test-rgmii, test-subsystem-short (41 passed), test-top-short
(74 passed), test-faults (6 of 6 caught), test-wrappers and
test-inner-classifier passed on 415c41d, and test-subsystem-short and
test-top-short again on 36d38ef.

3 Router convergence
====================

All runs used make pnr (HeAP, timing weight 25, router2 with the alternate
weights, the floorplan) on a 15-core machine with up to ten runs side by
side. Placement does not depend on the router setting, so the same seed
places the same way under both settings.

On 415c41d, with the committed present-congestion multiplier of 0.05,
seeds 1 to 6 all reached a least overuse of 235 to 1,020 wires and then
grew again, to 3,475 to 6,774 wires when last read at iterations 319 to
450, and were stopped by hand. With a multiplier of 1.0, which keeps the present-congestion
weight at its starting value instead of letting it vanish, seed 2 routed at
iteration 250 in about 35 minutes:

====  ========  ================  ==========  ==========  ====================
Seed  Setting   Router            core_clk    tx_clk      Other clocks, hold
                                  MHz         MHz
====  ========  ================  ==========  ==========  ====================
2     1.0       routed, iter 250  49.02       126.97      pass, hold 0.342 ns
====  ========  ================  ==========  ==========  ====================

tx_clk passes on this seed with 0.124 ns of slack, the first routed result
of the design with the drop counters to do so. Seeds 1, 3 and 4 with 1.0
reached least overuses of 1,005, 1,070 and 311 wires and had grown again
when they were stopped by hand at iterations 61, 68 and 101.

router2 scales both congestion costs of an arc by one minus the square of
its criticality, and nextpnr takes an arc's criticality as its path delay
against the longest path of its clock pair, whether or not that path meets
its clock. The arcs of the longest paths of every clock pair therefore see
no congestion cost, and a placement with many near-critical arcs through a
full area leaves overuse that only the other nets can clear.

4 Density of the bottom rows
============================

A congestion heatmap of seed 2 of 415c41d with the committed setting
(congestion_415c41d_seed2.png, iteration 111, 3,269 overused wires, up to
14 on one tile) puts most of the overuse in columns 70 to 109 and rows 60
to 89. The block-RAM rows 70 and 82 are 12 tile rows apart, where rows 22,
46 and 70 are 24 apart, and both decap lanes are laid from column 69 to 109
in them. flow/box_density.py on the routed seed 2 of section 3 and on a
placement of seed 1 with the mirrored bottom row gives, in LUTs per logic
tile of 8:

=========================  ==============  ======================
Area (columns, rows)       415c41d seed 2  mirrored row, seed 1
=========================  ==============  ======================
70-109, 60-89              7.96            7.75
4-53, 60-93                7.07            7.61
54-124, 60-93              7.55            7.23
2-124, 2-57 (top rows)     7.02            7.01
whole device               7.14            7.14
=========================  ==============  ======================

In the first area decap lanes 2 and 3 held 8,112 of the 8,916 LUTs. With
the bottom row mirrored, decap lane 3's blocks moved to columns 13 to 46,
but classifier 3 and most of encap lane 3 stayed at the inner-port end,
near their connections, and the fill moved to the left area. On seeds 1 to
4 with the multiplier of 1.0 the least overuse rose from 0 to 1,070 wires
to 3,274 to 4,324 wires, and every seed's overuse had grown past 6,000 by
iteration 44; with 0.05, seeds 1 and 4 had 4,208 and 4,214 overused wires
at iterations 99 and 85, where seeds 2 and 4 of 415c41d had 1,868 and 2,169
at iteration 100. The mirrored plan was taken back in 1c67584.

The rows below row 58 carry tunnels 2 and 3 with the SA context, the event
counters, the drop counters, the host bridge and the register file, 7.39
LUTs per tile over rows 60 to 93 against 7.01 above row 58, because the
block-RAM rows give tunnels 2 and 3 half the rows of the others. Moving
about 3,000 LUTs of shared logic to the top rows (for example the SA
context's eight blocks in place of the trace ring's six) was not tried.

5 Last round, commit 1c67584
============================

The netlist of 1c67584 (the three RTL changes, the bottom row in one order,
74,650 LUT cells placed, 39,898 flip-flops) was placed and routed with the
present-congestion multiplier at 1.0 on seeds 1 to 8 and at 1.01 on seeds
1, 2, 3, 4, 6 and 7. A multiplier of 1.01 lets the weight grow about tenfold
by iteration 230, where seed 6 at 1.0 had stalled at 18 to 55 overused
wires for some 60 iterations before its overuse grew again; it was chosen
for that reason, not from a sweep. Seed 5 at 1.0 did not leave HeAP's
second iteration in 43 minutes and was stopped.

====  ========  ======================  ==========  ==========  ============
Seed  Setting   Router                  core_clk    tx_clk      Other checks
                                        MHz         MHz
====  ========  ======================  ==========  ==========  ============
8     1.0       routed, iter 176,       50.88       124.22      pass
                448 s
4     1.01      routed, iter 179,       51.44       115.86      pass
                406 s
====  ========  ======================  ==========  ==========  ============

On both routed seeds the hold check passes (worst slack 0.342 ns, no
violation), the crossing check finds 2,581 paths within their bounds, the
lane table and the reset release check pass, and sdram_clk, usb_clk,
osc_clk and the receive clocks pass. core_clk passes, and its worst path
on both seeds starts at a block-RAM output of decap lane 3's slot memory,
not in the classifier or the header engine. The tx_clk worst path has left the
receive MAC: on both seeds it is the transmit side's PAUSE logic of an
inner port (port 3 on seed 8, port 1 on seed 4), flow_control into a
transmitter enable, with one route of 4.56 ns across 8 tile rows on seed 8
and 7.52 ns of routing in all on seed 4, which is a detour around
congestion rather than distance.

Every other seed reached a least overuse of 18 to 1,456 wires (1.0) or 97
to 1,271 wires (1.01) and then grew past 2,600 (1.0) or 18,000 (1.01)
wires, and was stopped by hand. placement_1c67584_seed8.png is the routed
placement of seed 8.

6 Not done
==========

No seed met every clock, so release 1.1 is not made and make release was
not run again. The flow keeps the committed multiplier of 0.05: neither
1.0 nor 1.01 routed more than one seed of eight or six, and 0.05 routed
none of six on 415c41d. The transmit PAUSE path of the inner ports, the
fill of the bottom rows and the router's stalls near zero overuse are
open; moving shared logic to the top rows and a tx_clk register stage on
the PAUSE enable were not tried.
