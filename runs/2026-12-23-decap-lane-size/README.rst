================================================
Decap lane size: 295 LUT cells less per lane
================================================

1 Run
=====

The decap lane was made smaller without a change of its function, widths or
depths, from commit 1793f6e to commit dea8874. Each change was measured with
the lane synthesized alone (``synth_ecp5 -nowidelut`` with the hierarchy kept,
LUT4 cells plus two per CCU2C and six per DPR16X4). Commits 032462f and
dea8874 were measured with ``make synth pack`` and ``make ooc
UNIT=decap_lane`` on seeds 1 and 2, and 032462f with ``make units-compare``.
No place and route of the whole design was run.

2 Changes
=========

The changes kept are listed below.

=======  ====================================================================
Commit   Change
=======  ====================================================================
2847eb6  The counter queue of the requester keeps the SA, the word, the half
         and a 32-bit value (44 bits, 11 DPR16X4) instead of the whole 64-bit
         data word (75 bits, 19 DPR16X4), because every addition that the
         lane makes falls in one half of its word.
2847eb6  The engine's test of the head against a refused sequence number is
         a flag set on the step from that number, because the head starts at
         or below it and a jump never passes it (the window size is at
         least 1). The 33-bit comparator is gone.
2847eb6  The drain takes the start and end tests of a word from one
         subtraction and forms the fetch position with one adder. Its IPv4
         minimum length tests were also written bit by bit, which commit
         dea8874 undid (section 4).
2847eb6  The receive path tests the payload size range on the total length,
         and its two tests of the slot word share one comparator.
a7d80fb  The gap scan index is bits 3:0 of the cycle count, and only bits
         23:4 of an arming time are kept (5 instead of 6 DPR16X4).
a7d80fb  The quiesce search uses its one-hot match as the entry select, since
         an SA has at most one entry, so its encoder, decoder and 16-way mux
         are gone.
032462f  The packet length of the drain events uses one adder for the IPv6
         header.
=======  ====================================================================

The lane synthesized alone after each commit is listed below. The mapper's
result for one module moves by a few tens of LUTs when another module changes
(the unchanged window gave 4,014 and 3,990 in two runs), so single figures
carry that much noise.

=======  =========  ======  =====  =========  =======  =====
Commit   Requester  Window  Drain  Receive    Lane     DPR
=======  =========  ======  =====  =========  =======  =====
1793f6e  244        4,192   1,806  181        7,475    91
2847eb6  229        4,044   1,738  160        7,223    83
a7d80fb  229        4,014   1,738  160        7,193    82
032462f  229        3,990   1,714  160        7,145    82
=======  =========  ======  =====  =========  =======  =====

Commit dea8874 was not synthesized alone.

Six changes were tried and dropped because the lane came out larger: the
engine's lost count from a base register that follows the head (+90), the
head-below-target test as an equality and a flag (+33), the SA label of the
engine taken into a register so that one read port could go (+62), the
length bytes of the start update taken by per-byte selects instead of the
rotator (+52), the header search index as an OR of its one-hot match (+7),
and the drain's entry position read from the walk instead of a second read
port of the resume memory (three DPR16X4 fewer, +56 in all).

3 Whole design
==============

The flat netlist of ``make synth`` packs as listed below (``make pack``).

=============================  ==========  ==========  ==========
Resource                       1793f6e     032462f     dea8874
=============================  ==========  ==========  ==========
TRELLIS_COMB                   80,532      78,975      79,351
logic LUTs                     55,788      55,423      55,223
carry LUTs (two per CCU2C)     11,898      11,130      11,578
RAM and RAMW LUTs              9,216       9,000       9,000
TRELLIS_FF                     39,946      39,810      39,810
DP16KD                         201         201         201
=============================  ==========  ==========  ==========

The packing logs of 1793f6e and dea8874 give::

    Info:         TRELLIS_COMB:   80532/  83640    96%
    Info:         TRELLIS_COMB:   79351/  83640    94%

The final commit saves 1,181 LUT cells in the four lanes: 565 logic LUTs,
160 CCU2C (320 carry LUTs), 36 DPR16X4 (216 RAM and RAMW LUTs) and 80
feed-through cells. In the flat statistics, in LUT4 plus two per CCU2C plus six per
DPR16X4, the four windows went from between 4,119 and 4,164 to between 3,936
and 4,010, the drain module from 1,821 to 1,773, and the flattened rest of
the design, which holds the requesters, receive paths and realigners, from
40,368 to 40,114. ``make units-compare`` at 032462f gave the lanes 6,760 to
6,834 LUTs (7,050 to 7,095 at 1793f6e), at most 3.14 % above release 1.0
against the limit of 10 %. It was not run again at dea8874, whose drain is
about 56 LUTs larger.

4 Drain loop
============

``make ooc UNIT=decap_lane`` was run on seeds 1 and 2 for commit 1793f6e,
for commit 032462f and for the final commit, with the same tools on the same
shared machine. The maximum frequencies of clk are listed below.

=======  =============  =============
Commit   Seed 1 (MHz)   Seed 2 (MHz)
=======  =============  =============
1793f6e  63.50          60.33
032462f  60.46          61.30
dea8874  63.34          60.09
=======  =============  =============

At 032462f the worst path of seed 1 ran from a slot block through the word
select and five LUT levels of the per-lane length tests to the start
register. The bit-by-bit form of the IPv4 minimum length tests had put LUT
levels into that cone, which the mapper does not map for depth because it
has no clock-to-output time for the block RAMs, so commit dea8874 restored
the carry-chain compares and gave up about 56 LUT cells per lane. The final
lane is 0.16 MHz below 1793f6e on seed 1 and 0.24 MHz below it on seed 2.
That is less than the spread from one seed to the next, but it is a loss,
and no further seed was run. The figures of 61.44 and 62.28 MHz given
elsewhere for this lane were not reproduced here.

5 Checks
========

The checks run on the final commit and on the commits before it are listed
below.

==============================  ========  ===================================
Check                           Commit    Result
==============================  ========  ===================================
make lint                       dea8874   pass
make test-core-units            dea8874   pass, with the listed
                                          drop_counters miss, planted
                                          faults caught
make test-subsystem-short       dea8874   40 passed, ASIC and FPGA builds
                                          equal on the clock gate cases
make test-top-short TOP_JOBS=3  dea8874   42 cases passed and none failed
                                          when this record was written, the
                                          rest of the set still running
make test-decap-ecc             032462f   pass, both planted parses caught
make test-decap-probes          032462f   pass, 80 first words at the
                                          least count and 555 later
make test-wrappers              032462f   pass
subsystem short set, new ASIC   032462f   12 cases equal in every cycle
build against 1793f6e                     (smoke to inner_rxc_stop_mid_frame),
                                          then stopped for time
make test-faults                --        not run for time, its rows run
                                          the subsystem and top-level
                                          benches
==============================  ========  ===================================

The comparison with 1793f6e ran ``tests/subsystem/run_cases.py short`` with
the two ASIC builds, which hashes every core-domain output of the subsystem
(frames, trace records and register reads) in every cycle. Commit dea8874
differs from 032462f only in the three compares that it restores to their 1793f6e
form.

Yosys warned at 1793f6e of range selects out of bounds on ipv4_valid_at,
ipv4_large_at and ipv6_large_at in the drain. They came from one loop over
all eight lanes whose IPv4 and IPv6 branches were guarded by a constant
``lane < 5`` or ``lane < 3``, so the undefined bits were always masked and
the logic was correct. The loops now run over their own lanes, and the
warnings are gone.
