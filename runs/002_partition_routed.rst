.. ===========================================================================
.. 002_partition_routed.rst
.. Partition with scan, clock tree and routing
.. ===========================================================================

==============================================
Run 2: partition with scan, tree and routing
==============================================

1. What was run
===============

The flow stages of commit e59e8ff took the partition from synthesis through
scan replacement, placement with chain stitching, clock tree, global and
detailed routing, fill and GDS, with eight threads. Timing at the last stage
is on parasitics extracted from the routed layout, setup at the slow corner
and hold at the fast one, each corner in its own session. The sign-off
command was not run on this layout, and the tile was not routed.

2. Results by stage
===================

The figures of each stage, from the stage reports, are given below.

===========  ===============  =========  =============  =====  ==========  ============
Stage        Setup WNS (ps)   Hold (ps)  Insertion max  Skew   Cells       Hold buffers
===========  ===============  =========  =============  =====  ==========  ============
placement    +102.7           -9.5       --             --     24,247      0
clock tree   +23.2            +8.4       295 ps         40 ps  27,969      6.3% of area
global rt.   +20.7            +10.0      298 ps         37 ps  28,007      6.4%
routed       +25.5            +5.6       271 ps         42 ps  28,007      6.4%
===========  ===============  =========  =============  =====  ==========  ============

Global routing ended with no overflow. The detailed router's own count fell
over its passes as below, which is from its log::

   [INFO DRT-0199]   Number of violations = 323.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The scan chains hold 3,717 flops in five chains of 743 or 744 flops, each
closed by one ``DLLx1`` lockup latch, and the own chain check passed on the
placed and the routed database. SLVT cells are 23.1% of the cells.

3. Causes and fixes
===================

The first detailed route stopped with DRT-0255 on 24 SRAM pins, because the
SRAMs sat between M4 tracks. The floorplan now snaps each SRAM to the
0.048 um M4 pitch, and the route then finished.

The partition's scan outputs leave from a lockup latch, which launches on
the falling edge, so the half-period scan budget at the tile left no time
for the partition. The scan outputs are now timed in shift mode only, with
a quarter of the shift period at the tile, and every other mode has a false
path to those ports alone, with its reason written in the SDC.

4. Open
=======

* Insertion delay is 271 ps at its worst against the partition budget of
  250 ps, though well inside the 600 ps limit. The tree builder treats the
  47 clock gates as macro sinks and pads the ungated branch, and about
  48 ps is the port's driving cell.
* The SRAM clock pins arrive 28 to 37 ps ahead of their driving registers,
  against 50 ps planned.
* The SPEF reader drops a few nodes of the SRAM clock tap nets, whose
  buffers and nets share names (STA-1652).
* No sign-off run on this layout yet.
