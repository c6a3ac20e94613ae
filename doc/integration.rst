Lugger-IQ integration notes
===========================

Lugger-IQ (``lugger_iq``) is a flat hardened block for the ASAP7 PDK with one clock, ``clk``, at 1,176 ps.
It is 117.504 um wide and 183.6 um high, holds eight ``fakeregfile_64x64`` macros, 52,664 standard cells and 3,156 taps (base revision, final database of run clean_full; the production revision adds 250 cells), routes its signals on M2 to M7 and takes its supply on M8 and M9 straps.
Two revisions exist, built from the same RTL: the base revision and the production revision, which is an ECO on the base's routed database.
Release 1.0 (commit 476917e) holds both, and each is signed off.
Release 1.0 is built from the RTL before commit 311cb05, which mends the configuration response at reset and the operands where both load ports name one register (interface specification, Reset and Load tags). On the mended RTL the base and production revisions pass ``signoff`` and every project check (runs mend_base5 and mend_prod5), with setup met at SS by 0.85 and 0.23 ps; the README's status section gives the figures.
These notes give what you need to place, connect, time and supply the block at the chip level.
The ports and their cycle behaviour are in the Lugger-IQ interface specification.

Views
-----

``make views`` writes the base revision's views to ``build/views`` and ``make views-prod`` the production revision's to ``build/views_prod``.
Each folder holds the GDS, an abstract LEF, the gate-level netlist, Liberty timing models and SPEF at SS, TT and FF, and the SDC of each mode (``func`` and ``shift``).

The macro has a typical view only.
Every figure through a macro (its access and setup times, and the paths that start or end at it) rests on that view with a 10% derate at every corner, and is an estimate.
The Liberty models of the block carry those paths, so they are estimates too.
The timing models are written from the functional SDC without its driving cells, so that a model's arcs do not include the clock port's driver.
Each corner's model is written in a session of its own, so that the FF model carries no SS delays.

Pins
----

Every pin is on one edge, on two layers that alternate, each pin centred on a track.
The budget is the delay outside the block, counted from the mean clock arrival at the block's registers.
An input must be stable that long after the edge, and an output is given that long before the next edge.
Every minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Budget
   * - North
     - ``disp_*`` inputs, ``disp_ready``
     - 221
     - M5, M7
     - 530 ps
   * - East
     - ``res_*`` inputs
     - 438
     - M4, M6
     - 765 ps
   * - East
     - ``opd_*`` and ``pay_*`` outputs
     - 672
     - M4, M6
     - 765 ps
   * - West
     - ``ldt_*``
     - 18
     - M4, M6
     - 590 ps
   * - West
     - ``cfg_*`` and ``rst_n``
     - 37
     - M4, M6
     - 470 ps
   * - South
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5, M7
     - 470 ps (scan)

Clock
-----

``clk`` enters on the south edge and drives one tree of SLVT buffers.
The eight macros hang on the register tree through a buffer each, and the entry and operand registers sit behind clock gates (``ICGx1``).
Insertion delay from ``clk`` to the registers, on the base revision's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest
     - Latest
   * - SS
     - 242.8 ps
     - 218.9 ps
     - 270.0 ps
   * - FF
     - 157.3 ps
     - 138.6 ps
     - 179.2 ps

Because the port budgets count from the mean arrival, you must balance the chip's clock to the block's pin against that mean.
The SDC of each mode names the reference register that stands for it.
Uncertainty is 35 ps for setup, and 5 ps for hold in the base revision and 10 ps in the production revision.
The production revision's hold margin at FF with 10 ps of uncertainty is 1.53 ps, on a path between two payload registers.
Hold inside a block can read a few picoseconds worse in flat timing with the chip's own tree than in the block alone, so time the block flat before you take that margin as met.
The clock pin's transition must stay under 120 ps.

Reset
-----

``rst_n`` is synchronous and active low, on the west edge.
The block registers the pin before using it, so the logic is in reset in each cycle after a cycle in which the pin was 0.
``disp_ready`` and ``cfg_in_ready`` are forced to 0 at once.
The register file is not reset.
Reset the pipes and the load unit together with the block, as the interface specification explains.
A response to a request taken as the pin falls, or one still waiting then, shows only in the first cycle in reset.
A control ring that is not reset with the block must take it in that cycle, which holding ``cfg_out_ready`` at 1 while it waits does, or else send the request again once ``cfg_in_ready`` is 1, as the interface specification's Reset section gives.
A four-state simulation of the netlist shows no unknown control output after reset.

Scan
----

Every flip-flop is a scan flop (``SDFHx1``).
They form 16 chains of 374 or 375 flops, 5,989 in all, from ``scan_in[n]`` to ``scan_out[n]``.
To shift, hold ``scan_en`` at 1, which also opens every clock gate, and clock ``clk`` at 10 ns.
The scan flops give their output inverted, so each chain inverts the data at every flop it passes.
``scan_out[n]`` shows the bit shifted in 374 or 375 clocks earlier, inverted when the chain holds an odd number of flops.
Hold ``scan_en`` at 0 in functional mode.
The shift through every chain is simulated on the netlist of each revision.

Configuration link
------------------

The configuration link is a pair of 16-bit valid/ready channels on the west edge, ``cfg_in_*`` for requests and ``cfg_out_*`` for responses, with one response for each request.
It reads IDENT, PORT_ENABLE, WATERMARK and ERROR and writes PORT_ENABLE and WATERMARK.
Response bits 11 to 9 are always 0.

Power
-----

The block has one supply, VDD and VSS, on M9 straps 1.9 um wide, one of each rail every 6 um, which are its supply pins.
Below them, M8 straps of the same pitch, M7 pairs every 18.36 um and M6 and M5 straps feed the cell rails.
Signals never use M8 or M9.
Sign-off feeds the grid at points where a flip-chip bump array is assumed to fall on those straps.
The array has a column of each rail every 50 um, with VDD columns at x = 48.776 um and 98.776 um and VSS columns at x = 23.776 um and 73.776 um, and each 16 um pad feeds the strap of its rail nearest its centre at four points 4 um apart.
Where the array falls on the block is set at the chip level, so you must check the drop again with the real bumps.
Each macro is counted at 1.2 mW.

.. list-table::
   :header-rows: 1

   * - Revision
     - Power at TT (sustained workload)
     - Static IR drop, VDD
     - Static IR drop, VSS
   * - Base
     - 70.9 mW
     - 2.23% (15.6 mV)
     - 2.34% (16.4 mV)
   * - Production
     - 70.9 mW
     - 2.23% (15.6 mV)
     - 2.34% (16.4 mV)

The limit on static IR drop is 2.5% of the supply on each rail.
The worst drops stand at cells beside the bank 0 macros (VDD at x = 66.3 um, y = 30.5 um, and VSS at the macro clock buffer at x = 98.2 um, y = 36.2 um), 18 and 24 um from the nearest bump column of their rail.

Revisions
---------

The production revision has the same RTL, netlist function, floorplan, pins, macros, registers, clock gates and clock tree as the base.
A script (``eco/prod.tcl``) adds and resizes buffers and gates on the base's routed database so that hold holds with 10 ps of uncertainty and no data net exceeds a 180 ps transition, and reroutes the changed nets.
``eco/prod_changes.txt`` lists every changed cell with the reason.

What is proved against what:

- The base netlist against its RTL, by ``signoff``'s equivalence check on the base configuration.
- The production netlist against the synthesized base netlist, by the same check on the production configuration.
- Registers, macros, clock gates and the clock tree of the production revision against the base, by ``signoff``'s frozen table and the project's frozen-cell check.

What was run
------------

On each revision: the whole ``signoff run`` of its configuration (``signoff/lugger_iq.toml`` for the base, ``signoff/lugger_iq_eco.toml`` for production), which covers the testbench on the RTL and the netlist, equivalence, crossings, setup and hold in both modes at SS and FF on extracted parasitics, transitions, power, IR drop, DRC and LVS, and the project's own checks: utilization, SLVT share, hold-buffer area, clock insertion and skew at SS, TT and FF, hold at 10 ps and transitions over 180 ps in both modes at SS and FF, the four-state reset simulation and the shift through every chain.
The production revision also gets the frozen-cell check against the base.
The figures and verdicts are in the README and in ``runs/``.
Both revisions gave SIGNOFF PASS, the base in run route_mesh and the production revision in run prod_eco_rerun, and every own check passed on each.
Both were built again from an empty build folder with ``make signoff`` and ``make signoff-prod`` (runs clean_full and clean_prod): the base's final database and GDS came out identical, the ECO made the same 273 changes, and both sign-off runs, their release runs and every own check passed with the same figures.
The production revision was built once more after its stage came to time the routed database in a session of its own (run prod_report_session): the same database, GDS and timing views, and the same sign-off figures.
The first production run (prod_eco) failed routing, DRC and LVS because its database was written after an extraction that dropped the router's patches. Take no view from that run.

Not run: DRC on the whole die (the command checks a sample of windows), LVS of the devices (the kit has no LVS deck, so LVS traces the cells' pins), and any timing with the chip's own clock tree or bumps.

900 MHz grade
-------------

The 900 MHz grade, ``lugger_iq_900``, is the same block at 1,111 ps, built by its own flow settings (``flow/g900/``) from the same RTL, and judged against its own limits (``signoff/lugger_iq_900.toml``) at the production stepping's rules.
It is meant to drop into the 850 MHz part's place.
Release 1.1 (run g900_route2, commit 2f50a98) signed it off on the RTL before the mend. On the mended RTL, run mend_g900 gives SIGNOFF PASS in its whole sign-off run, with setup +4.48 ps at SS and hold +3.87 ps with 10 ps of uncertainty, and stepping B made on it (run mend_900b) gives SIGNOFF PASS too. Its views are written in ``build/g900/views`` by ``make signoff-900`` (``runs/rtl_mend.rst``).
What follows is what the grade keeps and changes by its construction.

What is the same as the 850 MHz part:

- The outline (117.504 x 183.6 um), every pin's name, layer, shape and place, and the M9 supply straps that are the supply pins. ``scripts/check_pins.py`` holds the grade's abstract LEF to a table of release 1.0's pins and outline (``flow/g900/pins_1_0.txt``).
- The ports, the reset, the configuration registers, the modes (``func`` and ``shift`` at 10 ns), and 16 scan chains of 374 or 375 flops with the same inversion rule.
- The function: the grade is built from the same RTL as the 850 MHz part.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz part
     - 900 MHz grade
   * - Period at SS
     - 1,176 ps
     - 1,111 ps
   * - Port budgets (results in, operands and payload out; dispatch; load tags; configuration, reset and scan)
     - 765, 530, 590 and 470 ps
     - 723, 501, 558 and 445 ps
   * - Hold uncertainty and data transition
     - 5 ps and 250 ps (base), 10 ps and 180 ps (production)
     - 10 ps and 180 ps
   * - Macro power assumed
     - 1.2 mW each
     - 1.28 mW each
   * - Power grid below M8
     - M5 straps every 10.8 um
     - the same, with a pair of M5 straps more beside each macro column and in the east band
   * - Clock tree, useful skew and chain order
     - the part's own
     - the grade's own
   * - Macro places and placement
     - the part's own
     - the grade's own, from the same floorplan script

Because the chain order is the grade's own, scan patterns made for the 850 MHz part fail on the grade.
Take them from the grade's netlist, with the chain map that the shift check writes beside the grade's views (``lugger_iq_chains.txt``: chain, position, scan input and output, flop, and whether its output is inverted).
On the grade's final database (run mend_g900):

- Clock insertion delay 286.0 ps at SS, 224.7 ps at TT and 194.1 ps at FF, against 271.7 ps at SS in the 850 MHz part, with tree skew 38.5, 33.9 and 35.8 ps (51.3, 46.6 and 45.9 ps with the macros) and register offsets behind useful-skew buffers of up to 42.3 ps at SS (``runs/excerpts/mend_g900_clock.txt``). The latest registers are ready bits and wakeup counts that useful skew delays on purpose. A top level that balances its tree to the block takes these from the grade's own views.
- Hold slack +3.87 ps with 10 ps of uncertainty, and no endpoint failing at 10 ps at SS or FF in either mode.
- Power 75.7 mW from the sustained workload at 1,111 ps, with 1.28 mW a macro assumed, and static drop 2.26% on VDD and 2.17% on VSS at the assumed bump sites.

Spare cells of the 900 MHz grade
--------------------------------

The grade's base layers hold spare gates (since run g900_spares), so that a change after its masks can be made in metal alone.
They are placed right after global placement by ``flow/g900/spares.tcl``, in 88 clusters on regular grids:

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Grid (um)
   * - Configuration unit by the west edge
     - 11
     - one column at x = 4.5, every 8 um from y = 58 to 138
   * - Issue queue (west part)
     - 55
     - x = 16, 28, 40, 52 and 62, every 16 um from y = 8 to 168
   * - Operand band by the east edge
     - 22
     - x = 99 and 108, every 16 um from y = 8 to 168

Detailed placement then moves each cell by a few sites at most.
A cluster ``spare_N`` holds one each of NAND2, NOR2, AOI21, OAI21, XOR2, an inverter, a buffer and AO22, all LVT, named ``spare_N_nand2`` and so on, with a ``TIELOx1`` (``spare_N_tie``) whose net ``spare_N_tie_lo`` ties every input.
Outputs are left open.
The 792 gates and ties take 75.7 um\ :sup:`2`, 0.96% of the grade's cell area.
The mix covers most small logic changes in one or two levels: the NAND, NOR and inverter give any function, the AOI21 and OAI21 fold a gate and an inversion into one stage, the XOR2 corrects a bit by an XOR with a condition (as stepping B does), and AO22 with the inverter serves as the 2:1 multiplexer that the library lacks.
The clusters are densest in the configuration unit, where a change of a register rule is likeliest.

Each configuration cluster also holds a spare scan flop (``spare_flop_N``, 11 in all), with D on the tie, on the clock tree and in the scan chains.
The chains hold 375 flops each with them, 6,000 in all, so the length rule (374 or 375) and the inversion rule stay as published.
A spare flop can be used once its D is disconnected from the tie, and its scan position stays as the chain map gives it.

Every spare gate, tie and tie net is ``dont_touch``, so that repair and the tree builder leave them alone.
To use a spare in a metal-only change, clear ``dont_touch`` on the cells that you take, disconnect their inputs from the tie net, connect the new nets, and route only the changed nets, with every other net held, on the layers that you may change.
Stepping B's script (``eco/900b/``) does this and can serve as an example.

Stepping B of the 900 MHz grade
-------------------------------

Stepping B, ``lugger_iq_900b``, is the 900 MHz grade with two rules of the configuration registers changed, and nothing at the ports.
ERROR bit 7 is set only by a write to an address with no register (4 to 7). A read of those addresses is answered as before (bit 15 set, value 0) and leaves ERROR as it was, so a control ring can read every address to find the block's registers.
IDENT reads 0x1A8, so that software can tell stepping B from the parts that read 0x1A7.
The interface specification gives both steppings' rules.

It is made from the grade's final database by a metal-only change.
``make g900b-eco`` derives the change from the grade's synthesized netlist and stepping B's (five registers change: ``cfg_out_data[3:0]`` and ``error_q[7]``, each now its old next state XOR a condition), maps it onto 16 spare gates of clusters 1 to 4 in the configuration unit (run mend_900b), and rewires them and their tie nets.
No cell is added, removed, moved or resized.
The 33 changed nets are routed on M2 to M4, with every other net held as it was, so the masks from V4 up are the grade's.
The script checks that no shape on V4 to M9 changed in the GDS, and proves the changed registers against the old netlist before the change and the new one after it.
Its record, with each spare used, its place, and each net connected or disconnected, is ``eco/900b/changes.txt``.

Stepping B's views come from ``make views-900b`` in ``build/900b/views``, with the grade's constraints.
Its chain map equals the grade's, so the grade's scan patterns serve it.

Estimates
---------

- Every path through a macro, as above.
- Power and IR drop, which rest on the assumed bump sites and on activity from the sustained workload of the testbench.
