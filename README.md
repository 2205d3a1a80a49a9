# Tilapia-GEMV

Tilapia-GEMV is the BF16 matrix-vector tile of one HBM channel on a base die,
implemented on ASAP7 at 850 MHz. Weights stream from the channel's sixteen
DRAM banks against a 4,096-element activation vector held in the tile, and
every matrix row is reduced to one FP32 result. The tile has four identical
16-lane partitions, hardened once and placed four times, and a top level with
the activation and result streams, the row sequencer, AHB-Lite registers, a
JTAG TAP, memory BIST for all 19 SRAMs, and full scan.

![Routed tile](doc/images/gemv_tile_routed.png)

The routed tile (run 8): four partitions along the south edge, the three
256 x 256 SRAMs in the top band, the top's logic between them and along the
band's south edge.

The specification is in `doc/` (reStructuredText): the block specification
with its floorplan and clocking, the interface (ports, registers, protocols
and resets), the arithmetic, verification, the design review, and
integration notes.

## Status

The design is **not signed off**. Both levels are routed to GDS with scan,
and the `signoff` command has run on both. The partition's run gave
`SIGNOFF PASS` (run 5, commit a7bfb2a). The tile's latest run (run 7) is
given below with every check that it failed. Each miss is listed in
`signoff/pending` with its figure. The RTL is frozen at commit a7bfb2a
(section below).

The table below gives each target against the latest measurement, with the
run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 60.8 MAC/cycle (95%) | 61.88 MAC/cycle | bench `workload`, commit bd00117 |
| Lanes per partition | 8 to 16 | 16 | bench `workload` |
| Partition cells at synthesis | about 25,000 planned | 24,512 | run 5 |
| Setup, every mode, SS, extracted | closed | partition +30.0 ps; tile +45.3 ps | sign-off, runs 5 and 7 |
| Hold, every mode, FF, extracted | closed | partition +1.5 ps; tile +0.4 ps | sign-off, runs 5 and 7 |
| Flat setup and hold, every mode | closed | run 6: setup +54.3 ps, hold -2.2 ps; run 7: setup -75.8 ps, hold +0.4 ps (open) | own check, runs 6 and 7 |
| Core insertion delay, flat | at most 600 ps | 567.6 ps | own check, run 7 |
| Core clock skew, flat | at most 100 ps | 114.4 ps (open) | own check, run 7 |
| SLVT share | at most 28% of cells | partition 23.2%, tile 11.7% | own check, runs 5 and 6 |
| Hold buffers | at most 10% of cell area | partition 5.99%, tile 14.39% (open) | own check, runs 5 and 7 |
| Scan chains | 24, at most 1,200 flops, within 5% a level | 24; 743/744 in the partitions, 704/705 at the top | own check, runs 5 and 6 |
| Scan shift, final netlists | every chain | 24 of 24 chains pass | own check, run 6 |
| Control outputs known after reset | no unknown | 7 of 7 known | own check, run 6 |
| BIST on the final netlist | passes, flags a stuck bit in each SRAM shape | `bist_tap`, `bist_stuck64` and `bist_stuck256` pass on both final netlists | sign-off gate-level runs, runs 5 and 6 |
| Static IR drop at the workload | partition 0.5%, tile 1.9% (3% at 1.25 x power) | partition 0.25%; tile 6.05% VDD, 4.94% VSS (open) | sign-off, runs 5 and 6 |
| DRC and LVS | clean | both levels pass | sign-off, runs 5 and 6 |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 and 20, tile 28 and 17 | sign-off, commit bd00117 |
| Coverage | 90% of lines and branches | tile 100% and 99.6%, partition 100% and 98.7% | sign-off, commit bd00117 and run 5 |

The tile's latest sign-off run (run 7, commit fd1c310) passed 26 checks,
slack among them in every mode and corner (+0.4 ps of hold at FF), and
failed two. With the own checks' misses they stand in `signoff/pending`:

* IR drop: 6.05% on VDD and 4.94% on VSS against 1.9%, worst at the
  partitions' supply pins. The partitions draw 132 of the tile's 163 mW
  through the tile's M7 straps (0.544 um wide, 10.8 um apart), which carry
  it from the M8 and M9 mesh to the partitions' M6 pins.
* Electrical: 13 pins over the 0.32 ns slew limit at SS, on the vector
  loader's long nets after the ECO's detailed route. Run 7's flat check
  also found an HB delay cell used as a wire buffer on the ``scan_in[15]``
  path (-75.8 ps of flat setup). Run 8 (commit 788b056) keeps the HB cells
  out of slew repair and has had no sign-off run. The database in `build/`
  is run 8.
* rtl (open, listed): registers that synthesis merged, renamed or
  re-encoded are not matched against the RTL. Equivalence of the final against the synthesized
  netlist passes, and all 22 gate-level runs pass.
* Own checks: flat skew 114.4 ps and hold buffers 14.4% of the tile's
  cell area (run 7).

The skew, the hold buffers and most of the ECO's work have one cause: the
trunk's delay chain balances the tile's registers against the partitions'
on estimated wires, and the routed trunk is slower. Open work, in order: a
tile grid that feeds the partitions (denser, wider M7 over them), the trunk
balanced on routed wires, then the tile built again and signed off.

## RTL freeze

The RTL is frozen at commit a7bfb2a. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded in `runs/`.

## Required tools

The machine must provide these tools on `PATH`: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.
The PDK is the ASAP7 kit as installed with the flow. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | landing checks, run by `.ci/run`: lock, bench, mutants, coverage, placement of both levels, early constraint checks, floorplan and chain checks |
| `make signoff` | every level from RTL to GDS, `signoff run` on each, and the own checks on the final databases (hours) |
| `make cases` | regenerates the expected results in `tests/cases` from `model/gemv_model.py` |
| `make place-partition` | synthesis, floorplan, power grid and placement of `gemv_partition` |
| `make final-partition` | clock tree, routing, GDS and final report of the partition |
| `make views-partition` | LEF and one-corner Liberty views of the routed partition |
| `make place-tile` | synthesis, floorplan, power grid, scan and placement of `gemv_tile` on the routed partition's views (`PARTITION_VIEWS=abstract`: on the placed partition's abstract, as the landing checks do) |
| `make final-tile` | the tile's clock trunk and tree, routing, ECO, GDS and final report |
| `make checks` | own checks: SLVT share, hold buffers, flat clock and timing, unknown outputs, scan shift |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make bumps` | writes the bump feed points of the tile's IR analysis into `signoff/` |
| `make handoff` | hand-off views of both levels from the final databases, each read back once: GDS, LEF, Liberty at slow, typical and fast, netlist with scan, SPEF, and the SDC of each mode |
| `make scan-chains` | the 24 scan chains traced through the final databases into `build/handoff/scan_chains.rst` |

`build/` holds every result and may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file: `common/` wrappers and BIST engine, `partition/`, `tile/` |
| `tb/` | self-checking testbench and SRAM models |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | expected results written by the model |
| `constraints/` | SDC of each level, every mode |
| `flow/` | ORFS synthesis settings and the Tcl stages after it |
| `scripts/` | own checks and the landing test runner |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification |
| `runs/` | run table and run records |
