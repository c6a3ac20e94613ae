Macro clock buffers
===================

This experiment compared two ways of putting the macros' clock pins on the register tree, on
one clock tree: the tree built on the placement of run place_outline with the project's tree
settings and ``-balance_levels``, saved before repair. Each way ran the clock stage's own code
up to the scan reorder, then read the constraints with the tree built and timed the slow corner
on placement parasitics. No repair ran.

The first way is the one of run place_reorder: each macro pin is joined to the leaf net with
the earliest arrival at its driver within 30 um. The second gives each macro a ``BUFx12f`` of
its own beside its clock pins, fed from the net that feeds the nearest leaf buffer::

    Clock tree completion: u_regfile.g_bank\[0\].u_left.u_macro clocked by clkbuf_macro_0 from clknet_4_1__leaf_clk_regs

.. list-table:: Late clock arrival at SS, derated (ps)
   :header-rows: 1

   * - Figure
     - Leaf with the earliest driver
     - Buffer per macro
   * - Registers, mean (lowest to highest)
     - 321.5 (296.4 to 342.5)
     - 321.8 (296.4 to 342.5)
   * - Macros, mean (lowest to highest)
     - 357.6 (349.4 to 363.3)
     - 337.8 (322.9 to 344.8)
   * - Macros against the registers' mean
     - +36.1
     - +16.0
   * - Lowest register to highest macro
     - 66.9
     - 48.4
   * - Worst setup slack before repair
     - -82.2
     - -81.9
   * - Worst hold slack before repair
     - -47.7
     - -28.2

The macro pins' load had slowed the leaf they were joined to, and the leaf's wire came after the
arrival that chose it. With a buffer each, the latest macro pin is within 2.3 ps of the latest
register, the worst hold slack before repair, which is at the macro inputs, improves by 19.5 ps,
and setup does not change. The clock stage now gives each macro its own buffer. It has not yet
run through repair, global route or detailed route in a full pass.

Clock stage with repair on the second pass's placement
------------------------------------------------------

The clock stage with the macro buffers then ran whole, repair included, on the placement of
run place_reorder, on shared cores. Against the same stage of run place_reorder:

.. list-table:: After the clock tree and its repair, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - place_reorder
     - Macro buffers
   * - Setup and hold before repair (ps)
     - -49.1 and -52.2
     - -48.4 and -40.1
   * - Endpoints failing hold before repair
     - 1,426
     - 1,305
   * - Hold buffers inserted, as the repair reports them
     - 776
     - 333
   * - Cells named ``hold*``, their share of cell area
     - 2,348, 2.27%
     - 2,008, 1.94%
   * - Setup and hold after repair (ps)
     - -0.6 and +9.6
     - -0.08 and +9.83
   * - Utilization
     - 46.90%
     - 46.78%
   * - Macros against the registers' mean at SS (ps)
     - +42.8
     - +24.2
   * - Insertion delay and skew with the macros at SS (ps)
     - 353.0 and 81.4
     - 331.7 and 60.0
   * - Insertion delay and skew with the macros at TT (ps)
     - 261.5 and 59.2
     - 249.4 and 47.1

The clock check still fails insertion delay at SS (331.7 ps against 300) and skew with the
macros at SS by 1.2 ps (60.0 ps against 58.8). Everything else that the clock check and the
target check measure passes. This database was not routed.
