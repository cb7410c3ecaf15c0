=======================
shoal-iptfs Floorplan
=======================

1 Design
========

Each tunnel is placed along one row of block RAMs. The LFE5U-85F has four
block-RAM rows, and tunnel t takes row t, so the encap lane and decap lane of
a tunnel sit beside the blocks that hold their buffers and slots. Every lane has its own rectangular region, and every lane of one
kind gets a rectangle of the same size on its own row. A lane that closes
timing in one tunnel then meets the same distances in the others, which is
the approach of the placement constraints in "Firmware implementation of a
recurrent neural network for the computation of the energy deposited in the
liquid argon calorimeter of the ATLAS experiment", section 4.2.

The port bridges sit in columns of their own at the left and right edges
beside their pins, and the lanes of every row lie between them. The trace
ring and the SDRAM controller sit in a block at the top centre, below the
SDRAM pins and above the lanes of tunnel 0. The classifiers, SA context,
register file, trace capture and host bridge are not constrained and take
the space that the regions leave. No two regions overlap, because the static placer does not
converge where two regions share tiles that together they would overfill.

The regions are set by flow/floorplan.py, which nextpnr runs before placement
(``--pre-place``). The script reads the logic and block-RAM sites and the
placed pins from the chip database through nextpnr, sizes each region from
the packed netlist and constrains every cell whose name starts with the
instance path of the region's unit. Each run writes the rectangles, their
capacity, the size held for the unit and the number of cells constrained into
floorplan.txt in its build folder. Regions are not exclusive, so unconstrained
cells can fill what a region's own unit leaves.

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

3 Lane regions
==============

3.1 Rows
--------

Each tunnel takes the fewest logic rows, at least 16, that lie nearest its
block-RAM row and hold its two lanes at the fill of section 3.2. The rows are
given from the bottom edge up, because rows 70 and 82 are only 12 rows apart.
Tunnel 3 may use the rows below block-RAM row 70, and every other tunnel the
rows between the block-RAM row above it and the rows of the tunnel below. A
split midway between the block-RAM rows left tunnels 2 and 3 only 17 and 16
logic rows, in which their lanes could not be placed. The row spans for the
netlist of commit 342bbb0 are listed below.

======  =============  ==========  ==========
Tunnel  Block-RAM row  Rows        Logic rows
======  =============  ==========  ==========
0       22             9 to 29     20
1       46             30 to 50    20
2       70             51 to 71    20
3       82             72 to 91    19
======  =============  ==========  ==========

3.2 Widths
----------

The lanes lie side by side along the row between the bridge regions (section
4), the encap lane on the left and the decap lane on the right. The encap
region is widened one tile column at a time until it holds the block RAMs of
its lane and 75 % of its LUTs hold the lane. The decap region takes the
columns that are left up to the right-hand bridges, and must hold its lane at
75 % as well. A lane's size is its LUT cells after packing plus two LUTs for
every distributed-RAM write port, whose slice it blocks. The largest lane of a
kind over the four tunnels sets the size for all four.

The classifiers have no region. With a classifier region beside each encap
region, the four tunnels needed every logic row at a fill of 0.85, and the
static placer did not finish legalising the dense regions within 18 minutes.
A classifier's five block RAMs then take free sites near its logic.

The rectangles for the netlist of commit 342bbb0 are listed below as written
by the run record. The encap region is set by its 18 block RAMs, so its fill
is the lower.

==========  ==========  ========  ======  ====  =====
Region      Columns     Rows      LUTs    EBRs  Fill
==========  ==========  ========  ======  ====  =====
encap_t     12 to 51    as 3.1    6,080   18    62 %
decap_t     52 to 114   as 3.1    9,576   27    71 %
==========  ==========  ========  ======  ====  =====

The cell prefixes are the instance paths of shoal_top and iptfs_subsystem
after flattening, listed below.

============  ==============================
Region        Cell prefix
============  ==============================
encap_t       ``subsystem.encap[t].``
decap_t       ``subsystem.decap[t].``
bridges_*     ``rgmii[n].bridge.``
ring          ``ring.``
============  ==============================

4 Bridges and trace ring
========================

The RGMII pins of a port are split between its receive pins near the centre
of its side (rows 38 to 53) and its transmit pins near the top or bottom
corner (rows 11 to 20 or 83 to 89). The bridges of one side whose pin spans,
widened by one row, overlap share one region at the edge, which reaches 12
rows (half the block-RAM row pitch) beyond their pins. The two regions of a
side share their columns where their rows overlap, so the width of a side is
set once for all four of its bridges over all of its rows, at 90 %. The
region keeps each MAC and the read or write side of its FIFOs at the edge,
where they run at 125 MHz. Without it the placer pulls each transmit FIFO
toward the lane that writes it, and the FIFO's read side then reaches the MAC
across the device.

The bridges' FIFO blocks are not constrained. The lane regions hold most
block-RAM sites of each row, and the legaliser cannot share one site between
two regions. A version that held the blocks in the bridge regions never
legalised, because the classifier regions needed the same sites. Left free,
the blocks follow the bridge logic to the free sites nearby.

The trace ring (trace buffer, FIFOs and SDRAM controller) runs at 100 MHz out
to pins along the whole top edge. Its logic is held in a block centred on the
top edge, from the first logic row down to the row above the lanes of tunnel
0, widened until its LUTs are held at 50 %. At 80 % the strict legalisation
of the static placer did not end within 20 minutes in two runs, because the
ring has nearly as many flip-flops as LUTs (1,169 and 1,300) under many
clock enables. Its six FIFO blocks are left free in the same way as the
bridges'.

The bridge and ring regions for the netlist of commit 342bbb0 are listed
below.

===========  ============  ==========  ======  =====
Region       Columns       Rows        LUTs    Fill
===========  ============  ==========  ======  =====
bridges_1_0  2 to 11       2 to 56     4,080   74 %
bridges_3_2  2 to 11       35 to 93    4,400   68 %
bridges_5_4  115 to 124    2 to 56     4,080   72 %
bridges_7_6  115 to 124    35 to 93    4,400   65 %
ring         37 to 89      2 to 8      2,968   49 %
===========  ============  ==========  ======  =====

5 Capacity
==========

The netlist of commit 86d515e packs to 69,373 LUT cells and 1,048
distributed-RAM write ports, which block 2,096 more LUTs, so 71,469 of the
83,640 LUTs (85 %) are taken. The lane regions cover columns 12 to 114 and
rows 9 to 91 and hold 42,400 LUTs of lanes in 62,624. The other 15,800 LUTs
(classifiers, SA context, register file, trace capture, event counters, host
bridge and reset controller) are placed in what the regions leave: about
20,200 LUTs inside the lane regions, 5,200 inside the bridge regions and
1,100 outside every region.

No placement with these regions has finished (record 2026-12-21-full-size).
The static placer did not end its strict legalisation within 58 minutes on
two seeds, and HeAP found no legal site for a carry chain. Without regions
the design is placed, and router2 then stalls on one area beside the inner
receive pins, where the four free classifiers gather. Classifier regions on
the left columns of each tunnel's rows, shared with the encap region, would
spread them, and were tried with HeAP only.

6 Diagnostic runs
=================

``make pnr FLOORPLAN=off`` places without any region, and its floorplan.txt
says so. It is a diagnostic run only, and ``make release-pnr`` refuses it. A
region that constrains no cell is reported with a count of zero, so a renamed
instance shows at once.
