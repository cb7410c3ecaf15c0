==================================================================
Transmit enables, router2's congestion weight and untimed routing
==================================================================

1 Starting point
================

On 1c67584 seeds 8 and 4 routed and met every clock but tx_clk (124.22 and
115.86 MHz, record 2026-12-24-bottom-rows). Both tx_clk worst paths ended
on a clock enable of an inner port's transmit side:

* Seed 8, port 3: transmit_fifo.read_hold through four LUTs to the enable
  of the transmit MAC's 36-bit word buffer (fanout 38), 8.05 ns, of which
  4.56 ns on the enable net from (10,76) to (10,84).
* Seed 4, port 1: the PAUSE refresh timer's state through its 21-bit
  final-state compare to its own step enable, 8.63 ns, 7.52 ns of it
  routing between (37,23) and (26,4).

The sink of the seed 8 path was read from its routed netlist: every load of
the enable net is a flop of rgmii_tx_mac.v's sequencer block.

2 Changes
=========

Two RTL changes and one router setting were made (92532dc), and a bench
for the timer was added (bfc7180).

==============  ===============================================  ===========
Unit            Change                                           Path
==============  ===============================================  ===========
rgmii_tx_mac    The word buffer loads on every clock in which    seed 8
                the sequencer would take a word, so its enable
                no longer sees the FIFO's hold and valid.
                current_valid alone marks a loaded word.
cycle_timer     done is a flop set on the step out of the        seed 4
                state before the final one, so the step enable
                no longer waits for the wide compare.
route setting   router2/currCongWeightMult 1.0 in place of       routing
                0.05, from the two of twelve seeds that 1.0
                routed on 415c41d and 1c67584.
==============  ===============================================  ===========

The RGMII benches (make test-rgmii, with the new cycle timer bench and its
planted off-by-one case), lint and CI from a fresh clone of 92532dc (17 of
17 steps in 31 minutes beside ten place-and-route runs, with the listed
miss tb_top:counter_forwarding) passed. make units-compare at 92532dc passes:
decap lanes +3.9 to +4.6 % over 918af37, shoal_top 73,491 LUTs and 201
block RAMs, 74,742 LUT cells placed.

3 Place and route on 92532dc
============================

Seeds 1 to 5 were run with the committed floorplan, and seeds 1 to 5 with a
floorplan that swaps the SA context's eight blocks (row 70) with the trace
ring's six (row 22), both with the multiplier of 1.0 and up to ten runs side
by side. The table gives the least overuse that router2 reached and the
last figure before the runs were stopped by hand.

=========  ====  ==============  ===================  ==================
Floorplan  Seed  HeAP time (s)   Least overuse        Last read
                                 (wires, iteration)   (wires, iteration)
=========  ====  ==============  ===================  ==================
committed  1     1,153           1,114 at 43          33,942 at 82
committed  2     1,501           2,571 at 32          17,181 at 60
committed  3     1,879           1,757 at 33          36,977 at 73
committed  4     1,351           4,296 at 23          21,099 at 45
committed  5     1,284           1,703 at 36          25,934 at 64
swapped    1     --              no legal placement   --
swapped    3     1,555           1,322 at 32          16,153 at 71
swapped    5     1,462           1,090 at 37          29,764 at 83
=========  ====  ==============  ===================  ==================

Seed 1 of the swapped plan stopped in legalization ("Unable to find legal
placement for cell host.reg_request", a host bridge flop). Seeds 2 and 4 of
the swapped plan were stopped in HeAP together with the others, so the
swapped plan has no routing figure better than the committed one. No seed
routed, so the two RTL changes have no routed tx_clk figure.

4 Cause found in the router
===========================

The nextpnr source was read (router2.cc at commit 071bfd7 of the public
repository, not the 0.11.1 release itself). Two points explain the runs:

* router2 adds currCongWeightMult to its present-congestion weight after
  each iteration. It does not multiply. With 1.0 the weight rises from 5 to
  about 80 by iteration 75, and the overuse of every seed above grew
  tenfold from its least value while the wire count rose from about 1.45
  to 1.54 million. The route setting's comment said "multiplies" and is
  corrected.
* Every congestion cost of an arc is scaled by max(0.05, 1 - crit^2). The
  near-critical arcs of each clock pair therefore take overused wires at a
  twentieth of the cost, and raising the present-congestion weight pushes
  only the other nets aside.

Routing the timing-driven placement with the timing_driven setting off
gives every arc the full congestion cost. nextpnr takes that setting from
the netlist, so placement and routing must run as two processes. A flow
that does so (placement with --no-route, a copy of the placed netlist with
timing_driven 0 and the router settings, routing with --no-pack
--no-place) was tried on a small design, where it routes and reports
timing. On the full design its first run routed with router1, because the
placed netlist carried the placement run's router setting, and failed in
router1. A second placement with router2 on the command line placed seed
1, and router2 without timing stopped in its first iteration on a short
arc:

::

  ERROR: Failed to route arc 8.0 of net 'subsystem.classify[0].unit.fifo_pop',
  from X27/Y33/F5_SLICE to X27/Y35/D5_SLICE.

The cause was not found in the time left. The two-process flow is
therefore not part of the committed flow.

5 Not done
==========

No seed of 92532dc routed, so release 1.1 is not made and make release was
not run. The two RTL changes are checked by simulation only. Untimed
routing of a timing-driven placement is the next step, with the tx_clk and
core_clk figures it gives on seeds 1 to 4.
