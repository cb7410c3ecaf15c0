=========================================================
Whole design at full size: area, packing, place and route
=========================================================

1 Runs
======

These runs take the whole design with its four real decap lanes from a
netlist that did not fit the LFE5U-85F to one that packs at 85 % and is
placed and routed. Synthesis used yosys 0.69 (``synth_ecp5 -nowidelut``),
place and route nextpnr-ecp5 0.11.1. The per-unit table comes from
``make units`` (hierarchy kept, LUTs counted as LUT4 plus two per carry cell
and two per distributed RAM), the device figures from ``make pack`` on the
flat netlist of ``make synth``.

2 Area
======

The units before and after are listed below. The starting point is commit
6696169, the end point commit 86d515e (hierarchical report).

===================  =====  ==========  ==========  ========
Unit                 Count  LUT before  LUT after   Estimate
===================  =====  ==========  ==========  ========
rgmii_port           8      2,050       1,513       1,900
sa_context           1      3,146       3,118       2,500
inner_classifier     4      1,416       1,416       900
encap_lane           4      4,608       3,657       3,000
decap_lane           4      7,497       6,433       3,500
register_file        1      1,821       1,271
trace_capture        1      4,102       3,353
sdram_controller     1      632         559
reset_controller     1      580         426
host_bridge          1      485         485
shoal_top            1      83,540      69,419      55,300
===================  =====  ==========  ==========  ========

The changes were made without any change of function, width, count or cycle
behaviour. Each group was checked against a saved baseline: the 390 capture
files of the short subsystem cases (trace with timestamps, counters, host log
and every transmit stream) and the 444 capture files of the short top-level
cases stayed byte for byte the same, and a planted fault in each group made
the comparison differ. The changes by group are listed below.

==========================  ==============================================================
Group                       Change
==========================  ==============================================================
FPGA SRAM macro             Whole 2,048-word rows as 2048x9 blocks, so the decap slot
                            memory needs a two-way row select instead of eight-way and
                            the encap buffers three-way instead of nine-way, with the
                            same 16 and 18 blocks. The SA context keeps the 512x36 shape
                            (SHARED_ROWS), because it reads and writes neighbouring words
                            in consecutive operations. Decap lane out of context 52.9 to
                            57.9 MHz from this change alone.
Synthesis                   The netlist is mapped flat, which removes constants and
                            unused outputs across unit boundaries (87,708 to 82,881 LUT
                            cells at the same sources). The unit table keeps its own
                            hierarchical run.
Decap lane                  One shared slot search for commit and engine, a slot-entry
                            copy in distributed RAM, precomputed candidate bits, the
                            control event loaded by field, held bytes of the realigner
                            loaded per lane, one length comparison per byte in the
                            drain (about 750 LUTs a lane).
Encap lane                  One byte rotator and one SA comparator set in the packer,
                            one word mux for partial and write data, header checksum
                            one term a cycle, FIFO full and empty from wrap-bit
                            pointers (about 690 LUTs a lane).
Shell                       Pointers and counters that need no reset cleared by their
                            hold or source instead of a reset mux, one-adder octet
                            counts, one adder for the trace ring count (about 430 LUTs
                            a port bridge, 3,770 in all).
Core                        SA enables of trace capture, register read copies and the
                            SA context's enabled bits in distributed RAM, the event
                            counters' lane read as a one-hot AND-OR (1,504 in all).
==========================  ==============================================================

3 Packing
=========

The flat netlist of commit 86d515e packs as listed below (``make pack``).

==============  =======  =========  =======
Resource        Used     Available  Percent
==============  =======  =========  =======
TRELLIS_COMB    69,373   83,640     82.9 %
TRELLIS_FF      37,936   83,640     45.4 %
TRELLIS_RAMW    1,048    10,455     10.0 %
DP16KD          193      208        92.8 %
TRELLIS_IO      176      365        48.2 %
==============  =======  =========  =======

Each distributed-RAM write port also blocks the two LUTs of its slice, so
71,469 LUT sites (85 %) are taken.

4 Global networks
=================

The first placements of the fitted netlist (commit 86d515e) left the core,
transmit and SDRAM clocks and three receive clocks on general routing::

    Info:     routing clock net $glbnet$clocks.sdram_clk_shift using global 0
    Info:     routing clock net $glbnet$osc_clk$TRELLIS_IO_IN using global 1
    Info:     routing clock net $glbnet$clocks.usb_clk using global 2
    Info:     routing clock net $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN using global 3
    ...
    Info:     routing clock net $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN using global 7

nextpnr gives at most eight global networks to clocks that reach block RAMs
or logic, and it routes the promoted clocks in the reverse of their size. A
test design of ten clocks, each with a block RAM, gave the same result: eight
on globals, the two largest on general routing. Thirteen clocks of this
design reach block RAMs. Commit 342bbb0 marks the receive clocks noglobal at
the top-level port and carries the core reset (21,397 loads, 19,408 of them
LSR pins) on a global through a DCCA. The next run routed the core,
transmit, SDRAM, USB and oscillator clocks, the forwarded SDRAM clock and the
core reset on globals 0 to 6.

5 Place and route
=================

Every attempt is listed below. All used seed 1 unless another is named.
Without a floorplan the static placer placed the whole design in about 15
minutes. No attempt has routed. With router2's alternate weights the
overuse kept falling where the default weights let it grow, so the flow now
uses them (``make pnr``). On seed 1 it came down to 76 to 150 overused wires
after about 1,400 iterations (95 minutes of routing) and rose again to 410 by
iteration 1,545, so it has not converged. The seed 2 run was stopped by its
time limit at 803.
The overuse is the count of overused wires that router2 reports after each
iteration, router1's figure the arcs still to route.

==========  =========================  ================  ====================================
Netlist     Placer and regions         Router            Result
==========  =========================  ================  ====================================
86d515e     static, none               router2           overuse 941 at iteration 31, 2,059
                                                         at 43, stopped
86d515e     HeAP, none                 router2           overuse 4,853 at 16, 5,056 at 18,
                                                         stopped
86d515e     static, none               router1           298,130 of 308,664 arcs left after
                                                         39,000 iterations, stopped
86d515e     HeAP, none                 router1           300,429 arcs left after 34,000,
                                                         stopped
86d515e     static, lanes and          none              strict legalisation not finished
            classifiers at fill 0.85                     after 18 minutes, stopped
86d515e     HeAP, the same             none              no legal site for a carry chain
                                                         after 10,001 attempts
342bbb0     static, none               router2           overuse 1,713 at 20, 6,791 at 46,
                                                         stopped
342bbb0     static, none               router2, alter-   overuse 2,855 at 75, 630 to 1,200
                                       nate weights      from 250 to 590, 76 to 150 from
                                                         1,327 to 1,447, 410 at 1,545,
                                                         still running when this record
                                                         was written
342bbb0     static, none, seed 2       router2, alter-   overuse 1,141 at 190, then between
                                       nate weights      630 and 1,630, and 803 at 892 when
                                                         its time limit stopped it
342bbb0     static, none, not timing-  none              global placement not finished
            driven                                       after 22 minutes, stopped
342bbb0     HeAP, none, beta 0.65      router2           overuse 6,350 at 13, 6,428 at 14,
                                                         stopped
342bbb0     static, lanes at 0.75      none              strict legalisation not finished
            (make pnr, seeds 1 and 2)                    after 58 minutes, stopped
342bbb0     static, classifiers only   none              strict legalisation not finished
                                                         after 21 minutes, stopped
342bbb0     HeAP, lanes at 0.75        none              no legal site for a carry chain
342bbb0     HeAP, classifiers only     none              no legal site for a carry chain
342bbb0     HeAP, lanes and            none              analytical placer not finished
            classifiers, no placement                    after 30 minutes, stopped
            timeout
342bbb0     HeAP, classifier regions   none              no legal site for the same carry
            of 49 columns (18 % fill)                    cell as with the dense regions
==========  =========================  ================  ====================================

The static placement of commit 342bbb0 without regions is shown in
placement_no_regions.png (decap lanes red, encap lanes green, classifiers
yellow, inner and outer port bridges blue and cyan, SA context magenta,
register file orange, trace and host brown). Its timing after placement, an
estimate before routing, is listed below.

===============  ==========  ========
Clock            Target MHz  Placed
===============  ==========  ========
core_clk         50          42.6
tx_clk           125         81.9
sdram_clk        100         62.6
rgmii_rxc[0..7]  125         89.1 to 116.5
usb_clk          60          95.0
osc_clk          25          166.6
===============  ==========  ========

6 Cause
=======

router2's congestion map at its best iteration (congestion_no_regions.png,
drawn by flow/congestion_map.py from iteration 20) holds one hot area,
columns 3 to 25 and rows 38 to 58, beside the receive pins of the inner
ports. It holds 2,334 of the 3,435 overused wires (68 %) in 4 % of the
device. By net the classifiers carry 2,718 of the 12,469 overused wires of
iteration 8, against their 8 % of the logic::

    subsystem.decap[]   3207
    subsystem.classify[] 2718
    subsystem.encap[]   2045
    rgmii[].bridge      1986
    subsystem.trace      772

The four classifiers, each with five block RAMs and a 160-bit rule compare,
are pulled together beside the inner port bridges that feed them. The lane
regions alone leave them free. Regions that spread them over the four
tunnels were tried with both placers: the static placer did not finish its
strict legalisation, and HeAP found no site for one carry cell
(``$nextpnr_CCU2C_542``), the same cell with regions at 74 % and at 18 %
fill, so the failure is not one of density. Its cause was not found. The
static placer did not finish legalising any region set of this netlist,
while the same flow legalised the regions of the stand-in netlist
(record 2026-12-21-full-first).

7 Out of context
================

The units changed here were run out of context (``make ooc``, ``make
ooc-rgmii``, ``make ooc-trace``, seed 1) against a third above their clock.
The results are listed below.

=================  =======  ===========================  ===================  =========
Unit               Commit   Clock                        MHz                  Hold (ns)
=================  =======  ===========================  ===================  =========
decap_lane         f084c61  clk (target 66.7)            56.33 FAIL           not run
encap_lane         f084c61  clk (66.7)                   77.32                0.313
sa_context         9db5795  clk (66.7)                   78.89                0.307
register_file      39e68f0  divided_clk, clk (66.7)      159.85, 345.90       0.307
trace_capture      7f66fb1  clk (66.7)                   115.30               0.307
sdram_controller   7f66fb1  clk (133.3)                  143.88               0.310
trace_buffer       7f66fb1  sdram_clk (133.3)            116.28 FAIL          not run
rgmii_port, inner  8760c9e  rx, tx (166.7), core (66.7)  180.6, 178.7, 123.8  met
rgmii_port, outer  8760c9e  rx, tx (166.7), core (66.7)  187.3, 180.5, 113.9  met
=================  =======  ===========================  ===================  =========

The decap lane's worst path (17.75 ns) runs from the window's header entry
through the shared slot search and the held-slot priority to the head
engine; with the x9 row select alone, before the lane's own changes, it was
the drain loop at 57.87 MHz. A failing run stops before the hold check.

8 Not checked
=============

No routed timing, hold or crossing figure exists for the fitted design, and
the bitstream was not packed. The placement estimates above are not routed
figures. The timing of the drain loop on the full device is not known.
