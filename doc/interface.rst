.. ===========================================================================
.. interface.rst
.. Ports, protocols and registers of the tile
.. ===========================================================================

==============================
Tilapia-GEMV interface
==============================

1. Overview
===========

The tile computes ``y = W x`` for a matrix ``W`` of up to 4,096 rows by
exactly 4,096 columns, held in the sixteen DRAM banks of one HBM channel, and
a vector ``x`` of 4,096 BF16 elements, loaded through the activation-in
stream. Each row gives one FP32 result on the result-out stream. Software
programs the row count and the DRAM read latency over AHB-Lite, loads a
vector, and starts the GEMV. The tile then issues one all-bank column command
a cycle, multiplies the returning weights against the vector, and streams the
results.

This document describes revision B. Revision A (release 1.0) differs from it
at the AHB-Lite slave, in the identification code, in how a BIST start meets
an incoming vector and in the reset of the TAP's command sender, as section
14 lists. The ``REVISION`` register and the IDCODE version field tell the two
apart.

Rows are processed eight at a time. Round ``n`` covers rows ``8n`` to
``8n+7``, and partition ``p`` owns rows ``8n+2p`` (row A) and ``8n+2p+1``
(row B) of every round. A GEMV of ``R`` rounds has ``8R`` rows.

All times in this document are in cycles of the clock named for each port.

2. Tile ports
=============

The ports of ``gemv_tile`` are listed below by interface. Every input is
sampled by a register and every output is driven by a register, except the
clocks, the resets and ``test_mode``. ``cmd_ready`` is also the load enable
of the command port's output registers, so that a command can be accepted
every cycle. The result-out stream sustains one beat every two cycles
(section 7).

================  ===  =====  ==========  ========================
Port              Dir  Width  Clock       Function
================  ===  =====  ==========  ========================
``core_clk``      in   1      --          core clock, 850 MHz
``core_rst_n``    in   1      async       core reset, active low
``fabric_clk``    in   1      --          AHB-Lite clock, 400 MHz
``fabric_rst_n``  in   1      fabric_clk  AHB-Lite reset (HRESETn)
``tck``           in   1      --          JTAG clock, up to 50 MHz
``trst_n``        in   1      async       JTAG reset, active low
``bank_data``     in   1024   core_clk    bank weight beats
``bank_valid``    in   16     core_clk    one valid per bank
``act_data``      in   256    core_clk    activation beat, 16 BF16
``act_first``     in   1      core_clk    beat 0 of a vector
``act_last``      in   1      core_clk    beat 255 of a vector
``act_valid``     in   1      core_clk    activation beat valid
``act_ready``     out  1      core_clk    activation beat accepted
``result_data``   out  128    core_clk    four FP32 results
``result_last``   out  1      core_clk    last beat of a GEMV
``result_valid``  out  1      core_clk    result beat valid
``result_ready``  in   1      core_clk    result beat accepted
``cmd_valid``     out  1      core_clk    column command valid
``cmd_ready``     in   1      core_clk    column command accepted
``cmd_round``     out  9      core_clk    round ``n``
``cmd_row_b``     out  1      core_clk    0 for row A, 1 for row B
``cmd_beat``      out  8      core_clk    column beat ``k``
``hsel``          in   1      fabric_clk  AHB-Lite slave select
``haddr``         in   12     fabric_clk  byte address
``htrans``        in   2      fabric_clk  transfer type
``hwrite``        in   1      fabric_clk  write
``hsize``         in   3      fabric_clk  transfer size
``hburst``        in   3      fabric_clk  burst type (ignored)
``hprot``         in   4      fabric_clk  protection (ignored)
``hwdata``        in   32     fabric_clk  write data
``hready``        in   1      fabric_clk  previous transfer done
``hreadyout``     out  1      fabric_clk  this slave done
``hrdata``        out  32     fabric_clk  read data
``hresp``         out  1      fabric_clk  OKAY (0) or ERROR (1)
``tms``           in   1      tck         test mode select
``tdi``           in   1      tck         test data in
``tdo``           out  1      tck (fall)  test data out
``scan_in``       in   24     --          scan chain inputs
``scan_out``      out  24     --          scan chain outputs
``scan_enable``   in   1      --          scan shift enable
``test_mode``     in   1      --          scan test mode
================  ===  =====  ==========  ========================

Bank ``4p+b`` is bank ``b`` of partition ``p``, on
``bank_data[64*(4p+b) +: 64]`` and ``bank_valid[4p+b]``. ``tdo`` is driven at
all times. It carries the last bit shifted out in Shift-IR and Shift-DR and is
0 in every other state, because the tile has no pads and nothing else shares
the line.

3. Data layout
==============

Column ``c`` of the matrix and element ``c`` of the vector belong to column
beat ``k = c / 16`` and bank ``b = (c / 4) mod 4``, at lane ``j = c mod 4``
within the bank's beat. The layouts of the ports follow from this, as given in
the table below.

=====================================  =====================================
Field                                  Contents
=====================================  =====================================
``act_data[16*i +: 16]`` of beat k     element ``16k + i`` of the vector
``bank_data[64*(4p+b) + 16*j +: 16]``  weight of row ``8n + 2p + r``, column
                                       ``16k + 4b + j``, for the command
                                       (``n``, ``r``, ``k``)
``result_data[32*i +: 32]`` of beat m  result of row ``4m + i``
=====================================  =====================================

4. Activation-in stream
=======================

The stream is valid and ready. A beat is transferred at a ``core_clk`` edge at
which ``act_valid`` and ``act_ready`` are both high. A vector is 256 beats, the
first marked by ``act_first`` and the last by ``act_last``. A source must keep
the beat stable while ``act_valid`` is high and ``act_ready`` is low.

The loader writes the vector into the next-vector memory and sets the
vector-ready flag (``STATUS.vector_ready``) when beat 255 is written. The flag
stays set until an accepted start has copied the vector to the partitions. A
vector can therefore be loaded while a GEMV runs, and the next vector waits in
the tile until the next start takes it.

``act_ready`` is high except in the following cases:

* while the vector-ready flag is set;
* at the second edge after the one that takes beat 254, whatever beat comes
  at the edge between, and from then on at every other edge until beat 255 is
  taken;
* for three cycles when a ``START_BIST`` command reaches its BIST step, and on
  until the run ends if the start is accepted (section 9);
* while BIST runs;
* while the core is in reset (section 12).

Framing errors are handled as follows.

* A beat with ``act_first`` starts a new vector, and any partly loaded vector
  is discarded without an error.
* After a core reset, beats are accepted and dropped until one with
  ``act_first`` arrives. Each dropped beat sets ``ERROR.act_dropped``. A vector
  that starts on the first beat after reset is therefore kept whole.
* ``act_last`` on a beat other than beat 255, or beat 255 without
  ``act_last``, discards the vector and sets ``ERROR.act_framing``. Beats are
  then dropped until the next ``act_first``, each setting
  ``ERROR.act_framing``.
* A beat without ``act_first`` while no vector is being loaded is dropped and
  sets ``ERROR.act_framing``, or ``ERROR.act_dropped`` before the first
  ``act_first`` after a core reset.

5. Column command port
======================

The port is valid and ready. The sequencer holds a command and its fields
stable while ``cmd_valid`` is high and ``cmd_ready`` is low. A command is
accepted at an edge at which both are high. Commands are issued in the order
(``n``, A, ``k``), (``n``, B, ``k``) for ``k`` from 0 to 255 within each round
``n``, and rounds in increasing order, so a round is 512 commands.

Every bank returns the beat of an accepted command exactly ``L`` edges after
the edge that accepted it, where ``L`` is ``LATENCY.cycles``, and raises its
``bank_valid``. The banks never stall. Each partition takes a beat only at an
edge at which it expects one, and counts any other bank beat as
``ERROR.unexpected_beat``. An expected beat whose four ``bank_valid`` bits are
not all high sets ``ERROR.missing_valid``, and its weights are used as they
are. Beats of commands that were accepted before a core reset are dropped in
this way.

A GEMV issues commands only while a result word is free, so results that have
not been sent are never overwritten (section 7).

6. Partial sums and timing
==========================

The latency from a bank beat to its row's partial sum is 10 cycles, and at
most 12. The sequencer collects the eight results of a round 13 edges after
the edge at which the round's last bank beat was due. A partition that has not
delivered its pair by then sets ``ERROR.psum_late``.

Sustained throughput is one command a cycle, which is 64 multiply-accumulate
operations a cycle at 16 lanes a partition.

7. Result-out stream
====================

The results of round ``n`` of all GEMVs are written as words of eight FP32
values into a ring of 512 words. Each word goes out as two beats, rows
``8n`` to ``8n+3`` first. ``result_last`` marks the last beat of each GEMV.
The stream is valid and ready, with the usual rules: a beat is held while
``result_valid`` is high and ``result_ready`` is low.

The stream sustains one beat every two cycles. The ring is read only once the
word register is empty, so with ``result_ready`` held high the two beats of a
word are transferred at consecutive edges and the next word follows two cycles
later. The 1,024 beats of a full ring take 2,046 cycles from the first
transfer to the last.

The sequencer starts a round only when a ring word is free, and a word is
freed when its second beat has been sent. Holding ``result_ready`` low
therefore stalls the command stream once 512 rounds are waiting, and never
loses a result.

8. Starting a GEMV
==================

A GEMV is started by the ``START_GEMV`` command (section 10). The start is
accepted only when all of the following hold:

* the vector-ready flag is set;
* no GEMV is issuing commands or waiting for its last partial sums;
* fewer than two GEMVs have results that are not yet sent;
* BIST is not running;
* ``ROUNDS.count`` is from 1 to 512 and ``LATENCY.cycles`` is from 4 to 63.

A refused start sets ``ERROR.start_refused`` and has no other effect. An
accepted start copies the values that ``ROUNDS`` and ``LATENCY`` held when its
``COMMAND`` write completed into the core domain, and the GEMV uses only that
copy until its last result has been sent. Register
writes and a fabric reset during a GEMV therefore change nothing until the
next start. The accepted start copies the next-vector memory to the four
partitions in 256 cycles, clears the vector-ready flag, and then issues the
first command.

9. Memory BIST
==============

BIST runs March C- on all 19 memories at once, with solid backgrounds:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``. A run
takes about 2,600 core cycles. It is started by ``START_BIST`` from AHB-Lite
or by the ``BIST_CONTROL`` instruction of the TAP. When the command reaches its
BIST step, ``act_ready`` falls at the next edge but one, and the start is
judged two edges after that. Every beat taken up to and including the edge at
which ``act_ready`` fell therefore counts toward a partly loaded vector. The
start is accepted only when the tile is idle:

* no GEMV is running or has results that are not yet sent;
* no vector is partly loaded, and the vector-ready flag is clear;
* BIST is not already running.

A refused start sets ``ERROR.bist_refused``, and ``act_ready`` rises again
three cycles after it fell, so a vector whose first beats were taken loads
whole. After an accepted start, ``act_ready`` stays low through the run and a
vector loads after it. While BIST runs, GEMV starts are refused. BIST leaves
every memory at zero, so a vector must be loaded again after it. When the run
ends, ``BIST_FAIL`` holds one bit for each memory and ``STATUS.bist_done``
rises 64 core cycles later, so the fail bits are stable when done is read from
either clock. ``STATUS.bist_busy`` stays 1, and ``act_ready`` low, until
``bist_done`` rises. A start also clears the fail bits, which therefore read 0
until the run ends.

Each fail bit belongs to one memory, as listed below.

======  =========  ==================================================
Bit     Size       Memory
======  =========  ==================================================
0 - 15  256 x 64   vector memory of bank ``b`` in partition ``p``,
                   bit ``4p + b``
16      256 x 256  next-vector memory
17      256 x 256  result memory 0 (ring words 0 to 255)
18      256 x 256  result memory 1 (ring words 256 to 511)
======  =========  ==================================================

The vector memories are the instances ``g_bank[b].u_sram`` of
``u_vector_store`` in ``u_partition0`` to ``u_partition3``. The other three
are ``u_next_vector_memory``, ``u_result_memory0`` and ``u_result_memory1``
of the tile.

BIST is started and read from either port through the fields listed below.
Fail bit ``i`` belongs to the memory of bit ``i`` above.

==============  ===========================  ==============================
Function        AHB-Lite                     TAP
==============  ===========================  ==============================
start           ``COMMAND.START_BIST``       ``BIST_CONTROL``, Update-DR
                                             with 1
busy            ``STATUS.bist_busy``         ``BIST_STATUS`` bit 19
done            ``STATUS.bist_done``         ``BIST_STATUS`` bit 20
fail ``i``      ``BIST_FAIL`` bit ``i``      ``BIST_STATUS`` bit ``i``
any fail        ``STATUS.bist_fail``         --
refused start   ``ERROR.bist_refused``       ``BIST_STATUS`` bit 21
==============  ===========================  ==============================

10. AHB-Lite registers
======================

Registers are 32 bits wide at word addresses ``haddr[11:2]``. Bits outside
the fields below read as 0 and ignore writes. Every supported transfer
completes with OKAY and no wait state, except a write to ``COMMAND``, which is
held with ``hreadyout`` low until the previous command has been taken by the
core domain, so commands are never lost or merged. Transfers that the slave
does not support get the ERROR response of section 10.1. The register map is
given below.

======  ================  ======  ==========  ===============================
Offset  Name              Access  Reset       Fields
======  ================  ======  ==========  ===============================
0x000   ``ID``            RO      0x47454D56  constant, ``GEMV`` in ASCII
0x004   ``COMMAND``       WO      --          bit 0 ``START_GEMV``, bit 1
                                              ``START_BIST``, bit 2
                                              ``CLEAR_ERRORS``
0x008   ``ROUNDS``        RW      0x001       bits 9:0 ``count``, rounds of 8
                                              rows
0x00C   ``LATENCY``       RW      0x10        bits 5:0 ``cycles``, DRAM read
                                              latency ``L``
0x010   ``STATUS``        RO      0           see below
0x014   ``ERROR``         RO      0           sticky, see below
0x018   ``BIST_FAIL``     RO      0           bits 18:0, section 9
0x01C   ``REVISION``      RO      0x2         constant, revision B
======  ================  ======  ==========  ===============================

A ``COMMAND`` write with several bits set performs them in the order
``CLEAR_ERRORS``, ``START_GEMV``, ``START_BIST``, as one command. A write with
no bit set is ignored, and ``COMMAND`` reads as 0.

The ``STATUS`` fields are listed below.

===  ===================  =================================================
Bit  Name                 Meaning
===  ===================  =================================================
0    ``busy``             a GEMV is copying its vector, issuing commands or
                          waiting for partial sums
1    ``results_pending``  results are waiting in the ring
2    ``vector_ready``     a whole vector waits in the next-vector memory
3    ``bist_busy``        BIST is running
4    ``bist_done``        the last BIST run has ended (cleared by the next
                          start)
5    ``bist_fail``        any bit of ``BIST_FAIL`` is set
6    ``command_pending``  a ``COMMAND`` write has not yet been taken
===  ===================  =================================================

The ``ERROR`` bits are set by the core domain and cleared only by
``CLEAR_ERRORS`` or a core reset. They are listed below.

===  ===================  ==================================================
Bit  Name                 Set when
===  ===================  ==================================================
0    ``start_refused``    a GEMV start is refused (section 8)
1    ``bist_refused``     a BIST start is refused (section 9)
2    ``unexpected_beat``  a bank beat arrives when none is expected
3    ``missing_valid``    an expected beat lacks a ``bank_valid`` bit
4    ``act_dropped``      activation beats were dropped after a core reset
5    ``act_framing``      a beat had both ``act_first`` and ``act_last``,
                          ``act_last`` came on a beat other than beat 255,
                          beat 255 lacked ``act_last``, or a beat without
                          ``act_first`` came outside a vector (section 4)
6    ``psum_late``        a partial sum missed its deadline
7    ``command_aborted``  an AHB-Lite command was in flight across a core
                          reset and was not performed
===  ===================  ==================================================

Status and error bits reach ``fabric_clk`` and ``tck`` through two-flop
synchronizers, so a read returns the state of a few cycles earlier. The core
sets a command's error bits, or clears them for ``CLEAR_ERRORS``, at least six
core cycles before it acknowledges the command. ``ERROR`` shows what a command
did to it (a refusal or a clear) once ``STATUS.command_pending`` reads 0.

10.1 ERROR response
-------------------

A NONSEQ or SEQ transfer (``hsel``, ``hready`` and ``htrans[1]`` high) is
unsupported when any of the following holds:

* ``hsize`` is not ``010`` (32 bits),
* ``haddr[1:0]`` is not ``00``,
* the offset is above 0x01C, outside the register map,
* it is a write to a read-only register (``ID``, ``STATUS``, ``ERROR``,
  ``BIST_FAIL`` or ``REVISION``).

An unsupported transfer gets the two-cycle ERROR response of AMBA 3
AHB-Lite. In the first cycle of its data phase ``hresp`` is 1 and
``hreadyout`` is 0, and in the second both are 1. It has no side effect: no
register changes and no command is sent. In a response to a read, ``hrdata``
carries the value that a supported read of the word at ``haddr[11:2]``
would return (0 for a word above 0x01C) in the first cycle and 0 in the
second. The master must ignore
it. IDLE and BUSY transfers get a zero-wait OKAY as before, and ``hburst``,
``hprot`` and ``htrans[0]`` are still ignored. A read of ``COMMAND`` returns
0 with OKAY.

The order of events where an ERROR response meets other transfers is given
below. An edge is a rising edge of ``fabric_clk``.

=============================  ================================================
Case                           Outcome
=============================  ================================================
transfer behind a held         The unsupported transfer waits in its address
``COMMAND`` write              phase while ``hreadyout`` is low. The
                               ``COMMAND`` write completes with OKAY and its
                               command is sent. The ERROR response starts at
                               the edge that samples the waiting address
                               phase.
back-to-back errors            An unsupported transfer presented in the second
                               cycle of an ERROR response gets its own
                               two-cycle ERROR response from the next edge,
                               with no OKAY cycle between them.
error, then a supported        A transfer presented in the second cycle of an
transfer                       ERROR response is taken at the edge that ends
                               it, and completes as usual.
transfer cancelled by the      A master that drives IDLE in the second cycle
master                         ends the response there, and the slave is ready
                               with ``hresp`` 0 in the next cycle.
``fabric_rst_n`` low in        ``hreadyout`` is 1 and ``hresp`` 0 from the
either cycle, or during a      first edge that samples ``fabric_rst_n`` low,
held ``COMMAND`` write         which ends the response or the held write. The
                               held write's command is not sent.
access in the first cycle      A transfer presented in the first cycle after
after ``fabric_rst_n`` rises   reset, sampled at the first edge with
                               ``fabric_rst_n`` high, is taken like any other:
                               an unsupported one gets the ERROR response and
                               a supported one completes with OKAY.
=============================  ================================================

11. JTAG TAP
============

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary-scan register, because the tile has no pads, so EXTEST and
SAMPLE/PRELOAD are not provided. Capture-IR loads ``0101``. Test-Logic-Reset,
entered by ``trst_n`` or by five cycles of ``tms`` high, selects ``IDCODE``.
The instructions are listed below.

======  ================  ================  ===============================
Code    Instruction       Data register     Function
======  ================  ================  ===============================
0001    ``IDCODE``        ``IDCODE``        reads the identification code
1000    ``BIST_CONTROL``  ``BIST_CONTROL``  Update-DR with 1 sends
                                            ``START_BIST``
1001    ``BIST_STATUS``   ``BIST_STATUS``   reads the BIST flags
1111    ``BYPASS``        ``BYPASS``        bypass
others  ``BYPASS``        ``BYPASS``        bypass
======  ================  ================  ===============================

A ``START_BIST`` sent by the TAP while its previous command is still in flight
is ignored, and sets no flag. At core_clk 850 MHz and tck up to 50 MHz, a
command stays in flight for the six tck rising edges that follow the edge
leaving Update-DR, in whatever TAP states they fall and however long tck
stops between them. An AHB-Lite command being performed when the TAP's
command reaches the core can extend this to eight edges.

The TAP's command sender is cleared by ``trst_n``, held clear while the TAP is
in Test-Logic-Reset, and cleared by the core reset. The core reset clears it
from the third ``core_clk`` edge of reset and releases it at the second tck
rising edge after the third ``core_clk`` edge that samples ``core_rst_n``
high. A ``START_BIST`` sent while the core is in reset, or before that
release, is dropped, and a TAP command in flight across a core
reset is dropped without a flag. One sent from the third to the ninth tck
rising edge after that ``core_clk`` edge is held until the tenth, so tck must
run to it, and stays in flight for the six rises after it.

The data registers are listed below.

================  ======  =================================================
Register          Length  Capture-DR value
================  ======  =================================================
``IDCODE``        32      0x2047_E0F1
``BIST_CONTROL``  1       0
``BIST_STATUS``   32      bits 21:0 as in section 9, bits 31:22 zero
``BYPASS``        1       0
================  ======  =================================================

The identification code has the fields of IEEE 1149.1, with the values
below.

=====  =====================  ======
Bits   Field                  Value
=====  =====================  ======
31:28  version                0x2
27:12  part number            0x047E
11:1   manufacturer identity  0x078
0      fixed                  1
=====  =====================  ======

12. Clock domains and resets
============================

The three clocks are asynchronous to each other. Commands cross from
``fabric_clk`` and ``tck`` to ``core_clk`` by four-phase request and
acknowledge handshakes, and status returns through two-flop synchronizers.
The behaviour of a reset of each domain alone is given below.

================  =============================================================
Reset             Effect
================  =============================================================
``core_rst_n``    Held low for at least two ``core_clk`` edges. Passes
                  through a two-flop synchronizer and one more
                  register. Resets the sequencer, the partitions, the loader,
                  the ring (unsent results are lost), the configuration copy,
                  the error bits and BIST. ``cmd_valid``, ``result_valid`` and
                  ``act_ready`` fall at the third edge of reset and can rise
                  at the third edge after it ends, one edge before the logic
                  behind them leaves reset. A transfer in the first three
                  cycles of reset can still be accepted, and is lost with the
                  rest of the core state. Bank beats still in flight are
                  dropped. Those that arrive from the fourth edge after the
                  reset ends set ``ERROR.unexpected_beat``, and earlier ones
                  set nothing. An AHB-Lite command whose request is high
                  when the core leaves reset is acknowledged without being
                  performed, and sets ``ERROR.command_aborted``. The core
                  takes a new command only after it has seen the request
                  low. A TAP command is dropped (section 11).
``fabric_rst_n``  Held low for at least two ``fabric_clk`` edges, released on an
                  edge and registered once. Resets the AHB-Lite registers
                  and the fabric half of the handshake. After a pulse of
                  one edge, a read of ``ROUNDS`` or ``LATENCY`` in the first
                  cycle after the release can return the value from before
                  the reset. A GEMV or BIST run in progress goes on with
                  its own copy of the configuration. A command whose write
                  has completed but which the core has not yet taken may
                  be lost. A command that the core has taken is completed
                  but not acknowledged, and a command written after the
                  reset is taken once it completes. The slave takes the
                  address phase in the first cycle after reset.
``trst_n``        Asynchronous. Resets the TAP and its half of the
                  handshake. A BIST run in progress goes on.
================  =============================================================

While the reset of one side is asserted, the other side holds its half of
every handshake idle, so a reset never replays a command.

13. Test ports
==============

``test_mode`` is 0 in functional operation and 1 during scan test.
``scan_enable`` selects shift. The 24 chains run from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 19 are the five chains of each partition
(partition ``p`` has chains ``5p`` to ``5p+4``), and chains 20 to 23 are the
top's. The chain definitions are delivered with the layout.

14. Revisions
=============

Revision A is release 1.0 (commit 33e97df). Revision B is built from it as an
engineering change on its final tile layout, with the partitions, the pins,
the outline, the placement of every revision A cell and the clock tree kept.
The differences seen at the ports are listed below. Revision A keeps two
defects that revision B corrects, at a BIST start and in the reset of the
TAP's command sender.

=====================  =====================  ===============================
Item                   Revision A             Revision B
=====================  =====================  ===============================
``hresp``              always OKAY (0)        ERROR for unsupported
                                              transfers (section 10.1)
``hsize``              ignored, every size    32 bits only, others get
                       taken as a word        ERROR
``haddr[1:0]``         ignored                must be 0, others get ERROR
offset above 0x01C     reads 0, ignores       ERROR
                       writes, OKAY
write to a read-only   ignored, OKAY          ERROR
register
0x01C                  unmapped, reads 0      ``REVISION``, reads 0x2
IDCODE                 0x1047_E0F1            0x2047_E0F1 (version 0x2)
``act_ready`` at a     not held, the start    held low for three cycles
BIST start             is judged at once.     while the start is judged
                       One or two beats       (sections 4 and 9)
                       taken just then are
                       dropped without an
                       error, and the vector
                       is not loaded
                       (defect)
TAP command sender     cleared by ``trst_n``  also cleared by the core reset
reset                  only, so ``trst_n``    and in Test-Logic-Reset
                       must be asserted at    (section 11)
                       power-up (defect)
TAP ``START_BIST``     waits and is           dropped
sent during a core     performed after the
reset                  reset
TAP command in         sets                   dropped without a flag
flight across a core   ``command_aborted``
reset                  (ERROR bit 7)
=====================  =====================  ===============================
