====================================
shoal-iptfs Design Review Findings
====================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each row gives a failing case found that way,
its severity, the fix now in the design or the reason for none, and the test
or run that covers it. Section numbers refer to the shoal-iptfs IP-TFS
Subsystem Specification. A test marked "not yet built" does not exist yet. The results are those of
the runs named in the README status.

1.1 Review of the plan
----------------------

The findings of the review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The receive clock of outer port 5 stops 700 bytes into a 2,098-byte
       payload. No last word reaches decap lane 1. When the clock returns,
       the next frame streams into the same slot from byte 700 and commits
       with a good FCS as one 2.8 KB payload made of two frames. A tx_clk
       reset in mid-frame splices eight transmit frames the same way.
     - serious
     - The surviving side of each FIFO ends the open frame, with an
       error-flagged last word on receive and by dropping the rest on
       transmit. After the release the write side discards bytes until the
       next frame start (section 7.3).
     - tb_top:outer_rxc_stop_mid_frame, tb_top:inner_rxc_stop_mid_frame and
       tb_top:tx_reset_mid_frame pass, as do the subsystem cases of the
       receive clock stops. No case forces a frame into the first cycle after
       the release.
   * - 2
     - Head H is missing and H+1 to H+5 are held. A late copy of H passes the
       header test, the gap timer declares H lost 300 cycles later, and H
       then commits below the head, where its slot leaks or is filed under
       the wrong sequence number. A beyond-window frame with a bad FCS also
       moves the window at its header, which no model can predict.
     - serious
     - Only the replay test is taken at the header. Keep, late, duplicate
       and window moves are decided at commit against the head of that
       cycle, and a frame that ends in error never moves the window
       (sections 5.3 and 5.4).
     - Decap pipeline Murphi model (make model) with its counterexamples in
       tests/cases/model_check. tb_top:late_copy_races_gap_timer and
       tb_top:beyond_window_bad_fcs pass.
   * - 3
     - The host rekeys SA 17 with two writes. Encap lane 2 closes a payload
       between them and sends the new SPI with the old sequence number
       1,000,000, which moves the peer's window so that every later payload
       is dropped. A sequence number written back by the lane can also
       overwrite the host's new one.
     - serious
     - The host disables the SA, the lane quiesces it and acknowledges, and
       the host then writes the entry and enables it. Writes to an enabled
       SA are refused and counted. Sequence numbers change only through
       OP_NEXT_SEQ, so no lane writes one back (sections 3.2 and 3.3). Three
       races around the acknowledge remain as open points in section 3.3.
     - tb_top:rekey_under_traffic and tb_top:write_enabled_sa_refused pass.
   * - 4
     - With a payload size of 200 bytes, a 1,500-byte packet that starts at
       the last byte of a payload spans nine payloads, all held for a
       possible rollback, and a lane of eight buffers deadlocks. Below 104
       bytes the packet spans more than sixteen payloads and can never be
       delivered.
     - serious
     - The payload size is 512 to 2,048 bytes, so a 1,500-byte packet spans
       at most four payloads, and the register file refuses to enable an SA
       with a smaller size (section 4.7).
     - tests/cases/model/encap_three_payloads.
       tb_top:payload_512_straddle_error and tb_top:payload_size_504_refused
       pass.
   * - 5
     - The head is 0xFFFFFFF5 with a window of 16. In 32 bits the head plus
       15 is 4, so 0xFFFFFFF8 tests as beyond the window and moves the head
       back. Once the encap side wraps to 0, every payload tests as a replay.
     - serious
     - The encap side stops at 0xFFFFFFFF, drops and counts, and raises a
       rekey event. The decap side refuses 0. The head is 33 bits and every
       test is an unsigned comparison, which replaced the modular
       differences first proposed (sections 4.6 and 5.2, and table 1.2,
       row 1).
     - tests/cases/model/encap_stop_rekey, decap_head_at_top and
       decap_sequence_zero. tb_top:sequence_top and
       tb_top:sequence_zero_refused pass.
   * - 6
     - At 100 % load the inner transmitter has no spare time, because the
       decap lane rebuilds exactly the frames that its inner port received.
       A reorder of eight payloads, or a drop that waits for the window,
       leaves a backlog that never clears, and a receive clock 100 ppm above
       tx_clk adds 12.5 KB/s. After a few channel events the run lives in
       slot exhaustion and its losses come from timing.
     - serious
     - The slot budget is derived. Line-rate runs use an in-order channel
       with inner receive clocks at or below tx_clk, and lossy runs use 80 %
       load, a window of 8 and channel events at least 64 frames apart
       (section 8.5). The budget first left out the payload that each SA
       holds while its last packet waits for the next payload. Corrected, it
       shows that a window of 8 with eight SAs exceeds the 15 slots, which
       the lossy runs still use.
     - Section 8.5. The full-length subsystem line-rate and lossy runs pass
       (make test-subsystem-long). The top-level full-length runs are in the
       README status.
   * - 7
     - One SA has a window of 16. Payload n is delayed, n+1 to n+15 take
       fifteen slots, n-1 holds the sixteenth because a packet spans into n,
       and n then arrives inside the window and finds no slot.
     - serious
     - One slot is always kept for the arriving frame, the window is 1 to
       15, and a commit that would leave no slot free is refused
       (sections 5.1, 5.4 and 5.7).
     - tests/cases/model/decap_exhaustion. tb_top:window15_reorder14_straddle
       and tb_top:exhaustion_with_gap pass.
   * - 8
     - Eight SAs share one tunnel at line rate. When one payload fills, the
       lane needs seven open payloads, one closed and waiting, one on the
       wire and one new one. With eight buffers every fill forces early
       closures, the outer link carries far less than the 119 MB/s offered,
       and PAUSE is sent.
     - serious
     - Ten buffers per lane were first chosen. The second review showed
       that even ten are too few and the lane now has 18 (section 8.2, and
       table 1.2, row 4).
     - Subsystem line_rate with eight SAs per tunnel passes with no PAUSE.
       tb_top:encap_lockstep_minimum passes.
   * - 9
     - Packet Q ends at payload byte 1,001 and packet P starts at 1,002.
       Word 125 is written when byte 1,007 arrives. P then ends in error,
       and restoring word 125 needs the two bytes of Q, which no register
       holds any more.
     - minor
     - The lane keeps a copy of the word in which the current packet began,
       with its address, until the packet ends (section 4.4).
     - tests/cases/model/encap_rollback_mid_word. tb_top:rollback_mid_word
       passes.
   * - 10
     - A 2 KB buffer built as its own 256 x 72 macro takes two whole block
       RAMs, so an encap lane of eight buffers needs 16 and a decap lane 32,
       228 block RAMs in all against 208.
     - serious
     - Each lane has one memory with one write and one read port, built of
       512 x 72 block pairs, and one macro in the ASIC (sections 4.2, 5.1
       and 8.7).
     - Per-unit synthesis report: 18 block RAMs per encap lane, 16 per decap
       lane, 193 of 208 in all. make test-wrappers and make test-wrapper-
       builds pass.
   * - 11
     - One SECDED encoder and decoder pair costs about 245 LUTs. A pair per
       buffer would need about 24,500 LUTs.
     - serious
     - One encoder per write port and one decoder per read port, nine pairs
       and 2,205 LUTs in all, with the arithmetic recorded beside the
       estimate (section 8.8).
     - Per-unit synthesis report. Each encap buffer wrapper takes about 455
       LUTs with its three-way row select (commit 86d515e).
   * - 12
     - A hashed table of 512 entries in one 36-bit block cannot hold an IPv6
       key, cannot tell a miss, and for 64 destinations has a collision with
       98 % probability.
     - serious
     - Each tunnel searches up to 16 prefix and DSCP rules exactly, one per
       cycle, within the 33.6 cycles of a minimum frame (sections 4.1 and
       8.3).
     - tb_top:classifier_rules and tb_top:classifier_ipv6_minimum pass, and
       make test-core-units.
   * - 13
     - The drain-loop budget used the A-port clock-to-output of 4.07 ns,
       while a 512 x 36 read leaves on the B port at 4.26 ns with 0.17 ns of
       address setup.
     - minor
     - The budget is 15.57 ns at 50 MHz (section 8.11).
     - make ooc UNIT=decap_lane reached 52.9 MHz with the drain loop as its
       worst path (record 2026-12-21-decap-reduced) and 56.3 MHz at commit
       f084c61, where the worst path of seed 1 runs through the head engine
       of the window (record 2026-12-21-full-size). The decoder left the loop
       (section 5.5), which the README lists as a deviation.

1.2 Review of the revised plan
------------------------------

The revised plan was reviewed again in the same way. Its findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix now in the specification
     - Covered by
   * - 1
     - The head is 0x80000010 and a replayed payload with sequence number 5
       arrives. Its modular difference from the head, 0x7FFFFFF5, is below
       2^31, so it tests as far beyond the window. The payload is kept and
       the head moves back to it.
     - serious
     - Sequence numbers are compared as plain unsigned numbers against a
       33-bit head. The encap side never wraps, so no comparison needs a
       modular difference (section 5.2).
     - tests/cases/model/decap_replay_unsigned. tb_top:replay_far_behind
       passes.
   * - 2
     - One head serves as the window edge and the drain position. With a
       window of 4, payloads 10 to 13 are held and the inner port is paused,
       so 10 is still being drained. Payload 14 arrives, tests as beyond the
       window and moves the head to 11, and the drain skips the rest of 10
       although it was received.
     - serious
     - The head is the lowest sequence number that is neither received nor
       declared lost, separate from the drain position. Payload 14 is then
       inside the window (sections 5.2 and 5.5).
     - tests/cases/model/decap_window_backlog. tb_top:window_backlog passes.
   * - 3
     - The inner port is paused and in-order payloads fill every slot. The
       rule then freed slots by declaring gaps lost, but there is no gap, so
       the arriving frame has no slot. A split packet waiting for its next
       payload with nothing held above the head also never ran the gap
       timer.
     - serious
     - A commit that would leave no slot free is refused with status 0x18,
       and the slot kept for the arriving frame is never given up. A refused
       payload at the head or beyond the window moves the head and is
       declared lost, and one inside the window above the head leaves it
       unchanged. The gap timer also runs while the drain waits for a
       payload at or above the head (sections 5.4, 5.6 and 5.7).
     - tests/cases/model/decap_exhaustion and decap_gap_split_packet.
       tb_top:exhaustion_no_gap and tb_top:gap_timer_split_packet pass.
   * - 4
     - Eight SAs receive frames of the mean size in turn. Their eight
       payloads fill within 5,677 byte times while the outer link completes
       only two, so 8 open + 8 closed - 2 sent = 14 buffers are needed, and
       16 with minimum frames. Ten buffers stall the lane and PAUSE is sent.
     - serious
     - The encap lane has 18 buffers in 18 block RAMs, 192 of 208 in total,
       and the contradiction with the estimate of eight is recorded
       (sections 8.2 and 8.13).
     - Subsystem line_rate passes with no PAUSE. tb_top:encap_lockstep_minimum
       passes with at most 16 buffers in use.
   * - 5
     - A 153-bit IPv6 rule in one 36-bit block RAM takes five reads, so 16
       rules take 80 cycles against 33.6 per minimum frame.
     - serious
     - The rules are held across five block RAMs side by side, and one whole
       rule is read per cycle (sections 4.1 and 8.3).
     - tb_top:classifier_ipv6_minimum passes.
   * - 6
     - One 2 KB block as the inner receive FIFO cannot take the 3,576 bytes
       that can still arrive after PAUSE is requested: the own frame in
       flight, the PAUSE frame, the partner's reaction and latency, and the
       partner's frame in flight.
     - serious
     - Inner receive FIFOs have two blocks (4 KB), and PAUSE is requested
       while less than 3,576 bytes are free (section 8.4).
     - make test-rgmii checks PAUSE sent and released at the derived levels.
       tb_top:inner_pause_headroom and inner_pause_headroom_fast check them
       through the pins.

1.3 Changes found in the work
-----------------------------

The runs of the design brought the further cases below. They were worked
through in the same way but have not been reviewed by anyone outside the
work.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - At line rate the gap timer of 25,000 cycles fired before a far-end
       payload closed by its 50,000-cycle idle timer arrived, so packets
       split into it were declared lost on a lossless link.
     - serious
     - The gap timer must exceed the far end's idle time plus its send
       queue, and its default is 100,000 cycles (section 5.6). A payload
       that never idles but fills more slowly than the gap timer still
       loses the packet that spans into it, a known issue.
     - Subsystem line_rate with zero lost packets passes.
   * - 2
     - The SECDED decoder took about 8 ns of the one-cycle drain loop, and
       the lane reached 42.3 MHz out of context, below the core clock.
     - serious
     - The drain parses the word as read and stalls one cycle on a nonzero
       syndrome (section 5.5). This departs from the plan's loop, which
       corrects in the same cycle, and is listed in the README.
     - make test-decap-ecc with a data bit flipped in every eighth word,
       and a drain without the stall that must fail.
   * - 3
     - Three events of one decap lane within eight cycles, while all
       thirteen sources compete, overflow its two-entry trace queue.
     - minor
     - None yet. The loss is counted and reported by a records-lost record,
       which fails the run check. It was seen once, in a denser lossy run
       than section 8.5 allows, and not since the drain change.
     - Subsystem lossy_dense.
   * - 4
     - Thirteen clocks reach block RAMs, and nextpnr gives such clocks only
       eight global networks, routing the largest last. The core clock with
       31,000 loads, the transmit and SDRAM clocks and three receive clocks
       were left on general routing.
     - serious
     - The receive clocks stay on general routing beside their pins
       (noglobal), and the core reset takes a global through a DCCA. The
       receive MAC and FIFO write side run on tx_clk behind a 16-entry
       sample buffer, so a receive clock drives only its pin capture, the
       buffer's write side and the clock-presence divider (Clock and Reset
       Plan, sections 1 and 4.1).
     - Record 2026-12-21-full-size lists the globals. Record
       2026-12-22-full-size shows the hold violations that the receive
       clocks on general routing caused before the sample buffer (127 to
       306 per seed, worst -1.13 ns), and 10 to 24 per seed at commit
       4ec98d9, still on the receive clocks. The drift bench of ``make test-rgmii`` checks the buffer at 100 ppm
       either way, with a planted fault caught.
   * - 5
     - A 2048 x 9 block keeps two words in one row, and the SA context reads
       and writes neighbouring words in consecutive operations. Its FPGA
       unit bench stopped on such a read once the store took that shape.
     - serious
     - The 2048 x 9 shape is used only for the slot and payload memories,
       which never read a buffer while it is written. The SA context and
       drop counter memories take 1024 x 18 blocks, one word to a row
       (section 8.7), and the FPGA wrapper stops the simulation on the case.
     - make test-wrappers with the encap and shared-row shapes, make
       test-core-units and tb_top:write_enabled_sa_refused pass.
   * - 6
     - The four classifiers gather beside the inner receive pins, and that
       area holds 68 % of router2's overuse in 4 % of the device.
     - serious
     - None yet. Classifier regions spread over the four tunnels are the
       next step, but no placer of nextpnr 0.11 legalised a region set of
       the fitted netlist.
     - Record 2026-12-21-full-size. The design is not routed.

1.4 Review of the drain loop and the clock plan
-----------------------------------------------

The changed specification of the drain loop (section 5.5 and its budget in
section 8.11) and the Clock and Reset Plan were reviewed against the
requirements alone, by an engineer who had no part in the changes and read
only the requirements, the specification and the Clock and Reset Plan. No
simulation or run was made for the review. Each finding was then checked
against the documents and the RTL. The findings are listed below with the
outcome of that check and the change made, and with the case or run that
covers each, the commit at which it passed, or the note that it was not run
or not built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 14 35 20 18

   * - No.
     - Severity
     - Section
     - Finding
     - Action
     - Test or run
   * - R1
     - error
     - 5.5, 8.11
     - The drain corrects a word with an ECC error in a second cycle, so the single-cycle correcting loop of the requirements is not met. It must stand as a missed target with its best figure, not as a changed definition of the loop.
     - Holds. The correcting single-cycle loop of the requirements is a
       missed target after three designs. Section 5.5 now says so, with the
       best correcting loop at 45.4 to 48.1 MHz on core_clk in the whole
       design (commit 6ccb03a, seeds 1 to 3), where the design with the stall
       met 50 MHz. The stall is kept and the RTL is unchanged.
     - Record 2026-12-22-drain-ecc
   * - R2
     - gap
     - 5.5
     - On a stall only the repeated read is stated. Whether the parse of the raw word can meanwhile end the payload, drop it as malformed, free the slot, raise event 0x14, count, send a word or move the drain is not said.
     - Holds. Section 5.5 now states that the raw word of a stalled cycle has
       no effect: nothing is sent, queued, counted, freed or reported and the
       parse state is unchanged. The RTL already gated every outcome with the
       stall.
     - make test-decap-ecc pattern 1, a data bit flipped in every slot word,
       on five cases checked against the model: pass at 5b112ac, with 121,621
       stalls, 82 flips in a version nibble, 388 in a length field and 622 in
       the last word of a slot
   * - R3
     - gap
     - 5.5, 2.2
     - The repeated read returns the same faulty word. That its syndrome is ignored in the second cycle, and that the corrected-read counter counts it once, is not stated.
     - Holds in part. The faulty word is not read again. It is parsed from
       its registered copy, and the next word, read in the stalled cycle, is
       read again and parsed once (section 5.5). The lane counted every
       flagged read, including that repeated read and reads under a hold. It
       now counts each stalled word once (commit edfe0d4), as sections 2.2
       and 5.5 and the interface document state.
     - make test-decap-ecc, three patterns: each stall counted once and no
       corrected word waiting other than for a hold, pass at 5b112ac. The
       previous counter fails the check (smoke, pattern 1: 29,032 counted for
       14,486 stalls)
   * - R4
     - gap
     - 5.5, 2.2
     - Whether a check-bit-only or an uncorrectable syndrome stalls, which copy is parsed, and how the model represents such words is not stated.
     - Holds. Sections 2.2 and 5.5 now state that check-bit and uncorrectable
       errors stall like data-bit errors, that the copy parsed is the data as
       read, that every packet with bytes in an uncorrectable word is sent
       with error set, and that the model has no slot memory errors.
     - make test-decap-ecc pattern 2, a check bit flipped in every word,
       passes against the model at 5b112ac. Double-bit errors in a length
       field: uncorrectable_length_0 to _3 and _last in make test-decap-ecc
       at 147a2ec, checked for the stall count, the error flag of both
       packets in the word and the model's frames from the next payload on.
       Four pass at 147a2ec. uncorrectable_length_1 failed there, because a
       start misplaced by the flipped length parsed a 47,148-byte length
       that the drain followed past the next payload's block offset. Since
       the drain drops a packet whose remaining bytes differ from its
       successor's block offset (status 0x1B, section 5.5), all five pass
       (make test-decap-ecc at 85498f7)
   * - R5
     - error
     - 6.5, 5.5
     - The SRAM wrapper's port list gives only decoded data, while the drain parses the raw word.
     - Holds. The decap lane does not use sram_1r1w_ecc. It builds its slot
       memory from the wrapper's encoder, macro and decoder and gives the
       drain the raw word with the corrected word and flags. Sections 1.1 and
       6.5 now say so, and the wrapper count is 5.
     - make lint, clean at 5b112ac
   * - R6
     - gap
     - 5.5, 8.11
     - The start and end points of the loop path that must meet 50 MHz are not defined consistently.
     - Holds. Section 8.11 now defines the loop as the path from the slot
       block's output to the drain's state registers, with the stall enable
       beside it, and the next read address as a separate path from those
       registers.
     - make ooc UNIT=decap_lane SEED=1 at edfe0d4: slot block DOB8 to the
       in_packet enable, 16.71 ns
   * - R7
     - gap
     - 8.11
     - The budget still counts ECC correction and omits the syndrome tree, zero test and stall enable. The 66.7 MHz out-of-context target is not derived.
     - Holds. Section 8.11 now budgets the loop without correction, names the
       syndrome tree, zero test and stall enable, and derives the 66.7 MHz
       target from the 2.5 to 3.3 ns that the loop gained in the whole
       design. The lane reaches 59.84 MHz out of context, short of the
       target.
     - make ooc UNIT=decap_lane SEED=1 at edfe0d4: fails at 59.84 MHz against
       66.7 MHz, stall enable at 15.02 ns, address path 11.52 ns
   * - R8
     - error
     - 8.7, 10.2
     - The decap slot blocks are not in lane regions, and the drain is checked per lane only out of context.
     - Holds in part. The slot blocks are bound beside their lane by the
       block-RAM plan, not by regions (README known issue 23).
       flow/lane_slack.py writes the setup, hold and drain slack of every
       lane on each routed seed. Out of context the lane reaches 59.84 MHz
       (edfe0d4, seed 1).
     - release-pnr at e08f524, lanes.txt of four seeds: every decap lane
       meets 50 MHz on seeds 1 and 4 (record 2026-12-22-release-pnr-final)
   * - R9
     - gap
     - 5.5, 8.5
     - 'The lane waits' in 5.5 conflicts with 8.5, which assumes other SAs keep draining. Where the drain resumes is not stated.
     - Holds. The RTL drains the other SAs while one waits. Section 5.5 now
       states it: only the waiting SA's payloads are blocked, and the drain
       resumes at the recorded packet start when that SA's window changes.
     - drain_one_sa_waiting, with the drain's runs for one SA counted while
       the other waits, passes at 5b112ac (18 such runs in each lane). The
       check fails on rollback_mid_word, which has one SA per tunnel
   * - R10
     - note
     - 8.5, 8.15
     - 16 x 858 / 0.8 is 17,160, not 17,156, and the margin of 8.15 is then 6,799, not 6,803.
     - Holds. Sections 8.5 and 8.15 now give 17,160 and 6,799.
     - test_reset_value_arithmetic of make test-model, pass at 5b112ac. It
       fails with the former 17,156
   * - R11
     - gap
     - Clock and Reset Plan 1, 1.3
     - The delay of the DCCA and primary network on RXC, modelled as zero by nextpnr, shifts the RGMII capture window and has no figure.
     - Holds in part. The I/O Timing Budgets take the insertion delay of the
       PCLKT buffer, DCCA and primary network as 1.0 to 2.0 ns, assumed,
       because neither nextpnr nor the Trellis database gives one. The Clock
       and Reset Plan now says so. The receive rows are computed with the
       receive clocks on primary networks (commit 3abf4be). They found a
       hold miss of 1.547 ns at DEL_VALUE 0, which the 70 delay taps of
       commit aaa38ec close (finding R27).
     - make io-budget receive rows, 0.195 ns setup and 0.203 ns hold on seed
       1 of 407720e (record 2026-12-22-release-pnr-407720e)
   * - R12
     - gap
     - Clock and Reset Plan 1.1, 3, 5
     - core_reset on a global net feeds 20,097 LSR, 987 CE and 776 LUT inputs with zero modelled delay, so its release paths are timed optimistically.
     - Holds. The Clock and Reset Plan, section 1.1, states that nextpnr
       times the release paths of core_reset with no network delay.
       flow/reset_recovery.py now adds 2.0 ns of insertion to every path
       from the reset register through its buffer and fails a seed on
       which one misses setup. Every place-and-route run calls it.
     - reset_recovery on seeds 2 to 4 of commit 538b26f: 31,656 inputs,
       worst slack 4.350 ns with the insertion. With 7.0 ns it fails 50
       inputs (seed 2)
   * - R13
     - note
     - Clock and Reset Plan 5
     - The 0.1 ns skew allowance was dropped, and inputs under 0.1 ns are reported, not failed.
     - Holds. flow/check_timing.py now fails a run with any input under 0.1
       ns of hold slack (Clock and Reset Plan, section 5, item 7).
     - make flow-test at 5b112ac: an input with 0.064 ns of slack fails and
       one with 0.114 ns passes. On the four seeds of e08f524 no input is
       inside the allowance
   * - R14
     - gap
     - Clock and Reset Plan 4
     - No crossing results exist for the primary-network change.
     - Holds. Record 2026-12-22-global-networks gives crossing results for
       seeds 1 to 3 of commit 816b016.
     - release-pnr with check_crossings at e08f524: 2,581 paths, each in a
       listed crossing and within its bound, on all four seeds (record
       2026-12-22-release-pnr-final)
   * - R15
     - gap
     - Clock and Reset Plan 4.1, 7.3
     - The sample-buffer bound assumes frames of at most 2,098 bytes. Jumbo frames, babble or false carrier could fill it and splice frames.
     - Holds in part. A 9,000-byte frame at 100 ppm gains under one sample,
       and the MAC ends it with an error at its length limit. A stretch of
       more than about 60,000 samples without idle fills the buffer, but the
       refused samples lie inside that stretch and the frames after it are
       received whole (Clock and Reset Plan, section 4.1). No change to the
       RTL.
     - rgmii_long_stream_tb in make test-rgmii, pass at 5b112ac: no sample of
       the jumbo frame refused, the 80,000-sample false carrier fills the
       buffer, every frame around them unchanged. A babble with RX_DV high is
       not simulated
   * - R16
     - error
     - 8.4, Clock and Reset Plan 4.1
     - The PAUSE loop leaves out the sample-buffer stage (about 13 byte times), which puts it at about 39 byte times against 38.
     - Holds, and the loop was longer than stated. The stages in front of the
       MAC's decision were missing (section 8.4 lists them). Measured on the
       RGMII bench, the loop is 44 byte times from the pins (49 with a
       frame's first word), against 40 allowed by the 131-word threshold (38
       in the former derivation). LOOP_BYTES now moves XOFF to 125 words,
       which allows 64 byte times and keeps the counter clear after a core
       release below the threshold. Section 8.4 gives the derivation.
     - rgmii_pause_loop_tb in make test-rgmii, RXC 100 ppm above and below
       tx_clk, pass at 5b112ac (44 and 40 byte times). It fails with the
       former threshold. tb_top:inner_pause_headroom (RXC at nominal, 106
       PAUSE frames, no overflow) and core_reset_first_cycle pass at 5b112ac.
       tb_top:inner_pause_headroom_fast (every inner RXC at +100 ppm) passes:
       no overflow, XOFF at 125 words, XON at 61, sample buffers at most 9
   * - R17
     - note
     - Clock and Reset Plan 1.1, 8.7
     - The network table gives 386 block-RAM clock ports, more than 192 blocks can have.
     - Does not hold as stated. A block RAM has two clock ports, so the 386
       ports are those of the 193 blocks of the netlist. The block count of
       section 8.7 left out the event counter block (256 x 32 on core_clk),
       which the 354 block-RAM clock ports of core_clk show against the 352
       of the listed units, and now gives 193.
     - Block-RAM count of the flat netlist, record 2026-12-22-full-size: 193
   * - R18
     - gap
     - Clock and Reset Plan 3.2, 4, 7.2, 7.3
     - The outcome of a register access in flight at a core reset or PLL loss is not stated, and the documents differ on which FIFOs cross into the core.
     - Holds. Sections 7.2 and 7.3 now state that an access in flight at a
       core reset or main PLL loss is carried out again after the release and
       answered, and that the host bridge crosses into the core as a held
       word, with its command and answer FIFOs on usb_clk, as the Clock and
       Reset Plan lists.
     - make test-trace: a core reset with an access held open on the stub
       register bus, which must reach the bus again and be answered, passes
       at f80e509, and a bridge that ends the access at the reset fails. tb_top:main_pll_unlock and core_reset_mid_traffic pass at
       5b112ac, but neither forces an access in flight
   * - R19
     - gap
     - 7.2, 8.10
     - The fate of trace records in SDRAM after an sdram reset or PLL loss is not stated, and 8.10 still calls trace capture to SDRAM not built.
     - Holds. Section 7.2 now states that an sdram reset, alone or from a PLL
       loss, restarts the ring empty and that its records are not read again,
       as the Trace Capture and Readout document gives. Section 8.10 no
       longer calls trace capture not built.
     - make test-trace, an sdram reset in traffic with the ring read back and
       compared, pass at 5b112ac. tb_top:sdram_reset_mid_traffic passes at
       5b112ac without reading the ring back
   * - R20
     - gap
     - 5.8, 7.2
     - What the inner transmitter does with decap frames on inner link or clock loss is not stated.
     - Holds. Section 7.2 now states that the inner link and receive clock
       bear only on the receive side, so the decap lane keeps sending to the
       port's transmitter, which sends at line rate.
     - tb_top:inner_link_loss_line_rate and inner_rxc_loss_line_rate, whose
       captures hold every frame sent on the inner port during the loss, pass
       at 5b112ac
   * - R21
     - gap
     - 9
     - That the header test uses the held head register rather than a stale word is not stated.
     - Holds. Section 5.3 now states that the replay test takes the head from
       the lane's head register when it holds one, and from word 2 only
       otherwise, which the RTL does.
     - stale_head_replay in make test-subsystem-short, pass at 209ac39:
       three copies per tunnel tested against a head register ahead of word
       2 and dropped as replays (0x14). A lane that tests against its last
       word 2 read fails it with 0x12 on every tunnel. The Murphi pipeline
       model's counterexample runs on the reference model (make test-model)
   * - R22
     - note
     - Clock and Reset Plan 3.1
     - The clock-loss detector's outcome at 2.5 and 25 MHz receive clocks is not stated.
     - Holds. The Clock and Reset Plan, section 3.1, now states that the
       ports run at 1000 Mb/s only: a 25 MHz RXC is taken as present, and at
       2.5 MHz the port stays in receive reset.
     - rgmii_clock_speed_tb in make test-rgmii, pass at 5b112ac. It fails
       with a 4-cycle loss count
   * - R23
     - note
     - 1.3
     - 'The receive clock drives only' is contradicted by the presence divider, the reset release and the receive-clock crossings.
     - Holds. Section 1.3 now lists the divider and the reset release among
       the receive clock's loads.
     - Wording
   * - R24
     - note
     - 8.8
     - 'About 100 x 245' does not match the 136 buffers of the specification.
     - Holds. Section 8.8 now gives 136 x 245 = 33,320 LUTs.
     - Arithmetic
   * - R25
     - note
     - 5.5
     - The closure figures have no commit or seed.
     - Holds. Section 5.5 now names the commit and seeds of each figure, and
       section 8.11 those of the present lane. The first design's 42.3 MHz
       was taken before commit 7d6cfcb, and no record or seed of it was kept.
     - Wording

1.5 Review of the changed clock plan
------------------------------------

The specification, the Clock and Reset Plan, the floorplan and the I/O
Timing Budgets, as changed after the review of section 1.4 (HeAP placement,
the ring's local reset copy, the fabric usb_oe_n register, the USB bridge
region, the global network order and the drain's registered counter
enables), were reviewed against the requirements by an engineer who had no
part in the changes and read only the requirements and those documents. No
RTL was read and no run was made for the review. Each finding was then
checked against the documents, the RTL and the routed results, and the
outcome is listed below with the case or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 14 35 20 18

   * - No.
     - Severity
     - Section
     - Finding
     - Action
     - Test or run
   * - R26
     - error
     - I/O Timing 5.1, 5.2
     - The bridge PLL's feedback is taken ahead of the usb_clk buffer, so the network's insertion delay is not cancelled, and the usb_data input hold is -0.5 to -1.5 ns.
     - Holds. The routed netlist of fa1f060 had CLKFB on the PLL output ahead
       of nextpnr's buffer. The buffer is now instantiated and CLKFB taken
       from its output (commit 407720e), and the I/O budget check decides the
       clock arrival from the routed feedback net (commit 65007f4).
     - make io-budget on the release seed, with planted cases for the
       feedback on the network, ahead of it and missing
   * - R27
     - error
     - I/O Timing 3.2, 9
     - With the receive clocks on primary networks and DEL_VALUE 0 every receive input misses hold by about 1.35 ns, and no document gives the delay set.
     - Holds (-1.547 ns on every port of fa1f060 seed 1 with the routed pad to
       buffer hop). The receive delays are set to 70 taps, USER_DEFINED
       (commit aaa38ec), which centres the window on the assumed insertion.
     - make io-budget receive rows on the release seed
   * - R28
     - error
     - I/O Timing 5.1, 5.2
     - The fabric usb_oe_n register has no stated limit, no routed figure and no planted late case.
     - Holds. Section 5 now gives the limit (2.304 ns, 4.304 ns with the
       insertion cancelled) and the row that checks it, and a planted late
       OE# fails the check. The USB bridge region put the register 1.814 ns
       from T3 (record 2026-12-22-usb-bridge-region).
     - make io-budget row usb output usb_oe_n setup
   * - R29
     - gap
     - 5.5, interface 4.4
     - The ECC stall and its count are not limited to words the parse uses.
     - Partly holds. A stall needs the drain in its run mode and no corrected
       copy held, so a word re-read under a hold stalls and counts once, and
       the drain does not stall while idle. A word that the drain parses
       twice around a length fetch stalls and is counted each time, which the
       counters' definition (words that stalled the drain) covers. The drain
       reads past a payload's end only in the cycle in which it stops at the
       last word of a slot, when it reads word 0 of the slot that the
       successor pointer names. That pointer has no reset, so on the ASIC
       the word can be one never written. The drain is idle when the word
       returns, so the word neither stalls the loop nor counts, on either
       build. Section 5.5 and section 4.4 of the Interface now say so. The
       RTL is unchanged.
     - test-decap-ecc compares every stall with the counter increments (stalls
       121,621, counted 121,621, commit 462e626). make test-decap-unwritten
       (slot words and successor pointers filled with errors, ASIC build)
       finds 60 reads of unwritten words in payload_end_aligned with no stall
       and no count, and its planted drain fails, at 028e8e5. make
       test-decap-drain parses a word twice with a stall each time and reads
       an unwritten slot after two stops, pass at 6c1933b
   * - R30
     - gap
     - 5.5, 8.11
     - The cycles that a jump costs are not stated, so the loop's cycle count cannot be checked from the documents.
     - Holds as a gap in the documents. Section 5.5 now lists the cycles of
       each drain step: one for a clean word, two for a stalled word, three
       more for a length read from the next word, none for a move to the
       next payload in mid-packet, 4 + h from a start to its first word (h
       held payloads after it), and at least two from a stop to the window's
       next start. The RTL is unchanged.
     - make test-decap-drain, every word parsed in directed slots on both
       builds, pass at 6c1933b, and a copy expecting one cycle more at each
       entry fails. make test-drain-entry, no start or first word before its
       count in six short subsystem cases, pass at 028e8e5
   * - R31
     - gap
     - 8.11
     - The loop's whole-design margin and its figures predate HeAP and the registered counter enables.
     - Holds. The loop path of each decap lane on every seed is in the lane
       table of each release place and route record. On seeds 2 to 4 of
       commit 538b26f the drain loops keep 1.5 to 2.9 ns of decision slack.
     - make release-pnr lane tables (record 2026-12-23-release-538b26f)
   * - R32
     - gap
     - 5.5, 5.7, 8.5
     - A length of 65,535 spans more payloads than a lane can hold, and the SA then waits for the gap timer while commits of every SA in the lane are refused.
     - Holds. A length above 1,500 bytes now drops the rest of its payload
       at once with status 0x1C, and the drain resumes at the next payload's
       block offset (section 5.5).
     - Subsystem length_above_bound and tb_top:drop_length_above_bound pass
       (make test-subsystem-short at 85498f7, make test-top-short at
       6d3a9db)
   * - R33
     - gap
     - I/O Timing 5.1
     - The preset of the fabric usb_oe_n register is not stated to be asynchronous.
     - Does not hold for the design, whose preset is asynchronous. Section 5.1
       now says so.
     - Wording
   * - R34
     - gap
     - I/O Timing 5
     - No rule covers the bus turnaround between the device's and the chip's drivers now that OE# comes from a fabric flip-flop.
     - Holds as a gap in the documents. Section 5.1 now gives the idle cycle
       in each direction and bounds OE# by its setup row.
     - Wording; the turnaround is not checked by a test
   * - R35
     - gap
     - Floorplan 4, I/O Timing 5
     - No routed run with the bridge region is named, the carry chains of the region are not stated, and the flag limit is the FPGA register's setup.
     - Holds. Record 2026-12-22-usb-bridge-region routes the region (the
       carry chain feed cells stay free, and HeAP legalised the region in
       its usual time). Section 5 of the I/O Timing Budgets now gives the
       fabric limit of the flags.
     - Record 2026-12-22-usb-bridge-region; make io-budget
   * - R36
     - gap
     - Clock and Reset Plan 1.1, 4, 5
     - The plan's routed evidence predates the changes under review.
     - Holds. The crossing, hold and network results of the release place and
       route replace them: on seeds 2 to 4 of commit 538b26f every one of
       2,581 crossing paths is within its bound and no hold input lies inside
       the 0.1 ns allowance. The release of core_reset with 2.0 ns of
       network insertion added keeps at least 4.350 ns of setup slack on
       those seeds (R12).
     - make release-pnr crossing and hold checks (record
       2026-12-23-release-538b26f)
   * - R37
     - gap
     - 7.4, 8.4
     - After a core release a decap lane waits about 1,864 cycles more for its SA read, and the outer receive FIFO's outcome at line rate is not stated.
     - Holds. The lane takes the first frame after the release and then
       nothing until its SA read returns, 2,056 cycles after the release. At
       line rate the outer FIFO cuts the next frame when the first starts
       less than about 377 cycles after the release, and also drops the one
       after it below about 357, each counted in RX_OVERFLOW_DROPS. The port
       sends XOFF and XON, because PAUSE_ENABLE returns to 0xFF, and a far
       end that obeys them loses only the cut frame. The frames lost would
       be dropped as SA mismatches anyway unless the host enables their SA
       within about 2,600 cycles. Sections 7.4 and 8.4 now say so. The RTL
       is unchanged.
     - make test-rgmii, rgmii_outer_release_tb over twelve release phases
       with the lane's intake modelled, pass at 247d6c4, and a copy
       expecting one drop fewer fails. make test-top-outer-release, the
       whole design with the far end ignoring and obeying PAUSE, with the
       run checker, pass at 4a724fa
   * - R38
     - note
     - 8.11
     - The syndrome tree has 22 to 29 inputs, not 21 to 29.
     - Holds. Section 8.11 now gives 22 to 29 with the check bit.
     - Wording
   * - R39
     - note
     - 8.7
     - Section 8.7 says only the classifier blocks are bound and tunnel t is on row t.
     - Holds. Section 8.7 now refers to the floorplan.
     - Wording
   * - R40
     - note
     - Floorplan 1, 5
     - The floorplan still describes the static placer.
     - Holds. Sections 1 and 5 now say which results are HeAP's.
     - Wording
   * - R41
     - note
     - Clock and Reset Plan 2
     - The trace document sets the SDRAM clock phase to 6.0 ns, the routed PLL to 7.5 ns.
     - Holds. The PLL was set to the centred 6.0 ns (commit 74068c8), and
       every short top-level case then read the trace back wrong, because
       that bench has no pin delays. The phase stays at 7.5 ns, inside the
       window with 0.78 ns of read setup, and the Clock and Reset Plan
       (section 2) and the I/O Timing Budgets give the reason.
     - make io-budget SDRAM rows at 7.5 ns; test-top-short failed at 74068c8
       and passes at 462e626 (7.5 ns)
   * - R42
     - note
     - Interface 2.2
     - The interface still says the SDRAM controller is not built.
     - Holds. Section 2.2 now gives the pins during an sdram reset and the
       ring copy's extra cycle.
     - Wording
   * - R43
     - note
     - 8.5
     - The backlog sentence should cover the one-cycle ECC stall.
     - Holds. Section 8.5 now names it.
     - Wording
   * - R44
     - note
     - Floorplan 3
     - The readout FIFO stays in the top row, about 70 rows from the USB data registers.
     - Holds. The usb_clk paths from the readout FIFO are timed by nextpnr
       within the 60 MHz period (91.23 MHz in record
       2026-12-22-usb-bridge-region).
     - make release-pnr usb_clk figure

1.6 Review of the per-SA drop-reason counters
---------------------------------------------

The plan of the per-SA drop-reason counters and their trace trigger was
reviewed before design work by a reviewer who had only the requirements, the
plan and the documents of release 1.0. Each finding was checked against the
specification, the interface document and the merge RTL, and the plan was
fixed as stated. Section numbers refer to the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An inner frame classified to SA 17 and passed on ends with a bad FCS.
       The classifier writes a frame record with status 0x01 and the encap
       lane a packet-dropped record with reason 0x01, so one packet counts
       twice. A refusal of payload n gives a status 0x18 frame record, an
       event 0x12 record and a window-moved record that counts n again.
     - serious
     - Each dropped object is counted at one record (section 11.2). The
       frame record of a frame already passed on has argument bit 0 set and
       is not counted. Event 0x12 is not counted. Sequence numbers declared
       lost count only from gap, window-moved and flush records, at index
       16, so a refused payload counts once as refused and, when its number
       is declared lost, once under index 16, which must equal SA context
       word 4.
     - Model unit tests test_errored_forwarded_frame_counts_once and
       test_refusal_counts_once pass. tb_top:drop_errored_and_refusal passes
       (make test-top-short at 6d3a9db): the errored forwarded frame raises
       reason 0 by one and the refusal reason 24 by one. Every top-level run
       compares each counter with the trace, the model and SA context words
       4 to 7.
   * - D2
     - An outer receive clock stops after 40 bytes. The frame record has
       status 0x15 and SA 0, so SA 0 gains a drop that it never had, and an
       encap SA 0 would take a decap reason. A stale SPI after a rekey gives
       the same record as a disabled SA.
     - serious
     - Record bit 64 is SA known (section 2.5). The classifier sets it after
       word 0 has matched tunnel and direction, the decap lane after SPI,
       tunnel and direction have matched. The merge keeps it and only such
       records are counted.
     - Model unit tests test_cut_frame_counts_nothing,
       test_non_esp_frame_counts_nothing and
       test_stale_spi_counts_nothing_and_disabled_sa_counts pass.
       tb_top:drop_sa_unknown, with a cut outer frame, a non-ESP outer frame
       and a stale SPI after a rekey, passes with no per-SA counter changed
       by them (make test-top-short at 6d3a9db).
   * - D3
     - The host reads the counter of SA 255 in the first cycles after a core
       release. The clear has reached about word 4, so the read returns the
       count from before the reset, or on the ASIC build the macro's
       power-up contents. Holding the lane streams for the 2,048-cycle clear
       would put about 5 KB into every inner receive FIFO and send PAUSE.
     - serious
     - The clear runs from the release cycle under traffic. Words at or
       above the clear pointer read as zero, an update's write-back goes
       ahead of the clear, and a host clear during the clear does nothing
       (section 11.5). No record carries SA known before the SA context's
       own clear of the same length ends, so no update reaches a word above
       the pointer.
     - Partly covered. make test-drop-counters reads SA 255 in the release
       cycle on both builds and passes its reset_clear case; its
       clear_above_pointer case is a listed miss, because the unit would
       lose such an update. tb_top:drop_counters_core_release reads the 16
       counters of SA 255 queued behind the core reset write (all 0) and
       counts drops on SA 255 in both epochs, without checking the cycle of
       each answer. Every top-level reset case reads a counter right after
       its release (Top-Level Testbench, section 2.11). Drops during the
       clear cannot be made through the pins (README known issue 12).
   * - D4
     - A refusal gives three records within one round of the merge's 13
       sources. A decap lane's two-entry queue is full when the third
       arrives, so the window-moved record is dropped and MERGE_LOST
       becomes 1.
     - serious
     - Section 11.8 derives each source's burst and sizes the queues at
       four entries for each classifier and the SA context and sixteen for
       each lane. MERGE_LOST nonzero fails every run. A loss of all four
       outer links at once still overflows the lane queues, a known limit.
       This replaces row 3 of section 1.3.
     - Model unit tests in test_merge.py pass, and the release depths lose
       the record there. tb_top:drop_refusal_merge_busy refuses payloads on
       all four tunnels in one cycle in line-rate traffic with MERGE_LOST 0
       (make test-top-short at 6d3a9db), without proof that all 13 sources
       are busy in one round. The full-length lossy and line-rate runs
       with the counters read back and the trigger armed pass with
       MERGE_LOST 0 (make release at 78623c8, record
       2026-12-24-release-78623c8).
   * - D5
     - The host triggers on every SA, reason index 3, threshold 1, meaning a
       decap reason. An outer link drops, an encap SA's index 3 (outer link
       down) goes from 0 to 1, and the trigger matches it.
     - serious
     - The reason mask is 32 bits, encap reasons in bits 15:0 and decap
       reasons in bits 31:16 (Trace Capture and Readout, section 2.2).
     - tb_top:drop_trigger_decap_not_encap passes (make test-top-short at
       6d3a9db), and the trigger case of make test-drop-counters matches
       mask bits 19 and 21 and not encap indexes 3 and 5.
   * - D6
     - One SA at 59,018 payloads a second through a 1.2 s outage arrives
       more than 65,536 sequence numbers beyond the window. The count does
       not fit the 16-bit count field of the window-moved record, so the
       counters that add the record take a wrapped value while SA context
       word 4 adds the full count.
     - minor
     - Count bits 31:16 go in the argument of events 0x10, 0x11 and 0x13,
       and every counter adds the 32-bit count (section 2.5).
     - Model unit tests test_count_split_above_65536 and
       test_jump_beyond_65536_counts_the_whole_count pass.
       tb_top:drop_window_jump_32_bit passes (make test-top-short at
       6d3a9db), and make test-drop-counters adds counts above 65,535 and
       wraps a counter past 2^32.

1.7 Review of the logic reductions
----------------------------------

The changes that cut the design from 80,532 to 74,175 LUT cells (record
2026-12-24-design-size-reduction) were reviewed against the specification,
the interface document and the RTL of commit 1793f6e by working corner cases
through them: resets and clock-enable gaps in mid-operation, wrap-around,
full queues, simultaneous events, host rewrites of SA words between close
and send, shared block-RAM rows and the cycle timers' periods. The merge
queues' timestamp rebuild and age bound, the decap lane's narrower queue
entries and shared compares, the transmitter's reads of SA words 0 and 1,
the SECDED groups (proved equal to the old encoder and decoder), the cycle
timers, the gray-coded port counts and the 1024 x 18 block wiring were
found sound. One fault was found, and it was already in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the outer link down, the transmitter discards queued payloads
       one every three cycles against a quiesce mark of 2. The done count
       equals the mark in cycles 11 to 13 only, while a discard record is
       pending and then the requester waits on a closer read. The next
       discard passes the mark, and the quiesce completes only after 256
       more payloads, never if traffic stops, so no quiesced bit, no event
       0x21 and no closed lane gate.
     - serious
     - The lane keeps a flag once the done count has reached the mark in
       the transmitter phase, and completes on it with the other
       conditions (commit ca99935, after commit 78623c8 of the release run).
     - make test-quiesce-mark (in test-core-units) passes and catches a
       copy that completes on the equality alone. The release run did
       not include the fix.
