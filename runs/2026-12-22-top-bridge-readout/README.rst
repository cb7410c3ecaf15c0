==========================================================================
Top-level bench reads the trace and the counters back over the host bridge
==========================================================================

1 Runs
======

The top-level bench was changed so that the checker reads only what the
host reads back over the USB FIFO bridge pins: the trace ring through the
readout command 0xA3 and every counter of the register map. The bench and
its checks are described in shoal-iptfs Top-Level Testbench, section 2.4.
The short set ran on the commit that adds this record, the coverage build on
747cdd5 (main merged at 8511c15, the same RTL), the trace line-rate release
run on 4429475, and the netlist smoke case (section 5) on a netlist
synthesized from the RTL of 747cdd5.

2 Cause and fix
===============

Before this work tb_top.v wrote the record stream of
``dut.subsystem.trace_valid`` to trace.txt, so the trace path from the
record FIFO through the SDRAM ring and the readout FIFO to the bridge pins
was checked by the trace bench only, and the counters read back at the end
were a partial list. The host model now arms the trace once the ring is
ready, polls the ring between timed commands and reads it to its end after
the traffic. run_top.py adds every counter of the map to the read-back list
of each case. check_run.py finds the epochs of a run by the fall of the
timestamps, cuts a run at the last readout that emptied the ring before an
sdram, board or main PLL reset, and accepts the records that a core reset
loses in the core side of the record FIFO.

Two faults were found and fixed on the way. The SA context took a word 0
write that disables an enabled SA and changes its SPI, which the
specification's disable, quiesce and rekey section refuses (commit 33b79ca,
found by host_protocol, the unit bench reference corrected with it). The
occupancy monitor read the gauges of tunnels 1 to 3 at 17 counter words a
lane where the lane has 18 (commit aa9b787), so the occupancy limits of
those tunnels had been checked against other counters. The smoke case on
the synthesized netlist fails, and its cause was not found (section 5).

3 Short set
===========

``make test-top-short TOP_JOBS=5`` ran the 56 cases in 13 min 27 s on a
shared machine. All 56 passed, with no listed miss, and the three new
planted faults were caught. The lines of the new cases are listed below::

    PASS tb_top:trace_line_rate_minimum: 40 passed, 0 failed (84 s)
        trace: 4067 records read back, 4067 in the last epoch,
        RECORDS_WRITTEN 4067, RECORDS_LOST 0, MERGE_LOST 0
    PASS tb_top:host_protocol: 40 passed, 0 failed (62 s)
    PASS tb_top:planted_trace_byte: planted fault caught by check classify 1
    PASS tb_top:planted_trace_lost: planted fault caught by check trace readout
    PASS tb_top:planted_counter: planted fault caught by check counters

The figures of the set before and after are listed below. The earlier
figures are those of the README at commit dbf6764.

===========================  ====================  =====================
Figure                       dbf6764               747cdd5
===========================  ====================  =====================
cases                        51                    56
planted faults               4                     7
trace checked from           design signal         bridge pins
registers read back, smoke   204                   390
time                         16 min, 2 jobs        13 min 27 s, 5 jobs
===========================  ====================  =====================

The release run ``make test-top-trace-long`` (5,000 64-byte frames into every
port at line rate) passed on 4429475 in 7 min 8 s::

    PASS tb_top:trace_line_rate_minimum_long: 40 passed, 0 failed (427 s)
        trace: 40468 records read back, 40468 in the last epoch,
        RECORDS_WRITTEN 40468, RECORDS_LOST 0, MERGE_LOST 0

Of the 40,468 records, 40,000 are frame records, one for every frame sent,
and 468 are payload closes. 191 readout commands were sent.

4 Line coverage
===============

``make coverage-top TOP_JOBS=4`` on 747cdd5 built the bench with line
coverage and ran the 56 short cases. 55 passed. outer_rxc_loss_line_rate
failed on sa161.w7.low, the errored count of an SA whose frame was cut
inside its header, which the checker then compared and now does not
(tests/top/README.rst, section 5). The measured RTL files hold 4,581 lines,
of which 4,296 were covered, 93.8 % against the 90 % target. The target
itself fails in this build, because the ASIC wrappers (rtl/asic) are
compiled only by the subsystem bench of ``make coverage``, which was not
run. The table below gives every file with line points. The earlier figures
are those of ``make coverage`` at 43dc7fb (both benches, 86.3 % of 4,261
lines), for the files that it listed below 90 %.

=============================  =====  =======  =======  ==============
File                           Lines  Covered  Percent  43dc7fb
=============================  =====  =======  =======  ==============
rtl/common/secded_decode.v     4      3        75.0 %
rtl/core/decap_drain.v         250    236      94.4 %
rtl/core/decap_lane.v          14     9        64.3 %   64.3 %
rtl/core/decap_realign.v       103    100      97.1 %
rtl/core/decap_receive.v       69     66       95.7 %
rtl/core/decap_requester.v     61     60       98.4 %
rtl/core/decap_window.v        617    585      94.8 %
rtl/core/encap_closer.v        115    89       77.4 %
rtl/core/encap_fifo.v          12     12       100.0 %
rtl/core/encap_lane.v          153    151      98.7 %
rtl/core/encap_packer.v        401    375      93.5 %   89.9 %
rtl/core/encap_transmitter.v   139    135      97.1 %
rtl/core/event_counters.v      104    96       92.3 %   87.0 %
rtl/core/inner_classifier.v    243    215      88.5 %   88.5 %
rtl/core/iptfs_subsystem.v     43     43       100.0 %  76.9 %
rtl/core/register_file.v       252    247      98.0 %   70.6 %
rtl/core/sa_context.v          169    164      97.0 %
rtl/core/trace_capture.v       158    126      79.7 %   38.4 %
rtl/core/trace_merge.v         70     58       82.9 %   82.9 %
rtl/fpga/clock_divider.v       5      4        80.0 %
rtl/fpga/sram_macro_1r1w.v     9      9        100.0 %
rtl/shell/async_fifo.v         121    121      100.0 %
rtl/shell/cdc_bit_sync.v       4      4        100.0 %
rtl/shell/cdc_handshake.v      25     24       96.0 %
rtl/shell/cdc_stat_counter.v   25     25       100.0 %
rtl/shell/crc32_d8.v           6      6        100.0 %
rtl/shell/host_bridge.v        235    227      96.6 %   79.9 %
rtl/shell/pause_control.v      31     29       93.5 %   61.5 %
rtl/shell/port_counter_bank.v  80     59       73.8 %   66.2 %
rtl/shell/reset_controller.v   85     85       100.0 %
rtl/shell/reset_release.v      4      4        100.0 %
rtl/shell/rgmii_port.v         142    140      98.6 %
rtl/shell/rgmii_rx_elastic.v   41     41       100.0 %
rtl/shell/rgmii_rx_mac.v       189    171      90.5 %   86.4 %
rtl/shell/rgmii_tx_mac.v       201    194      96.5 %   80.3 %
rtl/shell/sdram_controller.v   163    162      99.4 %   87.2 %
rtl/shell/sdram_io.v           4      4        100.0 %
rtl/shell/shoal_top.v          3      3        100.0 %
rtl/shell/trace_buffer.v       149    132      88.6 %   56.8 %
rtl/shell/trace_fifo.v         82     82       100.0 %
total                          4,581  4,296    93.8 %   86.3 %
=============================  =====  =======  =======  ==============

Files that the bench compiles but that hold no line points (clock_plant,
rgmii_io, usb_io, the FPGA clock gate, the SECDED encoder and the SRAM
wrapper) are not in the table. The trace filters and triggers of
trace_capture.v and the loss paths of trace_merge.v are the largest parts
left, because only the trace bench arms a trigger. The coverage run was
made before the readout FIFO change of section 6, which adds lines to
trace_fifo.v.

5 Netlist smoke
===============

``netlist_smoke.py --top-only`` synthesizes shoal_top with flow/synth.tcl and
PHY_RESET_CYCLES set to 64 (SYNTH_PARAMETERS), writes the netlist and builds
the bench with ``-DNETLIST`` against it, the primitive models of sim/ecp5, a
TRELLIS_IO model of tests/release/models (the library one tests T against z,
which Verilator refuses at the top level) and the yosys cell library. The
steps were run one by one. Synthesis took about 6 min, the bench build 6 to
11 min with four jobs and the smoke case 197 s, against about 40 s on the
RTL. The bench builds on the netlist, and the case fails::

    tb_top: host: readout at @1022 answered 131 of 1299 bytes
    tb_top: host: readout at @20446 answered 995 of 2131 bytes
    FAIL tb_top:smoke: 12 passed, 28 failed; FAIL run: status error

Every register command was answered as host.txt expects (check host
passed), so the bridge and the register path work on the netlist. Run
without ``+usb_stall`` the case completes and reads back 214 records, as on
the RTL, with RECORDS_WRITTEN 214, but in many records a 16-bit half of a
32-bit word reads as zero where the RTL run has ones, in all four words of
the record, and the checker fails on them. The timestamps are also 64
cycles apart from the RTL run, which is a timing difference of its own.

The whole script was then run once on commit 429a39c with
``netlist_smoke.py --top-only`` and failed the same way::

    FAIL top-level smoke on the netlist: FAIL tb_top:smoke: 12 passed,
        28 failed; FAIL run: status error (114 s)
    time top synthesis              357.8 s
    time top netlist bench build    566.4 s
    time top smoke on the netlist   114.3 s

The readout FIFO is mapped to two 1024x18 blocks, which keep two entries in
one row. Holding its even and odd entries in two 512x36 blocks left the
records read back byte for byte the same, so that is not the cause, and the
change was not kept. Whether the halves are lost in the record FIFO, on the
SDRAM pins or in the readout path was not found. The next step is to dump
the SDRAM model's contents at the end of the netlist run and compare them
with the records read back.

6 Not run
=========

The full-length line-rate and lossy runs (10,000 frames per inner port
since main 31c51d8) were not run with the readout. ``make coverage`` with
both benches, ``make ci`` as a whole, the out-of-context timing of the SA
context after its refusal change, and the four-state run were not run. The
reset assertions of tb_reset_watch.v do not run on the netlist build.
