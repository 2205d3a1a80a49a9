.. ===========================================================================
.. 004_partition_pass_tile_routed.rst
.. Partition sign-off pass and first routed tile
.. ===========================================================================

=================================================
Runs 4 and 5: partition pass, first routed tile
=================================================

1. What was run
===============

Run 4 built commit 62d77b8: the partition with M5 straps at 2.7 um, then
the tile on the routed partition's views, both to GDS with eight threads.
The partition had a full ``signoff run``. The tile's run 4 layout was given
the logic, timing, layout and deck checks and the gate-level runs, from a
copy of its files.

Run 5 built commit a7bfb2a, whose RTL changes (handshake receiver, assertions
held until reset) moved the partition's synthesis by 20 cells, so both
levels were built again from synthesis. The partition had a full
``signoff run``, the tile none: its hold misses sent it to the ECO stage of
run 6.

2. Partition
============

The halved M5 pitch brought the VSS drop from 0.539% to under the 0.5%
limit. Run 5's sign-off passed every check that applies::

   SIGNOFF PASS gemv_partition

with the figures below, from sign-off's own extraction.

=======================  =======  =======
Figure                   Run 4    Run 5
=======================  =======  =======
Cells at synthesis       24,532   24,512
Setup slack, SS (ps)     +35.6    +30.0
Hold slack, FF (ps)      +5.9     +1.5
Cell area (um2)          3,838    3,827
Power, workload (mW)     32.9     32.9
Mutants, all / control   25 / 17  pass
=======================  =======  =======

The testbench files changed while run 5's sign-off read them, so its
function checks were repeated on commit bd00117 alone: lock, design, bench,
coverage and the gate-level runs passed there, and mutants (29 of 30 over
all modules, 20 of 20 in control) were measured on the same testbench in a
run of their own.

3. Tile
=======

The tile's detailed route ended with no router violation in both runs
(3,741 and 3,691 violations after the first pass). Sign-off's checks of the
run 4 layout found the items below. IR drop, DRC, LVS, grid, routing, power
and the gate-level runs passed.

===========  ==============================================================
Check        Finding
===========  ==============================================================
slack        hold at FF -3.1 ps, 93 endpoints, all from ``bank_data`` into
             the partitions
electrical   33 pins over the 0.32 ns slew limit at SS, worst 0.377 ns
structure    the lockup latch, 35 AHB-Lite inputs and 9 read-data bits not
             listed with reasons
crossings    113 crossings in each functional mode not listed
rtl          stale: the RTL had changed since the layout
===========  ==============================================================

The flat clock check on run 4 (both levels' sign-off netlists and
parasitics) gave 538.2 ps of insertion delay and 77.6 ps of skew at the
slow corner, against 600 ps and 100 ps.

Run 5's tile ended the flow with -15.4 ps of hold at FF (4.9 ns in all) and
hold buffers at 10.4% of its cell area. The hold misses are the bank inputs
again. The port's hold counts from the mean clock arrival of the tile's
registers, and the delay chain had set that arrival equal to the
partitions' registers at the slow corner, on estimated wires. On the
extracted wires the trunk's 120 um stages take 43 to 66 ps each at FF, and
the partitions are clocked later than the tile's registers at the fast
corner, so their bank inputs need more delay.

4. Fixes that followed
======================

The crossings, the latch and the unused AHB-Lite bits were listed with their
reasons. An ECO stage was added for the tile: parasitics are extracted from
the routed database in a session of their own, and slew and hold are
repaired on them, with the HB delay cells allowed, before the changed nets
are routed again (run 6). The partition's GDS rule also names the database
now: run 5's make had kept run 4's GDS, which LVS caught, and the GDS was
written again before the run 5 sign-off.
