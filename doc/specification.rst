.. ===========================================================================
.. specification.rst
.. Tilapia-GEMV block specification and plan
.. ===========================================================================

==================================
Tilapia-GEMV block specification
==================================

1. Design
=========

Tilapia-GEMV is the BF16 matrix-vector tile of one HBM channel on the base
die. The base die carries sixteen tiles, one per channel. Weights stream from
the channel's sixteen DRAM banks, four BF16 values a bank a beat, and are
multiplied against a 4,096-element activation vector held in the tile. Each
matrix row is reduced to one FP32 result. With 16 lanes in each of four
partitions, the tile retires 64 multiply-accumulate operations (MACs) a
cycle at 850 MHz.

The wide, shallow datapath follows the stream architecture of *A 5.5GHz
0.84TOPS/mm2 Neural Network Engine with Stream Architecture and Resonant
Clock Mesh* (section III): weights stream every cycle against held inputs,
into a low-fanout adder tree, so no operand is ever realigned in a deep
serial pipeline.

The tile is built in two levels. The partition ``gemv_partition`` is
hardened once and placed four times, as ``u_partition0`` at the west to
``u_partition3`` at the east. The top ``gemv_tile`` holds the streams, the
row sequencer, the registers, the test logic and three SRAMs. The kit is
ASAP7. Synthesis runs in OpenROAD-flow-scripts, and every later stage is a
Tcl script of this repository.

The ports, protocols and registers are given in the interface document
(``doc/interface.rst``), and the arithmetic in ``doc/arithmetic.rst``.

2. Main figures
===============

The main figures follow from the clock and the data sizes, as derived in the
table below.

============================  ============  =========================================
Figure                        Value         Derivation
============================  ============  =========================================
Core clock period             1.176 ns      850 MHz, rounded down to the picosecond
Vector                        4,096 BF16    one partition's four 256 x 64 SRAMs hold
                                            one whole copy (65,536 bits)
Activation-in beat            16 BF16       256 bits, so 256 beats a vector
Column beat of one partition  16 weights    4 banks x 4 BF16
Beats a row in one partition  256           4,096 / 16
Round                         512 cycles    rows A and B interleaved, 256 beats each
Tile rate                     64 MAC/cycle  8 rows a round x 4,096 / 512
Results                       4,096 FP32    ring of 2 x 256 words of 256 bits
Result-out beat               4 FP32        128 bits
Vector load, partitions idle  about 516     256 stream writes, then 256 broadcast
                              cycles        reads of the single-port next-vector SRAM
============================  ============  =========================================

3. Units
========

The partition contains one lane group per bank and a shared reduction. Its
units are listed below, one module a file.

=========================  =========================================================
Unit                       Function
=========================  =========================================================
``bank_input`` (x4)        bank port registers, beat acceptance, weight delay to
                           meet the vector word
``vector_store``           four ``sram_256x64`` wrappers, broadcast write port,
                           vector word read once for both rows of a column beat
``bf16_multiplier`` (x16)  class decode, sign, exponent sum, 8 x 8 product
``product_align``          largest exponent of 16 products, shift, truncate, negate
``adder_tree``             16-input carry-save tree, Ladner-Fischer adder (fanout 3)
``fp32_accumulator``       normalize, two interleaved FP32 accumulators, round
``partition_control``      pair framing from the beat-expected strobe, error pulses,
                           partial-sum output
``memory_bist``            March C- engine for the four SRAMs
=========================  =========================================================

The top's units are listed below.

======================  =========================================================
Unit                    Function
======================  =========================================================
``vector_loader``       activation-in stream into the next-vector SRAM, framing,
                        vector-ready flag
``vector_broadcast``    next-vector SRAM to the four partitions, two registered
                        stages across the band
``row_sequencer``       column commands, beat-expected strobes, ring credits,
                        pair close by count
``result_collector``    eight partial sums a round into one ring word
``result_streamer``     ring to the result-out stream, four results a beat
``ahb_registers``       AHB-Lite slave on ``fabric_clk``
``jtag_tap``            IEEE 1149.1 TAP with BYPASS, IDCODE and BIST instructions
``command_control``     command acceptance, configuration copy, error bits
``handshake_sender``,   four-phase command crossings into ``core_clk``
``handshake_receiver``
``bist_controller``     March C- for the three 256 x 256 SRAMs, starts and
                        collects all five engines
wrappers                ``sram_256x256``, ``sram_256x64``, ``clock_gate``,
                        ``sync_cell``, ``reset_sync``
======================  =========================================================

4. Pipeline and deadline
========================

A bank beat must reach the partial-sum output within 12 cycles, because the
sequencer closes rows by count. The partition takes 10 cycles from its bank
port register to its partial-sum register. The stages are given in the
arithmetic document, section 5. The top samples the partial sums 13 edges
after the edge at which the pair's last beat was registered, and an RTL
assertion checks that every partition delivered its pair by then.

Rows A and B of a pair alternate beat by beat, so one vector SRAM read serves
two consecutive beats, and each FP32 accumulator is updated every second
cycle. This turns the FP32 add and round into a two-cycle loop.

5. Clocks, resets and modes
===========================

The three clocks are listed below. They are asynchronous to each other.

==============  ========  ======================  ==========  =========
Clock           Period    Reset                   Setup unc.  Hold unc.
==============  ========  ======================  ==========  =========
``core_clk``    1.176 ns  ``core_rst_n``          35 ps       8 ps
``fabric_clk``  2.5 ns    ``fabric_rst_n``        75 ps       8 ps
``tck``         20 ns     ``trst_n``              75 ps       8 ps
==============  ========  ======================  ==========  =========

Every register behind ``core_rst_n`` and ``fabric_rst_n`` has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. The TAP keeps the
asynchronous ``trst_n`` of IEEE 1149.1 and is left out of the scan chains, so
that scan shift can never reset or move the TAP that controls the test. In
revision B the core reset also clears the TAP's command sender, at once and
released by a two-flop synchronizer on ``tck``, so that the sender is clear
from power-up whether or not ``trst_n`` was asserted.

The four modes are set by case analysis as given below.

===========  ================================  =============  ===============  ===========
Mode         Clock periods                     ``test_mode``  ``scan_enable``  BIST select
===========  ================================  =============  ===============  ===========
``func``     1.176, 2.5 and 20 ns              0              0                0
``shift``    10 ns core and fabric, 20 ns TCK  1              free             free
``capture``  functional                        1              0                free
``bist``     functional                        0              0                1
===========  ================================  =============  ===============  ===========

``scan_enable`` is left free in ``shift`` with an input delay on the 10 ns
clocks, so that its own tree and the shift path of every gated register are
timed. The BIST select is the busy register of the BIST engine at each level.

6. Floorplan
============

The floorplan follows the data flow. The figures below are first estimates
until synthesis sets them, with 53% standard-cell utilization in the
partition, counted as cell area over the core area less the macros and their
halos.

================  =========================================================
Item              Placement
================  =========================================================
Die               440 x 220 um, 2:1
Partitions        about 98 x 98 um each, in a row along the south edge,
                  10 um channels (12 um at most)
Partition SRAMs   two mirrored pairs along the partition's north edge, each
                  pair's pins facing a shared channel
Lane groups       bank ``b``'s lanes between its south pins and its SRAM
Top band          north, about 105 um tall, the three 256 x 256 SRAMs
                  upright with their pins facing the top logic
Next-vector SRAM  near the middle of the band, to balance the broadcast
Result SRAMs      toward the west, near the result-out pins
Pins              bank ports on the south edge under their partitions,
                  ``core_clk`` at the northeast corner, all others on the
                  west edge
================  =========================================================

Partitions route to M6 and hold their grid on M1 to M6, with their supply
pins on M6. The top routes to M7. M8 and M9 form a mesh fed from bumps on a
50 um pitch, with VDD and VSS offset by 25 um.

7. Clock tree
=============

``core_clk`` enters at the northeast corner. A balanced trunk runs west along
the south edge of the top band, with one tap above the clock pin of each
partition, at the middle of its north edge. Each partition has its own tree.
The budgets are 250 ps inside a partition and 550 ps from the tile pin to any
flop, with 70 ps of flat skew, against limits of 600 ps and 100 ps. The
SRAM clock pins join the register tree after it is built, at a node about
50 ps ahead of the registers that drive them, so that the SRAM input hold of
55 ps (derated) is met with few buffers.

The trunk is built of ``BUFx16f`` stages at most 120 um apart, on a line 3 um
above the partitions. From a root buffer at the pin it drops to that line
and runs west to the middle of the partition row, where it splits into two
equal halves, and each half into two equal leaves, so that every partition
clock pin sees the same stages and the same wire. The tile's own registers
get the tree builder's tree, hung from the middle node behind a chain of
delay buffers. The chain is as long as it takes to bring the mean clock
arrival of the tile's registers to that of the partitions' registers, which
is the arrival at a partition pin plus the mean of the earliest and latest
clock tree paths in the partition's slow timing view.

8. Power and IR drop
====================

Drops add across the levels, and the 3% limit holds at 1.25 times full-rate
power, while sign-off measures at the workload's power. The limit is
therefore shared as 0.5% for the partition and 1.9% for the top, together
2.4%, which is 3.0% at 1.25 times the power. Macro power for the analysis is
3 mW for each 256 x 64 SRAM and 6 mW for each 256 x 256 SRAM, added to the
Liberty figure. At the top each partition counts with the power of its own
run.

The partition's grid holds M1 and M2 rails under every row, M5 straps at a
2.7 um pitch and M6 straps at 5.4 um, and its M6 straps are its supply pins.

8.1 Top grid budget
-------------------

At the workload the tile draws about 163 mW, 233 mA on each rail at 0.7 V,
and 132 mW of it in the partitions (sign-off run 7). The partitions draw
about 4.9 uA/um2 over their 98 x 98 um, five times the top band's density,
so the worst drop lies over them. The top's 1.9% is 13.3 mV, shared along
the path from a bump to a partition's M6 pins as follows.

==============================================  ========  =================
Segment                                         Budget    Estimate
==============================================  ========  =================
bump pad and spreading in the M9 and M8 mesh    7.0 mV    3.5 mV
M8 to M7 and along M7 to the partition pins     4.5 mV    1.1 mV
V6 arrays into the partition pins               0.5 mV    0.1 mV
margin                                          1.3 mV
total                                           13.3 mV
==============================================  ========  =================

The estimates follow from the sheet resistance that sign-off gives M7 to M9
(0.40 ohm a square) and the share of each layer that one net covers.

* Mesh. A bump carries up to 12 mA over a partition. Spreading from a pad of
  15 um into a 50 um cell of a mesh whose layers each carry one net over a
  share f drops about I x 0.4 / f / (2 pi) x ln(28 / 7.5). At the first
  grid's 1.6 um straps (f = 3.2%) this is about 32 mV, which matches the
  6.05% of run 7. Straps on M8 and M9 are limited to 2 um, so each bump
  row and column carries a bundle of seven 2 um straps at a 3.5 um pitch,
  f = 28%, for about 3.5 mV.
* M7. Between two bundles of one net, M7 carries the partitions' current
  over at most 15 um, a drop of J x (0.4 / f) x L^2 / 2. M7 straps are
  limited to 0.64 um, so 0.544 um straps at a 2.7 um pitch (f = 20%) give
  1.1 mV, against 4.4 mV at the first grid's 10.8 um pitch. M7 is nearly
  free of signals at the top (0.1% of its tracks at global route).
* V6. Each crossing of an M7 strap and a partition M6 pin carries about
  70 uA through an array of cuts at 8.2 ohm each.

The top's grid therefore holds M1 and M2 rails, M5 and M6 at 5.4 um, M7 at
2.7 um, and the M8 and M9 bundles under the bumps. VSS bumps sit at
12.5 + 50i um from the core's corner in both directions and VDD bumps
25 um further, so that no bump lies on the die's edge. Each bump is given
to the IR analysis as feed points 2.5 um apart along every strap of its
bundle under a pad of 15 um. The partition's own grid and pins are
unchanged, because its 0.25% (run 5) is inside its 0.5%.

9. Test
=======

Scan is full, with 24 balanced chains stitched in placement order: five in
each partition and four at the top. The longest chain is at most 1,200 flops
and the chains of one level lie within 5% of each other, which gives flop
budgets of 5,700 in each partition and 4,560 at the top. A lockup latch
(``DLLx1``) sits at the exit of each partition chain and wherever a top chain
changes clock domain. Clock gates are ``ICGx1`` cells behind ``clock_gate``,
with the test enable driven by ``scan_enable``.

The TAP's registers stay out of the chains. They are clocked by ``tck`` and
cleared by the asynchronous ``trst_n`` that IEEE 1149.1 requires, and no
ASAP7 scan flop has an asynchronous reset. The TAP must also keep its
instruction while the tester shifts the chains, so its 114 registers (and the
two that revision B adds) are not scanned.

Memory BIST runs March C- at 850 MHz on all 19 SRAMs in parallel, with one
engine in each partition and one at the top. It takes about 2,600 cycles and
is started and read through the TAP or AHB-Lite (interface document,
sections 9 to 11).

10. Targets
===========

The targets hold at SS, 0.63 V and 100 C with OCV, and hold also at FF.
They are listed below.

========================================  =============================
Target                                    Limit
========================================  =============================
Setup and hold                            closed in all four modes at
                                          every level
Core insertion delay                      at most 600 ps
Core clock skew                           at most 100 ps
SLVT cells                                at most 28% of cells
Hold buffers                              at most 10% of cell area
Scan chains                               24, at most 1,200 flops,
                                          within 5% at each level
BIST                                      passes on the final netlist,
                                          flags a stuck bit in each
                                          macro shape
Static IR drop at 1.25 x full-rate power  at most 3% per rail
Sustained throughput                      at least 95% of 4 MACs a lane
                                          a cycle
========================================  =============================

11. Revisions
=============

Release 1.0 (commit 33e97df) is revision A. Revision B changes the AHB-Lite
slave and the identification codes, holds ``act_ready`` low while a BIST
start is judged, and clears the TAP's command sender by the core reset and
in Test-Logic-Reset (section 14 of the interface document). It is built as
an engineering change order on release 1.0's final tile layout. Release 1.0's RTL, testbench and scripts stay as they are, so that
``make signoff`` still rebuilds revision A. The change is kept in ``eco/``
as follows.

======================================  ======================================
Item                                    Contents
======================================  ======================================
``eco/revision_b_rtl.patch``            the RTL change, applied by make to a
                                        copy of ``rtl/``
``eco/revision_b_bench.patch``          the testbench change, applied to a
                                        copy of ``tb/``
``eco/settings.tcl``                    the changed endpoints and each new
                                        register's neighbour
``eco/cones.tcl``                       fan-in cones of the changed endpoints
                                        in the patched tile's synthesis
``eco/netlist.tcl``                     the cones built into a copy of 1.0's
                                        final tile, placed in free sites with
                                        every 1.0 cell locked, and repaired
``eco/route_held.py``,                  the changed nets routed in a session
``eco/splice_wires.py``                 of their own with every other wire
                                        held, their wires spliced back, and
                                        the result checked by the router's
                                        checker, in rounds (below)
``eco/handoff.mk``                      revision B's hand-off views, read
                                        back
``eco/partition_views.tcl``             revision B's partition views from
                                        1.0's partition database
``signoff/gemv_tile_revb.toml``         sign-off of revision B with the
                                        locked limits and a ``[frozen]``
                                        table
======================================  ======================================

The partitions are not rebuilt. The pins, pin order, outline, the place of
every 1.0 cell and the clock tree stay. New registers are scan flops, each
stitched into the chain of the register it joins, except the two flops of
the TAP's new reset synchronizer, which stay out of the chains with the rest
of the TAP (section 9). The ECO's own bounds are
no 1.0 cell moved, at most 400 cells added and at most 1,500 nets rerouted,
with the tile's hold buffers still within 10% of its cell area.

The held wires are special wiring to the router of the route session, and
that router does not apply the corner-to-corner spacing rule of M2 and M3
between them and the wires that it routes. After each splice, the router's
checker reads the spliced database over the area of every net rerouted so
far. The nets of each fault that involves a rerouted net are routed again in
the next round, from the spliced database, with every other wire held. Clock
nets are not rerouted, so a fault against a clock wire would come back in
every round. The one exception is a net of the clock tree whose held wire
meets a new cell on a layer that the cell itself uses (ASAP7 flops have M2
inside), which is freed in the first round. The trunk is never rerouted. Its box, grown by 30 nm, is an obstruction on its layer in the
later rounds instead. Faults among nets that no round has rerouted lie in
release 1.0's wiring and are only counted. The stage fails after eight
rounds that still leave faults.
