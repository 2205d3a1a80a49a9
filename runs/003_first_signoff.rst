.. ===========================================================================
.. 003_first_signoff.rst
.. First sign-off of the partition and first tile trials
.. ===========================================================================

=======================================================
Run 3: first partition sign-off and first tile trials
=======================================================

1. What was run
===============

The partition of run 2 was rebuilt from its placement with eight threads
(scripts of commit 62d77b8 before its grid change, so the same layout as run
2 apart from net names) and given to the full ``signoff run``. The tile was
taken through placement, clock tree and global routing on the routed
partition's views, and three trunk variants were compared at its clock tree
stage. The tile's detailed route stopped, so the tile had no sign-off run.

2. Partition sign-off
=====================

The first sign-off run stopped in every check that reads the final netlist,
because an SRAM clock tap buffer and its output net had the same name::

   ERROR: Cannot add cell `\sram_clock_tap_0' because a signal with the same
   name was already created

The tap nets are now named ``sram_clock_tap_N_clock``. With that change the
run gave 24 passes and three failures, listed below. Timing passed in all
four modes at SS, TT and FF on extracted parasitics, with 25.5 ps of setup
and 4.5 ps of hold slack, and DRC and LVS passed.

=============  =========================================================
Check          Failure
=============  =========================================================
structure      ``test_mode`` is an unread input of the partition
ir             VSS drop 0.539% against 0.5%, in the SRAM band
mutants        25 of 30 caught over all modules, against 26
=============  =========================================================

The partition has no reset synchronizer or test multiplexer, so
``test_mode`` is listed as an unread input with that reason. The drop was
worst among the cells in the channels between the SRAMs (3.8 mV) and about
1 mV in the open rows. The thin M1 and M2 rails carry a cell's current to
the nearest M5 strap, and the drop along a rail grows with the square of the
strap pitch, so the partition's M5 pitch was halved to 2.7 um (run 4).

3. Tile trials
==============

The tile's clock tree stage first re-rooted the tree builder's tree behind
the trunk through six wire buffers that its net repair had left near the
corner pin, which added about 300 ps. The trunk now takes them off before it
connects the tree. With the routed partition's views, the partitions' clock
pins arrived at the slow corner as given below, with the tile's registers
balanced to the partitions' registers by the delay chain.

============================  =============  ==================
Trunk stages                  Partition pin  Partition registers
============================  =============  ==================
BUFx12, at most 80 um apart   329 ps         520 ps
BUFx16f, at most 120 um       272 ps         463 ps
BUFx24, at most 160 um        299 ps         489 ps
============================  =============  ==================

BUFx16f at 120 um was taken. Global routing ended with no overflow (8.4% of
the routing resources used). Detailed routing then stopped on 31 pins of
the three 256 x 256 SRAMs::

   [ERROR DRT-0255] Maze Route cannot find path of net
   result_read_data0\[11\] in worker of routeBox ...

The SRAMs stood at y = 142.02 um, off the 0.048 um M4 track pitch on which
their pins lie, which is the fault that run 2 found in the partition. The
tile's SRAMs are now snapped to that pitch too.

4. Not checked
==============

Flat timing and the own checks were not run on these layouts, and the tile
had no sign-off run.
