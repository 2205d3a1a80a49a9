.. ===========================================================================
.. integration.rst
.. Notes for chip integration of the tile
.. ===========================================================================

================================
Tilapia-GEMV integration notes
================================

1. Placement on the base die
============================

The tile is a 2:1 rectangle. Its four partitions lie along the south edge,
each directly above the bank ports of its four DRAM banks, so the 1,024
weight bits enter from the TSV interface below without crossing any top
logic. ``core_clk`` enters at the northeast corner from the base die's clock
spine. Every other pin is on the west edge, where the channel's controller,
fabric and test access are expected.

The tile uses M1 to M7 for signals. M8 and M9 carry the power mesh, a
bundle of seven 2 um straps under every bump row and column, and must be fed
from bumps on a 50 um pitch: VSS at 12.5 + 50i um from the core's corner in
both directions and VDD 25 um further (``signoff/gemv_tile_bumps.toml``
lists each bump's feed points). Nothing of the channel may route over the
tile on M1 to M7.

At the workload the tile draws 162.7 mW at TT, 131.6 mW of it in the four
partitions (run 9). The static drop is 0.25% inside a partition and 1.24%
on VDD and 1.02% on VSS at the top, against shares of 0.5% and 1.9%. Power
and drop rest on the typical-only SRAM views with the specified macro power
added, and are estimates.

2. Clocks and resets
====================

The three clocks are asynchronous to each other, and every crossing is
inside the tile. ``core_clk`` must arrive at the corner pin with the latency
that the channel logic expects, because the port budgets count from the mean
arrival at the tile's port registers (at most 600 ps after the pin). In
run 9 the flat insertion delay from the pin to any flop is 546.1 ps at SS
and 374.0 ps at FF, with a skew of 79.3 and 49.0 ps.

``core_rst_n`` and ``trst_n`` may be asserted and released at any time.
``fabric_rst_n`` must be released on a rising edge of ``fabric_clk``, as
AHB-Lite requires of HRESETn. A reset of one domain alone is safe at any time
(interface document, section 12). After a core reset, software must clear
``ERROR`` and load a vector again.

3. Port timing
==============

The budgets below are the delay allowed outside the tile, from the mean
clock arrival at the tile's port registers, with a minimum delay of 0. They
are given in the table below.

===================================  ==========  =========
Ports                                Clock       Budget
===================================  ==========  =========
``bank_data``, ``bank_valid``        core_clk    470 ps in
``act_*``, ``result_*``, ``cmd_*``   core_clk    590 ps
AHB-Lite (``h*``, ``fabric_rst_n``)  fabric_clk  1.25 ns
``tms``, ``tdi``, ``tdo``            tck         8 ns
===================================  ==========  =========

``cmd_ready`` and ``result_ready`` each act as the load enable of their own
output register, so one command and one result beat can pass every cycle.
They are still timed against the 590 ps budget.

4. Software sequence
====================

A GEMV is run as follows.

1. Write ``ROUNDS`` and ``LATENCY`` (the channel's read latency in core
   cycles, 4 to 63).
2. Send the 4,096-element vector on the activation-in stream, with
   ``act_first`` on beat 0 and ``act_last`` on beat 255, and wait for
   ``STATUS.vector_ready``.
3. Write ``COMMAND.START_GEMV`` and check ``ERROR.start_refused``.
4. Read the results from the result-out stream. ``result_last`` marks the
   last beat of the GEMV.

The next vector can be sent as soon as the start is accepted and its copy
into the partitions has ended (``act_ready`` high again), so vector loading
overlaps the running GEMV.

5. Test
=======

Scan uses ``test_mode`` (1 during scan test), ``scan_enable`` and the 24
chains on ``scan_in`` and ``scan_out``. The chain definitions (ports,
lengths, clocks and lockup latches) of run 9 are in the scan chain
document, written by ``make scan-chains``. Shift runs at 100 MHz on ``core_clk`` and ``fabric_clk``,
which must be in phase, because one of the top chains passes from core
registers into the fabric registers through a lockup latch and ends there.
The TAP is not on any chain. Memory BIST is started and read either through
the TAP (``BIST_CONTROL``, ``BIST_STATUS``) or through AHB-Lite
(``COMMAND.START_BIST``, ``STATUS``, ``BIST_FAIL``).

6. Hand-off files
=================

``make handoff`` builds the views below for each level from its final
database into ``build/handoff/LEVEL/``, after ``make signoff`` or the flow
targets, and reads each back once: the LEF and Liberty in OpenROAD, the
netlist with its SPEF under each mode's SDC in OpenSTA. A view that cannot
be built or read fails the target.

========================  ===================================================
File                      Contents
========================  ===================================================
``LEVEL.gds``             layout, with the kit's cells merged (the SRAMs are
                          empty cells)
``LEVEL.lef``             abstract
``LEVEL_slow.lib`` and    timing model at each corner, each written in a
``_typical``, ``_fast``   session of its own
``LEVEL.v``               netlist with scan, without taps and fill
``LEVEL.spef``            parasitics; the kit's extraction rules hold one
                          corner, so one SPEF serves all three
``LEVEL_MODE.sdc``        constraints of each mode (func, shift, capture,
                          bist)
``scan_chains.rst``       the 24 chain definitions
========================  ===================================================
