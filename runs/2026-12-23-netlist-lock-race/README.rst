===========================================================
Top-level netlist smoke case: PLL lock race at core release
===========================================================

1 Runs
======

The top-level smoke case was run on the RTL and on the shoal_top netlist
of commit 538b26f, which commit 918af37 leaves unchanged. Both benches were
built with a copy of tb_top.v that logs, with their simulation times, the
board reset, both PLL locks, the main lock synchronizer and lock count, the
core hold and core release stages, the usb release, capture_enable of the
trace capture, setup_done and the traffic start, every falling edge of
usb_rd_n and the first four SDRAM writes. The RTL bench took the files of
tests/top/top.mk, and the netlist bench the netlist and file list of
``netlist_smoke.py --top-only`` with two compiler jobs. The copy is not
committed. The release's netlist bench was also run once without
``+usb_stall=16``.

2 Cause
=======

The logged events of the two runs are listed below (times in us, core
cycles counted from the first core release).

===============================  =====================  =====================
Event                            RTL                    netlist
===============================  =====================  =====================
board reset released             1.060                  1.060
bridge PLL LOCK                  1.075                  1.075
main PLL LOCK                    2.580                  2.580
lock synchronizer, first stage   2.620                  2.580
lock count at 256                12.900                 12.860
usb reset released               12.091                 12.091
core hold released               13.580                 13.540
core reset released              13.620                 13.580
traffic start                    446.640, cycle 21,651  446.640, cycle 21,653
first SDRAM write                449.898, cycle 21,813  449.898, cycle 21,815
===============================  =====================  =====================

The first event that differs is the lock synchronizer. The main PLL model
set LOCK by a blocking assignment in its process on the rising edge of
CLKI, which is osc_clk, and the reset controller samples main_locked with
the same edge. The result of that race depends on the order in which the
simulator runs the two processes. The netlist bench took LOCK in the edge
in which it rose, and the RTL bench one edge later. The lock count, the
domain holds and the releases then followed one osc_clk period (40 ns, two
core cycles) apart. The host setup and the traffic run on the bench's own
clocks, so traffic started at the same simulation time, two core cycles
later in the netlist's count, and the first record carried 0x552d against
0x552b. The domains released 40 ns earlier also moved 16 records of the
outer ports by 0 or 8 cycles.

The 66 cycles of record 2026-12-22-netlist-smoke-bridge-fifo (0x518c
against 0x514a) did not compare the netlist with the RTL. The kept captures
of that work show 0x514a and traffic start 20,658 in a netlist run without
the chip stalling, while the stalled netlist run gave 0x518c and start
20,724, and the stalled RTL run of that time 0x518a and start 20,722. The
offset against the RTL was therefore 2 cycles then too. Without
``+usb_stall=16`` the release's netlist bench starts traffic in cycle 21,336
instead of 21,653, with its first record at 0x53f0.

3 Fix
=====

sim/ecp5/EHXPLLL.v now changes LOCK by nonblocking assignments, so that a
flop clocked by CLKI takes each change one edge later in both benches. The
RTL bench already took the rise then, and its smoke capture after the change
is identical to the one of the CI run at 538b26f. The model's checks for a
lost input fall on osc_clk edges too, and the RTL bench used to take the
fall in the same edge. In main_pll_unlock and main_pll_receive_reset the
domains therefore now enter reset 40 ns later (666.34 us against 666.30 us).
tb_reset_watch.v logged no LOCK fall of either PLL before the change and
logs both now (main_pll at 666.18 us, bridge_pll at 586.72 us), and both
cases pass. ``netlist_smoke.py`` now also
runs the top-level smoke case on the RTL bench and fails when the core
release, the traffic start or any record timestamp of the netlist run
differs from the RTL's by more than ``--cycle-bound`` core cycles (0 by
default), or when a record differs in another field. On the captures of
538b26f it failed as expected::

    FAIL netlist timing against the RTL: core release at 13580000 ps against
    13620000 ps on the RTL (-2 cycles); traffic starts in cycle 21653 against
    21651 on the RTL; trace record 0 at timestamp 0x0000552d against
    0x0000552b on the RTL (+2 cycles); ...

The figures before and after the change are listed below.

==============================  ===========  ==============  ==============
Figure                          RTL          netlist before  netlist after
==============================  ===========  ==============  ==============
lock synchronizer takes LOCK    2.62 us      2.58 us         2.62 us
core reset released             13.62 us     13.58 us        13.62 us
traffic start (core cycle)      21,651       21,653          21,651
first record timestamp          0x552b       0x552d          0x552b
records with another timestamp  none         207 of 214      none
==============================  ===========  ==============  ==============

With the changed model, ``netlist_smoke.py --top-only --jobs 2`` passed at
commit 2b0c3b5::

    PASS top-level smoke on the netlist: 40 passed, 0 failed (178 s)
    PASS netlist timing against the RTL: core release at 13620000 ps, first
    record at 0x0000552b, 214 records, largest timestamp difference 0 cycles
    (bound 0)

It took 389 s for synthesis, 1,058 s for the netlist bench build, 179 s for
the smoke case on the netlist and 74 s for the RTL bench build. The logging
benches rebuilt with the changed model agreed in every logged event after
time zero, every usb_rd_n edge included. The 57 top-level short cases passed
on the RTL bench of that run with two jobs, and every capture other than
those of main_pll_unlock, main_pll_receive_reset and the reset log of
bridge_pll_unlock is identical to the CI run at 538b26f. make
test-subsystem-short (35 passed), make test-trace (43 passed) and make
four-state (24 output groups known after reset, the planted missing reset
caught), whose Icarus run uses the same PLL model, also passed.

4 Not run
=========

``make netlist-smoke`` as a whole was not run. Its subsystem part, and
with it the counter memory shape check of the subsystem netlist, ran only
as a call of that check on the netlists of the release build. make ci,
place and route and the full-length runs were not run with the changed
model.
