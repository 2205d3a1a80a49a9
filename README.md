# Tilapia-GEMV

Tilapia-GEMV is the BF16 matrix-vector tile of one HBM channel on a base die,
implemented on ASAP7 at 850 MHz. Weights stream from the channel's sixteen
DRAM banks against a 4,096-element activation vector held in the tile, and
every matrix row is reduced to one FP32 result. The tile has four identical
16-lane partitions, hardened once and placed four times, and a top level with
the activation and result streams, the row sequencer, AHB-Lite registers, a
JTAG TAP, memory BIST for all 19 SRAMs, and full scan.

![Placed tile](doc/images/gemv_tile_placed.png)

The placed tile (run 1): four partitions along the south edge, the three
256 x 256 SRAMs in the top band.

The specification is in `doc/` (reStructuredText): the block specification
with its floorplan and clocking, the interface (ports, registers, protocols
and resets), the arithmetic, the design review, and integration notes.

## Status

The design is **not signed off**. RTL, testbench and reference model are
complete at full size. The partition is routed to GDS with scan, and meets
setup and hold on extracted parasitics in the flow's own timing. The tile is
placed on the partition's placed abstract, without scan, clock tree or
routing. The `signoff` command has not yet run on a routed layout. Items
that are not met yet are listed below.

The table below gives each target against the latest measurement, with the
run that made it. Runs are recorded in `runs/` (run 2 is commit e59e8ff).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 60.8 MAC/cycle (95%) | 61.88 MAC/cycle | bench `workload` on RTL, commit bd0d770 |
| Lanes per partition | 8 to 16 | 16 | bench `workload` |
| Partition cells at synthesis | about 25,000 planned | 24,536 | run 1 |
| Setup, partition, SS, extracted | closed | +25.5 ps | run 2 (flow timing, not sign-off) |
| Hold, partition, FF, extracted | closed | +5.6 ps | run 2 (flow timing, not sign-off) |
| Setup and hold, tile, every mode | closed | placed only, +266.6 ps setup | run 1 |
| Core insertion delay, flat | at most 600 ps | partition 271 ps; tile not built | run 2, open |
| Core clock skew, flat | at most 100 ps | partition 42 ps; tile not built | run 2, open |
| SLVT share | at most 28% of cells | partition 23.1%, tile 14.0% | runs 2 and 1 |
| Hold buffers | at most 10% of cell area | partition 6.4% | run 2 |
| Scan chains | 24, at most 1,200 flops, within 5% | partition 5 x 743/744; tile not stitched | run 2, open |
| BIST on the final netlist | passes, flags a stuck bit per shape | passes on RTL only | open |
| Static IR drop at 1.25 x power | at most 3% | not measured | open |
| Mutants | 85% of 30, 70% of 20 | 86.7% and 80% | landing checks, commit e59e8ff |

Open work, in order: the tile's scan, clock trunk, routing and GDS on the
routed partition's views; a full `signoff run` of both levels; flat timing,
clock and BIST checks on the final netlists; coverage; RTL freeze.

## Required tools

The machine must provide these tools on `PATH`: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.
The PDK is the ASAP7 kit as installed with the flow. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | landing checks: lock, bench, mutants, placement of both levels, early constraint checks and the floorplan check |
| `make cases` | regenerates the expected results in `tests/cases` from `model/gemv_model.py` |
| `make place-partition` | synthesis, floorplan, power grid and placement of `gemv_partition` |
| `make place-tile` | the same for `gemv_tile`, on the partition's abstract |
| `make final-partition` | clock tree, routing, GDS and final report of the partition |
| `make views-partition` | LEF and Liberty views of the routed partition |
| `make checks` | own checks: SLVT share, hold buffers, flat clock and timing, unknown outputs |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |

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
