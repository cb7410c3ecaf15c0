=========================================
Receive clocks on primary networks
=========================================

1 Runs
======

Commit 816b016 buffers each RXC with a DCCA in clock_plant
(clocks.receive[n].buffer) and removes the noglobal attribute from the
receive clock pins. ``make pnr SEED=1``, ``SEED=2`` and ``SEED=3`` placed
and routed that commit with nextpnr-ecp5 0.11.1 (static placer, router2), and
flow/check_timing.py and flow/check_crossings.py of commit 766d90b were run
by hand on each failed_report.json, as the Makefile leaves them when
nextpnr stops on a failing clock. The netlist packs to 71,179 LUT cells,
38,935 flip-flops, 1,072 distributed-RAM write ports, 193 block RAMs and 15
DCCAs. The earlier figures are those of record 2026-12-22-full-size,
section 8 (commit 4ec98d9).

2 Cause and fix
===============

At commit 4ec98d9 the receive clocks ran on general routing, because
nextpnr would otherwise have served them before the block-RAM clocks and
left those without a network. General routing reached the sample buffer's
capture flip-flops with up to 2.6 ns of skew, which gave nextpnr 10 to 24
hold violations a seed. The flow's check, which took every clock as a
global with a 0.1 ns margin and the largest hold of each cell type, found
instead one or two block-RAM address inputs 0.010 ns short.

nextpnr's order of service was read from its logs on a small design
(tests/cases/flow/global_networks.v) and is given in shoal-iptfs Clock and
Reset Plan, section 1.1. Buffers that nextpnr inserts itself come first,
instantiated ones follow in descending order of name, and a buffer with
logic loads finds only networks 0 to 7. A buffer left without a network is
skipped silently and its net stays unrouted. The receive buffers are named
to sort below core_reset_buffer, so they come last and take networks 7 to
14, and flow/floorplan.py replays the assignment before placement. The
routed logs of every seed read::

    routing clock net core_reset using global 6
    routing clock net rx_clk[7] using global 7
    ...
    routing clock net rx_clk[0] using global 14

The flow's hold check now uses each pin's own hold, counts the
distributed-RAM write ports, gives a global clock no routing delay as
nextpnr does, and fails when its verdict differs from nextpnr's log. On
seed 1 it reads::

    hold: 98838 endpoints (38935 registers), worst slack 0.327 ns
    (rgmii[5].bridge.transmit_fifo.memory.0.0.ADB9 on clocks.tx_clk),
    0 violations, 0 endpoints below 0.1 ns, nextpnr reports 0

3 Results
=========

The results before and after the change are listed below, one row per
seed, in MHz against the targets of 125 (receive), 50 (core), 125 (tx) and
100 (SDRAM). Hold is given as nextpnr's count of violations and the flow
check's count and worst slack.

=======  ====  =============  ============  ===========  ===========  =======  ====================
Commit   Seed  Receive        core_clk      tx_clk       sdram_clk    nextpnr  Flow hold check
=======  ====  =============  ============  ===========  ===========  =======  ====================
4ec98d9  1     126.0-189.7    52.41         93.32 FAIL   82.20 FAIL   10       2 at -0.010 ns
4ec98d9  2     123.8-193.6    54.12         96.38 FAIL   91.90 FAIL   24       1 at -0.010 ns
               rxc[3] FAIL
4ec98d9  3     141.2-211.3    55.06         104.03 FAIL  81.31 FAIL   24       1 at -0.010 ns
4ec98d9  4     130.1-185.8    54.70         86.11 FAIL   94.65 FAIL   11       1 at -0.010 ns
816b016  1     197.2-245.3    52.61         84.73 FAIL   92.13 FAIL   0        0, worst 0.327 ns
816b016  2     189.9-216.5    49.88 FAIL    91.47 FAIL   85.71 FAIL   0        0, worst 0.342 ns
816b016  3     197.3-241.0    53.68         92.27 FAIL   86.90 FAIL   0        0, worst 0.327 ns
=======  ====  =============  ============  ===========  ===========  =======  ====================

usb_clk (90.9 to 95.9 MHz against 60) and osc_clk meet their targets on
every seed. The routers converged at iterations 297, 426 and 328.

Every clock now runs on a primary network, and the block-RAM clocks keep
networks 2 to 5. nextpnr and the flow's check agree on every seed that no
input violates hold. The receive clocks gain 50 to 70 MHz of margin.

core_clk misses by 0.047 ns on seed 2, on a path from the decap lane's
quiesce request across the device into its window (5.26 ns of routing in
the first hop, 17.13 ns of routing in all), which this change does not
touch. tx_clk and sdram_clk fail on the paths named in the earlier record.
The crossing check finds the same three unlisted paths from usb_clk into
the core as before, and no crossing over its bound on any seed.

4 Not checked
=============

nextpnr gives every global net zero routing delay, and the flow's check
follows it, so the real skew of a primary network is in neither figure.
No input of any seed has less than 0.1 ns of hold slack. Seed 4 was not
complete when this record was written, and no seed meets every clock, so no bitstream was packed.
The full-length and top-level simulations were not rerun for the change,
which adds a buffer model (CLKO = CLKI and CE) on each receive clock. The
I/O timing budgets were not redone: tests/release/io_budget.py still expects
the IDDR clock net to be named rgmii_rxc[n], and it is now rx_clk[n].
