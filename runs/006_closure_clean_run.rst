.. ===========================================================================
.. 006_closure_clean_run.rst
.. Tile grid, trunk balance, rtl matching and the clean run
.. ===========================================================================

=================================================================
Run 9: tile grid, trunk balance, rtl matching and the clean run
=================================================================

1. What was run
===============

Three fixes were tried on run 8's layout before a full rebuild, each in a
scratch folder: the tile's supply grid, the clock trunk's balance on
extracted wires, and synthesis that keeps flip-flops as written. Run 9 is
``make signoff`` from a clean clone of commit fcd0fe1 with an empty
``build/``, eight threads for the flow and the tile's sign-off and six for
the partition's, which runs beside the tile's build. A first clean run of
574a0b3 stopped in the partition's placement on ``lsort -stable``, which
Tcl 8.6 does not have.

2. IR drop
==========

Run 7 read 6.05% on VDD and 4.94% on VSS against 1.9%, worst at the
partitions. The budget in the specification (section 8.1) traced most of it
to the spread from each bump into 1.6 um mesh straps, which give one net
3.2% of each layer, and the rest to M7 at a 10.8 um pitch. The mesh now has
bundles of seven 2 um straps under each bump row and column on M8 and M9
(2 um is the layers' width limit), and M7 runs at 2.7 um. pdngen dropped
every other strap of a bundle when each strap had its own stripe command,
so one command now takes both nets' bundles.

The grid was judged on run 8's routed tile, its old grid replaced by the new
one (``power_grid.tcl`` on the database with its supply wires and pins
removed), with sign-off's ``ir`` alone::

   Net              : VDD
   Total power      : 1.63e-01 W
   Worstcase IR drop: 8.71e-03 V
   Percentage drop  : 1.24 %

   Net              : VSS
   Worstcase IR drop: 7.12e-03 V
   Percentage drop  : 1.02 %

======  ======  ======  =====
Net     Run 7   New     Limit
======  ======  ======  =====
VDD     6.05%   1.24%   1.9%
VSS     4.94%   1.02%   1.9%
======  ======  ======  =====

The worst point is partition 0's supply node. Run 9 read the same figures
(1.24% and 1.02%); its maps, with the worst point marked, are
``doc/images/gemv_tile_ir_vdd.png`` and ``gemv_tile_ir_vss.png``, drawn by
``make ir-maps``. The total of 163.0 mW in the
report equals the tile's power in sign-off's ``power`` check, 156.9 mW of
it in macros: four partitions at 32.89 mW from the partition's own run, and
the three 256 x 256 SRAMs at their Liberty power plus 6 mW each.

3. Clock trunk
==============

On run 8's extracted wires the flow read partitions 0 and 1 at 303 and
305 ps and partitions 2 and 3 at 284 and 281 ps at their clock pins, and
the tile's own registers at 421 to 506 ps (mean 458) against 446 to 528 ps
for the partitions' registers. The delay chain had been sized on estimated
wires. Balancing after global routing was tried first: the global-route
estimate showed the four pins within 7 ps, so it could not see the split,
and the odb edits left the estimator in a state that ``repair_timing``
rejected (EST-0104). The balance now runs in the ECO on extracted wires,
from one timing of every clock pin, because an edited net loses its
parasitics and reads early. The ECO runs twice.

The first round on run 8's layout padded partitions 2 and 3, added one chain
stage and padded 15 register groups. Its reroute of the trunk's middle net
then moved the split the other way (partitions 0 and 1 at 282 and 284 ps,
2 and 3 at 301 and 298 ps), and the second round padded 0 and 1. The second
round started with no hold violation and setup at +7.8 ps on the flow's
extraction, and inserted 52 hold buffers against 1,051 in the first. The
own flat clock check on the result, with the flow's own extraction of the
tile and sign-off's of the partition, read as follows.

=====================  ======  =========  ======
Figure                 Run 7   Trial      Limit
=====================  ======  =========  ======
Flat insertion, SS     567.6   575.9      600
Flat skew, SS          114.4   85.5       100
Flat skew, FF          75.8    69.9       100
=====================  ======  =========  ======

Partitions 0 and 1 still came about 16 ps after 2 and 3, so the split moved
again in the second round's reroute.

In the trial the hold buffers did not fall: 14.51% of the cell area against
14.34% before it. Tracing each of the 4,391 hold cells to its first load
that is no buffer puts 2,207 on the bank ports' paths into the partitions
and about 2,150 in front of the tile's own registers, most of them fed by
the partitions. Both follow from the tile's own registers being clocked
ahead of the partitions' registers when the flow repairs hold at the
clock-tree and global-route stages: the chain is sized there on estimated
trunk wires (partition pins at 273 ps), while the routed trunk brings them
at about 300 ps. The bank ports' budgets count from the mean arrival of all
core_clk registers, which the tile's 2,668 own registers set. The ECO's
balance comes after those repairs and does not remove their cells.

4. rtl
======

Synthesis had merged equal registers (the ID bits of ``hrdata``, the BIST
write data with ``issue_expect``), recoded six state machines whose next
state also loads a register, and kept bit 9 of ``gemv_rounds``, which no
module reads, while the scan chains made it observable. A canonicalize hook
keeps every register and its encoding and trims the unread bit. On a scratch
placement with scan the unmatched points fell from 808 to none.

5. Results of the clean run
===========================

Run 9 took the partition through the flow in 23 minutes (synthesis 107 s,
placement 192 s, clock tree 218 s, global route 86 s, detailed route
628 s) and the tile in 51 minutes (power grid 196 s, placement 167 s, clock
tree 169 s, global route 131 s, detailed route 708 s, the two ECO rounds
725 and 655 s). The partition's layout came out as in run 5, figure for
figure. Its sign-off ran beside the tile's build::

   SIGNOFF PASS gemv_partition: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

On the tile's extracted wires the first ECO round read the partition pins
at 248 to 259 ps, own registers at 421 to 474 ps against 412 to 482 ps for
the partitions' registers, 30 to 50 ps earlier at the pins than run 8's
layout. The rounds went as follows::

   eco_first, 2 pin stages, 0 drivers upsized, 0 chain stages, 0 register groups padded
   [INFO RSZ-0046] Found 1014 endpoints with hold violations.
   eco: 1022 cells added, 2351 nets to reroute
   eco_second, 2 pin stages, 0 drivers upsized, 1 chain stages, 0 register groups padded
   [INFO RSZ-0034] Found 197 slew violations.
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   eco: 77 cells added, 170 nets to reroute

The second round repaired the 197 slew pins that the first round's
reroute had left, and its own reroute of 170 nets left none over the limit
at sign-off. The tile's sign-off::

   SIGNOFF PASS gemv_tile: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record

``lock`` was not applicable in both runs because the clean clone sat
outside the folder that holds the lock; ``signoff lock`` passes in the
repository itself. The figures below compare run 9 with run 7.

==========================  ==============  ==============  ==========
Figure                      Run 7           Run 9           Limit
==========================  ==============  ==============  ==========
Tile setup, SS              +45.3 ps        +68.0 ps        closed
Tile hold, FF               +0.4 ps         +7.7 ps         closed
Tile IR, VDD / VSS          6.05% / 4.94%   1.24% / 1.02%   1.9%
Slew pins over, SS          13              0               0
rtl                         808 unmatched   pass            pass
Tile cells                  18,401          17,041
Tile cell area              2,418 um2       2,318.9 um2
Power at the workload       163.0 mW        162.7 mW
Flat insertion, SS          567.6 ps        546.1 ps        600 ps
Flat skew, SS / FF          114.4 / 75.8    79.3 / 49.0     100 ps
Flat setup, SS              -75.8 ps        +37.0 ps        closed
Flat hold, FF               +0.4 ps         +4.3 ps         closed
Tile hold buffers           14.39%          10.99%          10%
==========================  ==============  ==============  ==========

The own checks gave the lines below. ``make signoff`` ended after
10,646 s (2 h 57 min) with the one failure, the tile's hold buffers.

::

   PASS slvt_share  23.2% of 27780 cells (limit 28%)
   PASS slvt_share  12.7% of 17041 cells (limit 28%)
   PASS hold_buffers  5.99% of cell area (3144 buffers, 229.2 of 3826.5 um2, limit 10%)
   FAIL hold_buffers  10.99% of cell area (3075 buffers, 255.0 of 2318.9 um2, limit 10%)
   PASS clock_insertion  546.1 ps (limit 600 ps)
   PASS clock_skew  79.3 ps (limit 100 ps)
   PASS timing_flat_setup  worst 37.0 ps in func at slow
   PASS timing_flat_hold  worst 4.3 ps in func at fast
   PASS x_check  7 control outputs known in all 400 samples after reset
   scan_shift: 5 chains, 1520 cycles, PASS
   scan_shift: 24 chains, 1520 cycles, PASS
   PASS max_length               longest 744 flops, limit 1200
   PASS balance                  chains 20 to 23 hold 701 to 702 flops, spread 0.14% (limit 5%)
   PASS lockups                  1 DLLx1 latches, one at every clock change
   check_chains: all checks passed

The flat clock check read the groups below at SS.

==============  ======  =========  =========
Group           Flops   Min (ps)   Max (ps)
==============  ======  =========  =========
tile            2,658   466.8      522.9
u_partition0    3,717   510.2      546.1
u_partition1    3,717   506.3      542.2
u_partition2    3,717   490.3      526.2
u_partition3    3,717   490.3      526.3
==============  ======  =========  =========

Partitions 0 and 1 still come about 20 ps after 2 and 3. The routed trunk
(``doc/images/gemv_tile_trunk.png``) runs its west half partly on M4 and
its east half on M6, and each reroute of the trunk's middle net moves the
split. A pad stage is 18 ps, so a rounded gap of half a stage flips the
order, as the two rounds did here.

``make handoff`` on run 9's databases, in the clean clone, built every
view of both levels and read each back without a failure; the read-back
timed the tile at +67.8 ps setup and +26.6 ps hold at the slow corner in
every mode, on the flow's own extraction.

The tile's hold cells fell from 14.39% to 10.99%, still over 10%. Each of
the 3,075 hold cells of run 9 was traced back through hold cells and
buffers to the first driver that is neither:

=========================  ======
Source of the held path    Cells
=========================  ======
port ``act_data``          1,294
port ``bank_data``         1,022
port ``bank_valid``        17
tile registers             457
partition ``psum_a/b``     244
other ports                about 40
=========================  ======

So three quarters of them hold input ports against their budget, which
counts from the mean clock arrival of all core_clk registers with a
minimum input delay of 0. Each input bit takes one to five hold cells,
which implies that the vector loader's input registers and the partitions'
bank registers are clocked after that mean. Their arrivals were not
measured against it. The trial of section 3, on run 8's layout,
had 4,391 hold cells, 2,207 of them on the bank ports.

6. Not met, not checked, and next
=================================

* Hold buffers of the tile, 10.99% against 10%. Two attempts have been
  made: the SRAM clock taps with the HB cells freed (runs 3 to 7) and the
  trunk balance here. By the flow's timing at the start of the first ECO
  round the own registers' mean (450.8 ps) already matched the partitions'
  (452.8 ps), so much of the hold repair done at the clock-tree and
  global-route stages, on estimated wires, may no longer be needed. The
  next attempt measures the hold slack behind every hold cell on the
  extracted wires and removes the cells that the slack allows, endpoint by
  endpoint, and fixes the trunk's layers with a non-default rule so that
  reroutes do not move the split. A first count on run 9's final database
  and the flow's extraction, with the flow's constraints (scan enable free,
  so shift paths are counted): of 3,075 hold cells in 1,998 chains, 2,146
  (187 um2 of 255 um2) could go while every chain keeps 10 ps of hold slack
  at the fast corner. The count takes each chain's slack and cell delays
  from one timing and ignores what a removal does to the wires, so it is an
  upper bound, and nothing was removed.
* The partition's own insertion delay is 276.8 ps at most (mean 254.0 ps)
  against its 250 ps budget, and the SRAM clock pins lead their driving
  registers by 20 to 34 ps at the clock-tree stage against the planned
  50 ps. Neither is a target of the specification; both are left as they
  were.
* The tile's DRC ran on 212 of the die's 1,058 windows, as the command
  samples them.

7. Hold recovery, a trial after run 9
=====================================

After run 9 the ECO's first round gained a step that removes hold cells
whose chain keeps 15 ps of hold slack without them, from one timing of the
extracted wires, before its hold repair puts back what the new wires need
(commit e242f95). Both ECO rounds were run with it on run 9's routed
database, with no sign-off run::

   hold_recovery: 1095 of the hold cells in 950 chains removed
   [INFO RSZ-0046] Found 1484 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1451 hold buffers.
   eco: 392 cells added, 3275 nets to reroute

The second round then found 70 endpoints, as in run 9. The own checks on
the result, with the flow's extraction of the tile and sign-off's of the
partition, read as follows.

==========================  ==============  ==============  ==========
Figure                      Run 9           Trial           Limit
==========================  ==============  ==============  ==========
Tile hold buffers           10.99%          9.73%           10%
Hold cells                  3,075           2,445
Flat setup, SS              +37.0 ps        +54.0 ps        closed
Flat hold, FF               +4.3 ps         +0.4 ps         closed
Flat insertion, SS          546.1 ps        546.8 ps        600 ps
Flat skew, SS               79.3 ps         77.5 ps         100 ps
==========================  ==============  ==============  ==========

The flat hold slack is thin, on the flow's extraction rather than
sign-off's, so the trial is not a result until a clean run with the step
signs off.
