=======================
shoal-iptfs Floorplan
=======================

1 Design
========

The whole design is placed by the HeAP placer of nextpnr after every
block RAM has been bound to a site of a plan. Each tunnel takes one
block-RAM row for its classifier, encap lane and decap lane, each port's
FIFO blocks sit at the end of the row nearest its pins, and the shared units
take what the rows leave. All other cells are free, and the logic of each
unit gathers around its blocks, so the plan of the blocks is the floorplan
of the design.

The plan is set by flow/floorplan.py, which nextpnr runs before placement
(``--pre-place``). The script checks the assignment of the global networks
(section 6), reads the block-RAM sites and the placed RGMII pins through
nextpnr, binds every block and writes the networks and the sites of each
group into floorplan.txt in the build folder of the run. It stops the run if a
block belongs to no group, if a group has the wrong number of blocks or if
a row has too few sites, so a renamed instance shows at once.

The receive pins of all four inner ports lie on the left edge within rows 38
to 53, and each classifier is fed by its port bridge there. Left free, the
four classifiers with their 20 block RAMs and 160-bit rule compares were
placed in one area of columns 3 to 25 and rows 38 to 58, which held 68 % of
router2's overused wires in 4 % of the device (record 2026-12-21-full-size).
With the classifier blocks bound, the static placer still packed the inner
port bridges and classifiers against the left edge at the full density of
the device, and on the merged design router2 kept about 1,000 overused
wires there. HeAP spreads them by its own density limit, and the same
netlist routes (record 2026-12-22-heap-placer). HeAP runs with a timing
weight of 25 instead of 10, because at the default weight it spread the
cells of one port bridge or lane over up to 60 columns and critical paths
failed on single long hops (record 2026-12-22-heap-timing-weight). The
block-RAM plan of section 3 and the failed region attempts of section 4 were
first run with the static placer. The plan is kept with HeAP, and the USB
bridge region of section 4 is a HeAP result.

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

3 Block-RAM plan
================

The tunnels take the block-RAM rows in the order of their inner receive
pins from the top edge. Along each row the classifier and encap lane lie to
the left, nearer the inner ports, and the decap lane to the right, nearer
the outer ports. A port's receive and transmit FIFO blocks go to the end of
the row nearest their pins, on the pins' side. The trace ring and the event
counters take the top row, below the SDRAM pins. The host bridge's two
blocks go to the end of the row nearest the USB bridge pins, on their side,
and its logic is kept in a region beside those pins (section 4). The SA
context takes the row with the most sites left, and the drop counters take
the two rows with the most sites left after it (section 5.2). In the upper
of those two rows the drop counter blocks lie ahead of the decap lane,
which moves that lane to the outer-port end of its row (section 5.3). A
memory's blocks are laid column by column, with the blocks
of its rows side by side, so that the row select of each bit sees
neighbouring blocks. The plan for the pins of the constraints file is
listed below (left to right, block counts in parentheses).

====  ======  ===========================================================  ======
Row   Tunnel  Groups                                                       Blocks
====  ======  ===========================================================  ======
22    1       transmit 0, 1 (1 each), classifier (5), encap (18), trace    50
              ring (6), event counters (1), decap (16), transmit 4, 5
46    0       receive 0 to 3 (2 each), classifier (5), encap (18), decap   51
              (16), receive 4 to 7 (1 each)
70    2       classifier (5), encap (18), SA context (8), drop counters    51
              block columns 0 and 1 (4), decap (16)
82    3       host bridge (2), transmit 2, 3, classifier (5), encap (18),  49
              decap (16), drop counters block columns 2 and 3 (4),
              transmit 6, 7
====  ======  ===========================================================  ======

The transmit FIFO of each port is written by the lane at 50 MHz and read by
the transmit MAC beside the port's transmit pins at 125 MHz. Left free, it
was placed near the lane, up to 60 columns from the MAC, and the worst
tx_clk path of the first routed run was 9.2 ns of routing from the FIFO's
read request to its block (record 2026-12-22-full-size). The decap lanes'
slot blocks, left free, landed up to 40 rows from their drain logic, and the
lanes' logic spread over the device width.

Binding every block also keeps the static placer from stalling. With only
the classifier and transmit FIFO blocks bound, the block-RAM overlap of its
global placement held at 19.4 % on some seeds, above the 15 % at which it
legalises the blocks, and the placement never ended.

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

One region is used. The USB bridge chip's RXF# and TXE# decide the next
read and write strobes in the cycle in which they arrive, so the path from
those pads through the bus-phase logic to the strobe and data I/O registers
must stay short. With the host bridge's blocks in the top row its logic
gathered 70 rows from the pins, and the flags missed the bridge chip's setup
through routes of 12.1 and 12.5 ns (record 2026-12-22-release-pnr-fa1f060).
The logic cells of the host bridge and the fabric strobe register of usb_oe_n
are therefore constrained to a rectangle of 24 columns by 16 rows that starts
two columns outside the strobe and flag pins (columns 11 to 34, rows 79 to
94) and reaches up past block-RAM row 82. A rectangle that also spanned the
data pins, from column 2, kept HeAP's legaliser busy for more than 25 minutes
without an end, and was given up. The send-immediate register is left free,
because its pin is on the opposite edge. The feed cells that the packer adds
to the bridge's carry chains are not named after it and stay free as well,
and HeAP legalised the region in its usual time (record
2026-12-22-usb-bridge-region). The rectangle is written into floorplan.txt and outlined in the
placement picture.

Regions for the four decap lanes alone were tried with HeAP on the netlist
of commit 0e08121 (``FLOORPLAN=lanes``, a diagnostic mode that the release
refuses). Each lane's logic was kept in a band of rows around its block-RAM
row, from eight columns left of its blocks to the right edge, with the bands
overlapping by six rows, and carry chains went whole to the region of their
named cells. The bands held 46 to 60 % of their LUTs in the lane's own
cells. HeAP's legalised wirelength was 831,000 to 949,000 against 662,000
to 703,000 without the regions at the same iterations, and on all three
seeds one iteration of the legaliser then did not end within 13 to 25
minutes, where an iteration takes at most 4 minutes without them (record
2026-12-25-closure-0e08121). The mode is kept for diagnostic runs.

Regions for the transmit MACs and PAUSE control of the ports were tried
once, out of the flow, on the same netlist with seed 1. Each pair of ports
whose transmit pins share a device corner had a region 14 columns wide at
that edge, from four rows beyond the pins to four rows beyond the row of
their transmit FIFO blocks (about 1,350 cells in each region), with carry
chains whole. HeAP did not end its first iteration within 10 minutes, where
it takes under a minute without the regions, and the attempt was given up
(record 2026-12-26-release-signoff).

A block bound before placement is a fixed cell in the global placement, and
the nets to it pull its logic as any other fixed cell does, which is what
the plan of section 3 uses. With part of the blocks bound, the free blocks
sometimes could not spread below the overlap at which the blocks are
legalised (18.5 % and 19.4 % on the runs of record 2026-12-22-full-size).

5 Capacity
==========

5.1 Logic
---------

The netlist of commit 86d515e packs to 69,373 LUT cells and 1,048
distributed-RAM write ports, which block 2,096 more LUTs, so 71,469 of the
83,640 LUTs (85 %) are taken, and 193 of the 208 block RAMs. The static
placer inserted no filler cells above its target fill of 70 %, so every part
of the device was placed at about the same density. HeAP spreads the cells
by its own density limit instead.

The fill of the releases is listed below. The netlist with the drop
counters is that of commit 80ad5d7, before the decap lane changes.

=======================  ===============  =========  =============  ==========
Netlist                  LUT cells        RAM write  LUTs taken     Block RAMs
                                          ports
=======================  ===============  =========  =============  ==========
release 1.0 (918af37)    73,929 (88.4 %)  1,100      76,129 (91 %)  193
drop counters (80ad5d7)  76,707 (91.7 %)  1,356      79,419 (95 %)  201
=======================  ===============  =========  =============  ==========

At 95 % the legaliser of HeAP is sensitive to where the blocks are bound.
On seed 1 of this netlist one iteration of its global placement normally
takes 10 to 110 s. With the event counters' block beside the trace ring in
row 22 the third iteration had not ended after 45 minutes, at the end of
row 46 the fourth not after 23 minutes, and beside the SA context in row 70
the eleventh not after 17 minutes, and the runs were stopped. The plan of
section 3 legalises in its usual time (section 5.4).

5.2 Block-RAM sites
-------------------

Each row has 52 sites. The sites that each row keeps after its tunnel's 39
blocks, its port FIFOs and the units that are tied to one row (the trace
ring below the SDRAM pins and the host bridge beside the USB bridge pins)
are listed below.

====  ======  ===========  =====  =============  ==========
Row   Tunnel  Port FIFOs   Tied   Sites left     After plan
====  ======  ===========  =====  =============  ==========
22    1       4            6      3              2
46    0       12           0      1              1
70    2       0            0      13             1
82    3       4            2      7              3
====  ======  ===========  =====  =============  ==========

The SA context (8), the event counters (1) and the drop counters (8) share
the 24 sites left. The SA context takes row 70 and the event counters take
row 22, which leaves 5 sites in row 70, 7 in row 82 and no row with 8. The
drop counter memory (2,048 x 72 in 1024x18 blocks, two block rows by four
block columns) is therefore split by block column, columns 0 and 1 (bits
35:0) between the SA context and decap lane 2 in row 70 and columns 2 and 3
(bits 71:36) at the outer-port end of row 82, inside the transmit FIFOs of
ports 6 and 7. Each bit's row
select then still sees the two blocks of its column side by side, and only
the SECDED decode, whose result is registered, joins the two halves across
the 12 tile rows between them.
Moving a transmit FIFO of row 82 to row 70 would have left eight sites in
row 82, but it would put up to 12 more rows into the tx_clk read path of the
FIFO, and tx_clk keeps 0.25 ns on seed 3. The SA context is not split,
because every lane reads it on its critical paths.

5.3 The bottom rows
-------------------

HeAP fills the area of rows 72 to 92 around block-RAM row 82, from column
45 to 58, to about 7 of the 8 LUTs of each tile on every seed of release
1.0. On seed 1 (7.42 LUTs per tile) router2 does not resolve the overuse
there, on the event counters' answer multiplexer, encap lanes 2 and 3 and
the SA context, while seeds 2 and 3 (6.88 and 7.25) route (record
2026-12-23-release-918af37, section 3). flow/box_density.py gives the same
7.42 from a placement of that netlist on seed 1 with this floorplan, and
places the event counters' logic at column 47, row 86 (median), far from
both trace capture (row 9), which feeds them records, and the register file
(row 63), which takes their answers.

The event counters' block was therefore first bound beside the trace ring
in row 22, and then at the end of row 46 and beside the SA context in row
70. None of the three legalised on seed 1 (section 5.1), so the event
counters stay in row 82, and the drop counters are kept out of the area at
the outer-port ends. The drop counters answer the register bus from a
register. The event counters' answer multiplexer, whose nets overused the
most wires, is the same in the measured netlist as in release 1.0. The
placement of seed 1 before and after is listed in section 5.4.

With the drop counters the bottom rows are fuller still. On seed 2 of
commit 415c41d flow/box_density.py counts 7.96 LUTs per logic tile in
columns 70 to 109, rows 60 to 89, 8,112 of them in decap lanes 2 and 3,
against 7.14 over the device and 7.02 above row 58, and router2's overuse
lies mostly in that area (record 2026-12-24-bottom-rows). Rows 70 and 82
are 12 tile rows apart where the other rows are 24, so tunnels 2 and 3
have half the rows of logic of tunnels 0 and 1, and they share them with
the SA context, the counters, the host bridge and the register file. A
plan that laid row 82 mirrored, decap lane 3 first, moved the fill to the
inner-port end, where classifier 3 and encap lane 3 stayed near their
connections, and raised router2's least overuse on four seeds, so the rows
keep one order. Moving shared logic with its blocks to the top rows, for
example the SA context in place of the trace ring, was tried later: one seed had no legal
placement, and the two seeds that reached the router did not route (record
2026-12-24-transmit-enable).

On 92532dc the fill is set by the decap lanes more than by the bottom rows:
the four lanes' blocks lie in columns 69 to 109 of their rows, one lane
above the other, and columns 72 to 111 hold 8.00 LUTs per logic tile from
the top row to the bottom, against 5 to 6 in the ten columns at each edge.
Two plans that spread the decap lanes were placed (record
2026-12-24-two-process-route). Laying each row's encap and decap blocks
alternately over one span raised HeAP's legalised wirelength by about 15 %
and router2's least overuse to about 15,000 wires. Laying the decap lane
before the encap lane in rows 46 and 82 gave 2,757 and 3,842 wires on two
seeds, against 1,180 to 4,019 on the committed order. Neither routed, and
the committed order stays.

On the netlist of 0e08121 router2's overuse lay mostly on decap lane 3,
in columns 64 to 96 below row 70, where decap lane 2's blocks in columns
75 to 109 of row 70 overlapped those of lane 3 in columns 64 to 100 of row
82 over 26 columns (record 2026-12-25-closure-0e08121). The plan therefore
lays drop counter block columns 0 and 1 ahead of decap lane 2 in row 70,
which moves the lane to columns 84 to 118 and leaves 17 columns of
overlap. On the netlist of c0fdf6e, seeds 1 to 7 of both plans were
placed side by side. Five of each routed, and three of the new plan's
(seeds 1, 2 and 5) met every clock against one of the old plan's (record
2026-12-26-release-signoff, section 3).

6 Global networks
=================

Before it binds the blocks, flow/floorplan.py replays the assignment of the
sixteen primary networks that nextpnr 0.11.1 makes later, when it routes the
globals. nextpnr takes the clock buffers (DCCA) in the order of its cell
store, which is the order in which the script sees them: first the buffers
that it inserted itself, from the clock with the fewest clock loads, then
the instantiated buffers in descending order of name. Each takes the lowest
free network. A buffer whose net has any load other than a clock pin (a
block-RAM clock, a PLL input, an LSR) can take only networks 0 to 7, and
one that finds them taken is skipped without a message, which leaves its net
unrouted. The script stops the run before placement when a buffer would be
skipped or when a block RAM is clocked from a net without a buffer, and
writes the assignment into floorplan.txt. The networks of the design are
listed in shoal-iptfs Clock and Reset Plan, section 1.

The replay was compared with nextpnr's own log (``routing clock net ... using
global n``) on the small design tests/cases/flow/global_networks.v and on the
whole design, and agreed on every network. ``make flow-test`` runs it on the
small design twice. With the receive buffers of clock_plant it passes, and
with receive buffers named to sort above core_reset_buffer (``-DSTARVED``)
it stops on the core reset.

7 Diagnostic runs
=================

``make pnr FLOORPLAN=off`` places without binding the blocks, and its
floorplan.txt says so. It is a diagnostic run only, and ``make release-pnr`` refuses it.
``FLOORPLAN=networks`` replays the global networks and binds nothing, for
test designs that have no block-RAM plan.
