# Lugger-IQ

Lugger-IQ is the integer issue queue and banked physical register file of one core of a 64-core server part, built as one flat block, `lugger_iq`, in the ASAP7 PDK at 850 MHz (1,176 ps at the slow corner).
Rename hands it up to four micro-ops per cycle over a valid/ready link.
It keeps them in 48 entries, 12 for each of four ALU ports, wakes them from its own grants and from two load-return tags, and issues the oldest ready op of each port when its register-file banks have the read and write ports free.
Operands are read from 256 physical registers of 64 bits in four banks of two `fakeregfile_64x64` macros each, and leave on eight registered 64-bit operand buses with their payload.
Results return on six 72-bit write buses.
Peak throughput is four issues and eight operands per cycle.

![Layout of the base revision](doc/layout.png)

The picture shows the final database of run route_mesh, after the closure stage: the dispatch pins on the north edge, load tags, configuration and reset on the west, the execution-pipe pins on the east, and the clock and scan pins on the south. The eight macros stand in two mirrored columns with bank 0 at the south, and the queue logic fills the west part. It is made by `make picture`.

The block is described in the Lugger-IQ specification, its ports and registers in the Lugger-IQ interface specification, and the findings of the plan's review in the Lugger-IQ design review, all in `doc/`.

A 900 MHz speed grade, `lugger_iq_900`, is built from the same RTL at 1,111 ps, pin for pin interchangeable with the 850 MHz part, with its own flow settings in `flow/g900/` and its own limits in `signoff/lugger_iq_900.limits.toml`. It is **signed off** (run g900_route2: SIGNOFF PASS in its whole and release runs, setup +11.37 ps at SS), and released as 1.1; the project's own clock insertion and skew limits are still missed at SS (see its status below).

## Targets

Setup is judged at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of uncertainty, and hold at SS, TT and FF with 5 ps in the base revision and 10 ps in the production revision.
The macro has a typical view only, so every figure that passes through it is an estimate.
Base figures marked `signoff` come from the whole `signoff run signoff/lugger_iq.toml --record` that `make signoff` ran after building the base from an empty build folder (run clean_full: stages from commit 56d697d, sign-off steps from 8388b4a), which gave SIGNOFF PASS. The others come from the project's own checks on that final database with the SPEF of the hand-off views.
The production column comes from the ECO that `make signoff-prod` then ran on that database in the same build folder, its whole `signoff run signoff/lugger_iq_eco.toml --record`, which gave SIGNOFF PASS, and its own checks (run clean_prod, commit 893b149). Run prod_report_session built it again at commit 6d6f6d6, which times the ECO's routed database in a session of its own, with the same database, GDS and figures.
Each figure is the same as in runs route_mesh and prod_eco_rerun, on whose databases release 1.0 was signed off.

| Target (specification) | Limit | Base revision | Production revision | 900 MHz grade: limit, figure |
|---|---|---|---|---|
| Period, setup at SS | 1,176 ps, WNS 0 | WNS +6.51 ps, TNS 0 (`signoff`) | WNS +5.31 ps, TNS 0 (`signoff`) | 1,111 ps, WNS 0: WNS +11.37 ps, TNS 0 (`signoff`, run g900_route2, commit 2f50a98) |
| Hold, every mode and corner | slack 0 at 5 ps (base) and 10 ps (production) uncertainty | +8.47 ps at FF, +17.3 ps at SS (`signoff`) | +1.53 ps at FF, +12.7 ps at SS, with 10 ps (`signoff`) | slack 0 at 10 ps: +3.12 ps at FF, +20.3 ps at SS (`signoff`, run g900_route2) |
| Hold margin (DR-5) | 5 ps beyond the 5 ps uncertainty at SS and FF, both modes | no endpoint fails at 10 ps at SS or FF in either mode | no endpoint fails at 10 ps at SS or FF in either mode, no net over 180 ps | the production rules themselves: no endpoint fails at 10 ps at SS or FF in either mode, no net over 180 ps (run g900_route2) |
| Port budgets (765, 530, 590 and 470 ps) | no easier than specified | sdc and clocks checks pass (`signoff`) | sdc and clocks checks pass (`signoff`) | 723, 501, 558 and 445 ps: the early sign-off's sdc check passes on the grade's netlist (CI) |
| Data transition | 250 ps base, 180 ps production | electrical check passes (`signoff`); 93 nets over 180 ps at SS, 2 at FF | worst 175.5 ps at SS, electrical check passes at 180 ps (`signoff`) | 180 ps: electrical check passes (`signoff`, run g900_route2) |
| Clock transition | 120 ps | electrical and clocks checks pass (`signoff`) | electrical and clocks checks pass (`signoff`), clock tree unchanged | 120 ps: electrical and clocks checks pass (`signoff`, run g900_route2) |
| SLVT share of cells | 35% at most | 17.15% | 17.14% | 35%: 17.86% final (run g900_route2) |
| Utilization | 47% (held within 2 points) | 46.84% final | 47.00% | 47% +- 2: 48.37% final (run g900_route2) |
| Die area (locked) | 21,400 to 21,600 um<sup>2</sup> | 21,573.7 um<sup>2</sup> (117.504 x 183.6 um) | the same | the same outline, by the same floorplan script |
| Static IR drop per rail | 2.5% | 2.23% VDD, 2.34% VSS (`signoff`) | 2.23% VDD, 2.34% VSS (`signoff`) | 2.5% at 1.28 mW a macro: 2.25% VDD, 2.17% VSS (`signoff`, run g900_route2); release 1.0 reads 2.36% and 2.48% at these figures (run g900_baseline) |
| Hold-buffer area | under 8% of cell area | 1.75% (1,810 cells named `hold*`) | 1.75% (1,816 cells) | under 8%: 2.26% final (2,432 cells, run g900_route2) |
| Instances changed by the ECO | 3% at most | \- | 273 of 52,672 (0.52%): 250 added, 23 resized (`eco/prod_changes.txt`) | no ECO |
| Placed cells | about 48,000 | 52,664 standard cells final | 52,914 standard cells | 55,953 standard cells final (run g900_route2) |
| Clock insertion and skew (own limits) | 300 ps, 58.8 ps | 271.7 ps and 51.8 ps at SS | 270.8 ps and 51.4 ps at SS | 300 ps, 55.5 ps (5% of the period): 307.1 ps and 82.5 ps at SS, fails both; 232.8 and 60.8 ps at TT, fails the skew limit; 196.3 and 51.7 ps at FF, passes (run g900_route2) |
| Issues per cycle, sustained | 3.96 | 4.00 (`signoff`, bench run `test=workload`) | the same RTL | 4.00 (`signoff`, run g900_route2) |
| Operands per cycle, sustained | 7.92 | 8.00 (`signoff`, bench run `test=workload`) | the same RTL | 8.00 (`signoff`, run g900_route2) |
| Routing layers | signals M2 to M7, supply M8 and M9 | as set; routing, DRC and LVS pass (`signoff`) | as set; routing, DRC and LVS pass (`signoff`) | the same; routing, DRC and LVS pass (`signoff`, run g900_route2) |

## Status

Both revisions are **signed off**, and both have been built and signed off from an empty build folder.
On this machine `make signoff SIGNOFF_FLAGS=--record`, started on a clean clone with an empty build folder, built the base from synthesis to GDS, gave SIGNOFF PASS (27 checks passed; lock not applicable in a clone without the locked files) and passed every own check in 5 h 56 min, and was then stopped at the production ECO (run clean_full).
`make signoff-prod SIGNOFF_FLAGS=--record` in the same build folder ran the ECO on the base's final database, its GDS and views, its whole sign-off run (SIGNOFF PASS, 28 checks passed, the frozen and equivalence checks among them) and its own checks, all passed, in 1 h 55 min (run clean_prod).
A second `make signoff` in that build folder found every stage up to date, ran both sign-offs again and ended in 59 min with `signoff: base revision: SIGNOFF PASS and every own check passed` and the same line for the production revision (run clean_both, `runs/excerpts/clean_both_signoff.txt`).
The whole command from an empty build folder therefore takes about 7 h 50 min here.
`signoff/pending` is empty. The figures are in `runs/signoff.csv`, and the runs are recorded in `runs/clean_rebuild.rst`, `runs/route_mesh.rst` and `runs/prod_eco.rst`.

The release runs of both configurations gave SIGNOFF PASS, with the lock and the record's comparison among the checks: `signoff run signoff/lugger_iq.toml --release` on the base database (29 checks passed, run route_mesh) and `signoff run signoff/lugger_iq_eco.toml --release` on the production database (30 passed, run prod_eco_rerun).
Run again on the databases built from an empty build folder (runs clean_full and clean_prod), they gave SIGNOFF PASS with the same counts (run clean_release, `runs/excerpts/clean_release.txt`).

**Release 1.0** is commit 476917e. Its design, constraint and flow files built both revisions, and its sign-off configurations are the ones that their whole runs and release runs read. Since then only the production stage's timing report has moved to a session of its own (commit 6d6f6d6), which builds the same production database. The base's release run came before the production rows left `signoff/pending`, and those rows named only the production configuration.

The production ECO (`make prod`) changes 273 of the base's 52,672 instances (0.52%, allowance 1,580): 250 cells added and 23 resized, 267 of them for the 180 ps transition limit and 6 for hold at 10 ps.
Its first run (prod_eco) failed routing, DRC and LVS in sign-off because the script wrote the database after an in-session extraction, which drops the router's patches. The script now writes the database first, and the second run (prod_eco_rerun) made the same changes and passed.

Release 1.0 was first signed off on one checkout whose build kept the stages up to detailed routing from run route_closure (their inputs hash the same) and ran `make final` (the closure stage and the final steps), `make signoff-steps`, `make prod`, `make views-prod`, `make signoff-prod-steps` and the release runs (runs route_mesh and prod_eco_rerun).
On an earlier machine, a `make signoff` started from a clean clone of commit a9ecde5, with an empty build folder, rebuilt synthesis through detailed routing and fill into the same databases as the ones signed off, byte for byte at the routed database, and was stopped there (run clean_rebuild).
The same clone, moved to commit a4557aa (documents only since a9ecde5), then ran `make signoff SIGNOFF_FLAGS=--record` from the closure stage on: the closed and final databases came out identical to the signed-off ones, the whole base run gave SIGNOFF PASS with the same figures, and every own check passed (run clean_signoff). The machine was shut down during the production ECO that followed, and the clone's build folder was lost with it. Both runs are recorded in `runs/clean_rebuild.rst`.
On a new machine, one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder (run clean_full, stages from commit 56d697d and sign-off steps from 8388b4a, which changes no stage's input) rebuilt the base from synthesis into the same closed and final databases and the same GDS, gave SIGNOFF PASS with the same figures, and passed every own check, in 5 h 56 min without a stop. It was stopped at the production ECO that follows, which run clean_prod built in the same build folder with the same 273 changes (`eco/prod_changes.txt` came out unchanged) and the same sign-off figures.

RTL freeze is declared at commit f31b464: `rtl/` has not changed since.
At that RTL, with `QUEUE_DEPTH` 48, synthesis gives 49,349 cells, and the final database holds 52,664 standard cells of 7,539.6 um<sup>2</sup> and eight macros.

Closed:

- The specification, the interface specification and the cycle-level reference model, with 23 model tests.
- The full-size RTL and its self-checking testbench of twelve runs. In the whole run `signoff` passes design, bench (4.00 issues and 8.00 operands per cycle in the sustained workload), gate simulation, coverage (100% of lines and branches) and mutants. The mutants that survive are equivalent, as listed below.
- Setup and hold at every corner in both modes, on extracted parasitics: +6.51 ps setup at SS and +8.47 ps hold at FF. Useful skew after the tree, a repair after global routing against constraints read again and layer RC fitted to the extraction (run rc_fit), and the closure stage on the extracted routed database (runs close_probe, route_closure and route_mesh) took setup from -17.6 ps to +6.51 ps.
- The closure stage converges and is part of `make final`: 70 cells added and 3 resized, and detailed routing of the changed nets went from 435 violations to 0 in four iterations.
- Static IR drop at the bump-site sources: 2.23% on VDD and 2.34% on VSS against 2.5%, from 3.16% and 4.26% (run route_mesh).
- The base revision's release run (`signoff run signoff/lugger_iq.toml --release`): SIGNOFF PASS.
- The production revision by ECO (run prod_eco_rerun, and again from the base built in an empty build folder in run clean_prod): 273 of 52,672 instances changed, registers, macros, clock gates and the clock tree held, whole sign-off run with 10 ps of hold uncertainty and 180 ps on data nets, and its release run, each SIGNOFF PASS. Every own check passed on it: frozen cells, utilization 47.00%, SLVT share 17.14%, hold-buffer area 1.75%, clock insertion and skew at SS, TT and FF (270.8 ps and 51.4 ps at SS), hold at 10 ps with no net over 180 ps at SS and FF in both modes, the four-state reset simulation on its netlist and the shift through all 16 chains.
- Hand-off views of both revisions (`make views`, `make views-prod`) and the integration notes in `doc/integration.rst`.
- Parasitics for every loaded net, power (70.9 mW at TT in the sustained workload), lock (with the die area as a locked goal), size, structure, equivalence, comparison with the RTL, crossings, placement, macros, grid, routing, DRC (on the windows that the command draws), LVS (on the cells' pins, since the kit has no LVS deck), corners, electrical, clocks, constraints, exceptions and goals, in the whole run.
- The project's own checks on the final database (`make signoff-steps`), every one passed: utilization 46.84%, SLVT share 17.15%, hold-buffer area 1.75%, floorplan and scan structure, clock insertion and skew at SS, TT and FF (271.7 ps and 51.8 ps at SS), the DR-5 report (no endpoint fails hold at 10 ps at SS or FF in either mode), the four-state reset simulation on the RTL and the netlist, and the shift through all 16 chains.
- The cause of the hold-buffer count (run hold_buffers): input ports and macro write pins, not the SLVT tree; counted the same way, the SLVT tree took fewer than the LVT tree.

Open:

- `make signoff` has not run as one uninterrupted command from an empty build folder to both verdicts. It ran in two parts on one build folder (runs clean_full and clean_prod), and then as one command on that folder (run clean_both); the whole takes about 7 h 50 min here.
- CI is not reliably within its 20-minute aim. The landing of commit da43648 took 1,194 s, just under it, and the two before took 1,552 s and 1,454 s with the same CI steps, so the time follows the load on the CI machine. On this machine synthesis takes 11 minutes on one thread, global placement 10, and `signoff run --early` on the placed database 3.5 minutes at 4 jobs, one after the other. Beside them runs the mutants check, which took 18 minutes in the base's whole sign-off run. Both paths stay near 20 minutes unless the frozen synthesis or placement settings change.

Weaknesses seen and not yet removed:

- Mutants that no test can kill, each worked through by hand: an inverted clock at an entry's clock gate or at a macro's write clock, which moves a load half a cycle without changing any value seen outside; lane writes into entries above 8 plus the lane number, which flow control never allows after reset (mutant 98 of the whole runs clean_full and clean_prod is one: in the mutated netlist its `stage_valid[2]` term decodes lane 2's write into entry 11 of port 0); a macro read enable stuck at 1; a valid bit stuck on for an absent source; and the reset value of a payload bit that is not specified while `pay_valid` is 0.
- Setup at SS has 6.51 ps of margin in the base and 5.31 ps in the production revision, and the worst paths still launch from a late entry leaf and end at an early free leaf. The useful skew takes only registers whose hold and launch paths can give up a buffer's delay.
- In the production revision, hold at FF with 10 ps of uncertainty has 1.53 ps of margin, on the register path from `u_payload.r2_func[25]` to `u_payload.pay_func[25]`, whose capture leaf is 48 ps later than its launch leaf.
- The M8 and M9 mesh is drawn by the closure stage, after routing, and not by `flow/pdn.tcl` at the floorplan, so that the placed and routed stages of run route_closure could be kept. The floorplan still draws the first, sparser mesh, which the stage replaces. The next full rebuild should move the mesh into `flow/pdn.tcl`.
- The IR margin is 0.27 points on VDD and 0.16 on VSS. The worst drops stand at cells beside the bank 0 macros, which only more straps below M8 would help, and that means routing again.
- The production ECO's own session, after its edits and routing, read setup 3.3 ps above the sign-off command on the same SPEF (+8.63 against +5.31 ps). Runs prod_setup_trace and prod_report_session ruled out the SPEF, the second corner, left-over estimates and the parasitics source, and did not find the cause inside that session. Since commit 6d6f6d6 the stage times the routed database in a session of its own instead, which reads +5.24 ps of setup and +1.53 ps of hold, as sign-off does (run prod_report_session).
- The global-route estimate with the fitted layer RC was still 6.5 ps optimistic at the worst endpoint in run route_closure. The fit uses one scale for every layer and was made on the first routed pass.
- The 300 ps insertion limit and the 58.8 ps skew limit of the clock check are the project's own choices. The specification gives neither. The register skew at SS is 50.9 ps.
- Every figure that passes through the macro rests on its typical view, with a 10% derate at every corner, and is an estimate.
- DRC ran on 46 of the die's 228 windows, drawn by the command, and LVS traces the cells' pins only.
- `cfg_out_valid` may fall in the first cycle of reset with a response pending, as the interface specification allows.
- The power sources stand where a bump array is assumed to fall on the block's M9 straps, which the chip level decides.
- The placement leaves the north-west and south-west corners of the west part light. The congestion picture and the issue-loop paths gave no reason to spread the queue logic into them (run route_closure).

### 900 MHz grade

The grade is **signed off** by the sign-off command: run g900_route2 (commit 2f50a98) gave `SIGNOFF PASS` in its whole `signoff run signoff/lugger_iq_900.toml --record` (28 passed) and in its release run `signoff run signoff/lugger_iq_900.toml --release` (29 passed, the record's comparison among them), both on the database, views and SPEF that `make signoff-900` built (`runs/excerpts/g900_route2_signoff.txt`). The whole run inside `make signoff-900` came first and failed only on the three rows of `signoff/pending` that the first attempt had left, under which nothing failed any more; the rows were then removed. Setup at SS is +11.37 ps and hold at FF +3.12 ps with 10 ps of uncertainty, static drop 2.25% on VDD and 2.17% on VSS, and every figure of the targets table's last column comes from that run. Of the project's own checks, all pass but the clock check at SS and TT (see Open). `signoff/pending` is empty.

![Layout of the 900 MHz grade](doc/g900_layout.png)

The picture shows the final database of run g900_route2 (`make g900-picture`), on the same outline and pins as the 850 MHz part; `doc/g900_congestion.png` is its global-route congestion map (`make g900-congestion`).

It is built by `make g900-synth` through `make g900-final` into `build/g900/`, and `make signoff-900` adds its views, the whole sign-off run and its own checks, with one verdict line. Run g900_route2 was built in one build folder in steps, each stage from the committed files that its input hash names: synthesis through placement from an empty build folder (run g900_clean, commit 6720cff), the clock stage at commit 26b18af (run g900_route1), and global routing through the final steps at commit 2f50a98 by `make signoff-900 SIGNOFF_FLAGS=--record`; none of those stages' inputs has changed since. Global routing, run twice from the same clock-stage database with the same script, gave the same gate figures both times (trial g900_connect_last and its repeat, and run g900_route2 and the trial before it). `make signoff-900` has not run as one command from an empty build folder.

Release 1.1 is the grade at commit 2f50a98 and its sign-off records (the commit that adds this section). Release 1.0 keeps building as released: the input hash of every 850 MHz stage and of the production ECO is the same as before the grade (`make stage-hashes`, `runs/excerpts/g900_stage_hashes.txt`, at commits 3a71dec, f119048, b5668a4 and 2f50a98), so `make signoff` reads the same stage inputs as release 1.0. 1.0 was not rebuilt in this work, since no shared stage script changed.

Done:

- The grade's own settings file (`flow/g900/config.mk`, which includes the shared one), its own copies of the scripts it changes, its own stage inputs, stamps and targets (`flow/g900.mk`).
- Release 1.0 judged at the grade's limits (run g900_baseline): setup -58.5 ps at SS, of which 50 ps is clock skew inside the register groups, 630 pins over 180 ps at SS, and static drop 2.36% on VDD and 2.48% on VSS at 1.28 mW a macro, at cells beside the bank 0 macros (`doc/g900_drop_map_1_0.png`).
- Layer RC fitted layer by layer to release 1.0's extraction (run g900_rc_fit). The fitted estimate is still up to 16.3 ps optimistic at the 99th percentile of near-critical endpoints, so repair after global routing takes 17 ps of setup margin.
- The grade's grid draws the final M8 and M9 mesh at the floorplan, with the 850 MHz part's supply pins exactly, and adds M5 straps beside the macro columns and in the east band, where the drop map puts the worst drops.
- Useful skew after the tree that no longer skips a register for its scan input's hold, and again after repair at global routing for the registers still below the repair's 17 ps margin, planned at the 15 ps that a skew buffer on one or two registers gives there. That pass now runs up to four times, since a pass lifts the launch slack of registers that it kept, by delaying the registers that their paths end at. In run g900_route2 three passes moved 103, 37 and 6 registers, the fourth took none, and the gate read +10.8 ps (+1.6 ps with one pass that stopped at 0 ps, run g900_route1). Every skew buffer is connected to both supplies.
- The routing gate (`scripts/route_gate.py`), the pin check against release 1.0 (`scripts/check_pins.py` and its committed table), the chain map of the shift check, and CI for the grade's lock and constraints.
- First attempt (run g900_route1): routed and signed off as far as it went, setup -3.97 ps on a load-tag path and grid and drop failed on seven skew buffers without supplies. Where its slack went is in `runs/g900_trials.rst`: 2.1 ps from the estimate to the routed extraction, and 3.2 ps in the closure stage's second detailed routing.
- Own checks of run g900_route2 that pass: hold at 10 ps in both modes at SS and FF with no net over 180 ps, utilization 48.37%, SLVT share 17.86%, hold-buffer area 2.26% (2,432 cells), the clock check at FF, the four-state reset simulation of the RTL and the netlist, the shift through all 16 chains with the chain map beside the views, the floorplan check, and the pin check (every pin of release 1.0 at the same place and layer).

Open:

- Clock insertion and skew, the project's own limits (300 ps and 5% of the period, 55.5 ps): at SS 307.1 ps and 82.5 ps, at TT 60.8 ps of skew, both over (run g900_route2, `runs/excerpts/g900_route2_clock.txt`); FF passes. The latest registers are ready bits and wakeup counts that the skew passes delayed on purpose, and the earliest are payload registers of port 3. The sign-off command's clocks check passes. The limits were not changed.
- `make signoff-900` as one uninterrupted command from an empty build folder. On this machine the steps of run g900_route2 took: global routing 20.5 minutes, detailed routing 41, the closure stage 32, final steps and views 6, the whole sign-off run and own checks 14; synthesis through the clock stage about 45 minutes in run g900_clean and g900_route1. About 2 h 40 min in all.
- The closure stage's detailed routing reports violations between clock nets with a non-default rule and the rails on M1 and M2 in its first iterations (347 in run g900_route2, down to 0 after four iterations; 247 stayed in run g900_route1 after its second routing). The routing check notes that it holds such nets to the LEF's spacing.

Weaknesses seen and not yet removed:

- The fitted layer values make up for the global router's own layer choice. M2 is halved, because the estimate puts twice as much wire on M2 as the detailed router does, so the fit holds only with this flow's layer adjustments, and it was made on release 1.0's databases.
- The path report of the global-route stage (`flow/g900/report_paths.tcl`) reads the constraints before the parasitics, so its port budgets count from another reference register than sign-off's. The repair session reads them once, before the skew passes, so its reference register differs from the gate's too (trial g900_two_passes); its slack read 1.4 ps above the gate's there.
- The useful skew script's count of registers "with scan-input hold to repair" includes registers that it then keeps off for the latency range.
- Inserting a skew buffer before a single load crashed the legalizer in a session that had not run `detailed_placement` (probe of run g900_late_skew_probe). In the flow the pass follows a legalization.
- Utilization is 48.37% final, near the top of the 47% +- 2 window, mostly from 2,432 hold buffers (run g900_route2).
- Hold at FF has 3.12 ps of margin beyond the 10 ps of uncertainty, on a dispatch-to-payload register path (`runs/excerpts/g900_route2_hold.txt`).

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

It runs the reference model's tests, the tests of the pin check and the routing gate, the lock and design checks of the production and 900 MHz configurations, and `signoff run signoff/lugger_iq.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and global placement at full size and beside the 900 MHz grade's synthesis, on whose netlist `signoff run signoff/lugger_iq_900.toml --early` then holds the grade's constraints to its limits (2 min 40 s here). Then three checks of the placed database run side by side: the placement and constraint checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early`, and the floorplan and scan check.
On the global placement of run clean_full these three took 78 s, 100 s and 10 s one after the other, and 132 s side by side beside the flow's placement.
A clean run of `.ci/run` with an empty HOME on a clone of commit 0be2f5e took 36.7 minutes while the main flow's global-route repair and then its detailed routing on 14 threads shared the 15 cores. Synthesis and global placement took most of it. Earlier clean runs, with the RTL sign-off after the flow, took 31 to 42 minutes on shared cores. CI of the landing of commit da43648 took 1,194 s, under the 20 minutes that CI aims at, and the two landings before it took 1,552 s and 1,454 s with the same steps. A clean run of `.ci/run` with an empty environment on a clone of commit 44e8097 passed in 1,391 s here, with the cores to itself. With the grade's steps, a clean run on a clone of commit f5a1412 passed in 1,279 s (21 min 19 s) while three of the grade's flow runs shared the cores. On the present machine a clean run on a clone of commit 6720cff, which has the same CI steps, passed in 586 s beside one of the grade's flow runs on 8 threads.

## Building

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place_gp`, `place`, `cts`, `grt`, `route` | The flow up to that stage, in `build/flow`. A stage runs again only when the content of its inputs changes, wherever the checkout lies (inputs are hashed by their paths inside the checkout since commit 44e8097; a build folder stamped before it runs every stage once more). Detailed routing runs on 14 threads and took 1 hour 33 minutes (run route_closure) and 26 GB of memory, so nothing large should run beside it. |
| `make close` | The closure stage on the routed database: the final M8 and M9 mesh, extraction, setup and hold repair on it, routing of the changed nets and extraction again, each in a session of its own. The closed database becomes the routed database that the final steps read. |
| `make final` | The final database and GDS, after the closure stage. |
| `make views`, `make views-prod` | Hand-off views of the base revision in `build/views` and of the production revision in `build/views_prod`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode. |
| `make picture`, `make congestion` | `doc/layout.png` from the final database, and `doc/congestion.png`, the placer's congestion estimate on the global-route database. Both pictures are generated; do not edit them. |
| `make prod` | The production revision: the ECO script `eco/prod.tcl` on the routed base database, its extraction and timing in a session of their own (`flow/extract.tcl`), and its GDS. |
| `make signoff` | Both revisions from a clean checkout to GDS, their views, the whole `signoff run` of each configuration and the project's own checks on each, with one verdict line per revision. From an empty build folder it takes about 7 h 50 min on 15 cores (5 h 56 min for the base, 1 h 55 min for the production revision, runs clean_full and clean_prod) and runs outside CI. `make signoff-steps` and `make signoff-prod-steps` run the part after each revision's GDS, with the views and then the own checks four at a time (`VIEW_JOBS`, `CHECK_JOBS`); `SIGNOFF_FLAGS=--record` records the figures. |
| `make g900-synth` ... `make g900-grt`, `g900-route`, `g900-close`, `g900-final` | The 900 MHz grade's flow, in `build/g900/flow` (`G9_WORK` moves it). Detailed routing starts only after `scripts/route_gate.py` passes. |
| `make views-900`, `make signoff-900` | The grade's views in `build/g900/views`, and its whole sign-off: the final steps, views, `signoff run signoff/lugger_iq_900.toml`, the base's own checks with the grade's constraints and clock limits, and the pin check against release 1.0, with one verdict line. |
| `make stage-hashes` | The input hash of every 850 MHz stage and of the production ECO. |
`build/` can be a link to a folder outside the checkout.
Runs are recorded in `runs/runs.rst`, with a short record of each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for the clock gate and the macro |
| `tb/` | Self-checking top-level testbench |
| `model/` | Cycle-level reference model in Python, its tests, and the macro's behavioral model |
| `constraints/` | One SDC for each mode, `func` and `shift`, the production revision's two, and the 900 MHz grade's two (`g900_*`) |
| `flow/` | Tcl flow library (set-up, floorplan, pins, macros, scan, power grid, clock tree, routing, closure, checks, views) and the flow's settings; `flow/g900/` and `flow/g900.mk` hold the 900 MHz grade's settings, scripts, pin table and targets |
| `eco/` | The production revision's ECO script and its record of changed cells |
| `scripts/` | The project's own checks of what `signoff` does not measure |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface specification, design review, integration notes, and the layout and congestion pictures |
| `runs/` | Table and records of the runs, path excerpts (`runs/excerpts/`) and the probe scripts that some records name (`runs/probes/`) |
| `tests/cases/` | Test inputs written for the project |
