==================================================
Full-length top-level runs with 10,000 frames
==================================================

1 Runs
======

The full-length cases of tests/top/run_top.py were raised to 10,000 frames
per inner port, an even mix of 64 to 1,518 bytes, eight SAs per tunnel and
eight rules per classifier, and run on the real top level in Verilator
through its pins. The line-rate case sends at 100 % load through a channel
that keeps order. The lossy case sends at 80 % load with a window of 8
through a channel that drops, duplicates, corrupts and reorders one outer
frame in every 128. The runs below were made.

=========  =======  ============================  ==========  ============
Case       Commit   Trace taken                   Wall time   Result
=========  =======  ============================  ==========  ============
line_rate  31c51d8  inside the design             2,135 s     pass, 38/38
line_rate  c462027  inside the design             2,043 s     pass, 38/38
line_rate  0b2314b  back over the bridge pins     1,872 s     pass, 40/40
lossy      31c51d8  inside the design             2,580 s     cycle limit
lossy      c462027  inside the design             2,761 s     fail, 27/38
=========  =======  ============================  ==========  ============

2 Line rate
===========

The run at 0b2314b, with the trace read back over the USB FIFO bridge after
the traffic, reads::

    PASS tb_top:line_rate: 40 passed, 0 failed (1872 s)
    port 0: 10000 frames, 7909220 bytes, 100.0 % of line rate
    port 3: 10000 frames, 7866410 bytes, 100.0 % of line rate
    port 4: 3804 frames, 7965576 bytes, 98.8 % of line rate
    port 7: 3785 frames, 7925790 bytes, 98.8 % of line rate
    PAUSE frames per port: 0 0 0 0 0 0 0 0
    trace: 70318 records read back, 70318 in the last epoch,
      RECORDS_WRITTEN 70318, RECORDS_LOST 0, MERGE_LOST 0

Ports 1 and 2 carried 100.0 % and ports 5 and 6 98.8 % as well. The rates
are the decap output on the inner ports and the encap output on the outer
ports, taken between the 5 % and the 95 % frame of each port. Each tunnel
used at most 13 of 18 encap buffers (mean 9.0 to 9.2), 8 open payloads and
12 of 16 decap slots (mean 9.2 to 9.6). Every frame and every trace record
read back equals the model.

3 Lossy channel
===============

The first lossy run stopped at the bench's limit of 4,000,000 traffic
cycles before its last frames were delivered, because each dropped payload
holds its SA for the gap timer of 100,000 cycles, so the limit of both
full-length cases was raised to 12,000,000 (commit c462027). The run at
c462027 then completed and failed 11 of 38 checks. The first is the design's
own count of a lost trace record::

    FAIL trace: trace capture lost 1 records
    FAIL decap 1: SA 164 held a payload above head 0x18e from cycle 4034225
      to 4135902 without a gap declaration (and 1 more)
    FAIL counters: t1.DECAP_KEPT = 160, model 155 (and 70 more)

The others are the channel, decap, inner and loss checks of tunnels 1 to 3
and the counter comparison. Every decap lane used all 16 slots (mean 14.1
to 14.4). The inner ports delivered 1,284 to 1,390 frames at 9.6 to 10.0 %
of line rate, because every tunnel ran out of decap slots (README known
issue 31). Record 2026-12-22-lossy-hold-release traces eight of the eleven
failures to the checker's channel model, which released a held frame later
than both benches do, and the other three to the lost trace record (README
known issue 12). With the corrected checker the kept capture fails three
checks.

4 Not checked
=============

The lossy run was not made with the trace read back over the bridge.
