.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ===========================================================================

==========================
Tilapia-GEMV design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading alone. Each
finding below is a failing case that was worked through the plan. Bench runs
are named by their ``+test=`` argument in ``tb/gemv_tile_tb.sv``.

The findings of the first review are listed below.

==  ==============================================  ========  ==============================================  ========================
ID  Failing case                                    Severity  Fix                                             Cover
==  ==============================================  ========  ==============================================  ========================
O1  DRAM refresh (about 250 cycles every 3.9 us)    high      ``cmd_ready`` on the command port, beats        run ``refresh``
    cannot pause a valid-only command stream, so              exactly L cycles after acceptance, pairs
    a count-based close sums missing beats                    closed by count after the last strobe
O2  One partial-sum register serves an interleaved  medium    ``psum_a`` and ``psum_b`` presented together    RTL assertion in
    pair: row B overwrites row A before the                   and held until the next close                   ``result_collector``,
    12-cycle read                                                                                             every run
O3  Beats in flight across a short core reset       high      beat-expected strobe (accepted command          run ``core_reset``
    misframe every later row                                  delayed by L); unexpected beats dropped with
                                                              an error bit
L1  A reset of one side replays a toggle-           high      four-phase handshakes, each half held idle      runs ``fabric_reset``,
    synchronized command, possibly a BIST start               during the other side's reset; starts refused   ``tap_reset``,
    under a running GEMV                                      while busy; BIST only when idle                 ``errors``
L2  A core reset after beat 99 leaves every later   high      ``act_first`` and ``act_last`` framing; after   run ``core_reset``
    vector rotated by 102 beats                               a core reset beats are dropped until
                                                              ``act_first``
L3  With ``result_ready`` low, the next GEMV        high      results in a 512-word ring with credits, a      run ``backpressure``
    overwrites unread results                                 round starts only when a word is free
L4  ``scan_enable`` held by case analysis in every  high      ``scan_enable`` free in ``shift`` with an       shift-mode timing,
    mode leaves its tree and every gated                      input delay; only ``test_mode`` by case         scan shift simulation
    register's shift path untimed                             analysis                                        (first full pass)
L5  A two-flop reset synchronizer drops the first   medium    ``fabric_rst_n`` timed with the AHB budget and  run ``fabric_reset``
    AHB write after a fabric reset                            registered once
B1  A 90 x 93 um partition holds 2,950 um2 of       high      partitions of about 98 x 98 um, re-derived      placed utilization,
    cells at 53%, against about 3,300 um2 needed              from the first synthesis                        ``make check-floorplan``
B2  ``cells`` at twice the estimate lets the size   medium    none: synthesis settings move the count by      cell count in ``runs/``
    check pass 75,000 cells                                   half; the own utilization check catches growth  at every synthesis
B3  The fakeram Liberty gives about 2.4 mW, below   medium    ``macro_mw`` of 3 and 6 mW added to the         sign-off ``ir`` at each
    the specified 3 and 6 mW                                  Liberty figure                                  level (first full pass)
B4  798 top SRAM inputs at 55 ps of hold need       medium    SRAM clock pins hung about 50 ps ahead of       own hold-buffer area
    about 290 um2 of hold buffers, 14 to 18% of               their driving registers; HB delay cells         script (first full pass)
    the top's cell area                                       freed
==  ==============================================  ========  ==============================================  ========================

The findings of the second review are listed below.

==  =============================================  ========  =============================================  ====================
ID  Failing case                                   Severity  Fix                                            Cover
==  =============================================  ========  =============================================  ====================
R1  A fabric reset alone returns L to its default  high      ``ROUNDS`` and ``LATENCY`` copied into the     run ``fabric_reset``
    under a running GEMV, so strobes run ahead of            core domain at each accepted start and used
    the data                                                 until the GEMV's last result is sent
R2  The top's IR analysis sees no current for the  high      the partitions count at the top with their     top ``ir`` report
    four partitions                                          own run's power, which the sign-off takes for  (first full pass)
                                                             a hardened block by default
R3  BIST erases a waiting vector and leaves it     high      BIST refused while a vector is partly loaded   run ``bist_stuck64``
    marked ready; beats accepted during BIST are             or waiting; ``act_ready`` low and GEMV starts
    lost                                                     refused while BIST runs
R4  The first whole vector after every core reset  high      ``act_first``; after a core reset beats are    run ``core_reset``
    is discarded                                             dropped only until ``act_first``
R5  With TCK stopped, a core reset makes a raised  high      after reset the receiver acknowledges a        run ``tap_reset``
    TAP request look new, so BIST runs again                 request that is already high without
    unasked                                                  performing it, and sets ``command_aborted``.
                                                             Revision B clears the TAP's sender with the
                                                             core reset instead
==  =============================================  ========  =============================================  ====================

The first full pass (runs 5 to 7 in ``runs/``) gave the covers marked for
it these results. Shift-mode timing passed in the partition's sign-off run
and in the tile's run 7, and the scan shift simulation passed through all
24 chains of the final netlists (L4). The sign-off IR analysis at the top
counted each partition with the 32.9 mW of its own run (R2, B3) and found
6.05% of drop against 1.9%. The top's hold buffers came to 14.1% of its
cell area against 10% (B4).

In run 9, a clean rebuild of both levels, the top's grid was sized from a
drop budget, and the top's ``ir`` report read 1.24% on VDD and 1.02% on VSS
with a total of 163 mW, the tile's whole power with each partition's
32.89 mW in it (R2, B3). The top's hold buffers came to 10.99% of its cell
area (B4), still over 10%. Three quarters of them hold the ``act_data`` and
bank input ports against their budgets, so the SRAM inputs that B4 named
are no longer the main share. In run 10 the ECO removed the hold cells that
the extracted wires no longer needed, and the top's hold buffers came to
9.73% of its cell area, within the 10% of B4.

2. Revision B
=============

Revision B (section 14 of the interface document) was reviewed as a change
on release 1.0 by a reviewer who read the requirements, the plan, release
1.0's interface and AHB-Lite RTL, and the change. The ERROR response
sequences worked through (a held ``COMMAND`` write, back-to-back errors,
``hready`` from other slaves, a fabric reset in either cycle) showed no fault.
The findings of that review are listed below.

==  ============================================  ========  ================================================  ========================
ID  Failing case                                  Severity  Fix                                               Cover
==  ============================================  ========  ================================================  ========================
E1  Correcting the partition's Liberty view in    high      the corrected views are revision B's, written by  ECO sign-off, ``make
    its view script or SDC rebuilds 1.0's views             ``eco/partition_views.tcl`` from 1.0's unchanged  handoff`` on revision B
    or the partition, so 1.0 is no longer the               partition database and parasitics into the ECO's
    released layout                                         folder
E2  Word-alignment checking reads ``haddr[0]``    medium    the ECO configuration drops ``hsize``,            ``structure`` in the
    and ``haddr[1]``, so an ``unread_input``                ``haddr[0]``, ``haddr[1]`` and ``hresp`` from     ECO's sign-off
    entry that still names them matches nothing             its lists and gives a reason true of revision B
E3  Flat hold is +0.4 ps on partition 0's         high      ``clock_tree`` kept in ``[frozen]``, every wire   flat hold and hold-
    partial-sum paths, and the incremental                  outside the changed nets held through the route,  buffer checks on the ECO
    router can move trunk wires; padding about              bounds of 400 cells and 1,500 nets that include   database
    64 endpoints falls outside a 250-cell bound             the padding, hold buffers within 10%
    and brings the hold buffers to about 9.96%
E4  Software cannot tell the revisions apart, as  medium    read-only ``REVISION`` at 0x01C reads 0x2 (0 on   run ``register_map`` on
    ``ID`` reads the same on both and IDCODE is             revision A, with OKAY)                            the ECO's final netlist
    reachable only through the TAP
E5  The release does not fit one session: 4 h 15  medium    the ECO's sign-off runs beside 1.0's,             the revision B run
    min for 1.0's ``make signoff``, about 45 min            ``--release`` on the ECO configuration only, and  record gives each step's
    for the ECO beside it, about 2 h for                    ``--release``, ``make handoff`` and the extra     time
    ``--release`` on three configurations                   DRC draws may go to the next session
==  ============================================  ========  ================================================  ========================

The findings of the review of release 1.0 are listed below.

==  ============================================  ========  ================================================  ========================
ID  Failing case                                  Severity  Fix                                               Cover
==  ============================================  ========  ================================================  ========================
V1  Flat hold is +0.4 ps on partition 0's         high      the view's clock-to-output arc is the late        flat timing and the
    ``psum_a`` and ``psum_b`` outputs, while the            arrival with the SDC load counted twice (12.3 ps  tile's timing on the
    tile's timing on the partition's Liberty                late on the psum path at FF), and its checks      corrected views
    view reads at least +8.0 ps, so the view is             carry no derate and ideal edges.                  (revision B run record)
    at least 7.6 ps optimistic there                        ``eco/partition_views.tcl`` writes an early arc,
                                                            re-anchored and slew-tabled arcs and derated
                                                            checks from 1.0's partition
V2  The README calls the tile's DRC clean, but    medium    the coverage is stated for 1.0 and revision B in  two further ``--seed``
    the deck ran on 212 of the die's 1,058                  the README and the integration notes (also the    draws of the tile's
    windows                                                 partition's 36 of 121 windows)                    ``drc`` on revision B
V3  The tag ``v1.0`` does not reach integration   low       each release is named by its commit hash in the   README and run table
    with the branch                                         README and the run table (1.0 is 33e97df)
==  ============================================  ========  ================================================  ========================
