.. ===========================================================================
.. verification.rst
.. Testbench runs, test data and open items
.. ===========================================================================

==============================
Tilapia-GEMV verification
==============================

1. Testbench
============

The testbench ``gemv_tile_tb`` reaches the tile through its ports only. A
model of the sixteen DRAM banks answers the column commands, an activation
source sends vectors, and a result sink compares every result beat with the
expected results in ``tests/cases``. An AHB-Lite master and a JTAG driver
reach the registers and the TAP. The same testbench checks the partition,
with ``u_partition0`` as the design.

The expected results are written by the reference model (``make cases``),
which holds the same data functions as the testbench. ``make check-cases``
compares the files with the model. Every run also checks the stream rules,
the reset behaviour of the port valids and ``ERROR.psum_late`` at its end.

2. Runs
=======

A run is selected by ``+test=NAME``. The runs are listed below.

=================  ===========================================================
Run                Contents
=================  ===========================================================
``workload``       two vectors back to back, a GEMV of two rounds at full
                   rate, the throughput figure
``refresh``        refresh windows, page changes and random stalls on every
                   port
``backpressure``   two GEMVs held in the ring, a third start refused
``core_reset``     core resets in mid-GEMV, in mid-vector and just before a
                   vector
``fabric_reset``   fabric resets in mid-GEMV, at each point of a command's
                   handshake, and 0 to 8 cycles behind a three-step command
``tap_reset``      ``trst_n`` with a request shifted in, ``tck`` stopped with
                   a request high
``bist_tap``       TAP instructions, a refused and a passing BIST from the TAP
``bist_stuck64``   a stuck bit, then a coupling fault, in every 256 x 64
                   SRAM
``bist_stuck256``  a stuck bit, then a coupling fault, in every 256 x 256
                   SRAM, then a passing run
``specials``       flushed inputs, cancellation, rounding carries, overflow,
                   special weights and infinite activations, then the
                   infinities, cancel and lanes data
``errors``         refused starts, framing errors, bank port errors and the
                   register map
``register_map``   every field of the AHB-Lite registers and the TAP: reset
                   values, writes to each field, the length of every data
                   register, a reset of each domain, and BIST started and
                   read from both ports with a stuck bit in each SRAM shape
=================  ===========================================================

Revision B's bench (``eco/revision_b_bench.patch``) changes the expected
identification code in ``tap_reset``, ``bist_tap`` and ``register_map``,
expects ERROR where revision A answered OKAY in ``errors`` and
``register_map``, adds ``REVISION`` to ``register_map``, and adds the runs
below. In ``tap_reset`` it expects ``ERROR`` to read 0 after the core reset
with ``tck`` stopped, and no BIST run. Revision B clears the TAP's command
sender with the core reset, so the request in flight is dropped without
``ERROR.command_aborted``. The sign-off command takes at most twelve runs, so
the new steps run behind others: ``+test=errors,ahb_errors``,
``+test=tap_reset,tap_core_reset`` and ``+test=bist_stuck256,bist_first_beats``.

====================  =========================================================
Run                   Contents
====================  =========================================================
``ahb_errors``        every kind of unsupported transfer alone, checked cycle
                      by cycle with no side effect, zero-wait OKAY for IDLE,
                      BUSY and every supported transfer, each order case of
                      the interface document (section 10.1), and fabric
                      resets of two and three cycles from each cycle of a
                      response with each kind of access in the first cycle
                      after the release
``tap_core_reset``    ``START_BIST`` sent by the TAP through Update-DR while
                      the core is in reset, with ``trst_n`` high throughout,
                      then Test-Logic-Reset, the core's release and six
                      ``tck`` cycles in Run-Test/Idle. No BIST may start,
                      ``act_ready`` stays high, and ``STATUS``, ``ERROR`` and
                      ``BIST_STATUS`` read 0. A TAP start against a partly
                      loaded vector is then refused. Then 1 is shifted into
                      ``BIST_CONTROL`` and the TAP waits in Exit1-DR through
                      a core reset, leaves Update-DR on the second ``tck``
                      edge after the release and stays in Run-Test/Idle for
                      twelve ``tck`` cycles. The sender is still held on
                      that edge (interface document, section 11), so again
                      no BIST may start and the three registers read 0. A
                      TAP start against a partly loaded vector is then
                      refused again.
``bist_first_beats``  ``START_BIST`` from AHB-Lite, then a whole vector whose
                      beat 0 is offered 0 to 11 core cycles after the write
                      completes, at two phases of ``core_clk`` against
                      ``fabric_clk``. Each start is either refused with the
                      vector loaded whole, or runs and passes with beat 0
                      taken after the run. A core reset ends each trial.
``ahb_reset_pulse``   ``ahb_errors`` with fabric resets of one cycle as well.
                      It fails on revision B: after a one-cycle pulse a read
                      of ``ROUNDS`` in the first cycle returns the value from
                      before the reset, because ``ROUNDS`` and ``LATENCY``
                      reset on the registered copy of ``fabric_rst_n``.
                      Revision A resets them the same way (read from the RTL,
                      not run). The interface document asks for two cycles
                      of reset. The run is kept as a listed miss and is not
                      among the sign-off runs.
====================  =========================================================

3. Test data
============

Every element is drawn from a hash of the seed, the row and the column, so
the testbench and the model need no stored inputs. The five kinds of data
are given in the table below.

==============  ==============================================================
Kind            Contents
==============  ==============================================================
normal          sign and fraction from the hash, exponent 120 to 135
specials        rows of eight kinds in turn: rounding carries, pairs that
                cancel, overflow, infinite and NaN weights, flushed values
                and rows at their own scale, against a vector with flushed
                values, infinities and NaNs
infinities      positive infinities at columns 3 and 12 of the vector, other
                elements normal
cancel          vector of 1.0 to 2.0 in beats 0 to 7, equal in lanes l and
                l + 8, and rows of three patterns that cancel to a few low
                bits or meet operands far apart
lanes           a positive infinity in lane l of beat l, for every lane,
                other elements normal
==============  ==============================================================

In the infinities data each row meets the two infinities in one of four
patterns, chosen by row B and by odd rounds: weights of opposite signs, a
zero weight at column 3, a zero weight at column 12, and weights of equal
signs. All but the last give a NaN, so a lane that loses its infinity, or
its zero, changes the row result.

The lanes data reaches the other fourteen lanes. It cannot share a vector
with the infinities data, because every infinity of the vector reaches every
row. Row A has negative weights against all sixteen infinities, so it is
-inf unless a lane turns its infinity into a NaN. Row B of round n has a
negative weight against lane n mod 16 and positive weights against the
others, so it is a NaN only while that lane keeps its infinity. The bench
runs 16 rounds, so every partition has each lane alone once.

In the cancel data each row takes one of three patterns, chosen by round,
partition and row B, so that every partition meets each pattern on both rows
in three rounds. The bench runs six rounds. Weights outside beats 0 to 7 are
zero, so nothing masks the low bits at the end of a row. The patterns are
given below.

=======  =====================================================================
Pattern  Rows
=======  =====================================================================
0        Beat 2m + 1 negates beat 2m, except one lane that sits 8 to 20
         binades below the rest and changes its fraction. The row sum falls
         to a few low bits at every odd beat, so the exact path of the final
         normalization and its leading-zero count are used.
1        Single products near 2^-10 and 2^-19 in beats 0 and 1 leave a row
         sum with a full mantissa. In beats 2 to 7 lane l + 8 negates lane l,
         except for one pair, so every beat sum uses fewer than 20 of the
         28 magnitude bits and must be normalized by its full leading-zero
         count before it meets the row sum.
2        Single products in beats 0 to 2 at weight exponents e, e + D and
         e, with D from 129 to 148, and in beat 3 the product of beat 1
         negated. Each beat is cleared against an operand far above or
         below it, and the row ends at zero.
=======  =====================================================================

4. Memory faults
================

The SRAM models of the testbench take one fault at a time, in every
instance of one shape, and only while a BIST run of the testbench selects
it. The two faults are given below.

===========  ==================================================================
Fault        Behaviour
===========  ==================================================================
stuck bit    one bit of one address reads as a fixed value
coupling     a write that raises bit ``n`` at address 254 clears bit ``n`` at
             address 255
===========  ==================================================================

A stuck bit is also found by the up elements alone, so it does not show a
fault in the addresses of the down elements. The coupling fault is found
only in ``down(r1,w0)``, after ``down(r0,w1)`` has written address 255 and
then address 254, so a down element that starts below 255 or stops at its
first address lets it pass. A BIST run holds ``act_ready`` low while it
runs, and the testbench checks that window in every run from AHB-Lite. It
must last 10 x 256 operations and the 64-cycle settle of ``bist_done``, with
up to 16 cycles more for the start and the read pipeline. The window was
2,633 cycles in every run, and a March element with an extra operation
lengthens it by 256.

5. Coverage
===========

Coverage is taken over all runs. One branch is excluded, the default arm of
the state decode in ``handshake_receiver``, because reset loads ``SETTLE``
and every arm assigns one of the five named states. The two ``test_mode``
arms of ``reset_sync`` stay uncovered, because functional runs hold
``test_mode`` at 0.

6. Results
==========

The figures below are from ``signoff run`` with ``--only`` and ``-j 4``,
each with its own output folder. The partition is tested by the tile
testbench, with ``dut.u_partition0`` as the design. The first partition run was taken before the testbench changes
described here.

=====================================  ==================  ===================
Check                                  Figure              Testbench
=====================================  ==================  ===================
partition mutants, all, before         25 of 30            before bd00117
partition mutants, control, before     17 of 20            before bd00117
partition mutants, all                 29 of 30            bd00117
partition mutants, control             20 of 20            bd00117
partition bench, simulation time       24.9 s              bd00117
tile mutants, all, first trial         26 of 30            before bd00117
tile mutants, all                      28 of 30            bd00117
tile mutants, control                  17 of 20            bd00117
tile coverage, lines                   100%, 951 of 951    bd00117
tile coverage, branches                99.6%, 462 of 464   bd00117
tile bench, simulation time            16.4 s              bd00117
``fabric_reset`` on the old receiver   fails, three holds  62d77b8 receiver
``fabric_reset`` on the new receiver   passes              bd00117
=====================================  ==================  ===================

The testbench column names the commit whose testbench was run. The old
receiver run put the receiver of commit 62d77b8 back in a copy of the
repository. The tile's sign-off run 6 (commit 13c0b2f, the testbench of
bd00117) gave the same mutant and coverage figures, and a function run of
the partition on bd00117 passed bench, coverage, mutants and the gate-level
runs. The bars are
26 of 30 and 14 of 20 for the mutants, 90% for lines and branches, and 40 s
for the runs together. The simulation time is the sum over the eleven runs
of that testbench, as ``signoff`` reports it. The ``register_map`` run came
later. With it, the sign-off runs of run 9 (commit fcd0fe1) gave the tile
28 of 30 and 17 of 20 mutants, 100% of lines and 99.6% of branches, and the
partition 29 of 30, 20 of 20, 100% and 98.7%, the same as before. Run 10
(commit 3d27f99) gave the same figures at both levels. A
function run of commit fcd0fe1 at four threads took 316 s for the tile's
bench check, build included. The first tile trial had the lane infinities in
the vector of the infinities data, where the rows no longer depended on the
infinities of lanes 3 and 12, and two mutants there survived. The lanes data
replaced that vector. The five tile survivors are listed in section 7.

The partition runs draw the same mutants, because the draw follows the RTL
text and only the testbench changed. The eight survivors of the first run,
and what now catches them, are listed below.

=====================================  ========================================
Survivor                               Caught by
=====================================  ========================================
``add_sum[11]`` inverted in the        cancel data, pattern 0 (exact sums a
leading-zero count of the final        few bits long)
normalization
``activation[6:0] != 0`` inverted in   lanes data, row A (an infinity in lane
lane 4 (infinity taken as a NaN)       4 against a -inf row)
``!value[index]`` stuck at 0 in the    cancel data, pattern 1 (beat sums of
beat leading-zero count (bit 21)       fewer than 20 bits against a full row
                                       sum a few binades away)
``beat_ahead[7]`` stuck at 0 in        cancel data, pattern 2 (beats 128 to
``operand_cleared``                    150 binades apart)
``next_down`` inverted at bit 2 of     coupling fault (down elements start at
the element start address              251)
``address == 0`` inverted in           coupling fault (down elements stop at
``last_address``                       their first address)
``element == 5`` stuck at 0 in         BIST window of ``act_ready`` (2,888
``element_single``                     cycles instead of 2,633)
``read_needed`` stuck at 0 at the      not caught, see section 7
``held_address`` enable
=====================================  ========================================

7. Mutants that no run reaches
==============================

Some mutants can be caught only by runs far longer than the runs may take
together (40 s). A GEMV runs at about 2,000 core cycles a second in RTL
simulation, so 512 rounds (262,144 commands) take about two minutes. The
mutants of this kind, and those that no input can reach, are listed below.

==================================  ==========================================
Mutant                              Needed to show it
==================================  ==========================================
reset value of the ring credits,    512 words waiting in the ring, so at
one bit inverted                    least 512 rounds with ``result_ready``
                                    low
``credit_free`` stuck at 1 at a     the same, with the second GEMV reaching
round start                         a round start with no credit
BIST write data selected for        ring word 256 written, 256 rounds after
result memory 1 at all times        a core reset
``prefer_tap`` not set after a      fabric and TAP commands reaching the core
fabric command                      in the same cycle, which the testbench
                                    cannot arrange from the ports
``add_valid`` dropped from the      nothing, because the fields of row B
pair close                          beat 255 stand only ahead of the real
                                    pair close, which reloads the partial
                                    sums before the collector samples them
``held_address`` of                 a row B strobe at another column than
``vector_store`` never loaded       the row A strobe before it, which the
                                    row sequencer never issues. With strobes
                                    in order a row B beat either reads the
                                    memory again or takes the held word of
                                    the same column, and both are the same
                                    data
==================================  ==========================================

8. Faults
=========

8.1 Command handshake after a fabric reset
------------------------------------------

A fabric reset 0 or 1 ``fabric_clk`` cycles after a ``COMMAND`` write with
all three bits set, followed at once by another ``COMMAND`` write, left
``STATUS.command_pending`` set until a core reset. The core performed the
orphaned command without an acknowledge and then waited in ``WAIT_LOW`` for
the request to fall, but the request was already the one of the second
command. The sender's quiet time after its reset (7 cycles) is shorter than
a three-step command in the core, so the second request can arrive first.

The receiver now records that the orphan's request has been seen low, and
then ends the orphan in ``IDLE``, so the second command is taken once the
orphan completes, as Tilapia-GEMV interface, section 12 gives for
``fabric_rst_n``.

The ``fabric_reset`` run is the regression test. It resets the fabric 0 to
8 cycles after a three-step command, with resets of 1 to 3 cycles, and
after each reset writes ``CLEAR_ERRORS`` twice. The second write must
complete within 2 cycles of the time it takes after the same reset with no
command in flight, and ``ERROR`` must then read 0. A write still held after
400 ``fabric_clk`` cycles is reported, and a core reset releases it so that
the sweep goes on. With the receiver of commit 62d77b8, before the change,
the run fails at three points of the sweep, as below::

   ERROR 4400.0 ns fabric_reset: command held 400 fabric cycles after a fabric reset of 1 cycles, 0 cycles into a three-step command
   ERROR 5673.0 ns fabric_reset: command held 400 fabric cycles after a fabric reset of 2 cycles, 0 cycles into a three-step command
   ERROR 7183.0 ns fabric_reset: command held 400 fabric cycles after a fabric reset of 1 cycles, 1 cycles into a three-step command

Each hold is also reported against the time of the plain reset (400 cycles
against 21 or 22). With the present receiver the run passes, and every
command of the sweep completes within 2 cycles of the plain reset.

8.2 Assertions at an all-ones start
-----------------------------------

The assertions in ``result_collector``, ``partition_control``,
``vector_store`` and ``fp32_accumulator`` wait until their module has seen
its reset, because registers may start at any value. Before that, gate-level
runs of the tile that start from all ones stopped at 1 ns on the assertion
in ``partition_control``, because the partition is simulated from its RTL
there. The gate-level runs have not been repeated with the present RTL.

8.3 BIST start against a vector's first beats
---------------------------------------------

Revision B refuses the start up to 5 cycles and runs BIST first from 6
cycles, so the sweep of ``bist_first_beats`` covers the cycle in which the
start is judged with margin on both sides. Run 13's record gives the
step's failures on the RTL without the BIST hold.

8.4 TAP command sender at power-up
----------------------------------

The four-state check (``scripts/x_check.sh``) also runs revision B with
``trst_n`` high and ``tck`` stopped throughout (``TRST_HIGH=1``). The six
control outputs other than ``tdo`` must be known after reset. ``tdo`` is
not judged there, because nothing resets it. ``tck`` is not run, because
without ``trst_n`` a four-state simulation keeps the TAP controller's state
unknown through any ``tms`` sequence. That five ``tck`` cycles with ``tms``
high clear a sender that powered up pending rests on reading the RTL
(integration notes, section 5). On the synthesized netlists the check passes
on revision B and fails on revision A, where ``act_ready`` becomes unknown
(run 13).
