.. ===========================================================================
.. 010_revision_b_mends.rst
.. Revision B with the BIST hold and the TAP sender reset
.. ===========================================================================

==============================================================
Run 13: revision B with the BIST hold and the TAP sender reset
==============================================================

1. What was run
===============

Two defects of the tile's RTL, present in release 1.0 and in revision B as
run 12 left it, were mended in revision B's RTL patch (commit 10fef15):

* A ``START_BIST`` judged as a vector's first beats arrived took one or two
  beats with ``act_ready`` high and dropped them, then ran BIST and dropped
  the rest of the vector. The BIST step now holds ``act_ready`` low and is
  judged three cycles later.
* The TAP's command sender was cleared by ``trst_n`` alone, so with
  ``trst_n`` high from power-up it could raise a request that the core
  answered as aborted, or start BIST on the first ``tck`` edges. It is now
  also cleared by the core reset, through a synchronizer that asserts at
  once and releases on ``tck``, and held clear in Test-Logic-Reset.

The machine's build folder was empty at the start, so release 1.0 was
built again from the committed files in a working build at eight threads:
the partition in 29 minutes, its views, and the tile in 1 h 11 min. The
partition's sign-off (``-j 5``, 30 min, without ``--record``) gave ``SIGNOFF PASS
gemv_partition: 29 passed`` with every recorded figure equal to
``runs/signoff.csv`` (``PASS record 17 of 17``). The tile's own sign-off of
release 1.0 was not run again. The ECO (``make eco`` at four threads) and
revision B's sign-off then ran on that build. This is a working build, not
the clean ``make signoff`` of revision B.

2. Bench
========

The bench patch adds two steps and changes one (verification document,
section 2). On the RTL patch of the parent of 10fef15 they fail as below,
and with the present patch every run passes (``--only lock,design,bench``:
``PASS bench 17 of 17``)::

   ERROR 2650.0 ns tap_reset: ERROR reads 00000080 after a core reset with tck stopped, expected 00
   ERROR 5170.0 ns tap_core_reset: act_ready low for 253 cycles after a TAP start sent in core reset
   ERROR 6135.0 ns tap_core_reset: BIST_STATUS reads 00080000 after a TAP start sent in core reset
   ERROR 17973.0 ns bist_first_beats: timed out waiting for vector_ready with beat 0 4 cycles after START_BIST at phase 0.00, STATUS 10
   ERROR 18008.0 ns bist_first_beats: ERROR 00000010, STATUS 10, BIST_FAIL 00000000 with beat 0 4 cycles after START_BIST at phase 0.00

The ``bist_first_beats`` lines repeat for phase 0.50 and for beat 0 at 5
cycles. ``tap_reset`` expected 0x80 before and expects 0 now, because the
core reset drops the TAP's command in flight.

The four-state check with ``trst_n`` high and ``tck`` stopped throughout
(``TRST_HIGH=1``) was run on the synthesized netlists of both revisions::

   revision B:  PASS x_check  6 control outputs known in all 400 samples after reset with trst_n high
   revision A:  FAIL x_check  1 of 6 control outputs unknown after reset with trst_n high: act_ready

A first version ran ``tck`` after the resets. Without ``trst_n`` a
four-state run keeps the TAP controller unknown through any ``tms``
sequence, and on revision B's RTL that reached ``act_ready``, so ``tck``
stays stopped in the check.

3. ECO
======

The cone stage found 33 endpoints, 4 new registers and 234 cells in their
cones (35 of them synthesis buffers, which the netlist stage leaves out).
The first netlist stage stopped with ``free(): double free detected``: the
TAP sender's endpoints listed some of their old nets more than once, and
the sweep read a destroyed net's handle again. The sweep now remembers the
nets it has destroyed.

The netlist stage then added 208 cells (199 cone cells, 5 port buffers and
the 4 registers) and swept 76. Hold repair on the corrected partition views
inserted 62 hold buffers and took the worst hold slack from -0.66 ps to
+8.02 ps on the flow's parasitics, and 492 nets lost their wires.

The route stage's first run ended after six rounds with one fault left::

   round 1: 89 markers, 45 among release 1.0's wiring alone, 44 on rerouted nets
   ...
   round 6: 46 markers, 45 among release 1.0's wiring alone, 1 on rerouted nets
   splice_wires: fault Corner Spacing: net:net6629 net:clknet_leaf_7_core_clk_regs at (3.5820, 135.2080) - (3.6000, 135.2110) on Layer M3

The same fault stood from round 5 on. The clock net is never rerouted and
stays special wiring to the router, which does not apply the corner rule
against it, so each round put ``net6629`` back in the same place. The box
of each fault against a clock wire is now written to a keep-out file, and
later rounds make it, grown by 30 nm (the rule is 20 nm), an obstruction on
its layer. Tried by hand on the sixth round's database, the net was routed
with 0 violations and the checker found 0 faults on rerouted nets. The
rounds were raised from six to eight, and make ran the route stage again
from its first round. It ended after six rounds with 0 faults on rerouted
nets and 700 nets rerouted.

Sign-off on that database (``--record -j 12``) passed ``frozen``,
``equiv``, ``rtl``, ``bench``, ``coverage``, ``gatesim`` and ``placement``
and failed ``lvs``::

   FAIL  lvs          6 of 7 items passed, 958 s
           fail shorts: 1 shorts: clknet_leaf_9_u_result_collector/sample_clock to the inside of u_jtag_tap/u_sender_reset/first_stage$_DFF_PN0_

The legalizer had placed the new reset synchronizer flop under that clock
net's held M2 wire, and ASAP7 flops have M2 inside. The route stage freed a
net whose low-layer wire lies over a new cell, but never a clock net. The
run was stopped, and a clock tree net (``clknet_*``) is now freed where one
of its shapes meets a new cell on a layer that the cell's own pins or
obstructions use. The trunk and the clock ports are never freed. In the
first round this freed exactly the shorted net, where freeing every clock
net with an M1 or M2 wire over a new cell would have freed 13. The route
stage was run again by make:

=====  =======  ==================  ============  =========  ========
Round  Markers  Release 1.0 wiring  On rerouted   Keep-outs  Rerouted
=====  =======  ==================  ============  =========  ========
1      84       44                  40            0          654
2      55       44                  11            1          689
3      47       44                  3             2          696
4      46       44                  2             2          696
5      46       44                  2             2          697
6      44       44                  0             2          698
=====  =======  ==================  ============  =========  ========

The keep-outs column counts the boxes in force while the round routed.
Every splice found 0 mismatches on the kept nets, the clock trunk's
included. The 44 markers in release 1.0's wiring lie among nets that no
round rerouted. The six rounds took 18.4 min of routing and 15.0 min of
splice and check. The flow's final report gives setup +17.8 ps and hold
+8.0 ps on its own extraction, 16,605 cells and 2,305.1 um2.

4. Sign-off
===========

``signoff run signoff/gemv_tile_revb.toml --record -j 14`` on the final
database (configuration of commit 6ddd87d) took 1 h 48 min and ended::

   PASS  frozen       6 of 6 items passed, 309 s
   PASS  lvs          7 of 7 items passed, 1754 s
   PASS  mutants      2 of 2 items passed, 2130 s
   PASS  slack        96 of 96 items passed, 3736 s
   PASS  routing      5 of 5 items passed, 6501 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gemv_tile-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures, recorded in ``runs/signoff.csv``, are below.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
setup, every mode (SS)      +55.2 ps
hold, every mode (FF)       +8.0 ps
frozen                      cells_added=270 cells_removed=76 cells_resized=0
                            cells_moved=0 nets_rerouted=761
goals                       0 cells moved (at most 0), 270 cells added (at
                            most 400), 761 nets rerouted (at most 1,500)
power at the workload (TT)  162.6 mW (estimate)
static IR drop              1.24% (estimate)
mutants                     27 of 30, 17 of 20 in control
coverage                    99.7% of lines, 99.4% of branches
bench, gate-level runs      17 of 17, 24 of 24
DRC                         0 violations on the 212 sampled windows
==========================  ==================================================

Five of the six survivors are those that the verification document lists
in section 7. The sixth is new with the patch: ``first_stage`` of the TAP
sender's reset synchronizer never reset, which releases the sender one
``tck`` edge early. Only a start whose Update-DR ends on the second
``tck`` edge after the core reset ends can show it. A check added to
``tap_core_reset`` after this run (commit 53be758) does that. With it the
bench passes on the patched RTL (``PASS bench 17 of 17``), and with the
mutant applied by hand to a copy it fails::

   ERROR 8567.0 ns tap_core_reset: act_ready low for 387 cycles after a TAP start on the second tck edge after reset

The mutation check itself was not run again. ``frozen`` counts 761
rerouted nets where the route stage rerouted 698; as in run 12, the
difference was not traced.

5. Own checks
=============

The own checks ran on the ECO's final database, the partition's final
database and the sign-off exports of both levels.

=====================  ===================================================
Check                  Result
=====================  ===================================================
SLVT share             partition 23.2%, tile 13.4%
hold buffers           partition 5.99%, tile 9.93% (2,507 cells)
flat insertion, skew   546.8 ps and 77.5 ps (SS), 374.1 ps and 48.3 ps (FF)
flat setup             +54.1 ps (func, SS)
flat hold              +4.3 ps (func, FF), on a scan path in partition 1
unknown outputs        7 of 7 known in all 400 samples after reset, and 6
                       of 6 (``tdo`` not judged) with ``trst_n`` high and
                       ``tck`` stopped
scan shift             24 of 24 chains, and 5 of 5 in the partition alone
chains                 pass, chains 20 to 23 hold 701 to 703 flops
=====================  ===================================================

The partial-sum paths of partition 0, which run 12 read at +9.07 ps flat
at FF on the flow's parasitics, were not read on their own in this run.
The flat check's worst hold path lies elsewhere at +4.3 ps.

6. Before and after
===================

=======================  =================  ===============  ===============
Figure                   1.0 (run 13)       B, run 12        B, run 13
=======================  =================  ===============  ===============
cells (flow report)      16,411             16,544           16,605
cell area (um2)          2,286.5            2,299.8          2,305.1
sign-off setup / hold    +68.0 / +8.0 ps    +53.4 / +8.0 ps  +55.2 / +8.0 ps
flat setup / hold (ps)   +54.0 / +0.4       +54.1 / +4.3     +54.1 / +4.3
hold buffers             9.73%              9.95%            9.93%
cells added / removed    --                 156 / 23         270 / 76
nets rerouted (frozen)   --                 424              761
=======================  =================  ===============  ===============

Release 1.0's sign-off and flat figures are those of runs 10 and 11. In run
13 the flow's final report of the rebuilt tile gave the same cells and area
as run 11, with setup +22.8 ps and hold +8.0 ps on its own extraction.

7. Open and unchecked
=====================

* Run 13 is not a clean ``make signoff`` of revision B: release 1.0 was
  rebuilt and the ECO run in a working build, and the tile's sign-off of
  release 1.0 was not run again.
* ``signoff run --release`` has not been run on ``gemv_tile-revb``, so
  release 1.1 is not made.
* The further DRC draws (``--seed 1``, ``--seed 2``) and ``make
  handoff-revb`` were not run on this database. The scan chain document and
  the pin map were traced again from it.
* That five ``tck`` cycles with ``tms`` high clear a sender that powered up
  pending rests on reading the RTL. The four-state check covers the
  power-up with ``trst_n`` high only with ``tck`` stopped.
* ``ahb_reset_pulse`` fails, as the verification document lists.
* The tile's hold buffers are 9.93% against 10%.
* The tile's Liberty views carry only the late clock-to-output arc.
