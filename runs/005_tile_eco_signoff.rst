.. ===========================================================================
.. 005_tile_eco_signoff.rst
.. Tile ECO, first tile sign-off and the own checks
.. ===========================================================================

===========================================================
Runs 6 and 7: tile ECO, tile sign-off and the own checks
===========================================================

1. What was run
===============

Run 6 built commit 13c0b2f on run 5's routed tile: parasitics extracted in
a session of their own, the ECO stage (slew and hold repair on them, with
the HB delay cells allowed, then a detailed route of the changed nets), fill
and GDS, with eight threads. The full ``signoff run`` of the tile followed,
on the partition of run 5, whose own run had passed. The own checks ran on
both levels' final databases and on the sign-off netlists and parasitics.

2. ECO
======

The ECO stage started from the flow's figures on extracted wires below and
ended as shown. The detailed route of the 1,984 changed nets ended with no
router violation::

   [INFO RSZ-0046] Found 974 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 974 hold buffers.
   eco: 980 cells added, 1984 nets to reroute

=====================  ==========  ==========
Figure (flow, FF/SS)   Before ECO  After ECO
=====================  ==========  ==========
Hold WNS, FF (ps)      -15.4       -2.2
Hold TNS, FF (ps)      -4,916.6    -2.2
Setup WNS, SS (ps)     +34.7       +34.8
Pins over slew         106         repaired
Hold buffer area       10.4%       14.1%
Cells                  17,421      18,401
=====================  ==========  ==========

With the HB cells the repair took one delay cell an endpoint. A first trial
with buffers only took 1,303. The hold buffers now stand at 14.1% of the
tile's cell area, over the 10% target.

3. Tile sign-off
================

The tile's run ended as below, with 25 checks passed::

   SIGNOFF FAIL gemv_tile (not signed off): 25 passed; failed: rtl, ir,
   slack, electrical

Setup passed in every mode with +104.4 ps at SS, and DRC, LVS, routing,
crossings (with the entries of commit 13c0b2f), the gate-level runs on both
netlists, mutants (28 of 30, 17 of 20), coverage, power (163 mW, of which
131.6 mW are the four partitions of run 5) and the levels check passed. The
failures are listed below.

===========  ==============================================================
Check        Finding
===========  ==============================================================
ir           6.05% on VDD and 4.94% on VSS against 1.9%, worst at the
             partitions' supply pins (42.3 mV)
slack        hold -2.2 ps at FF in every mode, one scan input
             (``u_result_collector/word_data[30]/SI``)
electrical   15 pins over the 0.32 ns slew limit at SS, worst 0.644 ns
             at ``output1537/A``, and one over 23 fF
rtl          read-data bits, the SRAMs' write data and three handshake
             registers unmatched against the RTL
===========  ==============================================================

The partitions' 132 mW reaches their M6 pins only through the tile's M7
straps, 0.544 um wide and 10.8 um apart, from the M8 and M9 mesh above.
A rough estimate, one partition's 47 mA shared by about nine such straps and
carried up to 25 um from an M8 strap, gives tens of millivolts, the size of
the drop found, so the next grid gives M7 over the partitions much more
width.

The rtl points are registers that synthesis merged (the read-data bits that
only ``ID`` sets, the single BIST data bit), named after a port net
(``gemv_rounds``) or re-encoded (the handshake state machines). Listing them
as moved registers made the check worse (79 registers unmatched), so the
entry was not kept. Equivalence of the final against the synthesized
netlist passed.

4. Own checks
=============

The own checks gave the results below. The flat checks read both levels'
sign-off netlists and SPEF, the others the final databases.

====================  ======================================  ======
Check                 Result                                  Limit
====================  ======================================  ======
clock_insertion       561.5 ps at SS                          600 ps
clock_skew            113.2 ps at SS, 74.6 ps at FF           100 ps
timing_flat_setup     +54.3 ps, func at SS                    0
timing_flat_hold      -2.2 ps, func at FF, one scan input     0
slvt_share            partition 23.2%, tile 11.7%             28%
hold_buffers          partition 5.99%, tile 14.11%            10%
chains                24 chains, 743/744 and 704/705 flops    1,200
scan_shift            every chain of both levels              pass
x_check               7 control outputs known after reset     pass
====================  ======================================  ======

The latest flop is in a partition (561.5 ps) and the earliest is a tile
register (448.3 ps). The trunk's delay chain set the tile's registers to the
partitions' mean arrival on estimated wires, and the routed trunk is slower
than its estimate, so the partitions' registers now arrive late against the
tile's at both corners. The same cause put the hold misses on the bank
inputs and so drove the hold buffer count. The flat hold miss is the scan
input of a collector register, whose path the ECO's repair did not reach.

5. Runs 7 and 8
===============

The ECO's margins were raised to 8 ps of hold and 25% of slew (commit
fd1c310) and the stage was run again on run 5's routed tile. It inserted
1,050 delay cells and repaired 287 slew violations, and its detailed route
ended with no router violation. The flow's final report then gave +0.4 ps
of hold at FF and +30.1 ps of setup at SS, with hold buffers at 14.39% of
the cell area.

The own checks on run 7 gave the results below.

====================  ======================================  ======
Check                 Result                                  Limit
====================  ======================================  ======
clock_insertion       567.6 ps at SS                          600 ps
clock_skew            114.4 ps at SS                          100 ps
timing_flat_setup     -75.8 ps, func at SS, ``scan_in[15]``   0
timing_flat_hold      +0.4 ps, func at FF                     0
hold_buffers          tile 14.39%                             10%
x_check               7 control outputs known after reset     pass
====================  ======================================  ======

The flat setup miss is the at-speed path from ``scan_in[15]`` into
partition 3, where the ECO's slew repair had put an ``HB1xp67`` delay cell
as a wire buffer (197 ps on one stage). The ECO frees the HB cells only for
hold repair since commit 788b056. Run 8 built that commit's ECO on run 5's
routed tile: no HB cell drives a wire, and the flow ended with +0.9 ps of
hold at FF and +30.1 ps of setup at SS. Run 7's sign-off run ended as below::

   SIGNOFF FAIL gemv_tile (not signed off): 26 passed; failed: ir,
   electrical; open: rtl

Slack passed in every mode and corner (+45.3 ps of setup at SS, +0.4 ps of
hold at FF). IR drop was unchanged (6.05% and 4.94%). Electrical found 13
pins over the 0.32 ns slew limit at SS, all on the vector loader's long
nets (worst 0.664 ns at ``u_vector_loader/place7150/A``), and one wire
buffer at 26.6 fF against 23 fF. Run 8 has had no sign-off run.

6. Next
=======

The trunk must be balanced on wires that match the routed ones: the trunk's
nets get a wide, double-spaced rule on M6 and M7 and are routed before the
delay chain is sized, or the chain is sized again after global routing.
That should bring the flat skew under 100 ps and most of the tile's hold
buffers back out. It needs a new tile build from the clock tree stage.
