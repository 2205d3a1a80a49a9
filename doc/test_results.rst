.. ===========================================================================
.. test_results.rst
.. Scan and BIST results on the final netlists
.. ===========================================================================

==============================================
Tilapia-GEMV scan and BIST results, run 10
==============================================

1. Scope
========

The results below come from run 10, ``make signoff`` on a clean clone of
commit 3d27f99. Scan was simulated by the project's own scan shift check
(Icarus, the final netlists written from the final databases, the
partition's netlist inside each partition instance). BIST was run by the
sign-off command's gate-level runs of the testbench on the final netlists,
each from four start states (three random seeds and all ones).

2. Scan shift
=============

Every chain was loaded with a pattern from its ``scan_in`` port and read at
its ``scan_out`` port, with ``test_mode`` and ``scan_enable`` at 1. ASAP7's
scan flops have only an inverted output, so a chain of odd length reads its
pattern inverted. The check printed the lines below for the tile, whose
chains 0 to 19 run through the partitions.

::

   scan_shift: chain  0  length  743  output inverted   777 bits  pass
   scan_shift: chain  1  length  744  output true       776 bits  pass
   scan_shift: chain  2  length  743  output inverted   777 bits  pass
   scan_shift: chain  3  length  744  output true       776 bits  pass
   scan_shift: chain  4  length  743  output inverted   777 bits  pass
   scan_shift: chain  5  length  743  output inverted   777 bits  pass
   scan_shift: chain  6  length  744  output true       776 bits  pass
   scan_shift: chain  7  length  743  output inverted   777 bits  pass
   scan_shift: chain  8  length  744  output true       776 bits  pass
   scan_shift: chain  9  length  743  output inverted   777 bits  pass
   scan_shift: chain 10  length  743  output inverted   777 bits  pass
   scan_shift: chain 11  length  744  output true       776 bits  pass
   scan_shift: chain 12  length  743  output inverted   777 bits  pass
   scan_shift: chain 13  length  744  output true       776 bits  pass
   scan_shift: chain 14  length  743  output inverted   777 bits  pass
   scan_shift: chain 15  length  743  output inverted   777 bits  pass
   scan_shift: chain 16  length  744  output true       776 bits  pass
   scan_shift: chain 17  length  743  output inverted   777 bits  pass
   scan_shift: chain 18  length  744  output true       776 bits  pass
   scan_shift: chain 19  length  743  output inverted   777 bits  pass
   scan_shift: chain 20  length  702  output true       818 bits  pass
   scan_shift: chain 21  length  702  output true       818 bits  pass
   scan_shift: chain 22  length  701  output inverted   819 bits  pass
   scan_shift: chain 23  length  702  output true       818 bits  pass
   scan_shift: 24 chains, 1520 cycles, PASS

The partition alone passed its five chains in the same way::

   scan_shift: 5 chains, 1520 cycles, PASS

3. BIST
=======

Each BIST run checks its own results and prints a summary line and
``BENCH PASS`` or ``BENCH FAIL``. The runs and what they check are listed
below.

=================  ============================================================
Run                Checks
=================  ============================================================
``bist_tap``       TAP instructions, a refused and a passing BIST started and
                   read through the TAP
``bist_stuck64``   a stuck bit, then a coupling fault, in every 256 x 64 SRAM,
                   each flagged in its fail bit
``bist_stuck256``  a stuck bit, then a coupling fault, in every 256 x 256
                   SRAM, each flagged in its fail bit, then a passing run
``register_map``   BIST started from AHB-Lite with the 256 x 64 fault and from
                   the TAP with the 256 x 256 fault; busy, done and all 19
                   fail bits read through both ports
=================  ============================================================

On the tile's final netlist, from the first seed, they printed::

   bist_tap: 11716 core cycles, 2 result beats, 512 commands, 0 errors
   BENCH PASS
   bist_stuck64: 7953 core cycles, 4 result beats, 1024 commands, 0 errors
   BENCH PASS
   bist_stuck256: 9369 core cycles, 0 result beats, 0 commands, 0 errors
   BENCH PASS
   register_map: 24175 core cycles, 2 result beats, 512 commands, 0 errors
   BENCH PASS

Sign-off reported every run as passing from all four start states on both
the synthesized and the final netlist of the tile (24 of 24 items). The
partition's own run, whose testbench is the tile's with the partition as
``dut.u_partition0``, passed the first three BIST runs in the same way (22
of 22 items); its run list does not hold ``register_map``. The fault model faults every
instance of one SRAM shape at once, so a swap of fail bits between two
SRAMs of one shape would not be seen.
