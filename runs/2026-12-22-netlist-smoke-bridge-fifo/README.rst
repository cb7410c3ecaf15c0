==========================================================
Top-level netlist smoke case: host bridge FIFO row reads
==========================================================

1 Runs
======

shoal_top was synthesized with flow/synth.tcl and PHY_RESET_CYCLES set to 64,
as ``netlist_smoke.py --top-only`` does, at commit 462e626 and again with the
RTL of commit db3b52b. Each netlist bench was built with the script's
Verilator command and file list, but with two jobs instead of four, and the
case was run with ``run_top.py short --only smoke --netlist``. The whole
script was not run. The comparison runs of section 2 used copies of tb_top.v
and sdram_model.v that log the record FIFO, the SDRAM pins, the controller's
read data and both sides of the readout FIFO, and a copy of the DP16KD model
that prints every read it turns to x. None of the copies is committed.

The smoke case on the netlist of 462e626 failed as before::

    tb_top: host: readout at @1022 answered 131 of 1299 bytes
    tb_top: host: readout at @20446 answered 995 of 2131 bytes
    FAIL tb_top:smoke: 12 passed, 28 failed; FAIL run: status error (120 s)

2 Cause
=======

The netlist run and an RTL run of the same stimulus were compared at each
boundary of the trace path. On the netlist the record FIFO gave out the 215
entries it took, the SDRAM model stored the 214 records word for word, the
controller read back the 856 words that the model returned, and the readout
FIFO gave the host bridge the 882 words it was given. The trace was
therefore intact up to the bridge, and the fault lay in its answer FIFO.

The bridge's command and answer FIFOs (512 entries of 8 and 9 bits) are
inferred by yosys into 2048 x 9 DP16KD blocks, which keep two entries in one
row. At 462e626 yosys could not show that the prefetch never reads the entry
being written, so it delayed each block's write by a clock and bypassed it in
the fabric to keep the read-first order of the RTL (WEA comes from a flop fed
by response_push). The block then wrote an entry one clock after the RTL
does, and the answer prefetch read entry 2k in the clock in which the block
wrote entry 2k+1. The DP16KD model returns x for a read of a row being
written, because the block's result for it is not documented, and Verilator
turned the x into zero. The fabric bypass covers only a read of the entry
being written.

The collisions printed by the model in the stalled smoke run are listed
below.

===============================  ===========  ===========
Block                            same entry   other entry
===============================  ===========  ===========
host command FIFO                3,487        0
host answer FIFO                 1,958        466
subsystem event counter memory   582          0
===============================  ===========  ===========

In the bridge FIFOs a read of the same entry is replaced by the bypass and
did no harm. In the
first poll the answer header announced 6 records (word 0x00000006 pushed into
the readout FIFO), but its count byte reached the host as zero. The host
then took the bytes of those records as the next answer, whose count read as
81 (0x51, a timestamp byte), and waited for bytes that never came. In the
run without the chip stalling of record 2026-12-22-top-bridge-readout
(section 5), made on a variant of the readout FIFO, the records kept their
framing and single bytes read as zero (0x000051a9 read back as 0x000000a9),
which that record took for lost 16-bit halves. The RTL cannot show the
fault, because its FIFO memories have no rows.

3 Fix
=====

A read of either bridge FIFO now waits while its row is written in the same
clock or was written in the clock before (commit db3b52b, specification
section 8.7), which is safe with or without the delayed write. With the waits
yosys maps both writes directly, without the delay and bypass. A simulation
check in host_bridge stops any run in which a read meets a write to its row
in either clock. Without the waits the check stopped the RTL smoke case at
its first command (command FIFO entry 0 read while entry 1 was written), and
``make test-trace-rows`` plants the same change in the trace bench and
requires the stop.

The smoke case and the synthesized netlist before and after the fix are
compared below. The cell counts are those of the smoke netlist
(flat_stat.txt), not of the placed build.

==================================  ======================  ======================
Figure                              462e626                 db3b52b
==================================  ======================  ======================
smoke on the netlist                12 passed, 28 failed    40 passed, 0 failed
records read back, netlist          214, 18 in last epoch   214, 214 in last epoch
readout answers cut                 2                       0
smoke on the RTL                    not run here            40 passed, 0 failed
LUT4                                51,836                  51,796
TRELLIS_FF                          40,359                  40,324
==================================  ======================  ======================

The netlist bench of db3b52b also passed trace_line_rate_minimum (4,067 of
4,067 records read back, 251 s) and host_protocol (192 s), both 40 passed,
0 failed. On the RTL of db3b52b ``make test-trace`` passed (43 passed, 0
failed, with the planted faults caught) before test-trace-rows was added to
it, test-trace-rows then caught its fault, and ``run_top.py short`` passed
all 57 top-level cases with three jobs, the planted ones caught.

4 Not run
=========

``make netlist-smoke`` as a whole, the subsystem netlist case, ``make ci``
and place and route were not run on the new RTL. The collision counts after
the fix were not taken, and the netlist of 462e626 was not run without the
chip stalling. The 582 same-entry
collisions of the event counter memory were not examined further than their
addresses. The first record of the netlist run of 462e626 carries timestamp
0x518c against 0x514a on the RTL, 66 core cycles later. The checker does not
see the offset, and its cause was not looked for.
