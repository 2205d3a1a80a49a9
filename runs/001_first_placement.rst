.. ===========================================================================
.. 001_first_placement.rst
.. First full-size synthesis and placement
.. ===========================================================================

====================================================
Run 1: first full-size synthesis and placement
====================================================

1. What was run
===============

Commit 64d0f90 was built from a clean checkout by the landing checks
(``make test``), with four flow threads, ORFS synthesis of each level and the
project's own floorplan, power grid and placement stages. The partition was
placed first, its abstract written, and the tile placed on that abstract.
Scan, clock trees and routing were not run.

2. Size and lanes
=================

The partition synthesized to 24,536 cells with 16 lanes, against 25,000
planned, so ``LANES`` stays at 16. The flops come to about 3,700, also near
the 3,800 planned. The figures from the synthesis report and the placement
summary are given below.

=====================  ===============  ===============
Figure                 gemv_partition   gemv_tile
=====================  ===============  ===============
Cells after synthesis  24,536           11,324
Cells after placement  24,153           13,734
Cell area (um2)        3,230.7          1,788.3
Die (um)               100.44 x 100.44  451.44 x 226.80
Utilization            0.506            0.037
SLVT share             25.0%            14.0%
=====================  ===============  ===============

The tile's placed cells include 1,547 port buffers. Its band is mostly
empty, because the die is set by the row of four partitions and the
channels between them, not by the top's own logic.

The partition is 100.44 um square against 98 um estimated, because the
utilization target is counted after the 8 to 12% of area that scan flops
add. Utilization with that allowance is 0.566.

3. Timing
=========

Both levels meet setup at placement with margin. The worst partition paths,
from the placement report by unit, are listed below.

======================================  ==========
Path (start unit to end unit)           Slack (ps)
======================================  ==========
``u_accumulator`` to ``u_accumulator``  +103.8
``u_adder_tree`` to ``u_accumulator``   +152.1
port to ``u_memory_bist``               +206.6
port to ``u_control``                   +253.0
======================================  ==========

The two-cycle FP32 accumulate loop is the critical path, as expected. It
holds about 100 ps of margin for the clock tree and routing. The tile's worst
path runs from ``cmd_ready`` into the sequencer's command registers at
+266.6 ps. Hold shows -13.5 ps (partition) and -9.3 ps (tile) with ideal
clocks. It is repaired after the clock tree.

4. Not checked
==============

Scan, the clock trees, routing, extraction and every sign-off check that
needs a routed layout. The early sign-off checks (constraints, exceptions,
taps) passed at both levels in the same run.
