========================================================================
Drain loop with its correction inside: 53.5 MHz out of context, not kept
========================================================================

1 Run
=====

Two designs that put the SECDED correction back into the one-cycle drain loop
were built on the decap lane of commit 55cc385, whose drain parses the word as
read and stalls one cycle on a nonzero syndrome. Each design was synthesized
alone and placed and routed out of context with ``make ooc UNIT=decap_lane
SEED=n`` (target 66.7 MHz) on seeds 1 to 4, two seeds side by side from one
synthesis. Design A is commit 6ccb03a. Design B is commit 47c242c, run from a
copy of the tree at that commit, and is reverted by da55bee. Design A was then
placed and routed in the whole design (section 6), and is reverted by 50b250c.
The lane RTL of 55cc385 is that of commit 4b3487c, and its seeds 2 to 4 are
the figures of the README (known issues, item 4). Seed 1 of 55cc385 was run
again and gave the same figure.

2 Designs
=========

Design A gives the parse its own copy of the corrected word from a decoder
without error flags (secded_correct), with one XOR tree per syndrome bit and
one column compare per data bit, and leaves the per-lane parse as it was.
Design B rotates the raw word to the byte lane of the decision, which comes
from registers, while the syndrome forms, and corrects only the six leading
bytes that the decision reads (secded_leading), each against the column that
the rotation selects. Its parse tests one lane instead of eight lanes selected
afterwards. In both designs the bytes queued for the inner packet and the
uncorrectable flag come from the full decoder beside the loop, and the stall
and its registered word are removed.

3 Results
=========

The maximum frequencies of the worst path, from the nextpnr log of each seed,
are listed below.

===============================  ======  ======  ======  ======  ==========
Design                           Seed 1  Seed 2  Seed 3  Seed 4  LUT cells
===============================  ======  ======  ======  ======  ==========
stall, 55cc385 (4b3487c)         63.77   62.7    63.8    59.9    7,073
A, full-word loop decoder        53.11   53.35   53.06   53.52   7,199
B, six bytes at the decision     53.54   52.51   53.23   51.54   7,279
===============================  ======  ======  ======  ======  ==========

LUT cells are the packed TRELLIS_COMB count of seed 1. Design A adds 126 LUT
cells and removes 66 flip-flops (the corrected-word register). Design A is
the better of the two, because its slowest seed is faster. Neither reaches
the 66.7 MHz guide, and both keep about 1.2 ns of slack at 50 MHz out of
context.

4 Worst paths
=============

The worst path of design A, seed 1, runs from the slot block through the row
select, the correction, the length compare on the carry chain and the drain
decision into the enable of ``in_packet``::

    clk-to-q  4.26   4.26  slots.block_row[1].deep.block_column[5].block.DOB8
    logic     0.18   5.47  slot_word_LUT4_Z_65.F
    logic     0.18   7.22  (first of six correction LUTs)
    logic     0.18  10.98  (last correction LUT)
    logic     0.33  12.98  $nextpnr_CCU2C_110$CCU2_COMB0.F
    logic     0.18  15.57  drain.chain_end_LUT4_D_Z_LUT4_Z_1.F
    logic     0.18  18.33  drain.in_packet_TRELLIS_FF_Q_CE_LUT4_Z.F
    setup     0.00  18.83  drain.in_packet_TRELLIS_FF_Q.CE
    7.68 ns logic, 11.15 ns routing

The paths of every seed are summarized below. Levels count the LUT4 cells
on the path. Each path also crosses one carry chain.

======  ======  ============================  =========  ========  ========
Design  Seed    End                           LUT4       Logic ns  Route ns
======  ======  ============================  =========  ========  ========
stall   1       drain slot enable             10         6.91      8.77
A       1       drain in_packet enable        13         7.68      11.15
A       2       drain in_packet enable        13         7.62      11.12
A       3       drain start enable            12         7.50      11.35
A       4       drain start data              12         7.22      11.47
B       1       drain in_packet enable        13         7.62      11.06
B       2       drain in_packet enable        14         7.69      11.35
B       3       drain mode enable             13         7.62      11.17
B       4       drain in_packet enable        13         7.34      12.06
======  ======  ============================  =========  ========  ========

Every path starts at a slot block output. In the stall design the path takes
the row select and the select of the registered corrected word, then the
compare and eight decision levels. In design A the word select is gone, and
the correction takes six LUT levels and 4.9 ns with its routing. In design B
the correction against a rotation-selected column takes seven levels, and the
single-lane parse saves one level after the compare, so the two designs end
within 0.3 ns of each other.

The correction costs more than its logic needs. A syndrome bit is an XOR of
21 to 29 bits, which LUT4s can form in three levels, and the column compare
and the flip need two more. Synthesized alone (``synth_ecp5 -nowidelut``, then
``ltp -noff``), secded_correct maps in six levels and its syndrome in four,
because the LUT delay model of the mapper has no routing, so a deeper and
smaller tree looks as fast. A trial that kept each syndrome bit as two
kept halves of at most 16 bits gave seven levels in all, and was not kept.
Routing is 11.1 to 12.1 ns of every path, about 0.8 ns per level.

5 Functional checks
===================

Each design passed the checks below, run in the worktree at its commit.

=============================  ==================================================
Check                          Result for A and for B
=============================  ==================================================
make test-decap-ecc            5 of 5 cases with bit 20 flipped in every word at
                               an address of 5 modulo 8, and the planted copy
                               that parses the raw word fails the smoke case
make test-subsystem-short      27 passed, 0 failed
make test-core-units           pass, both planted faults caught
make lint                      clean
captures of the short cases    26 of 26 byte-identical to commit 55cc385
=============================  ==================================================

The captures were compared by running the 26 short cases on a testbench built
from commit 55cc385 with the options of ``make test-subsystem-short``, and
comparing every file of each capture folder (the eight port streams, trace,
counters, host log, pause record, run record, checker output and simulation
log) with ``diff -r``. A copy of one capture with one digit changed was
reported as different. The loop decoder is also checked against the full
decoder by tb_secded_correct (commit 55d7246), which a copy with swapped
columns fails. All 26 short cases also passed on a testbench of design A built
with the ECC injection, which CI does not run.

6 Whole design
==============

Design A was synthesized whole and placed and routed with ``make pnr
SEED=n`` from a copy of the tree at commit 6ccb03a. It packs to 71,672 LUT
cells and 38,674 flip-flops, against 71,286 and 38,938 at commit 4ec98d9. The
core clock results are listed below against that commit, whose drain has the
stall.

====  ==================  ==================  ==================  ===================
Seed  4ec98d9 placement   4ec98d9 routed      A placement         A routed
====  ==================  ==================  ==================  ===================
1     49.02               52.41               42.56               47.61 FAIL
2     50.09               54.12               46.41               45.35 FAIL
3     49.32               55.06               45.18               48.09 FAIL
====  ==================  ==================  ==================  ===================

The placement columns are the estimates that nextpnr prints after placement,
and the routed columns its final figures (MHz). The figures of commit
4ec98d9 are read from the logs of its release runs.

On seed 1 the worst core_clk path is not in the drain. It runs from the
quiesce request flip-flop of decap lane 1 through the window's entry search to
a control event enable, 21.00 ns with 17.91 ns of routing, 6.62 ns of it on
the first net. On seed 2 it is the drain loop of decap lane 1, from the slot
block (block_row[1].deep.block_column[7], DOB3) to the enable of in_packet,
22.05 ns with 7.33 ns of logic and 14.72 ns of routing, 13 LUT4 levels and one
carry chain. On seed 3 it is the drain loop of decap lane 3, 20.79 ns (7.51 ns
of logic, 13.28 ns of routing). The estimates after placement are 3.9 to 6.5
MHz below those of commit 4ec98d9 on each seed. At that commit the drain loop
was the worst core_clk path on seeds 2 to 4, at 18.16 to 18.48 ns against
15.68 ns out of context. Design A's loop grows from 18.7 ns out of context to
20.79 and 22.05 ns in the whole design, by 2 to 3.3 ns.

Design A therefore loses the core clock on seeds 1 to 3, where the design with
the stall meets it, and the stall is kept (commit 50b250c). The correction
inside the loop needs about 3 ns more than the lane has in the whole design.
Section 4 gives its cause, the depth that the mapper chooses for the syndrome,
and routing that takes 0.8 ns a level.

7 Not checked
=============

The 66.7 MHz guide is not met by either design. Design B was not placed and
routed in the whole design, and design A not on seed 4. On seed 1 the
in-context delay of the drain loop was not extracted, because the report names
only the worst path of each clock. No formal equivalence check was run, and
the corrected path is exercised only by the single-bit pattern of the ECC
bench, with no double error in the slot memory. The subsystem long set, the
top-level cases and the four-state run were not run for either design.
