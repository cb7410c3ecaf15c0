==============================================
HeAP timing weight 25: three of four seeds met
==============================================

1 Runs
======

The routed netlist of commit ea94ab3 (record 2026-12-22-release-pnr-heap)
was placed and routed again on seeds 1 to 4 with ``--placer-heap-timingweight
25``, by hand with the other options of ``make pnr``, four runs side by
side. Only the nextpnr logs were read. The flow's checks were not run on
these results, because the release runs of the merged design follow with
the same option (commit e08f524).

2 Cause and change
==================

At HeAP's default timing weight of 10 the tx_clk failures of seeds 2 and 4
and the core_clk failure of seed 1 were each one long hop between cells of
the same unit, up to 60 columns apart (record 2026-12-22-release-pnr-heap,
section 3). The timing weight scales the pull of a critical net against
that of the others in HeAP's wire-length model, so it was raised to 25.

3 Results
=========

The achieved clocks of each seed, from the nextpnr logs, are listed below
with those of the default weight. A failing clock is marked with an
asterisk.

====  ================  ================  ================  ============
Seed  core_clk 10/25    tx_clk 10/25      sdram_clk 10/25   Route iter.
====  ================  ================  ================  ============
1     48.52* / 54.09    129.62 / 156.27   104.67 / 116.10   368 / 459
2     54.35 / 48.30*    115.71* / 137.40  112.10 / 111.56   326 / 589
3     -- / 54.25        -- / 142.05       -- / 111.91       386* / 396
4     53.74 / 53.59     111.58* / 135.94  114.32 / 120.08   450 / 356
====  ================  ================  ================  ============

Seed 3 at the default weight was stopped unrouted at iteration 386.

With the weight at 25 every seed routes, and seeds 1, 3 and 4 meet every
clock. The receive clocks reach 175.9 to 242.1 MHz and usb_clk 76.5 to 80.5
MHz. nextpnr reports no hold violation on any seed. HeAP took 876 to 1,322
s and router2 1,249 to 1,748 s, four runs sharing the machine with other
work. The placement of seed 1 is in placement.png.

Seed 2 misses core_clk at 48.30 MHz on decap lane 3's window, from the
header sequence register through the sequence compare and the engine's
slot choice into a slot state enable (20.70 ns, 3.46 ns of it logic). Its
longest hop is 4.73 ns, from (107,89) to (75,69). The same start point was
the worst path of seed 1 at the default weight.

4 Not checked
=============

The hold, crossing and lane checks of the flow, the I/O budget and the
bitstream were not run on these results.
