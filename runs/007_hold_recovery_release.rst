.. ===========================================================================
.. 007_hold_recovery_release.rst
.. Hold recovery, the closing clean run and release 1.0
.. ===========================================================================

=========================================================
Run 10: hold recovery, the closing clean run and release
=========================================================

1. What was run
===============

Run 9 signed off both levels but left the tile's hold cells at 10.99% of
its cell area against 10%. Commit e242f95 added a step to the ECO's first
round that removes hold cells whose chain keeps 15 ps of hold slack without
them, from one timing of the extracted wires, ahead of the round's hold
repair. Run 10 is ``make signoff`` from a clean clone of commit 3d27f99
with an empty ``build/``: eight threads for the flow and the tile's
sign-off, six for the partition's sign-off beside the tile's build, and
``--record``. It ended after 10,851 s (3 h 1 min) with exit status 0.

Before the clean run reached the tile, the same stages were run on a copy
of run 9's build at the same commit and thread count, and sign-off's
``parasitics`` and ``slack`` checks and the flat checks were run on that
result. Its final tile database and DEF were identical, byte for byte, to
those of run 10.

2. Flow
=======

The partition took 20 minutes (synthesis 100 s, placement 188 s, clock
tree 218 s, global route 73 s, detailed route 567 s) and came out as in
run 9. The tile took 54 minutes (power grid 177 s, placement 158 s, clock
tree 160 s, global route 122 s, detailed route 787 s, ECO rounds 788 and
679 s). The ECO printed::

   clock_trunk: eco_first, 2 pin stages, 0 drivers upsized, 0 chain stages, 0 register groups padded below 412.0 ps (of 482.0)
   hold_recovery: 1095 of the hold cells in 950 chains removed
   [INFO RSZ-0046] Found 1484 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1451 hold buffers.
   eco: 392 cells added, 3275 nets to reroute
   clock_trunk: eco_second, 1 pin stages, 0 drivers upsized, 1 chain stages, 0 register groups padded below 423.2 ps (of 493.2)
   [INFO RSZ-0034] Found 191 slew violations.
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   eco: 77 cells added, 174 nets to reroute

The routed tile came into the ECO with 2,019 hold cells, as in run 9. Run
9's first round added 986 to them. Here the first round removed 1,095 and
its repair added 1,451 where the extracted wires needed them, so the tile
ended with 2,445 hold cells against 3,075 in run 9.

3. Sign-off
===========

Both levels passed::

   SIGNOFF PASS gemv_partition: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gemv_tile: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record

``lock`` was not applicable because the clean clone sat outside the folder
that holds the lock. The release runs of section 5 compared it.

The own checks printed the lines below.

::

   PASS slvt_share  23.2% of 27780 cells (limit 28%)
   PASS slvt_share  13.2% of 16411 cells (limit 28%)
   PASS hold_buffers  5.99% of cell area (3144 buffers, 229.2 of 3826.5 um2, limit 10%)
   PASS hold_buffers  9.73% of cell area (2445 buffers, 222.6 of 2286.5 um2, limit 10%)
   PASS clock_insertion  546.8 ps (limit 600 ps)
   PASS clock_skew  77.5 ps (limit 100 ps)
   PASS timing_flat_setup  worst 54.0 ps in func at slow (u_partition3/write_data[116]$_DFF_P_/SI)
   PASS timing_flat_hold  worst 0.4 ps in func at fast (u_result_collector/word_data[21]$_DFF_P_/D)
   PASS x_check  7 control outputs known in all 400 samples after reset
   scan_shift: 5 chains, 1520 cycles, PASS
   scan_shift: 24 chains, 1520 cycles, PASS
   check_chains: all checks passed

The figures below compare run 10 with run 9.

==========================  ==============  ==============  ==========
Figure                      Run 9           Run 10          Limit
==========================  ==============  ==============  ==========
Tile setup, SS              +68.0 ps        +68.0 ps        closed
Tile hold, FF               +7.7 ps         +8.0 ps         closed
Tile IR, VDD / VSS          1.24% / 1.02%   1.24% / 1.02%   1.9%
Tile cells                  17,041          16,411
Tile cell area              2,318.9 um2     2,286.5 um2
Tile hold buffers           10.99%          9.73%           10%
Power at the workload       162.7 mW        162.6 mW
Flat insertion, SS          546.1 ps        546.8 ps        600 ps
Flat skew, SS / FF          79.3 / 49.0     77.5 / 48.3     100 ps
Flat setup, SS              +37.0 ps        +54.0 ps        closed
Flat hold, FF               +4.3 ps         +0.4 ps         closed
==========================  ==============  ==============  ==========

The flat clock check read the groups below at SS.

==============  ======  =========  =========
Group           Flops   Min (ps)   Max (ps)
==============  ======  =========  =========
tile            2,658   469.3      527.3
u_partition0    3,717   479.9      515.8
u_partition1    3,717   510.9      546.8
u_partition2    3,717   491.2      527.1
u_partition3    3,717   491.2      527.1
==============  ======  =========  =========

The flat hold slack of +0.4 ps lies on paths from partition 0's
``psum_a`` and ``psum_b`` registers into the result collector. Partition 0
is now clocked about 31 ps before partition 1 and 11 ps before partitions 2
and 3, so its outputs launch early. The tile's own timing, which models the
partition by its Liberty view, reads at least +8.0 ps on every hold path,
so only the flat check shows this margin. It passes, and it is the thinnest
figure of the release.

4. Hand-off and test results
============================

``make handoff`` on run 10's databases built and read back every view of
both levels, and wrote the scan chain and pin map documents. The scan
chain document and the scan and BIST results in ``doc/`` were written from
this run.

5. Release
==========

``signoff run --release`` ran on each level on run 10's databases, in the
repository at commit d93f33e, which adds run 10's ``runs/signoff.csv`` and
an empty ``signoff/pending`` to 3d27f99 and changes nothing that
``make signoff`` reads. The partition's run wrote to a folder of its own,
so that the tile's ``levels`` check read the partition's whole run of
run 10::

   SIGNOFF PASS gemv_partition: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS gemv_tile: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

``lock`` and ``record`` passed at both levels, and the tile's ``levels``
check passed. Of the figures in each release report, every one equals run
10's (107 at the partition, 135 at the tile) except the RTL simulation
time. The README's targets table was compared with run 10, figure by
figure, as listed below. Every figure agrees.

==================================  ================================  ==========================
README figure                       Run 10 and release                Source in run 10
==================================  ================================  ==========================
Throughput, lanes                   61.88 MAC/cycle, 16               ``bench`` figures
Partition cells at synthesis        24,512                            ``size`` figure
Setup, partition and tile           +30.0 ps, +68.0 ps                ``slack`` figures
Hold, partition and tile            +1.5 ps, +8.0 ps                  ``slack`` figures
Flat setup and hold                 +54.0 ps, +0.4 ps                 own check output
Flat insertion, SS and FF           546.8 ps, 374.1 ps                own check output
Flat skew, SS and FF                77.5 ps, 48.3 ps                  own check output
SLVT, partition and tile            23.2%, 13.2%                      own check output
Hold buffers, partition and tile    5.99%, 9.73%                      own check output
Chains and lengths                  24, 743/744 and 701/702           own chain check
Scan shift                          24 of 24 and 5 of 5               own check output
Control outputs after reset         7 of 7                            own check output
BIST on the final netlists          four runs, four starts, pass      ``gatesim``
IR, partition and tile              0.25%, 1.24% and 1.02%            ``ir`` figures and logs
DRC and LVS                         pass at both levels               ``drc``, ``lvs``
Mutants, partition and tile         29 and 20, 28 and 17              ``mutants`` figures
Coverage, tile and partition        100%/99.6%, 100%/98.7%            ``coverage`` figures
Outline                             10,088 and 102,387 um2            ``goals`` figures
==================================  ================================  ==========================

6. Not met, not checked, and next
=================================

* Nothing of the specification is open.
* The flat hold margin of +0.4 ps (section 3) leaves no room for a change
  of the trunk or the partition. A non-default rule that fixes the trunk's
  layers, so that reroutes do not move the west and east halves, is the
  next step if the layout changes.
* The partition's own insertion delay is 276.8 ps at most (mean 254.0 ps)
  against the plan's 250 ps budget, and the SRAM clock pins lead their
  driving registers by 20 to 34 ps at the clock-tree stage against the
  planned 50 ps. Neither is a target of the specification.
* The tile's DRC ran on the windows that the command samples, not on the
  whole die.
