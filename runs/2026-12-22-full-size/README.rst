=====================================================
Whole design at full size: first placed and routed
=====================================================

1 Runs
======

These runs take the fitted netlist of the record 2026-12-21-full-size from
placed to routed. Synthesis used yosys 0.69 (``synth_ecp5 -nowidelut``), place
and route nextpnr-ecp5 0.11.1 with the static placer and router2, on the
LFE5U-85F-8BG381. The netlist of commits 0c6cb88 to e3b2e63 is the one of
record 2026-12-21-full-size (commit 342bbb0, 69,443 LUT cells, 37,936
flip-flops, 1,048 distributed-RAM write ports, 193 block RAMs). From commit
760d22d the eight transmit reset releases are kept apart (38,084
flip-flops). Runs named ``s3_*`` are diagnostic runs of the same nextpnr
command as ``make pnr`` without ``--detailed-timing-report`` and
``--textcfg``, so they have no hold check of the flow and no bitstream.

The units of commit 443ec82 (decap timing changes merged) are listed below
from ``make units`` (hierarchy kept, LUTs counted as LUT4 plus two per
carry cell and two per distributed RAM, per instance).

===================  =====  ======  ======  ====
Unit                 Count  LUT     FF      EBR
===================  =====  ======  ======  ====
rgmii_port           8      1,513   1,622   2 or 3
sa_context           1      3,118   952     8
inner_classifier     4      1,417   1,031   5
encap_lane           4      3,644   1,832   18
decap_lane           4      6,442   2,383   16
register_file        1      1,271   1,676   0
trace_capture        1      3,353   3,515   0
sdram_controller     1      559     339     0
reset_controller     1      426     332     0
host_bridge          1      485     475     2
shoal_top            1      69,406  42,512  193
===================  =====  ======  ======  ====

The report gives each port bridge two blocks on average: the inner bridges
have three (4 KB receive FIFO and transmit FIFO) and the outer bridges two.
The trace ring's six FIFO blocks are counted in shoal_top only.

2 Floorplan
===========

No region set had been placed (record 2026-12-21-full-size). Two causes were
found. The packer adds 3,332 feed-in and feed-out cells to carry chains
(``$nextpnr_CCU2C_n``) whose names match no instance path, so every region
held only part of some chains; giving each chain whole to the region of its
named cells removed HeAP's failure on a carry cell, after which HeAP failed
on free cells at the 83 % fill instead. In the static placer's source,
global placement does not use region constraints and only the legaliser
tests them, so a constrained cell is carried from wherever the global
placement put it. The runs below agree.

=================  ===============================  ===================================
Run                Floorplan                        Result
=================  ===============================  ===================================
s3_heap_lanes      HeAP, lane regions, whole        no legal site for a free LUT of the
                   chains                           register read path after 50 s
s3_static_lanes    static, lane regions, whole      logic overlap held at about 21 %
                   chains                           from iteration 600 to 2,288, stopped
s3_cls_s1          static, classifier regions       global placement ended normally,
                   only (27 % fill)                 strict legalisation not ended after
                                                    55 minutes, stopped
s3_heapcls_s1      HeAP, classifier regions         no legal site for a free LUT of an
                                                    encap lane
s3_anchor_s1       static, classifier blocks bound  block-RAM overlap held at 18.5 %, so
                   to adjacent sites                the blocks were never legalised,
                                                    stopped
s3_anchor2_s1      static, classifier blocks bound  placed in about 10 minutes
                   to every other site
=================  ===============================  ===================================

The floorplan of ``make pnr`` is now the anchors of s3_anchor2_s1 (commit
0c6cb88) and, from commit c3a8c72, the block of each transmit FIFO bound
beside its port's transmit pins. The placement of s3_anchor2_s1 shows the
four classifiers in four groups down the left side (yellow in
placement_first_routed.png), where without anchors they formed one.

3 Routing
=========

With router2's alternate weights the present-congestion weight stays at 5.0
in every iteration. The overuse then hovered for over 1,000 iterations on
four of five placements, and reached zero on one after 2,354. The lowest
and last counts of overused wires are listed below.

=============  ========  ===========  ==============  =================
Run            Anchors   Iterations   Lowest overuse  Last overuse
=============  ========  ===========  ==============  =================
s3_off_s3      none      2,354        0               routed, 83 min
s3_off_s4      none      2,180        45              146, stopped
s3_off_s5      none      638          332             605, stopped
s3_anchor2_s1  yes       1,079        108             417, stopped
=============  ========  ===========  ==============  =================

A heatmap run (s3_anchor_hm_s3, iteration 70) put the overuse by wire type
mostly on wires that router2 lists without a type (1,075 of 3,332 overused
wires), then V02 (753), H06 (375), H01 (308) and H02 (271). It was spread
over the upper left quarter of the device, where the port bridges,
classifiers, trace capture and register file meet, and by net it fell on
the decap lanes (1,651), port bridges (1,172), encap lanes (1,096) and
classifiers (1,054).

nextpnr reads router2's weights from the netlist's settings, so
flow/route_settings.py writes ``router2/currCongWeightMult`` into a copy of
the netlist (commit e3b2e63). On the placement of s3_anchor2_s1 the results
were as listed below.

=============  ===================  ==========  =========================
Run            Weight growth        Routed at   Place and route, minutes
=============  ===================  ==========  =========================
s3_anchor2_s1  0 (alternate only)   no          stopped after 1,079
s3_mult001_s1  0.01 an iteration    503         about 32
s3_mult005_s1  0.05 an iteration    346         26 (router2 15)
=============  ===================  ==========  =========================

The flow uses 0.05. The router1 legality check that router2 runs at its end
passed in both runs.

4 First routed design
=====================

Run s3_mult005_s1 is the first placed and routed whole design: netlist of
commit 0c6cb88, anchors of commit 0c6cb88, seed 1, 0.05 weight growth. Its
placement is shown in placement_first_routed.png. Its maximum frequencies
from the nextpnr report are listed below against the constraints.

===============  ==========  ===========  ==========================================
Clock            Target MHz  Routed MHz   Worst path
===============  ==========  ===========  ==========================================
core_clk         50          44.65 FAIL   decap[1] slot block to the uncorrectable
                                          read counter, 15 logic levels, 22.39 ns
                                          (15.43 ns routing)
tx_clk           125         96.40 FAIL   rgmii[1] transmit FIFO read request to
                                          its block, 10.37 ns (9.18 ns routing)
sdram_clk        100         93.04 FAIL   trace ring request address to read
                                          count, 12 logic levels, 10.75 ns
rgmii_rxc[0..7]  125         83.1 to      receive MAC byte count to its frame
                             115.9 FAIL   state, 10 to 11 logic levels, with the
                                          clock on general routing
usb_clk          60          89.49
osc_clk          25          188.43
sdram_clk_shift  100         733.14
===============  ==========  ===========  ==========================================

nextpnr found 106 hold violations, all in receive clock domains. The worst
is -1.13 ns from rgmii[1].bridge.receiver.delay_line to pack_word, with
3.27 ns of clock skew on the receive clock, which runs on general routing
from its pin at (3,24) to a flip-flop at (16,4). The receive clocks are on
general routing because nextpnr gives a clock that reaches any block RAM
only global networks 0 to 7, and twelve clocks reach block RAMs.

5 Release runs
==============

``make release-pnr JOBS=4`` was run at commit c3a8c72 (transmit reset
releases kept apart, weight growth, classifier and transmit FIFO anchors).
Seeds 1, 3 and 4 were placed and routed, each in 28 to 34 minutes. On seed 2
the block-RAM overlap of the global placement held at 19.4 %, above the 15 %
at which the static placer legalises the blocks, so it never ended and was
stopped after 961 iterations (commit 12f35bd now stops any run after three
hours). nextpnr exits with an error when a clock misses its constraint, so
``make`` kept each report as failed_report.json and did not run its checks;
they were run by hand on the failed reports with the commands of the
Makefile. The maximum frequencies are listed below.

===================  ==========  ===============  ===============  ===============
Clock                Target MHz  Seed 1           Seed 3           Seed 4
===================  ==========  ===============  ===============  ===============
core_clk             50          37.10 FAIL       45.40 FAIL       44.50 FAIL
tx_clk               125         127.68           118.74 FAIL      115.09 FAIL
sdram_clk            100         81.61 FAIL       85.92 FAIL       86.63 FAIL
rgmii_rxc[0..7]      125         73.8-114.6 FAIL  78.8-109.0 FAIL  83.8-114.8 FAIL
usb_clk              60          103.17           83.94            106.66
osc_clk              25          181.32           187.97           179.18
Routed at iteration              533              308              386
nextpnr hold errors              218              306              137
Flow hold check                  3 at -0.010 ns   5 at -0.010 ns   1 at -0.010 ns
===================  ==========  ===============  ===============  ===============

The transmit FIFO anchors took tx_clk from 96.4 MHz to 115 to 128 MHz; its
worst path on seed 3 now runs from the FIFO's fetch logic beside the pins to
a flip-flop 20 columns in. The core clock fails on the decap lanes on every
seed. On seed 1 the worst path (26.95 ns) runs from decap[2]'s header entry
at (57,64) to its slot entry logic at (8,63), 6.16 ns of routing in one net,
because the lane's logic is spread over the device width. On seed 3 it runs
from a decap[0] slot block at (10,70) to the drain at (32,38). The trace
ring path of sdram_clk is 12 to 19 logic levels from the record FIFO's read
pointer through a carry chain. The placement of seed 1 is shown in
placement_c3a8c72_seed1.png.

The flow's hold check, which takes the clock skew as a 0.1 ns margin,
finds one to five violations of -0.010 ns on block-RAM address inputs.
nextpnr's own analysis, which includes the skew of the receive clocks on
general routing, finds 137 to 306, all in receive clock domains.

The crossing check fails on every seed for two reasons in the plan, not in
a measured bound. Its rows for the port counter crossings name capture
cells ``rgmii[n].bridge.count_*``, which the counter bank no longer has, so
16 rows find no path. And 40 paths from core_clk to tx_clk end at flip-flops
of port 0's transmitter and flow control that flat synthesis named after
transmitter nets, while they capture the settings handshake. Every listed
crossing that found its paths is within its bound.

6 Block-RAM plan
================

The decap lanes' logic spread over the device width and their slot blocks
landed far from the drain, and with part of the blocks bound the placer
stalled on some seeds. Commit c75f604 binds every block RAM to a plan of the
four rows (doc/floorplan.rst, section 3). Two diagnostic runs on the netlist
of commit 443ec82, which has the decap timing changes, gave the results
below.

===============  ==========  ===============  ===============
Clock            Target MHz  s3_plan_s1       s3_plan_s2
===============  ==========  ===============  ===============
core_clk         50          52.97            48.83 FAIL
tx_clk           125         115.83 FAIL      116.55 FAIL
sdram_clk        100         79.68 FAIL       85.35 FAIL
rgmii_rxc[0..7]  125         87.1-105.2 FAIL  73.1-111.5 FAIL
usb_clk          60          94.71            86.81
osc_clk          25          202.88           205.13
Routed at                    333              276
nextpnr hold                 291              127
Flow hold check              5 at -0.010 ns   5 at -0.010 ns
===============  ==========  ===============  ===============

The core clock met its target for the first time on the full device, on
seed 1. On seed 2 its worst path (20.48 ns) runs from decap[1]'s quiesce
request at (71,48) into the host bridge's response logic at (71,19), 4.79 ns
of routing in one net. On seed 1 the worst tx_clk path (8.63 ns) is the
asynchronous preset of port 4's transmit reset release, driven from the
central release 51 columns away with 7.95 ns of routing. That input is
the asynchronous side of a two-stage reset synchronizer, whose first stage
may resolve late on the releasing edge and whose second stage samples it a
cycle later, so the path does not have to meet the clock. nextpnr has no
false-path constraint, and the figure above includes it.

7 Release runs with the block-RAM plan
======================================

``make release-pnr JOBS=4`` was run at commit c75f604. All four seeds were
placed and routed, in about 30 minutes each after synthesis, and seeds 1
and 2 gave the same figures as the diagnostic runs of section 6. The checks
were run by hand on the failed reports as in section 5. The release summary
script stopped on the hold line of a timing summary left from an earlier
run, which commit e68a36d fixes, and its output for these seeds reads
``release-pnr: FAIL, committed seed missed, 0 of 3 other seeds met``. The
results are listed below.

===================  ==========  ===============  ===============  ===============  ===============
Clock                Target MHz  Seed 1           Seed 2           Seed 3           Seed 4
===================  ==========  ===============  ===============  ===============  ===============
core_clk             50          52.97            48.83 FAIL       51.67            48.99 FAIL
tx_clk               125         115.83 FAIL      116.55 FAIL      106.43 FAIL      118.33 FAIL
sdram_clk            100         79.68 FAIL       85.35 FAIL       88.37 FAIL       91.08 FAIL
rgmii_rxc[0..7]      125         87.1-105.2 FAIL  73.1-111.5 FAIL  86.2-117.8 FAIL  84.8-121.9 FAIL
usb_clk              60          94.71            86.81            87.89            90.89
osc_clk              25          202.88           205.13           183.42           214.45
Routed at iteration              333              276              386              300
nextpnr hold errors              291              127              240              181
Flow hold check                  5 at -0.010 ns   1 at -0.010 ns   2 at -0.010 ns   3 at -0.010 ns
===================  ==========  ===============  ===============  ===============  ===============

The core clock met its target on seeds 1 and 3. Its worst paths on seeds 2
and 4 (20.48 and 20.41 ns) join the quiesce handshake of the SA context, in
the middle of row 70, and the decap lane of tunnel 1, at the top right:
from the lane's quiesce request on seed 2 and from the SA context's
pending quiesce into the lane's control event on seed 4, with 4.8 and 5.0
ns of routing in one net. The transmit clock's worst paths on seeds 3 and 4 start
at the transmit FIFOs' write pointer synchronizers, 10 logic levels deep,
and the receive clocks fail on every seed as before. The crossing check
finds the same 16 unmeasured rows and 40 unlisted paths as in section 5.
The placement of seed 1 is shown in placement_c75f604_seed1.png, with the
block groups of the plan outlined.

The configuration of seed 1 was packed by hand with ``ecppack`` (2.4 MB,
not kept) to see the bank 8 check on the whole design, because ``make
bitstream`` needs a seed that meets timing. flow/check_bitstream.py read it
back through ``ecpunpack``: ``PASS, no sysCONFIG port enabled, 13 bank 8 PIOs
configured``. The design misses timing, so this bitstream is not one to
load.

8 Release runs with the receive path on tx_clk
==============================================

Commit 4ec98d9 moves the receive MAC and the receive FIFO's write side onto
tx_clk behind a 16-entry sample buffer in distributed RAM, so each receive
clock drives only its pin capture, the buffer's write side and the
clock-presence divider. The netlist packs to 71,286 LUT cells (85.2 %),
38,938 flip-flops, 1,072 distributed-RAM write ports and 193 block RAMs.
``make release-pnr JOBS=4`` at that commit placed and routed all four seeds,
and the checks were run by hand on the failed reports as before. The
release summary reads ``release-pnr: FAIL, committed seed missed, 0 of 3
other seeds met``. The results are listed below.

===================  ==========  ==============  ==============  ==============  ==============
Clock                Target MHz  Seed 1          Seed 2          Seed 3          Seed 4
===================  ==========  ==============  ==============  ==============  ==============
core_clk             50          52.41           54.12           55.06           54.70
tx_clk               125         93.32 FAIL      96.38 FAIL      104.03 FAIL     86.11 FAIL
sdram_clk            100         82.20 FAIL      91.90 FAIL      81.31 FAIL      94.65 FAIL
rgmii_rxc[0..7]      125         126.0-189.7     123.8-193.6     141.2-211.3     130.1-185.8
                                                 rxc[3] FAIL
usb_clk              60          103.85          99.63           99.56           100.13
osc_clk              25          200.48          154.15          145.92          199.72
Routed at iteration              468             441             468             327
nextpnr hold errors              10              24              24              11
Flow hold check                  2 at -0.010 ns  1 at -0.010 ns  1 at -0.010 ns  1 at -0.010 ns
===================  ==========  ==============  ==============  ==============  ==============

The core clock meets 50 MHz on all four seeds and the receive clocks on
three, with rgmii_rxc[3] at 123.75 MHz on seed 2. nextpnr's hold errors
fell from 127 to 306 a seed to 10 to 24. They remain on the receive clocks,
whose general routing still reaches the buffer's capture flip-flops with up
to 2.6 ns of skew where the placer put them several tiles from the pins
(rgmii[4].bridge.sample_buffer.capture at (111,37), 15 columns in, on seed 4).

tx_clk now fails on every seed. Its worst paths run through the receive
logic that moved onto it: the receive FIFO's read pointer synchronizer and
its gray-to-binary decode (10 logic levels, seeds 2 and 4) and the receive
MAC's state into the FIFO write (seeds 1 and 3), 9.6 to 11.6 ns against 8.
sdram_clk fails as before on the record FIFO's read path.

The crossing plan of the merge names the counter and settings crossings by
their real cells, and the 16 unmeasured rows and 40 unlisted paths of the
earlier runs are gone. Three paths from usb_clk to core_clk into the
register file and the trace capture's SA enable copy match no listed
crossing, and on seed 2 the receive reset copy of port 3 crosses to tx_clk
in 8.131 ns against its 8.0 ns bound. The placement of seed 3 is shown in
placement_4ec98d9_seed3.png.

9 Not checked
=============

The diagnostic runs before section 6 have no hold check of the flow
(check_timing.py needs the detailed net timings) and no bitstream. Only
nextpnr's own hold analysis was read for them. The claim about the static
placer's region handling rests on reading the public source, which was not
compared with release 0.11.1 line by line. No seed of any run meets every
clock, so ``make pnr`` fails and no bitstream is released. The asynchronous
preset path of the transmit reset releases is argued from the structure of
the synchronizer, not excepted in the tool. The I/O budgets were not redone
on the routed design, and the sample buffer's distributed-RAM read, which
nextpnr does not time from its write clock, is argued in the Clock and
Reset Plan, not measured.
