# Lugger-IQ

Lugger-IQ is the integer issue queue and banked physical register file of one core of a 64-core server part, built as one flat block, `lugger_iq`, in the ASAP7 PDK at 850 MHz (1,176 ps at the slow corner).
Rename hands it up to four micro-ops per cycle over a valid/ready link.
It keeps them in 48 entries, 12 for each of four ALU ports, wakes them from its own grants and from two load-return tags, and issues the oldest ready op of each port when its register-file banks have the read and write ports free.
Operands are read from 256 physical registers of 64 bits in four banks of two `fakeregfile_64x64` macros each, and leave on eight registered 64-bit operand buses with their payload.
Results return on six 72-bit write buses.
Peak throughput is four issues and eight operands per cycle.

![Layout of the base revision](doc/layout.png)

The picture shows the second pass (run place_reorder) after the clock tree and global routing, which draws no wires: the dispatch pins on the north edge, load tags, configuration and reset on the west, the execution-pipe pins on the east, and the clock and scan pins on the south. The eight macros stand in two mirrored columns with bank 0 at the south, and the queue logic fills the west part. It is made by `make picture PICTURE_STAGE=5_1_grt`.

The block is described in the Lugger-IQ specification, its ports and registers in the Lugger-IQ interface specification, and the findings of the plan's review in the Lugger-IQ design review, all in `doc/`.

## Targets

Setup is judged at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of uncertainty, and hold at SS and FF with 5 ps.
The macro has a typical view only, so every figure that passes through it is an estimate.
Figures before the final database come from the flow's own timer on estimated parasitics, not from `signoff`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Period, setup at SS | 1,176 ps, WNS 0 | WNS -1.4 ps, TNS -4.4 ps (global route, flow's timer) | place_reorder |
| Hold at SS and FF, 5 ps uncertainty | slack 0 | +9.7 ps (global route, flow's timer) | place_reorder |
| Hold at 10 ps, production revision (DR-5) | no failing endpoint, 3% of instances | none fails at SS or FF in either mode (estimate) | place_reorder |
| Port budgets (765, 530, 590 and 470 ps) | no easier than specified | `signoff run --early`: sdc passes | place_reorder |
| Data transition | 250 ps (180 ps production) | worst 199.4 ps, 31 nets over 180 ps at SS (estimate) | place_reorder |
| Clock transition | 120 ps | not measured | |
| SLVT share of cells | 35% at most | 15.43% | place_reorder |
| Utilization | 47% (held within 2 points) | 45.25% placed, 47.08% after global route | place_reorder |
| Static IR drop per rail | 2.5% | not measured | |
| Hold-buffer area | under 8% of cell area | 2.61% | place_reorder |
| Placed cells | about 48,000 | 49,793 placed, 53,431 after global route | place_reorder |
| Issues per cycle, sustained | 3.96 | 4.00 | bench run `test=workload` |
| Operands per cycle, sustained | 7.92 | 8.00 | bench run `test=workload` |
| Routing layers | signals M2 to M7, supply M8 and M9 | as set; floorplan check passes | place_reorder |

## Status

The block is **not signed off**.
No routed database exists yet, so no whole `signoff run` has been made.
The figures below come from runs made with the flow files of commit 1812b1b and are recorded in `runs/`. Since then only the macro clock buffers of the clock stage have changed in the flow.

RTL freeze is declared at commit f31b464: `rtl/` has not changed since.
At that RTL, with `QUEUE_DEPTH` 48, synthesis gives 49,349 cells (8,516 um<sup>2</sup> with the macros), and placement on the final outline gives 49,793 standard cells of 7,216.7 um<sup>2</sup>, 3,156 taps of 92.0 um<sup>2</sup> and eight macros of 1,872.6 um<sup>2</sup> (run place_reorder).

Closed:

- The specification, the interface specification and the cycle-level reference model, with 23 model tests.
- The full-size RTL and its self-checking testbench of twelve runs. `signoff` passes design, bench (4.00 issues and 8.00 operands per cycle in the sustained workload), coverage (100% of lines and branches) and mutants (93.3% of all, 95% of control) in CI. The mutants that survive are equivalent, as listed below.
- The designed floorplan: a 113.184 x 179.28 um core, macro columns mirrored to face east with bank 0 at the south, pins by edge and interface, the M8 and M9 mesh with the macros' supply pins joined, taps and 16 scan chains. The floorplan and scan check passes, and so do the placement, supply and constraint checks and `signoff run --early` in CI.
- Placement within the allowance of 59 ps (WNS -5.5 ps before the clock tree), the clock tree with the macros on the register tree and the scan chains reordered by clock leaf, and global routing with no overflow.
- On the global-route database: utilization, SLVT share and hold-buffer area within their targets, register skew within 58.8 ps at every corner, the four-state reset simulation on the RTL and the netlist, the shift through all 16 chains, and `signoff run --early` (lock, placement, exceptions, constrained, sdc).
- Finding DR-10 (a load tag in its own D1 cycle): the set wins over the clear and the broadcast over an older lane, with bench run `test=d1_tag`.

Open:

- Detailed routing, the final database, the GDS, the hand-off views and the whole `signoff run`. Detailed routing of the second pass had finished only its first pass (29,289 violations) when this README was written, and the session's runs end with it. `make signoff` from a clean checkout has not been run.
- Setup on global-route parasitics is at -1.4 ps (TNS -4.4 ps) on issue-loop ready flops.
- The clock check fails insertion delay at SS and skew with the macros at SS, on estimated parasitics. With the present clock stage, which gives each macro a clock buffer of its own, the clock-tree database reads 331.7 ps against 300 and 60.0 ps against 58.8 (run cts_macro_buffers), against 353.0 and 81.4 ps in run place_reorder. Both stand in `signoff/pending`. The macro buffers have not been routed yet.
- IR drop, clock transition, antennas after detailed routing, DRC and LVS have not been measured.
- The production revision (10 ps hold uncertainty, 180 ps transitions) is not built, nor is its flop-and-macro freeze script (finding DR-6).

Weaknesses seen and not yet removed:

- Mutants that no test can kill, each worked through by hand: an inverted clock at an entry's clock gate or at a macro's write clock, which moves a load half a cycle without changing any value seen outside; lane writes into entries above 8 plus the lane number, which flow control never allows after reset; a macro read enable stuck at 1; a valid bit stuck on for an absent source; and the reset value of a payload bit that is not specified while `pay_valid` is 0.
- The 300 ps insertion limit and the 58.8 ps skew limit of the clock check are the project's own choices. The specification gives neither.
- Every figure that passes through the macro rests on its typical view, with a 10% derate at every corner, and is an estimate.
- `cfg_out_valid` may fall in the first cycle of reset with a response pending, as the interface specification allows.
- The placement leaves the north-west and south-west corners of the west part nearly empty (see the picture).
- The power sources stand where a bump array is assumed to fall on the block's M9 straps, which the chip level decides.

## What you need

The project uses these installed tools, and copies none of their files:

- `signoff`, the sign-off command that judges the block. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, by default `/opt/orfs/flow`) with the ASAP7 platform.
- Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and ImageMagick (`magick`, for the layout picture).
- Python 3 with pytest for the reference model's tests. `.ci/run` installs pytest.

## Test command

```
make ci
```

It runs the reference model's tests, `signoff run signoff/lugger_iq.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan and global placement at full size, the placement and constraint checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the floorplan and scan check.
Clean runs of `.ci/run` with an empty HOME took 31, 36 and 42 minutes on 15 cores while other jobs shared them, of which synthesis and global placement took about 20. That is above the 20 minutes that CI aims at.

## Building

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place_gp`, `place`, `cts`, `grt`, `route`, `final` | The flow up to that stage, in `build/flow`. A stage runs again only when the content of its inputs changes. |
| `make views` | Hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode. |
| `make picture` | `doc/layout.png` from the final database. The picture is generated; do not edit it. |
| `make signoff` | Everything from a clean checkout to GDS, the views, the whole `signoff run` and the project's own checks. It takes hours and runs outside CI. |

`build/` can be a link to a folder outside the checkout.
Runs are recorded in `runs/runs.rst`, with a short record of each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for the clock gate and the macro |
| `tb/` | Self-checking top-level testbench |
| `model/` | Cycle-level reference model in Python, its tests, and the macro's behavioral model |
| `constraints/` | One SDC for each mode, `func` and `shift` |
| `flow/` | Tcl flow library (set-up, floorplan, pins, macros, scan, power grid, clock tree, checks, views) and the flow's settings |
| `scripts/` | The project's own checks of what `signoff` does not measure |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface specification, design review and the layout picture |
| `runs/` | Table and records of the runs |
| `tests/cases/` | Test inputs written for the project |
