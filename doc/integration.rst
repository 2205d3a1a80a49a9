.. ===========================================================================
.. integration.rst
.. Notes for chip integration of the tile
.. ===========================================================================

================================
Tilapia-GEMV integration notes
================================

The tile is hardened as two levels: ``gemv_partition``, placed four times,
and ``gemv_tile``, which holds the four partitions and is the block that the
base die instantiates. Figures in these notes come from run 10, a
``make signoff`` from a clean checkout of commit 3d27f99, unless another run
is named. Figures marked as estimates rest on the typical-only SRAM views
(section 8).

1. Placement and pins
=====================

The tile is a 451.44 x 226.80 um rectangle. Its four partitions lie along
the south edge, each directly above the bank ports of its four DRAM banks,
so the 1,024 weight bits enter from the TSV interface below without
crossing any top logic. ``core_clk`` enters on the north edge at the
northeast corner from the base die's clock spine. Every other pin is on the
west edge, where the channel's controller, fabric and test access are
expected. The edges and layers are summarized in the table below, and the
pin map document gives every bus with its position along the edge.

==========  =====  =================================================
Edge        Layer  Pins
==========  =====  =================================================
north       M5     ``core_clk``, 2 um from the northeast corner
south       M5     ``bank_data`` and ``bank_valid``, under their
                   partitions from 10.2 to 440.6 um
west        M4     scan, resets and ``test_mode`` (0.7 to 20.8 um),
                   column command port, activation-in stream,
                   result-out stream, JTAG, AHB-Lite, ``fabric_clk``
                   (up to 226.0 um)
east        --     none
==========  =====  =================================================

The tile uses M1 to M7 for signals and M8 and M9 for its power mesh. No
signal of the channel may route over the tile below M8.

2. Supplies and bumps
=====================

The tile has one supply, VDD at 0.7 V, and ground VSS. M8 and M9 carry a
mesh with a bundle of seven 2 um straps under every bump row and column,
fed from bumps on a 50 um pitch. VSS bumps sit at 12.5 + 50i um from the
core's southwest corner in both directions, and VDD bumps 25 um further.
The sign-off configuration of the tile lists every bump with its feed
points. The partitions' supply pins are their M6 straps, which the tile's M7
straps cross with via arrays.

The power at the workload and the static drop of each level are given in
the table below. Power is at TT, as sign-off measures it. The drop limits
are the shares of the 3% allowed at 1.25 times full-rate power (block
specification, section 8).

==================  ============  ==============  =====
Level               Power (mW)    Static drop     Share
==================  ============  ==============  =====
``gemv_partition``  32.89 each    0.25%           0.5%
``gemv_tile``       162.6 total   1.24% on VDD,   1.9%
                                  1.02% on VSS
==================  ============  ==============  =====

The tile's figure includes the four partitions. The worst drop lies over
the partitions, where the current density is highest. Both figures are
estimates, because the SRAMs' power is their typical Liberty figure with
the specified 3 mW for each 256 x 64 SRAM and 6 mW for each 256 x 256 SRAM
added.

3. Clocks
=========

The three clocks are asynchronous to each other, and every crossing is
inside the tile. ``core_clk`` runs at 850 MHz (1.176 ns), ``fabric_clk`` at
400 MHz and ``tck`` at up to 50 MHz. ``core_clk`` enters at the northeast
corner and drives a trunk of ``BUFx16f`` stages west along the south edge
of the top band, with one tap above each partition's clock pin. The tile's
own registers hang from the trunk's middle behind a delay chain.

The flat insertion delay and skew of ``core_clk`` from the tile pin to every
flop, both levels together, are given below (own flat clock check).

======  ===============  ==========  ===============
Corner  Insertion (max)  Skew        Limit
======  ===============  ==========  ===============
SS      546.8 ps         77.5 ps     600 ps, 100 ps
FF      374.1 ps         48.3 ps     --
======  ===============  ==========  ===============

4. Port timing
==============

Each port budget is the delay allowed outside the tile, with a minimum
delay of 0. The budgets are listed below.

===================================  ==========  =========
Ports                                Clock       Budget
===================================  ==========  =========
``bank_data``, ``bank_valid``        core_clk    470 ps
``act_*``, ``result_*``, ``cmd_*``   core_clk    590 ps
AHB-Lite (``h*``, ``fabric_rst_n``)  fabric_clk  1.25 ns
``tms``, ``tdi``, ``tdo``            tck         8 ns
===================================  ==========  =========

Budgets count from the mean clock arrival at the tile's registers of each
clock, measured from its clock pin, and every register on a port path is
clocked within 29.6 ps of that mean. The channel logic must allow for these
arrivals, given below from sign-off's ``clocks`` check in func mode.

==========  ========  ========  ========
Clock       SS (ps)   TT (ps)   FF (ps)
==========  ========  ========  ========
core_clk    470.9     375.1     323.3
fabric_clk  115.0     85.4      69.3
tck         87.7      63.7      50.4
==========  ========  ========  ========

``cmd_ready`` acts as the load enable of the command port's output register,
so one command can pass every cycle. The result-out stream sustains one beat
every two cycles (interface document, section 7). Both ready inputs are timed
against the 590 ps budget.

5. Resets
=========

Each domain has its own reset, and each may be asserted alone at any time.
The table below summarizes the effect. The interface document (section 12)
gives the full behaviour.

================  ===========  ================================================
Reset             Release      Effect of a reset of this domain alone
================  ===========  ================================================
``core_rst_n``    any time,    Resets the datapath, sequencer, loader, ring,
                  held low     error bits, BIST and the TAP's command sender.
                  for at       Unsent results are lost, bank beats in flight
                  least two    are dropped, and the vector must be loaded
                  core_clk     again. The stream ports stop accepting at the
                  edges        third edge of reset.
``fabric_rst_n``  on a rising  Resets the AHB-Lite registers. A running GEMV
                  edge of      or BIST goes on with its own copy of the
                  fabric_clk   configuration. The first transfer after the
                               reset is taken.
``trst_n``        any time     Resets the TAP. A running BIST goes on.
================  ===========  ================================================

No reset replays a command across a crossing, because the other side holds
its half of each handshake idle while the reset is asserted.

Revision A clears the TAP's command sender by ``trst_n`` alone. It therefore
needs ``trst_n`` asserted at power-up, before tck runs and before
``core_rst_n`` is released. Otherwise the sender can come up with a request,
which the core answers as an aborted command (``ERROR`` reads 0x80 and no
command is performed), or start a BIST run on the first tck edges.

Revision B needs no ``trst_n`` pulse at power-up. Its core reset clears the
command sender, and the TAP must then be reset by five tck cycles with tms
high before it is used, as IEEE 1149.1 requires when ``trst_n`` is not
asserted. A start that the TAP's power-up state sends on the way to
Test-Logic-Reset cannot raise its request before the eighth tck edge after
the sender's release, and Test-Logic-Reset clears it first.

6. Software sequence
====================

A GEMV is run as follows.

1. Write ``ROUNDS`` and ``LATENCY`` (the channel's read latency in core
   cycles, 4 to 63).
2. Send the 4,096-element vector on the activation-in stream, with
   ``act_first`` on beat 0 and ``act_last`` on beat 255, and wait for
   ``STATUS.vector_ready``.
3. Write ``COMMAND.START_GEMV``, wait until ``STATUS.command_pending`` reads
   0, and check ``ERROR.start_refused``.
4. Read the results from the result-out stream. ``result_last`` marks the
   last beat of the GEMV.

The next vector can be sent as soon as the start is accepted and its copy
into the partitions has ended (``act_ready`` high again), so vector loading
overlaps the running GEMV.

7. Test access
==============

7.1 Scan
--------

Scan uses ``test_mode`` (1 during scan test), ``scan_enable`` and the 24
chains on ``scan_in`` and ``scan_out``. Shift runs at 100 MHz on
``core_clk`` and ``fabric_clk``, which must be in phase, because chain 23
passes from core registers into the fabric registers through a lockup latch
and ends there. The TAP is on no chain. The chains are summarized below, and
the scan chain document gives each chain's ports, length, clocks and lockup
latches, traced from the final databases of run 10.

=======  ==========================  ==========  =========  ======================
Chains   Level                       Flops       Clock      Lockup latches
=======  ==========================  ==========  =========  ======================
0 - 19   partition ``p``, chains     743 or 744  core_clk   one at each chain's
         ``5p`` to ``5p+4``                                 exit from a partition
20 - 22  tile                        701 or 702  core_clk   none
23       tile                        702         core_clk,  one, between the
                                                 fabric     domains
=======  ==========================  ==========  =========  ======================

7.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. Its instructions are listed below, and the
interface document (section 11) gives the data registers.

======  ================  ===========================================
Code    Instruction       Function
======  ================  ===========================================
0001    ``IDCODE``        reads 0x2047_E0F1 on revision B and
                          0x1047_E0F1 on revision A (selected after
                          reset)
1000    ``BIST_CONTROL``  Update-DR with 1 starts BIST. The start stays
                          in flight for six tck rising edges after
                          Update-DR (up to eight while an AHB-Lite
                          command is performed), and a start sent in
                          that time is ignored without a flag. On
                          revision B, a start sent after a core reset
                          and before the tenth tck rising edge after
                          the third ``core_clk`` edge that samples
                          ``core_rst_n`` high is held until that edge
                          (interface document, section 11).
1001    ``BIST_STATUS``   reads fail bits 18:0, busy, done and refused
others  ``BYPASS``        1-bit bypass
======  ================  ===========================================

7.3 Memory BIST
---------------

BIST runs March C- on all 19 SRAMs at once at the core clock. It is started
by ``COMMAND.START_BIST`` through AHB-Lite or by ``BIST_CONTROL`` through the
TAP, and only when the tile is idle. A run takes 2,624 core cycles (3.09 us
at 850 MHz), during which ``act_ready`` is low. The bench runs
``bist_stuck64`` and ``bist_stuck256`` check that it stays low for 2,624 to
2,640 cycles.
The result is read from ``STATUS`` and ``BIST_FAIL`` through AHB-Lite or from
``BIST_STATUS`` through the TAP, with one fail bit for each SRAM
(interface document, section 9). BIST leaves every SRAM at zero, so a vector
must be loaded again after it.

8. Estimates
============

The SRAMs have timing and power views at the typical corner only. The
figures below therefore rest on those views and are estimates:

* slack on every path that starts or ends at an SRAM pin, at every corner;
* the power of each level and of the tile;
* the static drop of each level.

9. Hand-off files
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
``pin_map.rst``           every signal pin of both levels by edge and layer
========================  ===================================================

10. Revisions and sign-off coverage
===================================

Release 1.0 (commit 33e97df) is revision A. Revision B adds the AHB-Lite
ERROR response, the ``REVISION`` register and the IDCODE version 0x2, holds
``act_ready`` low while a BIST start is judged, and clears the TAP's command
sender by the core reset (interface document, section 14). It is an ECO on
release 1.0's final tile, so its pins, pin order, outline, partitions and
clock tree are those of revision A, and every revision A cell keeps its
place. Its new ``hresp`` register is a scan flop behind ``hreadyout`` on
chain 23 and its ``bist_hold`` register one behind ``bist_start`` on chain
21, which each grow from 702 to 703 flops. The two flops of the TAP
sender's reset synchronizer stay out of the chains with the rest of the
TAP. The revision B run records in ``runs/`` give its sign-off state.

``make handoff-revb`` builds revision B's views into
``build/handoff_revb/``, with the files of section 9, after ``make eco`` and
``make handoff``. The tile's views are written from the ECO's final
database. The partition is revision A's, so its layout, abstract, netlist,
parasitics and constraints are copied from ``build/handoff/``. Its Liberty
views are revision B's corrected views, which carry an early and a late
clock-to-output arc and derated checks, and the tile's views are written on
them. The tile's own Liberty views are written as in release 1.0, with one
clock-to-output arc, the late one, so hold at the tile's outputs is best
judged on the netlist and SPEF. Each view is read back as in section 9.

The sign-off DRC of the tile runs the kit's deck on the windows that the
sign-off command samples: on release 1.0 (run 10) 212 of the die's 1,058
windows of 10 um, and on the partition 36 of its 121 windows. A window
outside the sample is not checked. On run 12's revision B database the
sampled windows and two further draws of 212 windows each (``--seed 1`` and
``--seed 2``) passed, and the overlap of the draws was not computed. On run
13's database, which replaced it, only the sampled windows have been
checked.

