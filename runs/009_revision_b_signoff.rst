.. ===========================================================================
.. 009_revision_b_signoff.rst
.. Revision B routed in rounds, judged by sign-off and handed off
.. ===========================================================================

==========================================================
Run 12: revision B routed in rounds and judged by sign-off
==========================================================

1. What was run
===============

Run 11 left revision B with 25 corner-to-corner spacing faults on M2 and M3
around the ECO's rerouted nets, and three ``haddr`` ports without a buffer.
Run 12 fixes the route stage and judges the ECO on the corrected partition
views. The ECO stages of commit 39b5326 were run with ``make eco`` (eight
threads) in a working build whose release 1.0 files are those of run 11's
clean rebuild of 33e97df (the final databases and GDS of both levels were
compared byte for byte). The netlist stage's results of run 11 on the
corrected views (commit 2f2a913, whose ECO inputs are unchanged since) were
reused, and the route stage and everything after it were run again. The
partition's sign-off output of run 11 was placed beside the tile's, as
``make signoff`` leaves it. This is not the clean ``make signoff`` of
revision B (section 8).

2. Corner faults against held wires
===================================

The router's own checker (``drt::check_drc``) was run over the AHB-Lite and
TAP area of run 11's ECO on the corrected views. It found 20 corner spacing
markers on M2 and M3, each between a net that the route stage had routed and
a net that it had held. None lay between two routed nets, and release 1.0's
final tile showed no corner marker in the same area. The route stage turns
every held net into special wiring, and its router does not apply the
corner rule between its own wires and special wiring, so it reported no
fault.

The route stage now runs in rounds. After each splice, the checker reads
the spliced database over the area of every net rerouted so far. The nets
of each fault that involves a rerouted net are routed again in the next
round, from the spliced database, with every other wire held, and clock
nets are never rerouted. Faults among nets that no round has rerouted lie
in release 1.0's wiring and are only counted. The stage printed::

   round 1: 65 markers, 43 among release 1.0's wiring alone, 22 on rerouted nets, 40 nets to route again, 380 nets rerouted so far
   round 2: 46 markers, 43 among release 1.0's wiring alone, 3 on rerouted nets, 6 nets to route again, 401 nets rerouted so far
   round 3: 44 markers, 43 among release 1.0's wiring alone, 1 on rerouted nets, 2 nets to route again, 403 nets rerouted so far
   round 4: 43 markers, 43 among release 1.0's wiring alone, 0 on rerouted nets, 0 nets to route again, 404 nets rerouted so far

Every round's splice compared the wiring of every other net with its
start and found 0 mismatches, so the nets that no round listed, the 16
clock trunk nets among them, keep release 1.0's wiring. The 43 markers of
release 1.0's wiring (29 end-of-line keep-out, 5 end-of-line spacing, 6
metal spacing, 3 corner spacing) are all among the 51 markers that the
checker reports on release 1.0's own final tile over the same area, with
the same rule and box. The other 8 of those 51 lay on one rerouted net and
on ``psum_b[5]``. Sign-off's ``routing`` and ``drc`` passed release 1.0
in runs 10 and 11. A
first version, which rerouted every listed net in each round and freed
only the held neighbours, left 21, 9 and 5 faults in its first three
rounds and was replaced. The four rounds took 241, 129, 86 and 72 s of
routing and about 115 s of splice and check each, 16.5 minutes in all.

3. Sign-off
===========

``signoff run signoff/gemv_tile_revb.toml --record -j 8`` on the routed
database (commit 39b5326) ran for 2 h 3 min beside the hand-off and the DRC
draws and ended::

   SIGNOFF FAIL gemv_tile-revb (not signed off): 26 passed; failed: routing,
   drc, electrical, levels; not applicable: antenna, rebuilt, faults, record

``routing``, ``drc`` and ``electrical`` failed only on their pending rows,
under which nothing failed any more (``remove the row``): the corner faults
and the unbuffered ``haddr`` ports were gone. ``levels`` failed because the
working build held no sign-off run of the partition (``no run of its own
has judged this GDS``), and for the same reason ``power`` counted the
partitions with nothing, 31.0 mW in place of 162.6 mW. The pending rows
were removed, and run 11's sign-off output of the partition (``SIGNOFF
PASS``, on a GDS equal byte for byte to this build's) was placed beside the
tile's, as ``make signoff`` leaves it. The review of the configuration
then found that the ECO's bounds had never been entered as goals, so they
were added (commit b5572d4) and the run was started again, at 14 threads.

The second run, on the configuration of commit b5572d4 with the
partition's sign-off output in place, took 1 h 45 min and ended::

   PASS  frozen       6 of 6 items passed
   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS gemv_tile-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures, recorded in ``runs/signoff.csv``, are below.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
setup, every mode (SS)      +53.4 ps (release 1.0 on its own views: +68.0 ps)
hold, every mode (FF)       +8.0 ps
frozen                      cells_added=156 cells_removed=23 cells_resized=0
                            cells_moved=0 nets_rerouted=424
goals                       0 cells moved (at most 0), 156 cells added (at
                            most 400), 424 nets rerouted (at most 1,500)
power at the workload (TT)  162.6 mW (estimate)
static IR drop              1.24% (estimate)
mutants                     93.3% and 85.0% in control (28 of 30, 17 of 20)
coverage                    100% of lines, 99.6% of branches
bench, gate-level runs      17 of 17, 24 of 24
DRC                         0 violations on the 212 sampled windows
==========================  ==================================================

Setup is 14.6 ps lower than release 1.0's. The corrected partition views
derate the partition's input checks, so the tile's worst setup path, into a
partition input, now reads close to the flat figure (+54.1 ps), as the run
11 record (section 4) found on the flow's timing. ``frozen`` counts 424
rerouted nets where the route stage rerouted 404; the difference was not
traced.

4. Own checks
=============

The own checks ran on the ECO's final database and on the sign-off
export of the first run above, which holds the same database. The flat
timing took the partition's netlist and parasitics from run 11's partition
sign-off.

=====================  ===========================================
Check                  Result
=====================  ===========================================
SLVT share             partition 23.2%, tile 13.3%
hold buffers           partition 5.99%, tile 9.95% (2,507 cells)
flat insertion, skew   546.8 ps and 77.5 ps (SS), 374.1 ps and 48.3 ps (FF)
flat setup             +54.1 ps (func, SS)
flat hold              +4.3 ps (func, FF), on a scan path in partition 1
unknown outputs        7 of 7 known in all 400 samples after reset
scan shift             24 of 24 chains, and 5 of 5 in the partition alone
chains                 pass, chains 20 to 23 hold 701 to 703 flops
=====================  ===========================================

The worst flat hold path through partition 0's partial-sum outputs was
also read, at FF in func mode, on the flow's parasitics of the tile: +9.07
ps, from ``psum_a[29]`` to ``word_data[29]`` of the result collector.
Release 1.0 read +0.4 ps on these paths.

5. Hand-off
===========

``make handoff-revb`` (four threads, 15 minutes) wrote revision B's views
and read each back. Every line of both read-back reports passed: the LEF
and the three Liberty views of each level, and the netlist, SPEF and SDC
of each mode. The tile's read-back gave a worst setup slack of 55.0 ps and
hold of 26.9 ps at the slow corner in func, capture and bist. The scan
chain definitions were traced again from the ECO's database
(``doc/scan_chains_revision_b.rst``: chain 23 has 703 flops), and the pin
map came out equal to release 1.0's apart from its header line.

6. Further DRC draws (V2)
=========================

Two further draws of the tile's DRC windows were run on the ECO's GDS,
each with its own ``--out``, at three threads beside the other work::

   signoff run signoff/gemv_tile_revb.toml --only drc --seed 1  ->  PASS drc 3 of 3 items (212 windows), 1 h 54 min
   signoff run signoff/gemv_tile_revb.toml --only drc --seed 2  ->  PASS drc 3 of 3 items (212 windows), 1 h 54 min

Each draw checks 212 of the 1,058 windows. How far the three draws
overlap was not computed, so the total coverage is not stated.

7. Before and after
===================

=======================  =================  ===============  ===============
Figure                   1.0 (run 11)       B, run 11        B, run 12
=======================  =================  ===============  ===============
cells (flow report)      16,411             16,544           16,544
cell area (um2)          2,286.5            2,299.8          2,299.8
flat setup / hold (ps)   +54.0 / +0.4       +54.1 / +4.3     +54.1 / +4.3
hold buffers             9.73%              9.95%            9.95%
corner faults (checker)  --                 22 (checker)     0
nets rerouted (stage)    --                 380              404
=======================  =================  ===============  ===============

8. Open and unchecked
=====================

* Run 12 is not a clean ``make signoff`` of revision B: the ECO ran in a
  working build on run 11's rebuild of release 1.0, and the netlist
  stage's result of run 11 was reused.
* ``signoff run --release`` has not been run on ``gemv_tile-revb``, so
  release 1.1 is not made.
* ``ahb_reset_pulse`` fails, as ``doc/verification.rst`` lists.
* The tile's hold buffers are 9.95% against 10%.
* The tile's Liberty views carry only the late clock-to-output arc.

