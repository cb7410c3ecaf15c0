=======================
shoal-iptfs Floorplan
=======================

1 Design
========

The whole design is placed by the static placer of nextpnr with a few fixed
cells: the five rule blocks of each classifier are bound to sites of a
block-RAM row of their own, and the block of each transmit FIFO to a site
beside its port's transmit pins, before placement. Every other cell is
free. The classifier logic then gathers around its blocks, so the four
classifiers are placed in four groups down the left side of the device
instead of one.

The anchors are set by flow/floorplan.py, which nextpnr runs before
placement (``--pre-place``). The script reads the block-RAM sites and the
placed receive pins of the inner ports through nextpnr, binds the blocks and
writes the anchor sites into floorplan.txt in the build folder of the run.

The receive pins of all four inner ports lie on the left edge within rows 38
to 53, and each classifier is fed by its port bridge there. Left free, the
four classifiers with their 20 block RAMs and 160-bit rule compares were
placed in one area of columns 3 to 25 and rows 38 to 58, which held 68 % of
router2's overused wires in 4 % of the device (record 2026-12-21-full-size).

2 Device grid
=============

The logic tiles are listed below from the chip database. Every logic tile
holds four slices of two LUTs, so a tile column of 16 logic rows holds 128
LUTs.

=============================  =====================================================
Item                           Value
=============================  =====================================================
Logic columns                  2 to 124 (123 columns)
Logic rows                     2 to 93 without 10, 22, 34, 46, 58, 70, 82 (85 rows)
LUTs                           123 x 85 x 8 = 83,640
Block-RAM rows                 22, 46, 70, 82, 52 DP16KD sites each
Block-RAM columns              4, 6, 8, 10, 13, ... 64, 69, ... 114, 116, 118, 120
DSP rows                       10, 34, 58
=============================  =====================================================

The block-RAM columns come in groups of four with a gap of one tile column
between groups and a wider gap between columns 64 and 69 at the centre.

3 Classifier anchors
====================

The inner ports are ordered by the mean row of their receive pins, and the
classifier of the n-th port from the top edge takes the n-th block-RAM row.
Its five blocks, sorted by instance name, are bound to every other site of
that row from column 12, right of the inner port bridges. Every other site
is used so that the blocks of the other units can take the sites between
them. The anchors for the pins of the constraints file are listed below.

==========  =============  ==============  ====================
Classifier  Receive pins   Block-RAM row   Columns
==========  =============  ==============  ====================
1           rows 38 to 44  22              13, 17, 22, 26, 31
0           rows 41 to 44  46              13, 17, 22, 26, 31
2           rows 47 to 50  70              13, 17, 22, 26, 31
3           rows 47 to 53  82              13, 17, 22, 26, 31
==========  =============  ==============  ====================

The transmit FIFO of each port has one block, written by the lane at 50 MHz
and read by the transmit MAC beside the port's transmit pins at 125 MHz.
Left free, it was placed near the lane, up to 60 columns from the MAC, and
the worst tx_clk path of the first routed run was 9.2 ns of routing from the
FIFO's read request to that block. Each transmit FIFO block is therefore
bound to the block-RAM row nearest its port's transmit pins, at the end of
the row on the pins' side, every other site, as listed below.

=====  ==================  =============  ======
Port   Transmit pins       Block-RAM row  Column
=====  ==================  =============  ======
0, 1   left, rows 11-20    22             4, 8
2, 3   left, rows 83-89    82             4, 8
4, 5   right, rows 11-20   22             120, 116
6, 7   right, rows 83-89   82             120, 116
=====  ==================  =============  ======

The script stops the run if a classifier does not have exactly five blocks,
a transmit FIFO not exactly one, or a row too few sites, so a renamed
instance shows at once.

4 Placement regions
===================

Rectangular regions per lane, per port bridge group and for the trace ring,
in the manner of the per-instance placement constraints of "Firmware
implementation of a recurrent neural network for the computation of the
energy deposited in the liquid argon calorimeter of the ATLAS experiment",
section 4.2, were the first floorplan. No placement of the fitted netlist
with any region set finished, for the two reasons below.

In the source of the static placer (the public nextpnr repository, read for
this purpose and not compared line by line with release 0.11.1), global
placement does not use region constraints. Only the strict legaliser tests
them, and it moves each constrained cell from its global position to a
random legal site within a search radius that grows until the region is
reached, ripping up free cells on the way. The runs agree: with classifier
regions the global placement ended as without them, and the legalisation
then did not end. With lane regions the legaliser did not finish within 58
minutes, and with classifier regions alone (27 % fill) not within 55
minutes, where the same netlist without regions is legalised in under a
minute. With lane regions and whole carry chains (below), the logic overlap
of the global placement stayed at about 21 % from iteration 600 to 2,288, where it
ends at 10 %, so that run did not reach the legaliser at all.

The packer adds feed-in and feed-out cells to carry chains
(``$nextpnr_CCU2C_n``), 3,332 in this netlist. Their names match no instance
path, so a region set by instance path held only part of a chain, and HeAP
found no legal site for such a cell. The chains can be given whole to the
region of their named cells, which removes that failure. HeAP then fails on
free cells at the 83 % fill of the device instead.

A block bound before placement is a fixed cell in the global placement, and
the nets to it pull its logic as any other fixed cell does, which is what the
anchors of section 3 use. Anchors on adjacent sites of a row kept the
block-RAM overlap of the static placer at 18.5 % and its global placement
did not end, so the anchors take every other site.

5 Capacity
==========

The netlist of commit 86d515e packs to 69,373 LUT cells and 1,048
distributed-RAM write ports, which block 2,096 more LUTs, so 71,469 of the
83,640 LUTs (85 %) are taken, and 193 of the 208 block RAMs. The static
placer inserts no filler cells above its target fill of 70 %, so every part
of the device is placed at about the same density.

6 Diagnostic runs
=================

``make pnr FLOORPLAN=off`` places without the anchors, and its floorplan.txt
says so. It is a diagnostic run only, and ``make release-pnr`` refuses it.
