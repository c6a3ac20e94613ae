# Lugger-IQ

Lugger-IQ is the integer issue queue and banked physical register file of one core of a 64-core server part, built as one flat block, `lugger_iq`, in the ASAP7 PDK at 850 MHz (1,176 ps at the slow corner).
Rename hands it up to four micro-ops per cycle over a valid/ready link.
It keeps them in 48 entries, 12 for each of four ALU ports, wakes them from its own grants and from two load-return tags, and issues the oldest ready op of each port when its register-file banks have the read and write ports free.
Operands are read from 256 physical registers of 64 bits in four banks of two `fakeregfile_64x64` macros each, and leave on eight registered 64-bit operand buses with their payload.
Results return on six 72-bit write buses.
Peak throughput is four issues and eight operands per cycle.

![Layout of the base revision](doc/layout.png)

The picture shows the routed final database of run route_slvt_tree: the dispatch pins on the north edge, load tags, configuration and reset on the west, the execution-pipe pins on the east, and the clock and scan pins on the south. The eight macros stand in two mirrored columns with bank 0 at the south, and the queue logic fills the west part. It is made by `make picture`.

The block is described in the Lugger-IQ specification, its ports and registers in the Lugger-IQ interface specification, and the findings of the plan's review in the Lugger-IQ design review, all in `doc/`.

## Targets

Setup is judged at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of uncertainty, and hold at SS, TT and FF with 5 ps.
The macro has a typical view only, so every figure that passes through it is an estimate.
Figures marked `signoff` come from the whole `signoff run` of run route_slvt_tree on its final database, the others from the project's own checks on that database with the SPEF of the hand-off views.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Period, setup at SS | 1,176 ps, WNS 0 | **WNS -17.6 ps**, 128 endpoints, TNS -1,006 ps (`signoff`) | route_slvt_tree |
| Hold, 5 ps uncertainty, every mode and corner | slack 0 | +0.11 ps at FF (`signoff`) | route_slvt_tree |
| Hold at 10 ps, production revision (DR-5) | no failing endpoint, 3% of instances | none fails at SS or FF in either mode | route_slvt_tree |
| Port budgets (765, 530, 590 and 470 ps) | no easier than specified | sdc and clocks checks pass (`signoff`) | route_slvt_tree |
| Data transition | 250 ps (180 ps production) | worst 232.6 ps at SS (`signoff`); 95 nets over 180 ps at SS, 8 at FF | route_slvt_tree |
| Clock transition | 120 ps | electrical and clocks checks pass (`signoff`) | route_slvt_tree |
| SLVT share of cells | 35% at most | 16.50% | route_slvt_tree |
| Utilization | 47% (held within 2 points) | 45.25% placed, 46.71% final | route_slvt_tree |
| Static IR drop per rail | 2.5% | **not measured** by `signoff` (see Status); the flow's own analysis with stock sources reads 2.32% | route_slvt_tree |
| Hold-buffer area | under 8% of cell area | 1.72% | route_slvt_tree |
| Placed cells | about 48,000 | 49,793 placed, 52,429 final | route_slvt_tree |
| Clock insertion and skew (own limits) | 300 ps, 58.8 ps | 270.6 ps and 53.9 ps at SS | route_slvt_tree |
| Issues per cycle, sustained | 3.96 | 4.00 (`signoff`) | bench run `test=workload` |
| Operands per cycle, sustained | 7.92 | 8.00 (`signoff`) | bench run `test=workload` |
| Routing layers | signals M2 to M7, supply M8 and M9 | as set; routing and DRC pass (`signoff`) | route_slvt_tree |

## Status

The block is **not signed off**.
The whole `signoff run signoff/lugger_iq.toml` on the first routed database (run route_slvt_tree, flow files of commit 5fdc6dd) ended in SIGNOFF FAIL: 24 checks passed and four failed, as `signoff/pending` lists with their causes.
Its figures are in `runs/signoff.csv`, written by `signoff run --record`.

RTL freeze is declared at commit f31b464: `rtl/` has not changed since.
At that RTL, with `QUEUE_DEPTH` 48, synthesis gives 49,349 cells (8,516 um<sup>2</sup> with the macros), and placement on the final outline gives 49,793 standard cells of 7,216.7 um<sup>2</sup>, 3,156 taps of 92.0 um<sup>2</sup> and eight macros of 1,872.6 um<sup>2</sup>.
The final database holds 52,429 standard cells of 7,513.6 um<sup>2</sup>.

Closed:

- The specification, the interface specification and the cycle-level reference model, with 23 model tests.
- The full-size RTL and its self-checking testbench of twelve runs. In the whole run `signoff` passes design, bench (4.00 issues and 8.00 operands per cycle in the sustained workload), gate simulation, coverage (100% of lines and branches) and mutants. The mutants that survive are equivalent, as listed below.
- The designed floorplan, the clock tree with the macros on the register tree and SLVT buffers, the scan chains reordered by clock leaf, global routing with no overflow and detailed routing with no violation, the final database and the GDS, all from `make final`.
- In the whole run: lock, size, structure, equivalence, comparison with the RTL, crossings, placement, macros, grid, routing, DRC (on 46 of 228 windows that the command draws), LVS (on the cells' pins, since the kit has no LVS deck), corners, electrical, clocks, constraints, exceptions and goals.
- The project's own checks on the final database (`make signoff-steps`): utilization, SLVT share, hold-buffer area, floorplan and scan structure, clock insertion and skew at SS, TT and FF, the DR-5 hold and transition report, the four-state reset simulation on the RTL and the netlist, and the shift through all 16 chains.
- Finding DR-10 (a load tag in its own D1 cycle), with bench run `test=d1_tag`.

Open:

- Setup misses by 17.6 ps at SS on issue-loop paths, 16 ps worse on extracted parasitics than at global route. A repair stage on extracted parasitics (`make close`, `flow/close.tcl`) reaches +5.0 ps setup and +10.0 ps hold before routing, changing 108 cells, but its detailed routing of the changed nets diverged (939,056 violations at half of its first iteration) and was stopped. A routing probe without repair ran normally, so the cause lies in the repair session. The stage writes beside the routed database and is not part of `make final`.
- The 32 scan port buffers carry their ports' names with brackets, and the sign-off timer finds neither them nor their 64 nets in the SPEF. That fails the parasitics check and stops the power and IR checks. `flow/scan_insert.tcl` now names them without brackets, which takes effect when the flow runs again from the floorplan, so the committed flow no longer rebuilds the exact database of run route_slvt_tree.
- Power and static IR drop have not been measured by `signoff`.
- `make signoff` has not been run from a clean checkout. The results here come from `make final`, `make views` and `make signoff-steps` in one checkout, with the sign-off command run apart with `--record`.
- The production revision (`make prod`, `make signoff-prod`, `eco/prod.tcl`) has run only as a trial on the global-route database. It has not run on the routed base.

Weaknesses seen and not yet removed:

- Mutants that no test can kill, each worked through by hand: an inverted clock at an entry's clock gate or at a macro's write clock, which moves a load half a cycle without changing any value seen outside; lane writes into entries above 8 plus the lane number, which flow control never allows after reset; a macro read enable stuck at 1; a valid bit stuck on for an absent source; and the reset value of a payload bit that is not specified while `pay_valid` is 0.
- Hold margin at the input ports is thinner than the flow reports. The flow repaired hold to +10 ps at global route, but read again on the final database the worst hold slack is +0.11 ps at FF (`scan_in` into the first flop of a chain, whose nets had no parasitics in that run) and under 1 ps at 10 ps uncertainty. One likely cause, not yet checked, is that the flow repairs against the constraints written at the clock stage, whose port delays follow the tree's mean arrival at that time.
- The SLVT clock tree needed 1,647 hold buffers after the tree, against 333 with LVT buffers on the same placement. The cause was not looked into.
- The 300 ps insertion limit and the 58.8 ps skew limit of the clock check are the project's own choices. The specification gives neither.
- Every figure that passes through the macro rests on its typical view, with a 10% derate at every corner, and is an estimate.
- DRC ran on a sample of the die's windows, drawn by the command.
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

It runs the reference model's tests, then `signoff run signoff/lugger_iq.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and global placement at full size, then the placement and constraint checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the floorplan and scan check.
A clean run of `.ci/run` with an empty HOME on a clone of commit 0be2f5e took 36.7 minutes while the main flow's global-route repair and then its detailed routing on 14 threads shared the 15 cores. Synthesis and global placement took most of it. Earlier clean runs, with the RTL sign-off after the flow, took 31 to 42 minutes on shared cores. That is above the 20 minutes that CI aims at.

## Building

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place_gp`, `place`, `cts`, `grt`, `route` | The flow up to that stage, in `build/flow`. A stage runs again only when the content of its inputs changes. Detailed routing runs on 14 threads and took 1 hour 33 minutes (run route_closure). |
| `make close` | The closure stage on the routed database: extraction, setup and hold repair on it, routing of the changed nets and extraction again, each in a session of its own. The closed database becomes the routed database that the final steps read. |
| `make final` | The final database and GDS, after the closure stage. |
| `make views`, `make views-prod` | Hand-off views of the base revision in `build/views` and of the production revision in `build/views_prod`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode. |
| `make picture`, `make congestion` | `doc/layout.png` from the final database, and `doc/congestion.png`, the placer's congestion estimate on the global-route database. Both pictures are generated; do not edit them. |
| `make prod` | The production revision: the ECO script `eco/prod.tcl` on the routed base database, and its GDS. |
| `make signoff` | Both revisions from a clean checkout to GDS, their views, the whole `signoff run` of each configuration and the project's own checks on each, with one verdict line per revision. It takes hours and runs outside CI. `make signoff-steps` and `make signoff-prod-steps` run the part after each revision's GDS; `SIGNOFF_FLAGS=--record` records the figures. |
`build/` can be a link to a folder outside the checkout.
Runs are recorded in `runs/runs.rst`, with a short record of each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for the clock gate and the macro |
| `tb/` | Self-checking top-level testbench |
| `model/` | Cycle-level reference model in Python, its tests, and the macro's behavioral model |
| `constraints/` | One SDC for each mode, `func` and `shift`, and the production revision's two |
| `flow/` | Tcl flow library (set-up, floorplan, pins, macros, scan, power grid, clock tree, routing, closure, checks, views) and the flow's settings |
| `eco/` | The production revision's ECO script and its record of changed cells |
| `scripts/` | The project's own checks of what `signoff` does not measure |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface specification, design review, integration notes, and the layout and congestion pictures |
| `runs/` | Table and records of the runs |
| `tests/cases/` | Test inputs written for the project |
