==================================================
USB bridge logic in a region beside its pins
==================================================

1 Run
=====

The routed netlist of commit fa1f060 (seed 1 of record
2026-12-22-release-pnr-fa1f060) was placed and routed again with the
floorplan of commit a91c3cf, outside the Makefile, with the same nextpnr
options (HeAP, timing weight 25, router2 with the alternate weights, seed 1).
The floorplan moves the host bridge's two blocks from the top block-RAM row
to the left end of row 82 and constrains the 940 logic cells of the host
bridge and the fabric usb_oe_n register to a region of columns 11 to 34 and
rows 79 to 94, beside the strobe and flag pins. The I/O budget check of
commit 5177776 was then run on the result, and on the earlier routed result
for comparison. The RTL of this run does not yet hold the input delay taps,
the bridge PLL feedback through its buffer or the SDRAM phase of commits
aaa38ec, 407720e and 74068c8.

A second run with the region widened over the data pins, from column 2, was
stopped after 27 minutes in one HeAP iteration without an end, and the
region kept its start two columns outside the strobe and flag pins.

2 Results
=========

Every clock is met. nextpnr reports, in MHz::

    clocks.core_clk   53.71   (50.00)
    clocks.tx_clk    127.88  (125.00)
    clocks.sdram_clk 109.19  (100.00)
    clocks.usb_clk    91.23   (60.00)
    rx_clk[0..7]     211.91 to 250.69 (125.00)

The USB rows of the I/O budget check are listed below (margins in ns, with
the routed fabric delay that decides each, and the usb_clk insertion not
cancelled in both runs).

=====================  =====================  =====================
Row                    Without the region     With the region
=====================  =====================  =====================
usb_oe_n setup         -3.528 (5.832 routed)  0.490 (1.814 routed)
usb_rxf_n setup        -4.702                 1.628 (8.353 routed)
usb_txe_n setup        -5.489                 1.628 (8.353 routed)
usb_rxf_n hold         -0.400                 -0.306
usb_txe_n hold         -0.708                 -0.708
usb_data hold          -1.457                 -1.457
=====================  =====================  =====================

The setup misses of OE#, RXF# and TXE# are closed by the region. The hold
misses come from the usb_clk insertion delay, which the bridge PLL did not
cancel in this netlist, and the eight RGMII receive hold misses (-1.547 ns)
from the receive pins' zero delay taps. Both are changed in the RTL since
and are not tested by this run. With the insertion cancelled the input setup
limit on the fabric routes falls by 1.0 ns, so RXF# and TXE# would keep
0.628 ns on these routes.

The placement is shown in placement.png, with the region outlined at the
bottom left.

3 Not checked
=============

Only seed 1 was run, and the crossing and lane checks were not run on this
result.
