==============================================
HeAP placement: the merged design routes
==============================================

1 Runs
======

The netlist of commit 70b8441 (the merged design with the port bridges flat,
73,074 LUT cells, 87.4 %) was placed and routed on seed 1 with
nextpnr-ecp5 0.11.1 twice, by hand with the options of ``make pnr`` and
``--router2-heatmap``: once with the static placer of the flow and once with
HeAP at its default settings. The flow's checks (flow/check_timing.py,
flow/check_crossings.py and flow/lane_slack.py) were then run by hand on the
routed HeAP result. The static run was stopped at iteration 197, as the
earlier runs of this netlist had not converged (record
2026-12-22-merged-routing). HeAP runs on seeds 2 and 3 were started and
stopped during placement, because the netlist changed (section 4).

2 Cause
=======

router2's congestion map of the static placement (congestion_static.png,
iteration 195, one pixel a tile, brighter for more overused wires) puts
2,221 of its 2,505 overused wires in the left quarter of the device
(columns 0 to 31), in two areas around rows 8 to 40 and 62 to 90. The
placement picture of that run shows why. The static placer packs the four
inner port bridges and the four classifiers, with their 160-bit rule
compares, against the left edge beside the inner ports' pins, at the full
density of the device. The decap lanes on the right are just as dense but
less connected, and show almost no overuse.

HeAP spreads the same cells by its own density limit (placement.png, the
routed HeAP run, one colour a unit, block-RAM groups outlined). On the same netlist
its overuse fell steadily and reached zero, as the router log shows::

    iter=50 wires=1399289 overused=2386 overuse=2390 archfail=NA
    iter=100 wires=1406683 overused=558 overuse=558 archfail=NA
    iter=200 wires=1409591 overused=75 overuse=75 archfail=NA
    iter=400 wires=1410092 overused=1 overuse=1 archfail=NA
    Info: Routing complete.

Its congestion at iteration 55 was spread over the whole device in short
streaks beside the block-RAM rows. HeAP took 1,320 s to place and router2
1,182 s to route, where the static placer takes about 600 s.

3 Results
=========

The routed HeAP run of seed 1 is compared below with the least overuse of
the static runs.

=============================  ==================  ========================
Figure                         static, seed 1      HeAP, seed 1
=============================  ==================  ========================
Overused wires                 1,209 at iter 190   0 at iter 420
core_clk (50 MHz)              47.7 (estimate)     54.29
tx_clk (125 MHz)               106.3 (estimate)    109.54
sdram_clk (100 MHz)            105.4 (estimate)    93.90
usb_clk (60 MHz)               62.7 (estimate)     75.18
Receive clocks (125 MHz)       175.3 to 240.7      202.84 to 256.74
                               (estimate)
=============================  ==================  ========================

The flow's checks on the HeAP result read::

    hold: 101868 endpoints (40191 registers), worst slack 0.327 ns
      (subsystem.encap[0]...block.ADB6 on clocks.core_clk), 0 violations,
      0 endpoints below 0.1 ns, nextpnr reports 0
    check_crossings: PASS, 2581 crossing paths in 235 listed crossings,
      8 RAM crossings and 28 synchronizers, every one within its bound
    lane_slack: PASS, 8 lanes, worst core_clk setup slack 1.582 ns

The lane table gives decap lanes 0 to 3 at 55.5, 56.1, 54.3 and 57.3 MHz
and encap lanes 0 to 3 at 64.9, 63.2, 68.7 and 68.3 MHz, with hold slack
of 0.227 to 0.314 ns.

4 Remaining failures and the fix that followed
==============================================

tx_clk misses on a receive MAC path of port 0 from byte_limit into the
state register, nine LUT levels with 7.11 ns of routing (9.13 ns). The
receive MAC has at most five levels when the port bridge is mapped on its
own. abc9 maps a module against one depth target, so in the flat netlist it
let the tx_clk cones grow to the depth of the core_clk cones. The port
bridges had been made flat again at commit 6d305ac only to save packed
cells for the router. With HeAP routing the design, commit ea94ab3 keeps
them as modules in synthesis again.

sdram_clk misses on the release flop of the SDRAM domain driving the record
FIFO's read-side clear, through one LUT with record_hold::

    routing  6.07  6.46 Net ring.discarding_TRELLIS_FF_Q_LSR_LUT4_Z_D[1]
                          (46,26) -> (64,18)
    routing  3.72 10.36 Net ring.record_fifo.read_request_LUT4_D_Z_LUT4_D_Z
                          (64,18) -> (61,3)
    setup    0.29 10.65 ring.record_fifo.commit_pointer_gray_TRELLIS_FF_Q_3.LSR

The release flop is shared by the SDRAM pins and the ring and was placed
between them. Commit ea94ab3 gives the ring and its controller a local copy
of the reset, released one clock after the pins. The make pnr runs of that
commit on four seeds follow in the next record.

5 Not checked
=============

Only seed 1 was routed with HeAP on this netlist. The I/O budget check was
not run on it. The static run's placement was read from a
placement-only run of the same seed (``--no-route``), which places as the
routed run does because both start from the same seed and netlist.
