.. ===========================================================================
.. 011_revision_b_clean_run.rst
.. Clean make signoff of both revisions, and release 1.1
.. ===========================================================================

=========================================================
Run 14: clean make signoff of both revisions, release 1.1
=========================================================

1. What was run
===============

``make signoff`` was run from a clean clone of commit 8b33b10 with
``build/`` linked to an empty folder, at the Makefile's thread counts
(eight flow threads, four for the ECO's stages, six for the partition's and
release 1.0 tile's sign-off and eight for revision B's, each with
``--record``). It started at 05:16. When this record was written, at 10:50, every stage,
the partition's and revision B's sign-off and revision B's release run had
ended, but the release 1.0 tile's sign-off (19 checks passed, none failed)
had not, so ``make signoff`` had not yet ended and its exit status is not
known. The own checks were run by the same make targets on the clean
build's databases beside it, into folders of their own (section 3).

The partition was routed in 27 minutes and the tile in 1 h 11 min. The
ECO's views took 13 minutes, and its netlist, route and finish stages 46
minutes. Every final database is the same as run 13's. The DEF and netlist
of each level and the ECO compare equal byte for byte, and so do the SPEF
files apart from their date lines. The ECO's six route rounds gave the
same figures as in run 13::

   splice_wires: checker over [0.0, 0.0, 177.4, 226.8] um: 84 markers, 44 among release 1.0's wiring alone, 40 on rerouted nets, 67 nets to route again, 654 nets rerouted so far, 88.3 s
   ...
   splice_wires: checker over [0.0, 0.0, 177.4, 226.8] um: 44 markers, 44 among release 1.0's wiring alone, 0 on rerouted nets, 0 nets to route again, 698 nets rerouted so far, 76.1 s

The flow's final report of revision B gives 16,605 cells, 2,305.1 um2,
setup +17.8 ps and hold +8.0 ps on its own extraction, as in run 13.

Beside the ECO's sign-off, ``signoff run signoff/gemv_tile_revb.toml
--release -j 6`` was started at 08:01 on the same build from a checkout of
commit 0296df7, with its own ``--out``. The commits between 8b33b10 and
0296df7 change only the interface and integration documents.

2. Sign-off
===========

The partition's sign-off ended::

   SIGNOFF PASS gemv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision B's sign-off (``--record -j 8``, 2 h 15 min beside two other
runs) ended as below. Its recorded figures equal ``runs/signoff.csv``, so
the file did not change::

   PASS  frozen       6 of 6 items passed, 502 s
   PASS  bench        17 of 17 items passed, 1974 s
   PASS  mutants      2 of 2 items passed, 5004 s
   PASS  slack        96 of 96 items passed, 5580 s
   PASS  ir           2 of 2 items passed, 8067 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gemv_tile-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The release run (``--release -j 6``, 08:01 to 10:24) ended::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gemv_tile-revb: 31 passed; not applicable: antenna, rebuilt, faults

Every figure is run 13's (setup +55.2 ps SS, hold +8.0 ps FF, frozen
cells_added=270 cells_removed=76 cells_moved=0 nets_rerouted=761, IR
1.24% VDD and 1.02% VSS, 162.6 mW, DRC 0 on 212 windows, lvs pass, coverage
99.7% and 99.4%) except mutants, which are now 28 of 30 and 17 of 20 in
control. The survivor of run 13, ``first_stage`` of the TAP sender's reset
synchronizer never reset, is caught by the check that commit 53be758 added
to ``tap_core_reset``.

3. Own checks
=============

``make -k checks`` with the chain checks ran on both revisions' final
databases and sign-off exports of this build, with exit status 0 for
each.

=====================  ============================  ==========================
Check                  Release 1.0                   Revision B
=====================  ============================  ==========================
SLVT share             partition 23.2%, tile 13.2%   tile 13.4%
hold buffers           partition 5.99%, tile 9.73%   tile 9.93% (2,507 cells)
flat insertion, skew   546.8 ps, 77.5 ps (SS)        546.8 ps, 77.5 ps (SS)
flat setup             +54.0 ps (SS)                 +54.1 ps (SS)
flat hold              +0.4 ps (FF)                  +4.3 ps (FF)
unknown outputs        7 of 7 known                  7 of 7, and 6 of 6 with
                                                     ``trst_n`` high
scan shift             24 of 24, 5 of 5              24 of 24, 5 of 5
chains                 pass                          pass (701 to 703 at the
                                                     top)
=====================  ============================  ==========================

4. Rerouted nets
================

``frozen`` counts 761 rerouted nets where the route stage reports 698.
Both databases were read net by net (wire records, shapes and pins of
release 1.0's final tile against revision B's) to find the difference:

* 270 nets are new, 76 are gone and 415 are in both with other wires, 761
  in all. The 76 are the outputs of the 76 swept cells, which the route
  stage never sees.
* Of the route stage's 698 nets, 13 came back with exactly their release
  1.0 wiring (11 with the same records, 2 with the same shapes in another
  order), so ``frozen`` does not count them. Three of them were freed over
  a new cell and ten were sent back by a fault against a neighbour.
* 698 - 13 + 76 = 761. Every net whose wiring changed is one that the
  netlist stage changed (new nets, pins added or lost, hold buffers and
  port buffers), one freed over a new cell, or one sent back by a fault.
  No other net changed. Power and ground wiring is unchanged, and the
  restored fillers touch no signal net.

Four clock nets were rerouted (one freed over the new synchronizer flop,
three that gained a new register's clock pin). In release 1.0 they used M2
and M3 only, and now reach M4 to M6, because the route stage reads no
Liberty view and so gives every clock net the clock layers. Sign-off's
timing and clock checks passed with them.

5. Further checks
=================

``make handoff-revb`` on the clean build ended with exit status 0, and
every read-back line passed (tile at slow: setup 55.0 ps, hold 26.9 ps in
func, capture and bist). The scan chain document equals
``doc/scan_chains_revision_b.rst``, and the pin map equals release 1.0's
apart from its header line.

The further DRC draws ran on run 13's database in the working build, whose
DEF equals this run's byte for byte::

   signoff run signoff/gemv_tile_revb.toml --only drc --seed 1  ->  PASS drc 3 of 3 items (212 windows), 6243 s
   signoff run signoff/gemv_tile_revb.toml --only drc --seed 2  ->  PASS drc 3 of 3 items (212 windows), 5299 s

The overlap between the three draws was not computed.

6. Open and unchecked
=====================

* The release 1.0 tile's sign-off in this run had not ended when this
  record was written, so ``make signoff`` has no exit status here. Release
  1.0 was signed off in run 10 and rebuilt with PASS in run 11.
* ``ahb_reset_pulse`` fails, as the verification document lists.
* The tile's hold buffers are 9.93% against 10%.
* The tile's Liberty views carry only the late clock-to-output arc.
* That five ``tck`` cycles with ``tms`` high clear a sender that powered up
  pending rests on reading the RTL.
