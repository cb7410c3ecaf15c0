=========================================================
Drop-reason counters through the pins, first short runs
=========================================================

1 Run
=====

The top-level bench was built on a merge of this branch with the drop
counter, decap, encap and model commits 6cbbed0, f0fbbc3, 779ce34 and
19df974, and ``run_top.py short`` ran with three jobs under nice. Every case
read back the 4,096 drop-reason counters at its end. The read-back costs
about 82,000 core cycles, 20 cycles per register read through the bridge,
and about 40 s of wall time per case. Twelve reads are sent before their
answers are awaited, which took a third off the read-back time.

The results are listed below.

=============================  =================  ===========================
Cases                          Result             Wall time
=============================  =================  ===========================
58 cases of release 1.0        58 passed          83 s to 365 s, 48 minutes
                                                  for the set with 3 jobs
planted_drop_counter           fault caught       106 s
11 drop-counter cases          6 passed first,    87 s to 129 s
                               5 failed
=============================  =================  ===========================

2 Failures and fixes
====================

drop_errored_and_refusal never refused a payload. With 17 frames the last
frame arrived while the paused transmitter still held the slots, and the
read-back started before the pause had ended, so DECAP_PACKETS_SENT read 3
against the model's 16. The case now runs exhaustion_no_gap, which refuses
payload 16 of every tunnel, and sends frame 25 with a bad FCS after the
break. It passed on the rerun with the counters exactly as listed.

The two start-trigger cases failed the trace readout check, which required
RECORDS_WRITTEN to equal the records read back. The pre-trigger records are
taken by the trace FIFO and then discarded, so a start-trigger run may read
back fewer. Both then passed, with the start record that the model gives::

    start record t=34630 event=0x01 status=0x13 sa=128 port=4 seq=0xa
    start record t=37287 event=0x01 status=0x14 sa=128 port=4 seq=0xa

drop_trigger_one_sa held payload 5 so that a copy of payload 6 was a
duplicate. The stop trigger then fired while payload 5 was still in the
channel, and its record fell after the stop, so the check up to the stop
found a frame without a record. The case now counts the replay of one
back-to-back copy and passed::

    stop record t=27930 event=0x01 status=0x14 sa=128 port=4 seq=0x5

drop_sa_unknown sent 10-byte payloads, which the RTL traces as malformed
(status 0x16, SA known) and the model keeps. The probe now sends full
2,044-byte payloads. The decap model was also given the whole frame that
RX_ER ends after 30 bytes, and counted it as an errored frame of SA 160.
The checker now cuts such a frame at its abort. The last probe frame came
during the read-back, so its record missed the trace, and the case now
keeps its inner traffic running past it. The non-ESP frame, the cut frame
and the stale SPI gave records without SA known, and SA 160 counted nothing.

3 Planted fault
===============

The decap frame reasons of drop_counters were shifted by one in a scratch
copy of the RTL (not committed), and duplicate_late_replay failed three
checks::

    FAIL drop counters trace: SA 128 reason 19 = 0, trace gives 1 (and 11 more)
    FAIL drop counters model: SA 128 reason 19 = 0, model 1 (and 11 more)
    FAIL drop counters words: sa128.w5.high = 1, drop counters 19 give 0 (and 11 more)

4 Not run
=========

The short set was not run again as a whole after the fixes. After the
merge of main at cf561f4, smoke, drop_trigger_one_sa and
drop_length_against_offset passed (49, 52 and 50 checks), and nothing else
was run on that commit. The full-length line-rate and lossy runs were only tried with
300 frames per inner port (``--frames 300``), where both passed 49 checks in
271 s and 303 s and neither stop trigger matched. No update can meet the counter clear through the
pins, because no record is SA known until the SA context clear has ended.
