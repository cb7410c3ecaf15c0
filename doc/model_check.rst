=======================================
shoal-iptfs Decap Window Model Checking
=======================================

1 Models
========

The decap window protocol of specification section 5 is checked in two
Murphi models under ``model/murphi``, run by rumur. The window model follows
payloads as messages from the encap source through a lossy channel into the
window. The pipeline model follows one decap lane cycle by cycle, with its
slot table, its head registers, the SA context port and the drain loop. Both
are run at the smallest sizes at which requests collide on a slot, a head or
the port, and both finish within five minutes.

1.1 Window model
----------------

In ``window.m`` two SAs each send their payloads in order. The channel
passes, drops, holds or duplicates the payload sent next, and a held payload
is released later behind any number of others. The outer port starts and
ends frames, ends a frame with an error, and reports a link loss after it has
closed any open frame with an error. The lane takes each port event and
raises an error on one that its state does not expect. It applies the header
test, the commit rules with the beyond-window move, slot exhaustion, the gap
timer, the flush and the drain as written in sections 5.3 to 5.8. The gap
timer and the drain are events that may fire in any state that allows them.

A packet is modelled by the payloads that it spans. Each SA takes one of four
layouts at the start, and both SAs range over all pairs of them.

======  ================================================================
Layout  Packets
======  ================================================================
0       one packet in every payload
1       every packet spans two payloads, and the last tail is never sent
2       one packet spans payloads 1 to 3
3       one packet spans payloads 1 and 2, and payload 2 ends in padding
======  ================================================================

The sizes of the window model are given below.

=======================  =====
Parameter                Value
=======================  =====
SAs                      2
payloads per SA          3
window W                 2
slots                    4
channel hold depth       2
duplicates per run       1
link losses per run      1
=======================  =====

Four slots are used, not three, because a packet is sent only when every
payload that it spans is held, and a packet across three payloads needs three
held slots besides the one kept free.

1.2 Pipeline model
------------------

In ``pipeline.m`` one rule is one core cycle. Its inputs are the outer port
action (none, frame start with any SA and sequence number, good end, errored
end), one gap timer expiry, the SA that an idle drain takes, and whether the
SA context answers the outstanding request in this cycle. Every stage reads
the registered state of the cycle and writes the next state, so decisions of
one cycle see each other only in the next.

The stages are listed below.

============  ==============================================================
Stage         Behaviour
============  ==============================================================
receive       takes a free slot at the frame start and writes one word per
              cycle into it; runs the replay test on the lane head, or on
              word 2 read through the SA context port when the SA has no
              head in the lane; commits at the good end against the head of
              that cycle and writes the successor links
gap           on expiry declares lost the head up to the lowest held payload
              above it, or the head alone, and moves the head
drain         reads one word per cycle; the read data of a word is checked
              and the next address chosen in the same cycle (next word,
              successor slot, wait, or idle); an idle drain takes the lowest
              held payload of an SA when it is below the head
SA context    one request outstanding, answered after any number of cycles;
port          head reads for headers, head writes for SAs that went idle
============  ==============================================================

The sizes of the pipeline model are given below.

=======================  =====
Parameter                Value
=======================  =====
SAs                      2
sequence numbers         1 to 3
window W                 2
slots                    3
words per slot           2
frames per run           5
=======================  =====

Each SA either carries packets that all run on into the next payload or
packets that end in their own payload, and both SAs range over both cases.

2 Properties
============

The properties are listed below. An error state, a failed assertion and a
cover point that is never reached all stop a run with an error.

==================================================  ========  ========
Property                                            Window    Pipeline
==================================================  ========  ========
one owner per slot, one slot free between frames    yes       yes
no port event or SA context answer unexpected       yes       yes
payload kept at most once, never after declared     yes       yes
lost
payload drained once and in order per SA            yes       yes
packet delivered once, in order, with every         yes       --
payload that it spans received
no packet delivered after it was declared lost      yes       --
head never moves backwards                          yes       yes
drain reads only the data of the payload it owns    --        yes
no read and write of one address in one cycle       --        yes
head in the lane equal to the true head, word 2     --        yes
equal to it when the lane is idle
no stuck state, quiescent lane settled every        yes       --
packet whose payloads were all kept
quiescence reachable from every state               --        yes
==================================================  ========  ========

Cover points in both models show that late, duplicate and replayed payloads,
exhaustion refusals, window moves, gap expiries with the drain waiting and
packets lost across a gap are all reached. The window model also reaches a
packet cut by a flush and a packet across three payloads. The pipeline model
also reaches a commit and a gap expiry of one SA in one cycle, a header read
while a head write is queued, and a drain that continues a packet after
waiting for its next payload.

3 Decisions
===========

The specification leaves the following points open, and the models take them
as stated. The pipeline decisions are proposed for the decap lane.

====  =====================================================================
No.   Decision
====  =====================================================================
1     The gap timer declares lost the sequence numbers from the head up to,
      not including, the lowest held payload above the head.
2     The lane holds the head of every SA that has a slot, a frame in
      flight or an unwritten head in a register, because the drain needs
      the head in every cycle. Word 2 of the SA context is the home copy.
3     A head goes back to word 2 when its SA goes idle. The register is
      released only after that write is granted, and only if the head has
      not moved since.
4     Head reads for headers go ahead of head writes on the SA context
      port.
5     One head update per SA and cycle. A commit wins over a gap expiry of
      the same SA in the same cycle, and the expiry is taken again from the
      new state in the next cycle.
6     The gap timer sees the drain as waiting only when the payload that
      the drain waits for is at or above the head of the cycle and not
      held, not from the drain state alone.
7     A frame outlasts its header test. The shortest outer frame lasts 225
      core cycles, so the replay test must finish within that time, and a
      frame end before it is an error in the model.
8     The exhaustion test counts held slots from the registered state. A
      slot that the drain frees in the commit cycle is not counted.
9     A slot freed by the drain is given to a frame from the next cycle, and
      the successor link of a commit is seen by the drain in the next cycle.
10    An idle drain may take any SA with a drainable payload, because the
      order across SAs is free.
11    A refused payload beyond the window moves the head as a keep would,
      and a refused payload that the head reaches is declared lost
      (specification section 5.4). The window model carries this rule
      (constant REFUSAL_MOVES) and the pipeline model does not.
====  =====================================================================

4 Findings
==========

Each finding below has a counterexample, a fix that the models now carry,
and a case in ``tests/cases/model_check`` in the format of the decap model
cases. Each fix can be removed by setting its constant in the model to false,
and ``make model`` checks that the model then fails with the stated error.

4.1 Flush leaves the cut packet to timing
-----------------------------------------

Section 5.8 states that a packet that continues beyond the highest held
payload is lost, but moves the head only past that payload. The next payload
is then at the head, so by section 5.5 the drain waits for it. When it
arrives inside the window before the gap timer expires, the packet is
delivered, which the trace cannot predict.

Counterexample (window model, ``FLUSH_LIMIT`` false): payload 1 of an SA is
held, its last packet runs on into payload 2, the link is lost, payload 2 then
arrives and is kept, and the drain delivers the packet that the flush
declared lost. The run stops on "packet delivered twice or after its loss".

Fix: the flush records the highest held payload of each SA as its flush
limit. The drain loses a packet that runs past the limit at once, without
waiting, and resumes at the block offset of the next held payload. The limit
is cleared when the drain frees the payload at the limit. This should be
added to section 5.8. The Python model already follows this reading. Case:
``decap_flush_cuts_tail.json``.

4.2 Commit and gap expiry in one cycle
--------------------------------------

Sections 5.4 and 5.6 both decide against the head of the cycle, and nothing
orders them when they fall on one SA in one cycle.

Counterexample (pipeline model, ``GAP_YIELDS_TO_COMMIT`` false): payload 2 is
held above head 1. Payload 1 commits in the cycle in which the gap timer
expires. The commit keeps payload 1 and the gap declares it lost, so a
payload is both kept and counted lost, and the trace holds a gap record that
the model refuses. The run stops on the invariant "held payload was kept".

Fix: decision 5. Case: ``decap_gap_after_commit.json``.

4.3 Second gap expiry after the head moved
------------------------------------------

A first version of the pipeline model armed the gap timer from the drain's
registered wait state. A gap that moved the head in one cycle left the drain
in its wait state until the next cycle, and a second expiry in that cycle
declared the new head lost although nothing waited for it. Section 5.6 is
correct as written, and the fault lies in that reading of it.

Fix: decision 6. Case: ``decap_second_gap_refused.json``.

4.4 Head released before its write
----------------------------------

Counterexample (pipeline model, ``RELEASE_AFTER_WRITE`` false): SA 1 keeps
and drains payload 1, so its head is 2 in the lane and still 1 in word 2. A
frame of SA 2 ends in error, both SAs go idle and their registers are
released with their writes queued. A copy of payload 1 of SA 1 then arrives,
its head read goes ahead of the queued write and returns 1, and the copy
passes the replay test. The run stops on "stale head read from the SA
context".

Fix: decision 3. Case: ``decap_replay_after_release.json``.

4.5 Slots held by spanning packets
----------------------------------

Because a packet is sent only when every payload it spans is held, the window
model with three slots never delivers a packet across three payloads. In the
lane a packet at a payload size of 512 bytes spans up to four payloads, and
SAs that each hold the front of such a packet can fill the 15 held slots and
refuse one another's tails. The gap timer then frees them with counted
losses, so this is a loss and not a deadlock. The slot budget of the
specification should count the payloads that one packet holds.

5 Limits
========

The models leave out the following, so these are covered only by the Python
model and the simulations.

* Sequence numbers near 2^32 and the 33-bit head. The models use small plain
  numbers and never wrap.
* Header checks other than the replay test (SPI, disabled SA, sequence
  number 0, malformed frames) and the trailer and length checks.
* Block offsets, packet lengths and every byte-level step of the drain. In
  the pipeline model the drain decides at the end of a payload whether the
  packet runs on, where the lane decides at the packet start.
* SA disable and quiesce. The flush is checked only in the window model and
  only on link loss.
* The other requesters of the SA context, which appear only as a delay of any
  length, and counters and trace records, which appear only as ghost state.
* A frame abort before the header test completes (decision 7).
* A window larger than 2, more than two SAs, and longer runs. The window
  model is checked for stuck states but not for livelock, because the
  reachability check took 306 s. The pipeline model carries that check.

6 Running
=========

``make model`` builds and runs both models and then the three planted
faults. It fails when rumur is missing, when a model does not compile or
finish within 300 s, when a model as written reports any error or an
unreached cover point, or when a planted fault is not caught with its
stated error. The figures of each run are recorded in the model check run
record under ``runs/model_check``.
