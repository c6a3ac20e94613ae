# Lugger-IQ

Lugger-IQ is the integer issue queue and banked physical register file of one core of a 64-core server part, built as one flat block, `lugger_iq`, in the ASAP7 PDK at 850 MHz (1,176 ps at the slow corner).
Rename hands it up to four micro-ops per cycle over a valid/ready link.
It keeps them in 48 entries, 12 for each of four ALU ports, wakes them from its own grants and from two load-return tags, and issues the oldest ready op of each port when its register-file banks have the read and write ports free.
Operands are read from 256 physical registers of 64 bits in four banks of two `fakeregfile_64x64` macros each, and leave on eight registered 64-bit operand buses with their payload.
Results return on six 72-bit write buses.
Peak throughput is four issues and eight operands per cycle.

![Layout of the base revision](doc/layout.png)

LAYOUT_CAPTION

The block is described in the Lugger-IQ specification (`doc/specification.rst`), its ports and registers in the Lugger-IQ interface specification (`doc/interface.rst`), and the findings of the plan's review in `doc/design_review.rst`.

## Status

STATUS_TEXT

## Targets

TARGETS_TABLE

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
CI_TIME_TEXT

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
