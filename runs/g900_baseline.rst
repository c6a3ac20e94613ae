Release 1.0 at the 900 MHz grade's limits (run g900_baseline)
=============================================================

Before the grade was built, the release 1.0 base database was judged against the grade's
limits, so that the grade starts from the 850 MHz paths and drops. The sign-off command ran the
grade's configuration on the 1.0 build (``-D root=build/flow/results/asap7/lugger_iq/base``),
with the grade's constraints at 1,111 ps, 10 ps of hold uncertainty, 180 ps of data transition,
and 1.28 mW for each macro. No database was built or changed.

::

    signoff run signoff/lugger_iq_900.toml -D root=build/flow/results/asap7/lugger_iq/base \
        --only lock,slack,power,ir,clocks,electrical -j 4 --out build/signoff/g900_on_10
    signoff run signoff/lugger_iq_900.toml -D root=build/flow/results/asap7/lugger_iq/base \
        --only power,ir -j 4 --out build/signoff/g900_on_10_ir

The first run's power and drop stopped with ``the workload test=workload runs clk at 1.176 ns,
and the mode func signs it off at 1.111 ns``, and the configuration's workload now passes
``+period_ns=1.111`` to the bench. The second run gave power and drop at the grade's period.

Setup
-----

``fail setup/func/SS: -0.058489 ns ... g_port[0].u_port.entry_payload[602]$_DFF_P_/QN to
g_port[1].u_port.left_ready[10]$_DFF_P_/D; 471 of 12658 endpoints miss, by 11.71 ns in all``.
Hold passed in both modes at every corner with 10 ps of uncertainty. The worst path is the one
that has 6.51 ps of slack at 1,176 ps. It launches at 266 ps from a gated entry leaf (four tree
buffers, the entry's clock gate and two buffers below it) and is captured at 216 ps on a
register leaf, so 50 ps of the 58.5 ps miss is clock skew. The data path takes 1,065 ps, through
a fanout-25 broadcast buffer (``place13037``, BUFx3 LVT) with a 183 ps transition.

The register groups of the tree (``scripts/clock_groups.tcl`` at SS on the hand-off SPEF) show
that the skew is not between the gated branches and the free tree, since their means lie within
9 ps, but inside each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - Entry registers behind their clock gates
     - 2,448
     - 246.4
     - 223.8
     - 266.8
     - 43.0
   * - Operand registers behind their clock gates
     - 512
     - 249.7
     - 244.6
     - 263.0
     - 18.4
   * - Registers on the free tree
     - 3,029
     - 240.6
     - 219.9
     - 270.9
     - 50.9
   * - Macro clock pins
     - 16
     - 259.2
     - 249.3
     - 271.7
     - 22.4

The grade therefore gives early capture registers useful skew ahead of repair
(``LQ_SKEW_THRESHOLD`` of 60 ps, the size of this miss), rather than moving whole branches.

Transition, power and drop
--------------------------

At 180 ps, 630 pins are over the limit at SS in both modes, 11 at TT and 13 at FF. The grade
repairs transitions against its own 180 ps limit from the clock stage on.

Power at TT in the sustained workload at 1,111 ps is 74.97 mW (50.1 mW of it in the macros), against
70.9 mW at 1,176 ps. The static drop at the bump-site sources is within the 2.5% limit, but only
just:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Where
   * - VDD
     - 16.5 mV, 2.36%
     - ``place14888`` (66.3, 30.5 um), in the row beside the west face of bank 0's left macro
   * - VSS
     - 17.4 mV, 2.48%
     - ``clkbuf_macro_1`` (98.2, 36.2 um), beside the east face of bank 0's right macro

The drop map (``doc/g900_drop_map_1_0.png``, made by ``scripts/drop_map.py`` from the second
run's voltage files) shows the worst rows beside the macro faces, where the cell rails end at
the macro halo 5 to 9 um from the nearest M5 strap, and a wide band east of the right column on
VSS. The grade's grid script (``flow/g900/pdn.tcl``) draws the final M8 and M9 mesh at the
floorplan and adds a pair of M5 straps at x = 64.1, 84.6, 98.9 and 107.1 um, into those gaps.
Drawn on the 1.0 floorplan, it gave the same 114 M9 supply pin shapes as the 1.0 final database.
