=====================================================
Payload age close and clock gate control: unit runs
=====================================================

1 Changes
=========

The encap lane closes an open payload on its age (reason 0x27, register
ENCAP_AGE_CYCLES, reset 60,000 cycles), and the six clock gates of the
subsystem are driven by CLOCK_GATE_ENABLE and each unit's idle condition
(specification sections 1.4, 4.3 and 8.15). The RTL is at commit b2a810b,
and commit 7d79d65 adds only simulation checks of the gates. The encap lane
gains a second 25-bit stamp per slot, a split stamp, an aged flag per slot,
the age compare in its slot scan and an idle output.

2 Runs
======

The runs below were made on the RTL of commit b2a810b or 7d79d65, as named.

=========================================  =======  ==================================
Command                                    Commit   Result
=========================================  =======  ==================================
make lint                                  7d79d65  clean
make test-model                            fd5e8ba  77 passed
make test-subsystem-short                  b2a810b  27 passed, 0 failed
run_cases.py short, --jobs 1               7d79d65  27 passed, 0 failed
make test-top-short                        b2a810b  32 passed, 0 failed
make test-wrappers                         7d79d65  pass, both planted faults caught
make test-wrapper-builds                   7d79d65  3 passed, planted difference caught
make ooc UNIT=encap_lane SEED=1            b2a810b  77.51 MHz, 2 hold misses
make ooc UNIT=encap_lane SEED=2            7d79d65  78.46 MHz, hold met
make ooc UNIT=sa_context SEED=1            1423fa5  78.89 MHz, hold met
make ooc UNIT=trace_capture SEED=1         1423fa5  118.81 MHz, hold met
make ooc UNIT=decap_lane SEED=1            1423fa5  63.77 MHz, fails 66.7 MHz
=========================================  =======  ==================================

The SA context, trace capture and decap lane RTL is unchanged, and their
out-of-context runs already took clock_enable from a port, so these three
runs only confirm the earlier figures. The decap lane's miss is known issue 4
of the README (63.8 MHz on seed 1).

The out-of-context figures of the encap lane are listed below, against
66.7 MHz. The lane reached 77.3 MHz before the change.

====  ============  ========  ================================================
Seed  Achieved MHz  Slack ns  Hold
====  ============  ========  ================================================
1     77.51         2.091     2 misses of -0.010 ns on block RAM address
                              inputs (buffers block_row[1], ADA6 and ADA9)
2     78.46         2.248     met, worst 0.307 ns
====  ============  ========  ================================================

The misses of seed 1 are of the kind the flow's hold check finds on the
whole design (README, known issue 5), where the 0.1 ns skew margin on a
global network meets a block RAM address input.

3 Age close in a subsystem run
==============================

A sparse stimulus with one SA per tunnel was made with
``gen_stimulus.py --seed 40 --frames 24 --load 3 --sas 1 --idle-cycles 20000
--gap-cycles 100000``, and a write of 3,000 to ENCAP_AGE_CYCLES was added
after the write of ENCAP_IDLE_CYCLES in its host.txt. The subsystem bench ran
it on the ASIC build of b2a810b, and the run checker passed it. All 91
payload closes of the run were age closes (status 0x27), and the frames and
records matched the model. Each close came 2,486 to 3,024 cycles after the
frame-received record of the first packet that followed the tunnel's
previous close. That record is written when the frame ends, and the payload
is opened when the packet's first word reaches the lane, up to about 600
cycles earlier for a long frame, so the spread fits a limit of 3,000 cycles.
The run checker itself does not check when an age or idle close happens. No case of the short subsystem or top-level sets
gives an age close, because no payload in them stays open for 60,000 cycles,
so their captures hold no record with status 0x27.

With gating off, the captures of the 26 short subsystem cases are unchanged.
The same stimuli were run on a subsystem bench built from the RTL of commit
55cc385 (``run_cases.py short --jobs 1``), and every trace, transmit,
counter and host log file of the 26 cases, 286 files in all, was
byte-identical to that of commit 7d79d65.

4 Gating in subsystem runs
==========================

The smoke, lossy_short, outer_link_down_flush and rekey_under_traffic
stimuli of the short set were generated with their options, and a write of
0x1F to CLOCK_GATE_ENABLE was put ahead of the first write of host.txt. A
second copy of each also writes CLOCK_GATE_ENABLE at traffic cycles 4,000 to
36,000 (0x00, 0x1F, 0x05, 0x1A, 0x1F, 0x10, 0x1F), and in the rekey case
around the rekey writes at cycles 30,000 and 70,000. The results are listed
below.

=========================================  ======================================
Run                                        Result
=========================================  ======================================
four cases gated from the start, ASIC      run checker passes, no gate check stops
four cases switched mid-run, ASIC          run checker passes, no gate check stops
four cases switched mid-run, ASIC and      outputs equal in every cycle
FPGA builds compared
CLOCK_GATE_STATUS read after traffic       0x0000001F in smoke and rekey cases
planted SA_QUIET_CYCLES of 0, smoke        stopped by the gate check
=========================================  ======================================

The planted build stopped with::

    ERROR: SA context active behind its closed clock gate

4.1 Not checked
---------------

These gating stimuli and the age close stimulus are not committed, and no
make target runs them. No run compares a gated run with an ungated one,
because gating may delay a frame by a cycle.

In the flat netlist of ``make pnr SEED=1`` at commit 7d79d65, each encap
lane's enable leaves one flip-flop and reaches 314 to 321 inputs (234
flip-flop CE pins, the rest LUT inputs where Yosys merged the enable into
the next-state logic). The SA context's enable reaches 54 inputs. The
enables are not replicated.

5 Whole design
==============

``make pnr SEED=1`` at commit 7d79d65 synthesized and placed the whole
design, but router2 did not converge. Overuse fell to 161 wires by
iteration 311 and then rose again, to 2,245 wires at iteration 604 after
about 60 minutes, when the run was stopped by hand. The placement estimate
of core_clk was 49.69 MHz. No routed figure of the gate enables or of
core_clk exists for this change, and whether the change or the seed caused
the divergence was not checked. The lines below are from the router log::

    Info:     iter=311 wires=1391720 overused=161 overuse=161 archfail=NA
    Info:     iter=491 wires=1399444 overused=902 overuse=903 archfail=NA
    Info:     iter=604 wires=1409094 overused=2238 overuse=2245 archfail=NA
