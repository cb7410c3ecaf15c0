=====================================================
Lossy run: decap slots held by stalls and split tails
=====================================================

1 Kept run
==========

The full-length lossy run of commit c462027 (10,000 frames per inner port,
80 % load, W = 8, eight SAs per tunnel, channel period 640) delivered only
1,284 to 1,390 frames on each inner port, and every decap lane ran out of
slots. Its kept trace was read for tunnel 0. The simulation was not run
again at full length.

Outer frame 63 of tunnel 0, payload 15 of SA 128, was dropped. SA 128 then
held payload 14, whose last packet runs into 15, and payloads 16 to 22 as
they arrived. Each of the other seven SAs held its newest payload, because
the packet at its end waits for the next payload of that SA. After the
commit of payload 22 of SA 128 at cycle 150,983 the lane held 15 slots, as
listed below.

==========  ===========================  =====
SA          payloads held                slots
==========  ===========================  =====
128         14, 16 to 22                 8
129         11                           1
130         18                           1
131         7                            1
132         10                           1
133         12                           1
134         11                           1
135         10                           1
==========  ===========================  =====

The next arrival, payload 11 of SA 132, was refused at cycle 151,830. Payload
23 of SA 128, which would have moved the window past 15, was refused at
cycle 157,901. A refusal left the window unchanged, so every SA whose next
payload was refused began to wait for it as well, still holding its newest
payload, and each wait ended only on the gap timer of 100,000 cycles. The
lane stayed full for the rest of the run, as the trace of tunnel 0 shows::

    151830 frame received  status 0x18  SA 132  seq 11
    152678 frame received  status 0x18  SA 133  seq 13
    157901 frame received  status 0x18  SA 128  seq 23
    206450 gap declared                 SA 128  seq 15  count 1

Over each later 200,000 cycles about 187 payloads arrived on tunnel 0 and
about 160 were refused.

2 Cause and fix
===============

The slot budget of the specification (section 8.5) gave a peak of W + 2 = 10
held slots for these runs. It left out the payload that each SA holds while
the packet at its end waits, so the true peak at the commit of payload n+W
is W + (m - 1) + 1 + 1, which is 17 for W = 8 and m = 8. The line-rate run of
record 2026-12-22-top-full-length-10000 already held 9.2 to 9.6 slots on
average with eight SAs, where the budget said two or three.

The budget is corrected, and it shows that the lossy runs exceed it. The
decap window now treats a refused payload as kept and then lost at once
(specification section 5.4): a refusal beyond the window moves the head as a
keep would, and the refused payload is declared lost when the head reaches
it. The refusal then ends the wait of its SA instead of starting one, and the
lane frees the SA's held payloads. The reference model, the Murphi window
model and the trace description follow the same rule.

3 Short run
===========

The first 500 frames of the lossy case (``make test-top-lossy-short``, case
tb_top:lossy_first_drop) reproduce the kept run. Its first refusal falls on
payload 11 of SA 132 at traffic cycle 115,703, where the kept run had it at
115,717. The figures below are from the run before the change (commit
462e626) and after it (working tree of the commit that adds this record).

==========================  =================  =================
Figure                      before             after
==========================  =================  =================
refusals, tunnels 0 to 3    73, 65, 43, 0      1, 1, 1, 0
payloads kept, tunnel 0     116 of 189         188 of 189
gap declarations, tunnel 0  18                 0
packets lost, tunnel 0      17                 2
inner frames, ports 0 to 3  299, 310, 366,     493, 492, 494,
                            497 of 500         497 of 500
inner port 0 load           29.3 %             78.6 %
decap slots at most         16                 16
run checks                  40 of 40           41 of 41
==========================  =================  =================

The slot gauge still reaches 16, the 15 held slots and the arriving frame,
on tunnels 0 to 2, and each of them refuses one payload after its first
drop. The run before the change was checked with the checker of 462e626,
which accepts every refusal made with 15 slots held. With the refusal limit
of two per tunnel that the case now sets, the same capture fails::

    FAIL refusals: 73 refusals on port 4, at most 2 (and 2 more)

The subsystem case exhaustion_ends_stall (one SA, W = 15, payload 11
dropped, gap timer 100,000 cycles) made 20 refusals on every tunnel before
the change and one after it. The model case decap_refusal_moves_window fails
with the model of 462e626. The window model with the refusal rule passed
(``run_model.sh`` on window.m alone, 4,819,298 states, 19,588,483 rules,
97 s), with its two new cover points reached.

The checks run on the change were make test-subsystem-short (35 passed),
make test-decap-ecc (pass, planted parse caught), make test-model, make lint,
tb_top:lossy_first_drop, every short top-level case (57 passed, no listed
miss) and the subsystem long cases lossy and lossy_dense (1,000 frames per
inner port, DECAP_EXHAUSTED 0 on every tunnel), all passing.

The decap lane was placed and routed out of context (``make ooc
UNIT=decap_lane``, seed 1) before and after the change. Both miss the
66.7 MHz margin on the same drain path from a slot block to in_packet, as
README known issue 4 describes, and the refusal logic adds 137 LUTs to the
lane.

==================  ===========  ===========
Figure              462e626      after
==================  ===========  ===========
core clock          61.72 MHz    62.69 MHz
LUT4, decap_window  3,320        3,457
LUT4, lane          5,204        5,341
flip-flops, lane    2,384        2,417
==================  ===========  ===========

4 Not run
=========

The full-length lossy run, the subsystem long cases line_rate,
drifting_clocks and eviction_long, and synthesis, place and route of the
whole design were not run with the change.
The pipeline model (model/murphi/pipeline.m) does not carry the refusal
move. The lossy runs still use W = 8 with eight SAs, which the
corrected budget does not allow, so their losses come from the channel and
from slot exhaustion.
