==============================================================
Line coverage of the drop counters, netlist counter trigger
==============================================================

1 Runs
======

All runs were made under nice on the shared machine (load 11 to 15 on 15
cores, other work beside them). ``make netlist-smoke-top`` ran at commit
bacec53. ``make coverage COVERAGE_JOBS=3`` ran at commit 8487191, three
jobs in place of the release's four to stay within three simulations at
once. Before it, the drop counter unit bench and the 38 subsystem short
cases were run alone with the coverage options of the step, to measure the
drop counters quickly.

2 Drop counters
===============

The subsystem bench reaches drop_counters only through its record stream,
and neither it nor the top-level bench gates the unit's clock, because the
trace gate never closes. The lines covered by each set of runs are listed
below.

==========================================  =========  ========
Runs                                        Covered    Percent
==========================================  =========  ========
38 subsystem short cases                    109 / 162  67.3 %
with the unit bench, clock enable tied 1    159 / 162  98.1 %
with the unit case gated_cycles             162 / 162  100.0 %
full ``make coverage`` at 8487191           162 / 162  100.0 %
==========================================  =========  ========

The subsystem cases left the host window (reads, refused writes,
unaligned addresses), the SA clear, decap reason 26, encap reasons 1 and 2
and the ECC counts uncovered. The unit bench covers all of them. The three
lines left after it were the hold branches of a cycle with clock_enable
low. gated_cycles drops the enable on about one edge in three for 4,000
cycles under records, host reads and clears, with the trigger armed on
every SA, and the bench's reference skips the gated edges and requires
every output to hold through them. A copy of drop_counters.v whose record
stages ignore the enable failed the case with 1,809 errors on both
builds, and no other case failed.

3 Whole step
============

The step passed: 95.2 % of 4,942 lines, 112 coverage files merged. The
top-level bench passed 71 of its 72 cases with the listed miss
counter_forwarding, the subsystem bench 38 of 38, and the unit bench 15 of
16 cases on each build with the listed miss clear_above_pointer. The files
named by the task are listed below.

===========================  =========  ========
File                         Covered    Percent
===========================  =========  ========
rtl/core/drop_counters.v     162 / 162  100.0 %
rtl/core/trace_capture.v     145 / 167  86.8 %
rtl/core/trace_merge.v       49 / 60    81.7 %
===========================  =========  ========

The uncovered lines of trace_capture.v and trace_merge.v and their causes
are listed below.

==================================  =================================================
Lines                               Cause
==================================  =================================================
capture 58, 188, 274, merge 82,     hold branch of clock_enable low. The trace gate
177, 182                            is held open, so no run of the design reaches it.
capture 288 to 294                  post-trigger state. Every top-level trigger case
                                    sets POST_TRIGGER_COUNT to 0.
capture 227, 311, 312               records-lost record of capture. The trace FIFO
                                    never refused a record (RECORDS_LOST 0).
capture 234, 302 to 305             skid register of a record tapped after an ARM or
                                    CLEAR command. No ARM met a record in its cycle.
capture 322 to 326                  CLEAR command. No top-level case writes it.
merge 190 to 201                    records-lost record of the merge. MERGE_LOST was
                                    0 in every case, as the queue depths require.
==================================  =================================================

The trace bench of make test-trace (Icarus) drives the post-trigger state,
CLEAR and the ring losses, but it is not part of the step. It passed a
Verilator lint with the step's options, and was not built or run with
coverage.

4 Time of the step
==================

The step took 5,724 s: the top-level bench build 169 s, then the 72
top-level cases 5,550 s, while the unit builds and runs (under 2 minutes)
and the subsystem build and cases (414 s) ended beside the top-level build
and first cases. The cases took 16,392 case-seconds, 96 to 682 s each. At
four jobs that is about 4,100 s of cases on this machine, and twice that
on the release machine by the rule of Release Checks, section 6.2. The
step therefore does not fit its 5,700 s limit, which assumed 58 cases of
about 100 s each. The three benches side by side take the subsystem's
414 s off the step, and the cases remain.

The smoke case was then run three times side by side at commit 8487191:
164 s on the step's top-level bench, 109 s on a bench built with
tests/release/coverage.vlt, which leaves the files under tests/ and sim/
out of coverage, and 111 s on the bench without coverage. The two coverage
benches gave the same figures for every RTL file. The step now builds its
three benches with that file. With the unit bench it still covers
drop_counters.v in 162 of 162 lines. The full step was not run again with
it. At the smoke case's ratio its cases would take about 10,900
case-seconds, about 2,900 s at four jobs here.

5 Netlist smoke with the counter trigger
========================================

``make netlist-smoke-top`` passed at commit bacec53::

    PASS top-level smoke on the netlist: 49 passed, 0 failed (295 s)
    PASS netlist smoke against the RTL: ... 214 records, largest timestamp difference 0 cycles (bound 0)
    PASS top-level drop_trigger_one_sa on the netlist: 52 passed, 0 failed (304 s)
    PASS netlist drop_trigger_one_sa against the RTL: ... 116 records, largest timestamp difference 0 cycles (bound 0)
    PASS early stop expectation caught: 116 trace records against 115 on the RTL

Both builds stored the stop record t=27930, event 0x01, status 0x14, SA 128,
sequence 5. The step took 1,622 s (synthesis 414 s, netlist bench build
903 s, both netlist runs 304 s, with the RTL build and runs beside the
synthesis). The earlier step took 1,266 s under lighter load, and the
smoke case alone took 139 s on the netlist then against 295 s here. The
release time of the step was not measured.
