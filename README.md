# Lugger-IQ

Lugger-IQ is the integer issue queue and banked physical register file of one core of a 64-core server part, built as one flat block, `lugger_iq`, in the ASAP7 PDK at 850 MHz (1,176 ps at the slow corner).
Rename hands it up to four micro-ops per cycle over a valid/ready link.
It keeps them in 48 entries, 12 for each of four ALU ports, wakes them from its own grants and from two load-return tags, and issues the oldest ready op of each port when its register-file banks have the read and write ports free.
Operands are read from 256 physical registers of 64 bits in four banks of two `fakeregfile_64x64` macros each, and leave on eight registered 64-bit operand buses with their payload.
Results return on six 72-bit write buses.
Peak throughput is four issues and eight operands per cycle.

![Layout of the base revision](doc/layout.png)

The picture shows the final database of run mend_base5, the base revision on the mended RTL after the closure stage: the dispatch pins on the north edge, load tags, configuration and reset on the west, the execution-pipe pins on the east, and the clock and scan pins on the south. The eight macros stand in two mirrored columns with bank 0 at the south, and the queue logic fills the west part. It is made by `make picture`.

The block is described in the Lugger-IQ specification, its ports and registers in the Lugger-IQ interface specification, and the findings of the plan's review in the Lugger-IQ design review, all in `doc/`.

A 900 MHz speed grade, `lugger_iq_900`, is built from the same RTL at 1,111 ps, pin for pin interchangeable with the 850 MHz part, with its own flow settings in `flow/g900/` and its own limits in `signoff/lugger_iq_900.limits.toml`. It carries spare cells, and stepping B (`lugger_iq_900b`) is made from it by a metal-only change.

## Status on the mended RTL

Commit 311cb05 mends two defects of the RTL that show at the ports:

- The configuration response register was cleared by the reset pin itself, so a request taken in the cycle in which the pin fell, or a response still waiting then, was never shown. It is now cleared by the logic reset alone, and the response shows in the first cycle in reset (interface specification, Reset).
- Where both load ports named one register in one cycle, consumers granted one to three cycles later received the OR of both loads' data. Port 0's data, which the bank keeps, now feeds every consumer (interface specification, Load tags).

Releases 1.0 (commit 476917e) and 1.1 (commit 2f50a98), and every figure below that names a run before run mend_g900, come from the RTL before the mend and carry both defects. The testbench's reset and loads runs and two reference model tests fail on that RTL and pass on the mended one (`runs/rtl_mend.rst`).

Each revision is laid out again from the mended RTL on this machine; the run column names the commits of its stages:

| Revision | Run | Result |
|---|---|---|
| 900 MHz grade | mend_g900 (stages from commit bce6348) | **SIGNOFF PASS** (28 checks) and every own check passed: setup +4.48 ps at SS, hold +3.87 ps with 10 ps of uncertainty, clock-pin slew 43.5 ps, drop 2.26%, power 75.7 mW, utilization 48.47%, SLVT 16.62%, hold-buffer area 2.01%, clock check at SS 286.0 ps insertion, 51.3 ps tree skew with macros, 42.3 ps worst offset |
| Stepping B | mend_900b (metal-only change on mend_g900, commit deab9d6) | **SIGNOFF PASS** (29 checks, frozen base layers and V4 to M9 with 0 changes) and every own check passed, with the grade's figures; 16 spare gates rewired, 33 nets routed on M2 to M4 |
| 850 MHz base | mend_base5 (synthesis to placement from run mend_base, later stages from commit c77a613) | **SIGNOFF PASS** (28 checks) and every own check passed: setup +0.85 ps at SS, hold +8.30 ps, cell area 7,549.3 um<sup>2</sup>, power 71.1 mW; clock check at SS 269.2 ps insertion and 53.4 ps of register spread against 58.8 ps (40.2 ps at TT, 38.1 ps at FF); utilization 46.89%, SLVT 15.91%, hold-buffer area 1.83%, hold at 10 ps with no endpoint failing at SS or FF in either mode, reset simulations, shift through 16 chains and the floorplan check pass (`runs/excerpts/mend_base5_*.txt`) |
| 850 MHz production | mend_prod5 (ECO on run mend_base5's final database, commit c77a613) | **SIGNOFF PASS** (29 checks, frozen table passed) and every own check passed: setup +0.23 ps at SS, hold +3.03 ps with 10 ps of uncertainty, power 71.2 mW, cell area 7,577.1 um<sup>2</sup>; 233 cells changed against the base (`eco/prod_changes.txt`), routed with 0 violations in the first session; clock check at SS 53.2 ps of register spread; utilization 47.02%, SLVT 15.90%, hold-buffer area 1.83%, hold at 10 ps in both modes with no net over 180 ps, frozen-cell check, reset simulation and shift pass (`runs/excerpts/mend_prod5_*.txt`) |

`make signoff SIGNOFF_FLAGS=--record` after `make cts` built the base from the clock stage on and then the production ECO, and ended with `SIGNOFF PASS and every own check passed` for both revisions, 3 h 8 min after `make cts` began (runs mend_base5 and mend_prod5, `runs/rtl_mend.rst`). `make signoff-900 SIGNOFF_FLAGS=--record` after `make g900-place` built the grade and stepping B from an empty build folder. It ended `signoff: 900 MHz grade: SIGNOFF PASS and every own check passed` and failed stepping B at its derivation, whose fix (commit deab9d6) `make signoff-900b-steps` then used; the whole is recorded in `runs/rtl_mend.rst`. Releases 1.0 and 1.1 are not rebuilt; their commits build them as released.

Open on the mended RTL:

- Setup at SS is met by 0.85 ps in the base (run mend_base5) and by 0.23 ps in the production revision (run mend_prod5), against +10.27 and +11.15 ps in runs mend_base4 and mend_prod4, whose tree had four more registers behind useful skew; the cause of the difference was not traced. In both the worst path launches from `g_port[3].u_port.left_ready[8]`, which useful skew delays. The base's closure found 4 setup endpoints failing on the routed extraction (-3.46 ps) and repaired them; after its routing the closed extraction read +0.85 ps, as sign-off does. No further repair was run on these databases.
- Closure routing: after the closure's repair, routing only the changed nets on the routed database stopped on DRT-1231 at untouched registers' pins in four sessions (runs mend_base and mend_base2), so the base's closure routes every net again from its global route (`flow/route_changed.tcl`, about 40 min). The cause inside the router is not known. The production ECO routes its changed nets, and every net after a DRT-1231 stop.
- The grade's closure script (`flow/g900/close.tcl`) keeps its in-session retry and does not stop on violations that the router leaves; in run mend_g900 the router's report was empty. It was left as is so that the signed-off grade's closure inputs stay those of its run. The scan reorder (`flow/scan_reorder.tcl`), an input of the grade's clock stage, changed after run mend_g900 (commit b2b92c4); on the grade's placed database the old and new rules pick the same buffer on all 16 chains, but the grade was not built again with it.

## Targets of release 1.0 and release 1.1 (RTL before the mend)

Setup is judged at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of uncertainty, and hold at SS, TT and FF with 5 ps in the base revision and 10 ps in the production revision.
The macro has a typical view only, so every figure that passes through it is an estimate.
Base figures marked `signoff` come from the whole `signoff run signoff/lugger_iq.toml --record` that `make signoff` ran after building the base from an empty build folder (run clean_full: stages from commit 56d697d, sign-off steps from 8388b4a), which gave SIGNOFF PASS. The others come from the project's own checks on that final database with the SPEF of the hand-off views.
The production column comes from the ECO that `make signoff-prod` then ran on that database in the same build folder, its whole `signoff run signoff/lugger_iq_eco.toml --record`, which gave SIGNOFF PASS, and its own checks (run clean_prod, commit 893b149). Run prod_report_session built it again at commit 6d6f6d6, which times the ECO's routed database in a session of its own, with the same database, GDS and figures.
Each figure is the same as in runs route_mesh and prod_eco_rerun, on whose databases release 1.0 was signed off.

| Target (specification) | Limit | Base revision | Production revision | 900 MHz grade, release 1.1: limit, figure |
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

## Status of release 1.0 (RTL before the mend)

Both revisions of release 1.0 were **signed off**, and both were built and signed off from an empty build folder.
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

Releases 1.0 and 1.1 were built from the RTL frozen at commit f31b464. Commit 311cb05 changes `rtl/lq_config.sv` and `rtl/lq_read_addr.sv` (see the status on the mended RTL above).
At the RTL of commit f31b464, with `QUEUE_DEPTH` 48, synthesis gives 49,349 cells, and the final database holds 52,664 standard cells of 7,539.6 um<sup>2</sup> and eight macros.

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
- The power sources stand where a bump array is assumed to fall on the block's M9 straps, which the chip level decides.
- The placement leaves the north-west and south-west corners of the west part light. The congestion picture and the issue-loop paths gave no reason to spread the queue logic into them (run route_closure).

### 900 MHz grade

Release 1.1 signed the grade off with the sign-off command at commit 2f50a98 (run g900_route2: SIGNOFF PASS in its whole and release runs, setup +11.37 ps at SS, hold +3.12 ps at FF). It stays buildable: check out commit 2f50a98 (or d05e0e6, which adds its records) into a clean checkout and run `make signoff-900`; its stage inputs are the files of that commit.

The grade after release 1.1 (run g900_spares) carries spare cells, a balanced clock tree and a capped useful skew, and its own clock check measures the tree at the first skew buffer's input:

- Spare cells (`flow/g900/spares.tcl`): 88 clusters of NAND2, NOR2, AOI21, OAI21, XOR2, an inverter, a buffer and AO22 with a tie each, 792 cells and 75.7 um<sup>2</sup> (0.96% of the cell area), densest in the configuration unit, and 11 spare scan flops there, in the chains, which now hold 375 flops each (`doc/integration.rst`, picture `doc/g900_spares.png`).
- The clock stage delays the leaves that arrive more than 10 ps before the registers' mean (53 buffers in run g900_spares), and useful skew keeps each register within 45 ps of its first skew buffer after the tree and 54 ps of late offset after repair.
- The repair after global routing reads the constraints again after its skew passes.
- The closure gives the tree's clock rules the layers' own spacing on M1 and M2, since the first routing's tapered pin wires are judged at double spacing when read back (probe ndr_fix: 347 violations to 0).
- A hold mend after the closure buffers each endpoint below 2 ps on the closed extraction, since the closure's repair times the opened database on an estimate (run g900_spares_route: -0.45 ps at a macro write input).
- The clock check (`scripts/check_clock.tcl` with the flow's skew buffer list, `flow/g900/skew_list.tcl`) judges the tree's skew and insertion over the tree's sinks and caps each register's offset at the skew limit. The rule is in the specification's clock section.

Stepping B (`lugger_iq_900b`) sets ERROR bit 7 only on a write to addresses 4 to 7 and reads IDENT 0x1A8. Its RTL, model and testbench are the frozen ones with the patch `eco/900b/stepping_b.patch` applied to copies under `build/900b/src` (`make g900b-source`), its design file is `design_900b.json`, and `make g900b-synth` resynthesizes it with the grade's settings. `make g900b-eco` derives the change from the two resynthesized netlists, rewires spare gates and tie nets only on the grade's final database, routes the changed nets on M2 to M4 with every other net held, and writes the change record `eco/900b/changes.txt`. `signoff/lugger_iq_900b.toml` keeps base layers, placement, clock tree, pins and outline of the grade's final database, and V4 to M9 in its frozen layers. CI applies the patch and runs stepping B's design and bench checks, and the lock of all four configurations.

`make signoff-900` builds the grade and then stepping B, and runs the views, the whole `signoff run ... --record` and every own check of each, with one verdict line each.

The grade on the mended RTL (run mend_g900) gives SIGNOFF PASS in its whole `signoff run signoff/lugger_iq_900.toml --record` (`runs/excerpts/mend_g900_signoff.txt`), and every own check passes on it: the clock check (`runs/excerpts/mend_g900_clock.txt`), hold at 10 ps at SS and FF in both modes with no net over 180 ps, the reset simulations, the shift through 16 chains of 375 flops, the targets, the floorplan check and the pin check against release 1.0. Its clock stage gives a useful-skew buffer at most six registers; with eight, one BUFx2 drove a register clock pin at 60.625 ps at TT in run g900_spares, over the 60 ps of the clocks check. Run mend_g900 reads 43.5 ps there.

![Layout of the 900 MHz grade](doc/g900_layout.png)

The picture shows the final database of run mend_g900 (`make g900-picture`), `doc/g900_spares.png` the spare clusters over it (`make g900-spare-picture`), and `doc/g900_congestion.png` its global-route congestion map (`make g900-congestion`).

Stepping B on the mended RTL (run mend_900b) was made on run mend_g900's final database: 16 spare gates rewired for five configuration registers, no cell added, removed, moved or resized, 33 nets routed on M2 to M4 with every other net held (0 router violations in the first attempt), and the changed registers proved (`eco/900b/changes.txt`). Its whole `signoff run signoff/lugger_iq_900b.toml --record` gives SIGNOFF PASS with 29 checks (`runs/excerpts/mend_900b_signoff.txt`): the frozen check (0 changes in base layers, placement, clock tree, pins, outline and each layer from V4 to M9), equivalence with its resynthesized netlist, the RTL check against the patched RTL and its bench among them. Synthesis named one register array of port 3 by words in the grade's netlist and by entries in stepping B's, so the derivation reads them in the grade's packing and sign-off reads a copy of stepping B's netlist with the grade's names (`eco/900b/name_like.py`); the first sign-off run, without that copy, failed equivalence on 460 registers (`runs/excerpts/mend_900b_first_signoff.txt`). Every own check passed, its chain map equal to the grade's.

| Target (grade's limits) | Limit | Grade (run mend_g900, commit bce6348) | Stepping B (run mend_900b, on mend_g900) |
|---|---|---|---|
| Setup at SS | 1,111 ps, WNS 0 | +4.48 ps (`signoff`) | +4.48 ps (`signoff`) |
| Hold at 10 ps | slack 0 | +3.87 ps (`signoff`) | +3.87 ps (`signoff`) |
| Clock-pin slew (`signoff` clocks) | 60 ps at TT | 43.5 ps worst (`signoff`) | 43.5 ps (`signoff`) |
| Clock check at SS (own: 300 ps, 55.5 ps) | insertion, tree skew, offset | 286.0 ps, 38.5 ps (51.3 ps with macros), 42.3 ps | the same |
| Static IR drop | 2.5% | 2.26% VDD, 2.17% VSS (`signoff`) | 2.26% (`signoff`) |
| Power | | 75.7 mW (`signoff`) | 75.7 mW (`signoff`) |
| Utilization | 47% +- 2 | 48.47% | 48.47% |
| SLVT share | 35% | 16.62% | 16.62% |
| Hold-buffer area | under 8% | 2.01% (2,172 cells) | 2.01% |
| Placed standard cells | about 48,000 | 56,060 (7,870.6 um<sup>2</sup>) | 56,060 |
| Spare cells | about 1% | 75.7 um<sup>2</sup>, 792 gates and ties, 11 flops | 16 gates used |
| Frozen base layers, V4 to M9 | unchanged | \- | 0 changes (`signoff` frozen) |

The mended RTL changes the synthesis input of every stage, so the input hashes of the 1.0 stages and of the production ECO differ from release 1.0's (`make stage-hashes`). Releases 1.0 and 1.1 build as released from their commits (476917e and 2f50a98) in a clean checkout with an empty build folder.

Open:

- Setup at SS has 4.48 ps of margin, against 6.07 ps in run g900_spares and 11.37 ps in release 1.1.
- `make signoff-900` has not run as one uninterrupted command from an empty build folder to two passing verdicts: in run mend_g900 it followed `make g900-place` in the same empty build folder and stopped at stepping B's derivation, which was then fixed and run by `make signoff-900b-steps`. On this machine the grade's stages took: synthesis to placement 13 min, clock stage 18, global routing 32, detailed routing 43 (26.6 GB), closure with its extraction 56 (with one DRT-1231 retry), final steps 4, views with the sign-off run and own checks 27; stepping B's resynthesis and change about 18 min and its sign-off steps 26.
- Releases 1.0 and 1.1 were not rebuilt in this work.

Weaknesses seen and not yet removed:

- The closure's repair times the opened routed database on the placement estimate, so its own "repaired" figures are estimates; the hold mend judges the extraction instead.
- With the wider launch rule, later skew passes after repair find registers that the earlier ones made fail (188 and 104 in passes 2 and 4 of run g900_spares_grt3).
- The path report of the global-route stage reads the constraints before the parasitics, so its port budgets count from another reference register than sign-off's.
- Utilization is 48.47%, near the top of the 47% +- 2 window.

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
A clean run of `.ci/run` with an empty HOME on a clone of commit 0be2f5e took 36.7 minutes while the main flow's global-route repair and then its detailed routing on 14 threads shared the 15 cores. Synthesis and global placement took most of it. Earlier clean runs, with the RTL sign-off after the flow, took 31 to 42 minutes on shared cores. CI of the landing of commit da43648 took 1,194 s, under the 20 minutes that CI aims at, and the two landings before it took 1,552 s and 1,454 s with the same steps. A clean run of `.ci/run` with an empty environment on a clone of commit 44e8097 passed in 1,391 s here, with the cores to itself. With the grade's steps, a clean run on a clone of commit f5a1412 passed in 1,279 s (21 min 19 s) while three of the grade's flow runs shared the cores. On the present machine a clean run on a clone of commit 6720cff, which has the same CI steps, passed in 586 s beside one of the grade's flow runs on 8 threads. On the machine of the mended RTL's runs, a clean run with an empty environment on a clone of commit 9341341 passed in 777 s beside the base's closure, one on a clone of commit 019d813 in 728 s with the cores to itself, and one on a clone of commit f5a5917 in 654 s with the cores to itself.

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
