Lugger-IQ design review
=======================

The plan of Lugger-IQ was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
The plan of the 900 MHz grade was reviewed the same way, and its findings are DR-12 to DR-16. The plan of its spare cells, clock check and stepping B gave DR-17 to DR-21.
Each finding below has a failing case, and the plan and the specification were changed to fix it.

A finding is closed when the test or run in its last column exists and passes.
The last column names that test or run and its outcome at this revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Port 0 has four free entries and issues nothing, with the watermark at 4. Group A (four port-0 ops) is taken in cycle 1 and written at the end of cycle 2, but ``disp_ready`` still shows the old count, so group B is taken in cycle 2 and finds no entry. Its destinations are already cleared and their consumers hang. Watermarks 4 to 7 fail alike, and so does a watermark lowered in mid-traffic.
     - Serious
     - ``disp_ready`` counts each port's free entries less the ops at D1 and less the ops of the group taken in the same cycle, against the watermark.
     - Bench run ``test=dispatch_full``, with one port blocked at watermarks 4 and 7 and a watermark write in mid-traffic. Passes.
   * - DR-2
     - A load tag at 590 ps that shares write slot T+4 with the grants of its own cycle must pass bank decode, the four-port priority chain, the broadcast and the ready flop in about 515 ps. Hand sums at SS give about 610 ps.
     - Serious
     - The load bank is registered at the west edge and the load takes slot L+5. The delay line has four stages, a load at k = 3 reads delay stage 4, and the last-write correction moves to k = 4. The tag still wakes consumers in its own cycle.
     - Bench run ``test=loads`` passes. The placed timing report (run place_outline) gives the issue loop +21.1 ps and the load tag -40.1 ps, within the placement allowance. After global routing the issue loop is the worst path, at -1.4 ps (run place_reorder).
   * - DR-3
     - ``rst_n`` falls in cycle r while the registered ``disp_ready`` and ``cfg_in_ready`` still show 1. A request taken in r is cleared by the reset and never answered, and the control ring hangs. Gating the readies with the pin instead makes a 141 ps path across the block.
     - Serious
     - The logic is reset from a registered copy of the pin, and the pin makes both ready registers load 0, so they are low in every cycle of reset. The response register is cleared by the logic reset alone, so a request taken as the pin falls, or a response still waiting then, is answered in the first cycle in reset, and the interface specification's Reset section gives what a ring that is not reset with the block must do. ``rst_n`` enters on the west edge.
     - Bench run ``test=reset`` passes: it checks the response register in every cycle of each reset, a read of IDENT taken as the pin falls and a waiting WATERMARK response in the first cycle in reset, and ``cfg_in_ready`` in the first cycle out of reset, and it fails on the RTL that cleared the response with the pin. The four-state reset simulation (``scripts/reset_sim.sh``) runs on the RTL and on the final netlist in ``make signoff``.
   * - DR-4
     - A 92 x 148 um outline less 1,873 um\ :sup:`2` of macros leaves 4,527 um\ :sup:`2` for cells at 47%, while 4,700 scan flops and 43,000 other cells need about 5,400 um\ :sup:`2`.
     - Moderate
     - The outline is about 100 x 160 um, sized from scan-flop area plus 0.085 um\ :sup:`2` per other cell and fixed from the first synthesis. The east band narrows to about 20 um and the west part gets the width.
     - ``scripts/check_targets.py`` gave 46.84% after placement on the 110.6 x 177.1 um core (run place_outline) and 49.01% after its clock tree. On the 113.2 x 179.3 um core it gives 45.25% after placement and 47.08% after global routing (run place_reorder).
   * - DR-5
     - Base hold repair stops near 0 ps of slack at 5 ps uncertainty. At 10 ps every repaired endpoint fails again, the 624 macro inputs among them, which alone nearly fills the 1,440 instances (3%) that the production script may touch.
     - Serious
     - The base flow repairs hold with at least 5 ps of margin at SS and FF in both modes, and data transition with margin below 250 ps.
     - ``scripts/hold_margin_report.tcl``, counting endpoints that fail at 10 ps and nets over 180 ps, run by ``make signoff`` on the routed base database. The base flow repairs hold with a 10 ps margin in the clock stage, after global routing and in the closure stage on the extracted routed database. On the final database of run route_mesh, sign-off reads +8.47 ps of hold at FF and +17.3 ps at SS with 5 ps of uncertainty in both modes, the report finds no endpoint failing at 10 ps at SS or FF in either mode, and the production ECO's own count on that database's SPEF finds 94 data nets over 180 ps, against an allowance of 1,580 instances. On the production database of run prod_eco_rerun, after its 273 changes, the report finds no endpoint failing at 10 ps and no net over 180 ps at SS or FF in either mode, and sign-off reads +1.53 ps of hold at FF with 10 ps of uncertainty. On run route_slvt_tree the worst hold slack at 10 ps had been under 1 ps, on paths from input ports. Run clean_signoff rebuilt the base from a clean clone into the same final database, and its ``make signoff`` ran the report again at SS and FF in both modes with the same result.
   * - DR-6
     - The production script upsizes a flop to fix a 180 ps transition, and legalization moves its neighbours. The frozen-logic check allows size changes, and the frozen-placement check can't be used because 3% of cells may move.
     - Moderate
     - The script sets ``dont_touch`` on flops, macros and clock-tree cells, and a script of the project compares each flop's and macro's cell and location with the base database.
     - ``scripts/check_frozen_cells.py``, run by ``make signoff-prod``, seen to fail on a trial database with one flop moved by a site. The production script keeps the clock nets and the tree's buffers and inverters ``dont_touch``. Registers, clock gates and macros can't be, because repair cannot buffer an input of a ``dont_touch`` cell (ODB-1211, then RSZ-3006). They keep their cells because their other sizes are barred and legalization locks them, and the script stops if one of them changes. The script ran as a trial up to global routing on the routed database of run route_slvt_tree (318 instances changed, 0.61%), and on that of run route_mesh it changed 273 instances (0.52%). On the routed production database of run prod_eco_rerun the frozen-cell check passed (5,989 registers and 8 macros keep their cells and places), and so did ``signoff``'s frozen table in a whole run that gave SIGNOFF PASS.
   * - DR-7
     - No functional-mode port entry of the draft limits matched ``clk``, so the constraints check would fail on its driver in both revisions.
     - Moderate
     - ``clk`` joined the functional entry of the configuration link in the locked limits.
     - ``signoff run --early`` in CI. Passes.
   * - DR-8
     - South pins were planned on M4, which is horizontal, so they would run along the edge and the floorplan check would disagree with the plan.
     - Minor
     - North and south pins are on M5 and M7, east and west pins on M4 and M6.
     - The floorplan check (``scripts/check_floorplan.py``) in CI. Passes.
   * - DR-9
     - The late-result and load-tag budgets subtracted only uncertainty and derate, but the ``SDFHx1`` capture flop needs about 35 ps of setup at SS.
     - Minor
     - The budgets now read about 340 ps and 515 ps.
     - The placed timing report (run place_outline): late result to operand register +26.2 ps, load tag -40.1 ps before the clock tree.
   * - DR-10
     - A load tag arrives in the D1 cycle of its own load mark. The mark clears the ready bit at D1 while the tag sets it, and a younger lane of the same group that reads the register sees the older lane's destination. Without a rule the register can stay not ready for good, and its consumers hang.
     - Serious
     - The set wins over the clear, and at D1 the broadcast wins over an older lane's destination in the same group. Both are stated in the interface specification.
     - Bench run ``test=d1_tag``. Passes.
   * - DR-11
     - The first trial placement missed setup on the late result into the macros' write data by 43 to 71 ps at SS (``res_data`` to ``wdata_in`` of bank 1). The result arrives at 765 ps, and the net to the farthest bank with its 4:1 multiplexer, the macro's derated 55 ps setup and 35 ps uncertainty leaves no room. Hold at the same pins needs 55 ps from a zero minimum input delay, so hold buffers would lengthen the failing path.
     - Serious
     - The slot's write data is captured in a pending-write register per bank beside the east edge, and both copies are written from it one cycle later. R2 forwards from the pending-write register for a read of a row whose write is pending (ALU k = 3, load k = 4), and from the last-write register for a read on the edge of the macro write (ALU k = 4, load k = 5). The ports see no change.
     - Bench runs ``test=random`` and ``test=loads``, each seen to fail with either forward removed. The placed timing report (run place_outline) gives +71.4 ps from the pin to the pending-write register and +762.7 ps (estimate) from there to the macro.
   * - DR-12
     - The 900 MHz grade's scripts could change an input of a 1.0 stage, so that ``make signoff`` would rebuild a different 1.0.
     - Serious
     - The grade has its own settings file, which includes the shared one, its own copies of every script it changes (``flow/g900/``), its own stage inputs, stamps, build folder and ``make`` targets (``flow/g900.mk``). No file in a 1.0 input list changes.
     - ``make stage-hashes`` lists the input hash of every 850 MHz stage and of the production ECO. The hashes at commit 3a71dec, before the grade, and after the grade's changes are equal (``runs/excerpts/g900_stage_hashes.txt``). No shared stage script took a parameter, so 1.0 was not rebuilt. The own check scripts that read constraints by name took an optional prefix, and their output on release 1.0's databases is unchanged.
   * - DR-13
     - A pin check against the 1.0 abstract LEF could not run from a clean checkout, since that LEF is built.
     - Moderate
     - A table of release 1.0's pins and outline (``flow/g900/pins_1_0.txt``) is generated once from the 1.0 base's abstract LEF by ``scripts/pin_table.py`` and committed, and ``scripts/check_pins.py`` holds the grade's LEF to it, pin by pin.
     - The check passes on the 1.0 LEF and failed on a copy with ``opd_left[0]`` moved by 0.144 um. ``tests/test_check_pins.py`` (17 cases, in CI) writes a LEF from the table and sees a moved shape, a renamed, dropped or added pin, a changed outline, layer or direction and a moved supply strap fail. Drawn on the 1.0 floorplan, the grade's grid gave the same 114 M9 supply pin shapes as the 1.0 final database. On the grade's LEF of runs g900_route1 and g900_route2 it passed (1,422 pins and 1,534 shapes match release 1.0).
   * - DR-14
     - A miss after three attempts must not stop the hand-off.
     - Moderate
     - A target that three attempts miss is listed in ``signoff/pending`` with its best figure, limiting paths, cause and the RTL change that would close it, and the views, own checks and integration notes go on from the best routed database.
     - Run g900_route1, the first attempt, went through views, own checks and the whole sign-off run with its setup miss (-3.97 ps) in ``signoff/pending`` with its path and cause. The second attempt (run g900_route2) passed, so the rule was not needed to the end: ``signoff/pending`` is empty.
   * - DR-15
     - Routing at 5% of the period would end near -50 ps, since closure after routing recovered about 10 ps in 1.0.
     - Serious
     - Detailed routing starts only from a global route with no overflow and setup WNS at or above 0 on the fitted estimate, repaired with a margin (17 ps) sized from the fit's remaining error (run g900_rc_fit).
     - ``scripts/route_gate.py`` runs ahead of detailed routing in ``make g900-route``, on a timing session that reads the constraints as sign-off does. ``tests/test_route_gate.py`` sees it fail on overflow, negative slack and missing reports. Six trials of ``runs/g900_trials.rst`` stopped at the gate (-8.6 to -12.1 ps). Run g900_route1 passed it at +1.6 ps and ended at -3.97 ps in sign-off after closure: the gate kept the routed miss within the fit's error, but a gate at 0 ps does not by itself give a passing route. Run g900_route2 passed it at +10.8 ps, read +11.50 ps on the routed extraction and ended at +11.37 ps in sign-off.
   * - DR-16
     - The grade's chain order differs from 1.0's, so 1.0 scan patterns fail on the grade.
     - Moderate
     - The shift check writes the traced chain map beside the grade's views, and the integration notes tell you to take patterns from the grade's netlist.
     - ``scripts/scan_shift_sim.py --chain-map``, run by ``make signoff-900``. On release 1.0's netlist it traced 16 chains of 374 or 375 flops (5,989 in all) that agree with the simulated shift. On the netlists of runs g900_route1 and g900_route2 it passed and wrote the chain map of 5,989 flops beside the grade's views.
   * - DR-17
     - Spare scan flops, one a cluster, would lengthen the 16 chains to 378 or 379 flops and change their inversion.
     - Moderate
     - At most 11 spare scan flops, all in the configuration unit's clusters, so that the 16 chains hold 6,000 flops, 375 each, and the shift check is held to 374 and 375 flops and the published inversion rule.
     - ``flow/g900/spares.tcl`` placed 11 spare flops and stitched 16 chains of 375 (run g900_spares_place). ``scripts/scan_shift_sim.py --lengths 374,375``, run by ``make signoff-900`` on the grade and on stepping B, whose chain map must equal the grade's. The length rule was seen to fail on release 1.1's netlist held to 375 (``runs/excerpts/g900_shift_lengths_case.txt``).
   * - DR-18
     - A metal-only route could move wires on the reused masks unseen, since the router moves neighbours and clock trunks and base layers check no wire.
     - Serious
     - Stepping B's changed nets are routed on M2 to M4 alone in a scratch database in which every other net is held as special wiring, and spliced back. Its sign-off configuration keeps V4 to M9 in its ``[frozen]`` layers, and the ECO's own mask check compares those layers of the two GDS files.
     - ``eco/900b/route.py``, ``splice.py``, ``check.py`` and ``check_masks.py``, run by ``make g900b-eco``, and the sign-off command's frozen check in ``make signoff-900``.
   * - DR-19
     - Leaving skewed registers out of the tree measure would hide early leaves on the issue loop (one about 33 ps before the mean in run g900_route1).
     - Serious
     - The clock check takes the input of each register's first skew buffer as the tree's sink, from the flow's own list of skew buffers, and judges the tree's skew and insertion over those sinks and the registers with no skew buffer. The clock stage delays the leaves that arrive more than 10 ps before the registers' mean.
     - ``scripts/check_clock.tcl`` with ``LQ_SKEW_LIST`` at SS, TT and FF in ``make signoff-900``. On release 1.1 it fails at SS (61.8 ps with the macros). The case of an early leaf whose registers are all skewed fails it at 72.2 ps, where the old rule passed (``runs/excerpts/g900_clock_check_cases.txt``, ``make clock-cases-900``). On the grade with spares and the balanced tree it passes at SS, TT and FF (39.1 ps of tree skew and 46.7 ps with the macros at SS, run g900_spares).
   * - DR-20
     - A budget per skew buffer would not bound stacked offsets (46 ps for an eight-load buffer, up to about 98 ps with four late passes).
     - Serious
     - Each register's offset behind its first skew buffer is measured and capped at the tree's skew limit (55.5 ps). The skew passes plan within 45 ps after the tree and 54 ps of late offset after repair, with at most two registers a buffer.
     - The clock check's offset item, which fails on release 1.1 (61.0 ps) and on the case of eight stacked buffers (71.8 ps), and passes on the grade with spares (54.1 ps at SS, run g900_spares).
   * - DR-21
     - The spare cluster could not be built and powered as first written (no mux cell, and global connect skips ``dont_touch`` cells).
     - Moderate
     - AO22 with an inverter serves as the mux. Supplies and ties are connected before ``dont_touch`` is set, and the script stops on any spare with an open supply pin.
     - ``flow/g900/spare_supplies.tcl``, run after placement and again after the clock stage puts back the spare buffers (803 spare cells connected in run g900_spares_place). It stopped with FLW-762 on a placed database with one spare's VDD opened (``tests/cases/spare_open_supply.tcl``).

The review also worked through cases that held: the ALU bypass table at k = 1 to 4, the R1 tag comparison when a source found ready at D1 is granted at k = 2, dispatch racing a wakeup in either order, dependencies inside one group, read sharing, one write per bank per slot, east-edge pin capacity, crossbar tracks in the east band, the macro read path, and the hold-buffer area.
The result net from its pin to the farthest bank (about 305 of 321 ps by hand estimate) is tight and is watched at placement.
