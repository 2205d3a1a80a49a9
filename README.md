# Tilapia-GEMV

Tilapia-GEMV is the BF16 matrix-vector tile of one HBM channel on a base die,
implemented on ASAP7 at 850 MHz. Weights stream from the channel's sixteen
DRAM banks against a 4,096-element activation vector held in the tile, and
every matrix row is reduced to one FP32 result. The tile has four identical
16-lane partitions, hardened once and placed four times, and a top level with
the activation and result streams, the row sequencer, AHB-Lite registers, a
JTAG TAP, memory BIST for all 19 SRAMs, and full scan.

![Placed tile](doc/images/gemv_tile_placed.png)

The specification is in `doc/` (reStructuredText): the block specification
with its floorplan and clocking, the interface (ports, registers, protocols
and resets), the arithmetic, the design review, and integration notes.

## Status

The design is **not signed off**. RTL, testbench and reference model are
complete at full size, and both levels are placed on the designed floorplan.
Scan stitching, clock trees, routing, GDS and the full sign-off run are the
next stage of work. Items that are not met yet are listed in
`signoff/pending`.

The table below gives each target against the latest measurement, with the
run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 60.8 MAC/cycle (95%) | 63.28 MAC/cycle | bench `workload`, RTL |
| Lanes per partition | 8 to 16 | 16 | bench `workload`, RTL |
| Partition cells (synthesis) | about 25,000 planned | 24,913 | run 1 |
| Placed setup slack, partition, SS | within 60 ps of closure | see runs | run 1 |
| Placed setup slack, tile, SS | within 60 ps of closure | see runs | run 1 |
| Setup and hold, every mode and level | closed | not yet routed | open |
| Core insertion delay / skew | 600 ps / 100 ps | no clock tree yet | open |
| SLVT share | at most 28% of cells | see runs | run 1 |
| Hold buffers | at most 10% of cell area | no clock tree yet | open |
| Scan chains | 24, at most 1,200 flops, within 5% | scripts written, not in the flow yet | open |
| BIST on the final netlist | passes, flags a stuck bit per shape | passes on RTL (bench) | open |
| Static IR drop at 1.25 x power | at most 3% | not yet measured | open |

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
