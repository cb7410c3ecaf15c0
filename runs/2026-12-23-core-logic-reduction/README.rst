==============================================================
Logic reduction in the SECDED pairs, SA context and SRAM macro
==============================================================

1 Cause
=======

The design of commit 1793f6e packs to 80,532 of 83,640 LUT cells (96.3 %)
and does not place and route (record 2026-12-23-drop-counters-closure).
Three changes of the shared SECDED logic, the SA context and the FPGA SRAM
macro give the same function with less logic. No unit, width, count, depth
or rate is changed, and the ports, registers and trace are as before.

2 Changes
=========

The changes are listed below in the order of their commits.

==========================  =====================================================
Change                      Content
==========================  =====================================================
SECDED groups               The generator picks four-bit XOR groups that two or
                            more check bits hold whole, widest sharing first, and
                            both the encoder and the decoder syndrome take them.
                            The generator checks that every check bit expands to
                            its own members, and a yosys SAT miter showed both new
                            modules equal to the old ones.
SA context high adder       A next-sequence operation is given an operand of one
                            in its high word at the grant and uses the high-word
                            adder of OP_ADD. The operand of that operation was
                            unused before.
1024x18 shape               A memory with shared rows whose depth is a multiple of
                            1,024 is built of 1024x18 blocks, one word to an array
                            row. The SA context and drop counter stores keep 8
                            blocks each, and their row select falls from four
                            ways to two.
==========================  =====================================================

The standalone figures below come from ``synth_ecp5 -nowidelut`` of one
module at a time, LUT4 plus two per CCU2C plus six per DPR16X4. The SA
context is also given inside a harness that ties its requester ports as the
subsystem does (classifier data and masks zero, lane masks as driven).

==============================  ========  ========
Module                          1793f6e   after
==============================  ========  ========
secded_encode                   77        55
secded_decode                   210       184
sa_context                      3,100     2,930
sa_context in the harness       2,318     1,996
drop_counters                   1,380     1,162
==============================  ========  ========

3 Whole design
==============

``make synth pack`` gives the figures below. The middle column holds the
SECDED groups and the SA context adder, without the 1024x18 shape.

============================  ========  ============  ========
Resource                      1793f6e   two changes   after
============================  ========  ============  ========
TRELLIS_COMB after packing    80,532    79,843        79,566
logic LUTs                    55,788    55,149        54,872
carry LUTs                    11,898    11,856        11,856
DPR16X4                       1,536     1,536         1,536
block RAMs                    201       201           201
flip-flops after packing      39,946    --            39,942
============================  ========  ============  ========

The per-unit report of ``make units`` (hierarchical, a DPR16X4 counted as two
LUTs) changes as listed below. The classifier, register file and event
counters are unchanged.

==================  ========  ========
Unit, LUTs each     1793f6e   after
==================  ========  ========
sa_context          3,122     2,877
drop_counters       1,345     1,146
sram_1r1w_ecc       465       367
encap_lane          3,875     3,827
decap_lane          7,075     7,027
shoal_top           77,365    76,537
==================  ========  ========

The packing log of the last column shows::

    Info:         TRELLIS_COMB:   79566/  83640    95%

4 Tests
=======

make lint, make test-core-units (SA context, classifier, drain and drop
counter benches on both builds, planted faults caught, the listed
clear_above_pointer miss), make test-wrappers (both shapes and three
planted faults caught), make test-decap-ecc and make test-subsystem-short
(40 of 40) pass. The planted-fault rows 1 and 3 to 7 were each caught by
their checks, and row 2 was not run. The 72 cases of make test-top-short
were run in three parts on the same bench build (two jobs, then one job for
cases 56 to 72 and for 52 to 55), and every case passes except the listed
tb_top:counter_forwarding miss.

5 Not done
==========

Place and route was not run, so the timing of the decap drain loop through
the new decoder was not measured. The decoder's longest LUT path in yosys
``ltp`` is 8 cells before and after. Moving a classifier FIFO into two block RAMs was examined and
not made: the block-RAM rows of tunnels 0 and 2 keep one site each, and the
cycle-exact head of the FIFO needs a 69-bit bypass beside the block.
