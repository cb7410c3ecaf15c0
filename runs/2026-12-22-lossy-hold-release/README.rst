=================================================
Full-length lossy run: channel order, lost record
=================================================

1 Run
=====

``make test-top-lossy`` was run at commit c462027 (10,000 frames per inner
port at 80 % load, window 8, eight SAs per tunnel, channel period 640). The
simulation completed at traffic cycle 4,474,888 after 2,753 s, and the check
failed 11 of 38 checks. The failures were read from the kept stimulus and
capture, and the checker was run on them again at c462027 and after the
change below. The simulation itself was not run again.

The first lines of the check at c462027 are listed below::

    FAIL trace: trace capture lost 1 records
    FAIL channel 1: record t=4121694 event=0x01 status=0x11 sa=164 port=5
         seq=0x19d length=2094 argument=0, channel gives seq 0x19f
    FAIL decap 1: SA 164 held a payload above head 0x18e from cycle 4034225
         to 4135902 without a gap declaration (and 1 more)
    FAIL inner 1: frame 1352 is not the next frame of any SA
    FAIL channel 2: record t=4117059 event=0x01 status=0x18 sa=192 port=6
         seq=0x310 length=2094 argument=0, channel gives seq 0x1a7
    FAIL losses 3: SA 226 packets lost [...], model [...]
    FAIL counters: t1.DECAP_KEPT = 160, model 155 (and 70 more)

2 Held frame released on idle time
==================================

Outer frame 3,775 of tunnels 1 and 2 carries the action ``hold 12``. Both
benches send every held frame once the outer port has sent nothing for
20,000 core cycles, but the checker's channel model released a held frame
only after its k-th later frame. Near the end of the traffic the open
payloads close on their idle timer, and the outer ports fell silent for
longer than that.

============  ==================  ==================  ===============
Tunnel        frame 3,786 sent    frame 3,787 sent    held record
============  ==================  ==================  ===============
1 (SA 164)    cycle 4,099,992     cycle 4,139,011     t=4,121,694
2 (SA 192)    cycle 4,095,358     cycle 4,129,950     t=4,117,059
============  ==================  ==================  ===============

The held frame therefore reached the decap lane before frame 3,787, as the
bench intends, while the model put it after frame 3,787. Every later check
of tunnels 1 and 2 fed the model a different arrival order, so the decap,
inner and loss checks of those tunnels and 70 of the 71 counter mismatches
follow from this one difference. Tunnels 0 and 3 had no held frame at an
idle time. The line-rate run holds no frame. The capture of the 1,000-frame
run was not looked at.

The channel model now takes the cycle at which each frame left the port and
releases every held frame, in the order held, when the gap before the next
frame exceeds 20,000 cycles. A gap within two cycles of 20,000 cannot be
ordered from the capture, so it fails the channel check. The short case
tb_top:hold_released_on_idle (a hold of 30 frames and a break of 150,000
byte times in the inner traffic) failed channel 0 to 3, inner 0 to 3 and
counters before the change and passes after it. The model unit tests have
three channel cases for the release.

3 Lost trace record
===================

Decap lane 3 raised a frame record refused on slot exhaustion (t=3,914,541),
its slots-exhausted record (t=3,914,542) and, in the next cycle, the
packet-lost record of SA 226 for the packet of 844 bytes that starts in
payload 362 (0x16a), after the gap declared at t=3,914,535. The merge queue
of a decap lane holds two entries and refuses an event in a cycle in which
it is full, even when its head is taken in that cycle. The third of three
events on consecutive cycles is therefore lost while the merge is otherwise
idle, and the records-lost record followed at t=3,914,545. The per-SA
counter of SA 226 (word 6, 35 packets lost) equals the model, while the
tunnel counter, which counts the merged records, is one short.

A bench of trace_merge alone (Icarus, not committed) raised three events of
one source on consecutive cycles with every other source idle. The third
record was missing. With the queue accepting an event when its head is
taken in the same cycle, all three records, and eight on eight consecutive
cycles, came out. The RTL was not changed, because the release place and
route runs on the current RTL.

4 Result
========

The results of the checker on the kept capture are listed below.

======================  ==========================  ==========================
Check                   at c462027                  after the change
======================  ==========================  ==========================
trace                   1 record lost               1 record lost
channel 1, channel 2    fail at t=4,121,694 and     pass
                        t=4,117,059
decap 1, decap 2        gap watch fails             pass
inner 1, inner 2        frames 1,352 and 1,316      pass
losses 1, losses 2      fail                        pass
losses 3                SA 226 misses (362, 844)    SA 226 misses (362, 844)
counters                71 mismatches               t3.DECAP_PACKETS_LOST
                                                    279, model 280
all                     27 passed, 11 failed        35 passed, 3 failed
======================  ==========================  ==========================

The three remaining failures are the lost record and its two consequences.
The full-length run was not repeated after the change.

5 Slot exhaustion
=================

The capture also shows that the lossy run does not stay inside the slot
budget of the specification (section 8.5). On tunnel 0 the first channel
event drops frame 63 at cycle 108,353, the first refusal follows at cycle
151,830, and 3,163 of the 3,781 payloads of the run are refused with status
0x18. Inner port 0 sends 1,343 of the 10,000 frames. The other tunnels are
alike. The checker accepts each refusal because at least 15 slots were held,
so no check fails on it. The cause was not looked into.
