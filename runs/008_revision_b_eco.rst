.. ===========================================================================
.. 008_revision_b_eco.rst
.. Revision B as an ECO on release 1.0
.. ===========================================================================

=======================================
Run 11: revision B as an ECO on 1.0
=======================================

1. What was run
===============

Revision B (interface document, section 14) is built as an ECO on release
1.0's final tile database. Release 1.0 (commit 33e97df) was first rebuilt
with ``make signoff`` from a clean clone with an empty ``build/`` on this
machine (eight flow threads, as in run 10). Its partition sign-off gave
``SIGNOFF PASS gemv_partition: 28 passed`` with ``lock`` compared, and its
recorded figures equal ``runs/signoff.csv`` line for line. The tile gave
``SIGNOFF PASS gemv_tile: 29 passed``, every own check passed with run 10's
figures (flat setup +54.0 ps, flat hold +0.4 ps, insertion 546.8 ps, skew
77.5 ps), and ``make signoff`` ended with exit status 0 about 4 h 55 min
after it started, with the work below sharing the machine. That rebuild's final partition and tile files were
copied into a working build, and the ECO stages of commit 3b8a29c were run
on them with ``make eco`` (four threads), then ``signoff run`` on the
``gemv_tile-revb`` configuration with ``--record`` (eight threads). This is
not the clean ``make signoff`` that revision B still needs (section 8).
The ECO was run a second time on the corrected partition views of section
4, at commit e3593a4 and again with the port fix of section 8 at 2f2a913,
and judged by the flow's report and the own checks only.

2. The ECO
==========

The patched tile is synthesized with release 1.0's settings. A flat
structural comparison of the two syntheses was tried first and dropped:
the patched synthesis numbered and shaped the cones of untouched modules
differently (894 of 9,054 endpoints differed in structure, most of them in
modules whose RTL is unchanged). The changed endpoints are therefore named
in ``eco/settings.tcl`` from the RTL patch, and the equivalence check of
the final netlist against the patched synthesis proves the rest unchanged.
They are the D inputs of ``hreadyout``, ``transfer``, ``hrdata[1]`` and
the TAP's ``data_shift[28]`` and ``data_shift[29]``, the new ``hresp``
register and the ``hresp`` port.

``eco/cones.tcl`` walks each endpoint's fan-in cone in the patched netlist
back to registers and ports (106 cells, synthesis buffers among them).
``eco/netlist.tcl`` builds the cones into a copy of 1.0's final tile
without the synthesis buffers, with port buffers on the five inputs that
1.0 left unread (``hsize``, ``haddr[1:0]``), and adds ``hresp`` as a scan
flop on the clock net, scan enable and chain of ``hreadyout``. The cones
they replace are swept back to the registers. New cells start at the mean
of their pins and are legalized with every 1.0 cell locked, after fillers
are cleared within 4 um of them. The stage printed::

   eco: 94 cells added, 23 removed by the sweep
   eco: 0 release cells resized by repair and set back
   eco: 354 fillers removed under new cells, 21159 restored, 223 one-site fillers added
   eco: 318 cells added, 377 removed, 0 release cells moved or resized, 176 nets to reroute

Repair added one hold buffer. The flow's timing of the changed tile, on
1.0's extracted parasitics and estimates for the changed nets, read setup
+22.84 ps and hold +8.02 ps before the change and the same after it.

``eco/route_held.py`` reads the DEF in a session of its own, frees the
held nets whose M1 or M2 wiring crosses a new cell (57 nets, none of them a
clock net), turns every other wired net into special wiring, and routes
the 233 remaining nets::

   route_held: 18687 nets held as 318914 special shapes, 233 nets to route
   route_held: 0 violations, 233 nets routed, 0 unrouted, 284.5 s in all

``eco/splice_wires.py`` replays their wires into the database and compares
every net's wiring with the start::

   splice_wires: 18687 kept and 233 replayed nets checked, 0 mismatches, 13.7 s

The clock trunk's 16 nets are among the kept nets, so the trunk's wiring
is that of 1.0. A first route without freeing the nets over new cells
stopped with two shorts that the router could not remove, each between a
new cell's pin and a held wire above it.

The ECO's stages took 77 s (synthesis), 260 s (netlist), 287 s (route),
77 s (splice), 62 s (finish), 52 s (GDS) and 132 s (report), about 16
minutes in all.

3. Frozen figures and bounds
============================

The bounds are the ECO's own targets. They were entered as goals of the
sign-off configuration only in run 12, so run 11's sign-off did not judge
them. The patch's synthesized cone holds 106
cells, of which 94 remain without the synthesis buffers, plus five port
buffers and the new register. Hold repair on the corrected partition views
was expected to pad about 64 partial-sum endpoints with one or two cells
each (finding E3), so the cell bound is 400. Each added cell brings about
two nets, and the nets over new cells that must be freed were estimated at
up to a few hundred, so the net bound is 1,500.

Sign-off's ``frozen`` check compared the ECO's final tile with 1.0's
final tile (run 11 at 3b8a29c) and passed every item: pins, pin order and
outline unchanged, no 1.0 cell moved, and only the 23 swept cells and the
new ``hresp`` sink outside the clock tree, which ``[frozen] except``
lists. Its figures were::

   cells_added=95 cells_removed=23 cells_resized=0 cells_moved=0 nets_rerouted=256

Fillers are not counted as cells there. On the corrected views the
netlist stage added 156 cells (62 of them hold buffers on partition 0's
partial-sum paths into the result collector, as E3 expected) and the route
stage rerouted 380 nets, 82 of them freed from under new cells. Both stay
within the bounds.

4. Partition views (V1)
=======================

Release 1.0's partition views were compared with flat timing on the
rebuild's final databases in ``sta``, with the partition alone and at the
tile, in func mode at both corners. The clock latency that the views carry
(``min/max_clock_tree_path``) is not used in path timing, and clock
reconvergence pessimism removal was the same in all three timings (-15.77
ps at FF, -22.32 ps at SS). The optimism comes from how
``write_timing_model`` writes the arcs:

* each clock-to-output arc is the late arrival, which the tile also takes
  for hold, and no early arc is written;
* the arrival is timed with the SDC's 5 fF load on the pin, but the table
  is anchored as if there were none, so the tile adds its own load on top;
* the derates are not applied when the view is written. The tile derates
  delay arcs once, as flat timing does, but setup and hold arcs are checks
  and are derated nowhere;
* every arc is timed with ideal edges at the clock pin and the inputs.

The decomposition of ``psum_a[0]`` (rise, FF, 5 fF, from the partition's
clock pin) is given below, in ps.

===========================  ==============  ============  ===========  =====
Timing                       Clock latency   Clock to Q    Output path  Total
===========================  ==============  ============  ===========  =====
flat, early, derated         115.00          28.52         24.49        168.01
early, underated             121.05          30.02         25.78        176.85
late, underated              125.50          31.18         26.76        183.45
===========================  ==============  ============  ===========  =====

The 1.0 arc at the tile is 0.95 x (183.45 + 6.37 for the load counted
twice) = 180.33 ps, 12.3 ps after flat: 6.3 ps from the late arrival and
6.0 ps from the load. On the path ``psum_a[21]`` to ``word_data[21]`` at
FF the tile read +12.33 ps on 1.0's view, against +0.41 ps flat. The
tile's +8.0 ps of run 10 was its worst hold, on a scan path, not this one.

``eco/partition_views.tcl`` writes revision B's views from 1.0's unchanged
partition database and parasitics. It adds an early arc beside the late one,
re-anchors the output tables on the arrival at the pin with the SDC load,
adds the output wire's resistance from the SPEF, derates the setup and hold
arcs, tables the late figures against clock and data slew, and gives every
input its capacitance range. The LEF is that of the flow. The figures below
are the tile's worst slack in func mode (ps) on 1.0's view, on the new view
and flat, on the rebuild's final tile.

======================  ==========  ========  ========  =======
Paths                   Check       1.0 view  New view  Flat
======================  ==========  ========  ========  =======
psum, partition 0       FF hold     +12.33    -0.66     +0.41
psum, partition 0       SS hold     +39.84    +14.52    +17.70
psum, partition 0       FF setup    +1031.1   +1035.8   +1037.4
psum, partition 0       SS setup    +942.3    +951.6    +954.1
all partition inputs    FF hold     +16.61    +3.79     +11.87
all partition inputs    SS hold     +95.61    +75.44    +86.88
all partition inputs    FF setup    +379.0    +318.0    +312.4
all partition inputs    SS setup    +150.3    +55.5     +54.0
tile, worst             FF hold     +8.02     -0.66     +0.41
tile, worst             SS setup    +69.1     +55.5     +54.0
======================  ==========  ========  ========  =======

On the new views no psum path and no partition input that a tile register
drives reads better than flat, at either corner, for setup or hold. Bank
inputs at setup read 0.8 to 6 ps better than flat, because the tile SDC's
reference register for port budgets also counts the partitions' registers
in flat timing (a shift of the launch, not of the view). Where the new views
are more pessimistic than flat, it is by 1.0 to 2.6 ps at FF hold and 2.5
to 8.2 ps at SS setup on the outputs. The script takes about 11 minutes a
corner at two threads, against 45 s for the flow's view script.

5. Sign-off
===========

The ECO's database of 3b8a29c, on release 1.0's partition views, was
judged by ``signoff run signoff/gemv_tile_revb.toml --record -j 8``. It
took 2 h 12 min, beside the end of 1.0's tile sign-off, the second ECO run and the own checks, and ended::

   SIGNOFF FAIL gemv_tile-revb (not signed off): 27 passed; failed: routing,
   drc, electrical; not applicable: antenna, rebuilt, faults, record

The three failures were::

   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 14 of 'Min. corner-to-corner spacing between two M2 : 20nm'
         fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: haddr[10], haddr[5], haddr[6]
   FAIL  routing      4 of 6 items passed
         fail rules/Corner_Spacing/M2: 14 (eco_b_net_70 and u_result_streamer/_0384_ at 13.133 156.195 um, ...)
         fail rules/Corner_Spacing/M3: 11 (net1316 and u_ahb_registers/_094_ at 7.659 169.373 um, ...)

``routing`` and ``drc`` see the same 25 corners, all around the rerouted
nets. The route stage's router reported none, so it likely does not apply
the corner rule against wires that it holds as special wiring; this was
not tested. The three ``haddr`` ports are padded in release 1.0 by a hold
cell, which the netlist stage did not take for a port buffer; it does
since 2f2a913. ``frozen``, ``equiv``, ``rtl``, ``structure``, ``bench``
(17 of 17), ``coverage``, ``mutants``, ``gatesim``, ``crossings``,
``slack`` (84 of 84), ``corners``, ``clocks``, ``sdc``, ``ir``, ``lvs``,
``grid``, ``placement``, ``macros``, ``power``, ``levels`` and ``goals``
passed. Its recorded figures, in ``runs/signoff.csv``, equal release
1.0's for setup (+68.0 ps) and hold (+8.0 ps), as expected on 1.0's
views.

6. Own checks on the revision B database
========================================

The own checks on the ECO's final database are listed below, for the run
on release 1.0's views (3b8a29c) and the run on the corrected views with
the port fix. Flat timing was run by ``scripts/check_timing_flat.tcl`` on
the flow's final netlists and SPEF, not on sign-off's export, which is the
same extraction (section 4).

=====================  =========================  =========================
Check                  1.0 views                  corrected views
=====================  =========================  =========================
SLVT share (tile)      13.3%                      13.3%
hold buffers (tile)    9.71% (2,446)              9.95% (2,507)
chains                 pass, chain 23 703 flops   pass, chain 23 703 flops
scan shift             24 of 24 chains pass       not run
flat setup (SS)        not run                    +54.1 ps
flat hold (FF)         not run                    +4.3 ps
x_check, flat clock    not run                    not run
=====================  =========================  =========================

On the corrected views the worst flat hold path is no longer partition 0's
partial sums (+0.4 ps in release 1.0) but a scan path inside partition 1
(+4.3 ps), so the 62 hold buffers of the ECO's repair lifted the psum
paths above it.

7. Before and after
===================

The table below compares release 1.0 (rebuilt, flow report and own checks)
with revision B.

=======================  =================  ==============  ===============
Figure                   1.0 (run 11)       B, 1.0 views    B, corrected
=======================  =================  ==============  ===============
cells (flow report)      16,411             16,483          16,544
cell area (um2)          2,286.5            2,293.6         2,299.8
flow setup / hold (ps)   +22.8 / +8.0       +22.1 / +8.0    +22.1 / +8.0
flat setup / hold (ps)   +54.0 / +0.4       not run         +54.1 / +4.3
hold buffers             9.73%              9.71%           9.95%
SLVT share               13.2%              13.3%           13.3%
insertion, mean (ps)     439.5              439.4           439.4
chain 23 (flops)         702                703             703
nets rerouted            --                 256             380 (stage)
=======================  =================  ==============  ===============

8. Open and unchecked
=====================

* No clean ``make signoff`` with the ECO has been run. Revision B is not
  signed off, and ``--release``, ``make handoff`` for 1.1 and the two extra
  DRC draws (V2) were not run.
* ``drc`` and ``routing`` on the ECO of 3b8a29c found 25 corner-to-corner
  spacing faults (M2 14, M3 11), all around the rerouted nets; release
  1.0's tile has none and the route stage's router reported none. A likely
  cause is that the router does not apply the corner rule against the held
  wires, which the route stage turns into special wiring. This was not
  tested.
* ``electrical`` on the same run found ``haddr[5]``, ``haddr[6]`` and
  ``haddr[10]`` meeting the new cones with no buffer, because release 1.0
  pads those ports with a hold cell; the netlist stage now reads a port
  behind its buffer or hold cell. The fixed stage was not judged by
  sign-off.
* The ECO on the corrected views was judged only by the flow's report and
  the own checks above; sign-off has not run on it.
* The tile's hold buffers on the corrected views are 9.95% against 10%.
* ``ahb_reset_pulse`` fails, as ``doc/verification.rst`` lists.
* The changed endpoints are named by hand from the RTL patch; only the
  equivalence check shows that no other register changed.
