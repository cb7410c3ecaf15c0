==================================================
Block-RAM plan of the drop counters, seed 1
==================================================

1 Runs
======

The drop counters (commit 80ad5d7, the merge of their unit before the decap
lane changes) add eight blocks to the 193 of release 1.0. No block-RAM row
keeps eight sites, so the floorplan splits the drop counter memory by block
column between the outer-port ends of rows 70 and 82 (Floorplan, section
5.2). Seed 1 was placed with the options of ``make pnr`` (HeAP, timing
weight 25) once for each of four positions of the event counters' block,
and the netlist of 918af37 was placed once more on seed 1 without routing
to check the density figure of the release record. The runs shared the
machine with up to two other runs of this kind and the engineers' own jobs.

2 Legalisation
==============

The new netlist packs to 76,707 LUT cells and 1,356 distributed-RAM write
ports, 79,419 of the 83,640 LUTs (95 %) against 76,129 (91 %) in release
1.0. One global placement iteration normally takes 10 to 110 s. The runs
are listed below.

==============================  =========================================  =========
Event counters' block           HeAP global placement                      Result
==============================  =========================================  =========
row 22, beside the trace ring   third iteration still running after 45     stopped
                                minutes
row 46, outer-port end          fourth iteration running after 23 minutes  stopped
row 70, beside the SA context   eleventh iteration running after 17        stopped
                                minutes
row 82, as in release 1.0       placed in 1,774 s                          kept
==============================  =========================================  =========

The placement estimate of the kept run reads::

    Info: HeAP Placer Time: 1774.42s
    Info: Max frequency for clock          '$glbnet$clocks.tx_clk': 110.34 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock        '$glbnet$clocks.core_clk': 52.11 MHz (PASS at 50.00 MHz)

The placer's tx_clk estimate of release 1.0 seed 1 failed in the same way
(record 2026-12-23-release-918af37, section 2).

3 Routing
=========

router2 on the kept placement is compared below with release 1.0 seed 1
(overused wires). The run was ended from outside by SIGTERM at 18:52 UTC,
after iteration 92 and 3,755 s in all (exit status 143), together with the
place-only run of this plan that had been started beside it.

=========  ============  ============
Iteration  918af37       80ad5d7
=========  ============  ============
50         2,722         4,619
75         --            2,679
92         --            2,188
100        852           --
173        273 (least)   --
=========  ============  ============

The new netlist leaves more overuse at every iteration that both runs
reached. At 95 % of the LUTs taken, against 91 %, the fill is the likely
cause rather than the split memory, whose halves sit outside the congested
area, but no heatmap was written to show where the overuse lies.

4 Not checked
=============

Routing did not finish, so the routed timing, the crossing, lane and reset
checks and the LUT fill of the congested area after routing were not
obtained. Seeds 2, 3 and 4 of the new netlist were not run. The positions of
the event counters that did not legalise were tried on seed 1 only.
