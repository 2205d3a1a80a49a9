# Tilapia-GEMV

Tilapia-GEMV is the BF16 matrix-vector tile of one HBM channel on a base die,
implemented on ASAP7 at 850 MHz. Weights stream from the channel's sixteen
DRAM banks against a 4,096-element activation vector held in the tile, and
every matrix row is reduced to one FP32 result. The tile has four identical
16-lane partitions, hardened once and placed four times, and a top level with
the activation and result streams, the row sequencer, AHB-Lite registers, a
JTAG TAP, memory BIST for all 19 SRAMs, and full scan.

![Routed tile](doc/images/gemv_tile_routed.png)

The routed tile (run 10): four partitions along the south edge, the three
256 x 256 SRAMs in the top band, the top's logic between them and along the
band's south edge.

The specification is in `doc/` (reStructuredText): the block specification
with its floorplan, clocking and IR budget, the interface (ports, registers,
protocols and resets), the arithmetic, verification, the design review,
integration notes, the pin map, the scan chain definitions, and the scan and BIST results
of run 10 on the final netlists.

## Status

Releases are named by their commit: release 1.0 is commit 33e97df
(revision A), and release 1.1 is commit dcd1f14 (revision B).

Revision B, released as 1.1, is an ECO on release 1.0's final tile
database (interface document, section 14; block specification, section
11). Besides the AHB-Lite ERROR response and the identification codes, it
holds `act_ready` low while a BIST start is judged, so that no beat of a
vector that meets the start is lost, and clears the TAP's command sender by
the core reset and in Test-Logic-Reset, so that it cannot act from its
power-up state when `trst_n` is never asserted. Revision A keeps both
defects. Run 14 is a `make signoff` from a clean clone of commit 8b33b10
with an empty `build/`. Its databases equal run 13's. It gave `SIGNOFF PASS
gemv_partition: 28 passed` and `SIGNOFF PASS gemv_tile-revb: 30 passed`,
and `signoff run --release` on the same build, started from commit
0296df7, gave `SIGNOFF PASS gemv_tile-revb: 31 passed` with `lock`,
`levels` and `record` compared. Every own check passed on both revisions'
databases, `make handoff-revb` read back every view, and two further DRC
draws passed. The release 1.0 tile's sign-off in run 14 had not ended when
this was written, so `make signoff` has no exit status on record
(`runs/011_revision_b_clean_run.rst`). Release 1.1 is the commit that
adds that record.

Release 1.0 is signed off. Run 10, a `make signoff` from a clean clone of
commit 3d27f99 with an empty `build/`, gave `SIGNOFF PASS` at both levels,
and every own check passed. `signoff run --release` then gave `SIGNOFF
PASS` for `gemv_partition` (29 passed) and for `gemv_tile` (30 passed) on
run 10's databases, with `lock` and `record` compared. Run 11 rebuilt
release 1.0 from a clean clone of 33e97df with `make signoff`: `SIGNOFF
PASS` at both levels (28 and 29 passed, `lock` compared), every own check
passed, and every recorded figure equals `runs/signoff.csv`. The commits
after 33e97df add revision B and change documents. Release 1.0's RTL,
bench, constraints and flow scripts are unchanged, and the four-state
check runs on it as before (its power-up with `trst_n` high is run on
revision B only).

The table below gives each target against run 10 (release 1.0) and run 14
(revision B, the same figures as run 13). The partition is the same in both. Runs are recorded in
`runs/`.

| Target | Limit | Release 1.0 (run 10) | Revision B (run 14) | Source |
|---|---|---|---|---|
| Sustained throughput | at least 60.8 MAC/cycle (95%) | 61.88 MAC/cycle (96.7%) | 61.88 MAC/cycle (96.7%) | bench `workload` |
| Lanes per partition | 8 to 16 | 16 | 16 | bench `workload` |
| Partition cells at synthesis | about 25,000 planned | 24,512 | 24,512 | sign-off `size` |
| Setup, every mode, SS, extracted | closed | partition +30.0 ps; tile +68.0 ps | tile +55.2 ps | sign-off |
| Hold, every mode, FF, extracted | closed | partition +1.5 ps; tile +8.0 ps | tile +8.0 ps | sign-off |
| Flat setup and hold, every mode | closed | setup +54.0 ps (SS), hold +0.4 ps (FF) | setup +54.1 ps (SS), hold +4.3 ps (FF) | own check |
| Core insertion delay, flat | at most 600 ps | 546.8 ps (SS), 374.1 ps (FF) | 546.8 ps (SS), 374.1 ps (FF) | own check |
| Core clock skew, flat | at most 100 ps | 77.5 ps (SS), 48.3 ps (FF) | 77.5 ps (SS), 48.3 ps (FF) | own check |
| SLVT share | at most 28% of cells | partition 23.2%, tile 13.2% | tile 13.4% | own check |
| Hold buffers | at most 10% of cell area | partition 5.99%, tile 9.73% | tile 9.93% | own check |
| Scan chains | 24, at most 1,200 flops, within 5% a level | 24; 743/744 in the partitions, 701/702 at the top | 24; 701 to 703 at the top | own check; scan chain documents |
| Scan shift, final netlists | every chain | 24 of 24 chains pass (5 in the partition alone) | 24 of 24 chains pass | own check |
| Control outputs known after reset | no unknown | 7 of 7 known in all 400 samples | 7 of 7 known in all 400 samples, and 6 of 6 with `trst_n` high and `tck` stopped (`tdo` not judged) | own check |
| BIST on the final netlist | passes, flags a stuck bit in each SRAM shape | `bist_tap`, `bist_stuck64`, `bist_stuck256` and `register_map` pass on the final netlists of both levels, from four start states each | the same runs pass on the tile's final netlist | sign-off gate-level runs |
| Static IR drop at the workload | partition 0.5%, tile 1.9% (3% at 1.25 x power) | partition 0.25%; tile 1.24% VDD, 1.02% VSS | tile 1.24% | sign-off (estimate) |
| DRC and LVS | clean | both levels pass, on the windows of 10 um that the command samples: 212 of the tile's 1,058 and 36 of the partition's 121 | tile passes on its 212 sampled windows, and on two further draws | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 and 20, tile 28 and 17 | tile 28 and 17 | sign-off |
| Coverage | 90% of lines and branches | tile 100% and 99.6%, partition 100% and 98.7% | tile 99.7% and 99.4% | sign-off |
| Outline | partition at most 10,300 um2, tile 104,500 um2 | 10,088 and 102,387 um2 | tile 102,387 um2 | sign-off goals |
| ECO bounds (revision B) | no 1.0 cell moved, at most 400 cells added and 1,500 nets rerouted | | 0 moved, 270 added, 76 removed, 761 nets rerouted | sign-off `frozen` and goals |

Power and IR drop rest on the SRAMs' typical-only views with the specified
macro power added, so they are estimates, as is the slack of paths that
touch an SRAM.

Known weaknesses, none of them a target miss:

- In release 1.0 the flat hold slack is +0.4 ps, on paths from partition
  0's partial-sum outputs into the result collector. The tile's own timing
  models the partition by its Liberty view and reads these paths with more
  slack, so only the flat check sees the margin. Revision B's corrected
  partition views show these paths, and its ECO pads them. In run 14 the
  worst flat hold is +4.3 ps, on a scan path inside a partition; the
  partial-sum paths were not read on their own (run 12: +9.1 ps).
- Revision B's hold buffers take 9.93% of the tile's cell area, against the
  limit of 10%.
- Revision B drops a TAP command that is in flight across a core reset
  without setting `ERROR.command_aborted`, because the core reset clears
  the TAP's command sender (interface document, section 11).
- That five `tck` cycles with `tms` high clear a revision B sender that
  powered up pending, before its request can rise, rests on reading the
  RTL. The four-state check covers the power-up with `trst_n` high only
  with `tck` stopped, because without `trst_n` a four-state simulation
  keeps the TAP controller unknown.
- A fabric reset of one cycle leaves a stale `ROUNDS` read in the first
  cycle after it, so the interface document asks for at least two cycles.
  The bench run `ahb_reset_pulse` shows it and is kept as a listed miss
  (`doc/verification.rst`).
- The tile's Liberty views, written as in release 1.0, carry one
  clock-to-output arc for each output, the late one, so hold at the tile's
  outputs is best judged on the netlist and SPEF.
- The partition's own insertion delay is 276.8 ps at most and 254.0 ps on
  mean against the plan's 250 ps budget, and at the clock-tree stage the
  SRAM clock pins lead their driving registers by 20 to 34 ps against the
  planned 50 ps. These are plan figures, not targets of the specification.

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
| `make signoff` | every level from RTL to GDS, the revision B ECO, `signoff run` on `gemv_partition`, `gemv_tile` and `gemv_tile-revb`, and the own checks on the final databases of both revisions (hours) |
| `make cases` | regenerates the expected results in `tests/cases` from `model/gemv_model.py` |
| `make place-partition` | synthesis, floorplan, power grid and placement of `gemv_partition` |
| `make final-partition` | clock tree, routing, GDS and final report of the partition |
| `make views-partition` | LEF and one-corner Liberty views of the routed partition |
| `make place-tile` | synthesis, floorplan, power grid, scan and placement of `gemv_tile` on the routed partition's views (`PARTITION_VIEWS=abstract`: on the placed partition's abstract, as the landing checks do) |
| `make final-tile` | the tile's clock trunk and tree, routing, ECO, GDS and final report |
| `make eco-source` | applies the revision B patches in `eco/` to a copy of `rtl/` and `tb/` |
| `make eco` | revision B on release 1.0's final tile: patched synthesis, changed cones placed and repaired, changed nets routed with every other wire held, GDS and final report (after `make final-tile`) |
| `make checks` | own checks: SLVT share, hold buffers, flat clock and timing, unknown outputs, scan shift |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make bumps` | writes the bump feed points of the tile's IR analysis into `signoff/` |
| `make ir-maps` | maps of the tile's static drop from its last sign-off run, worst point marked, into `doc/images/` |
| `make handoff` | hand-off views of both levels from the final databases, each read back once: GDS, LEF, Liberty at slow, typical and fast, netlist with scan, SPEF, and the SDC of each mode |
| `make handoff-revb` | revision B's hand-off views into `build/handoff_revb/`: the tile's from the ECO's final database, the partition's from release 1.0 with the corrected Liberty views, each read back, and the chain and pin documents traced again (after `make eco` and `make handoff`) |
| `make scan-chains` | the 24 scan chains traced through the final databases into `build/handoff/scan_chains.rst` |
| `make pin-map` | every signal pin of both levels by edge and layer into `build/handoff/pin_map.rst` |

The hand-off views are built by `make signoff` and then `make handoff`,
which writes them into `build/handoff/` and reads each one back. The
integration notes list them.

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
| `eco/` | revision B: RTL and bench patches and the ECO stages |
| `scripts/` | own checks and the landing test runner |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification |
| `runs/` | run table and run records |
