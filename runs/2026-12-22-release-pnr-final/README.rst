======================================================
Release place and route: committed seed and seed 4 met
======================================================

1 Run
=====

``make release-pnr JOBS=4`` was run on commit e08f524, which carries every
merged change of this release line: the design review outcomes (inner XOFF
at 125 words, decap ECC counters once per stall), the SA context's word 0
refusal, the port counter bank's local source resets, the port bridges as
modules in synthesis, the ring's reset copy, HeAP with a timing weight of
25 and the block-RAM plan. The netlist packs to 73,182 LUT cells (87.5 %),
40,218 flip-flops, 1,100 distributed-RAM write ports and 193 block RAMs.
``make bitstream`` was then run on the committed seed and failed (section
4).

2 Results
=========

The summary of flow/release_summary.py reads::

    Seed  Role       Result  Worst clock (achieved of target MHz), hold
       1  committed  PASS    clocks.core_clk (50.71 of 50.00), worst slack 0.327 ns
       2  other      FAIL    clocks.core_clk (44.82 of 50.00), worst slack 0.342 ns
       3  other      FAIL    clocks.tx_clk (121.40 of 125.00), worst slack 0.342 ns
       4  other      PASS    clocks.sdram_clk (104.47 of 100.00), worst slack 0.342 ns
    release-pnr: PASS, committed seed met, 1 of 3 other seeds met

The achieved clocks of every seed are listed below in MHz. A failing
clock is marked with an asterisk.

====  ========  ========  =========  =======  ===============  =====
Seed  core_clk  tx_clk    sdram_clk  usb_clk  Receive clocks   Iter.
====  ========  ========  =========  =======  ===============  =====
1     50.71     145.79    110.83     80.87    202.1 to 248.6   342
2     44.82*    144.68    116.10     74.82    211.1 to 243.2   479
3     53.31     121.40*   114.94     81.70    205.1 to 228.6   553
4     52.86     139.26    104.47     80.72    196.3 to 234.7   392
====  ========  ========  =========  =======  ===============  =====

Every seed routes with no overuse. nextpnr reports no hold violation, and
the flow's hold check finds none and no input inside the 0.1 ns skew
allowance (worst slack 0.327 ns on seed 1). The crossing check passes on
every seed with 2,581 crossing paths in 235 listed crossings, 8 RAM
crossings and 28 synchronizers, each within its bound from the routed
delays. HeAP took 921 to 1,255 s and router2 834 to 1,107 s. The placement
of seed 1 is in placement.png.

The lane table of the committed seed is listed below, with slack in ns.
The drain decision column is the worst path into the drain loop's
registers, and no such path runs from a slot block's output to its
address.

=======  ======  =====  =====  ========
Lane     Setup   MHz    Hold   Decision
=======  ======  =====  =====  ========
decap 0  2.085   55.8   0.308  2.085
decap 1  0.280   50.7   0.308  0.280
decap 2  2.443   57.0   0.308  2.443
decap 3  1.685   54.6   0.308  1.685
encap 0  4.761   65.6   0.309  --
encap 1  5.456   68.8   0.311  --
encap 2  5.231   67.7   0.308  --
encap 3  5.165   67.4   0.309  --
=======  ======  =====  =====  ========

3 Failing seeds
===============

Seed 2 misses core_clk on decap lane 1, from a slot block's output
through the SECDED decoder's uncorrectable flag into the enable of the
lane's ECC counter at (47,71), 56 columns from the decoder (22.31 ns, 16.25
ns of it routing). The counter is read by the register file, which pulls it
away from the lane. Seed 3 misses tx_clk on the receive MAC of port 2, from
the sample-valid path into the byte register's clear (8.24 ns). The
committed seed's decap lane 1 keeps only 0.280 ns on a path of the same
kind, so that counter enable is the next path to register.

4 Bitstream
===========

ecppack stopped on the committed seed::

    terminate called after throwing an instance of 'std::runtime_error'
      what():  no word named 'IOLOGICA.DELAY.DEL_VALUE'

The word belongs to tile MIB_R95C18:SPICB0, pin T3 (usb_oe_n, a bank 8
configuration pin), whose tile has no I/O logic bits in the Trellis
database. nextpnr 0.11.1 placed the output register of usb_oe_n there.
Commit fa1f060 makes that register a fabric flip-flop. The place and route
of that commit is a new run, because any netlist change moves the HeAP
placement.

5 Not checked
=============

The I/O budget check was not run on these seeds, and no bitstream exists
for this commit.
