Second pass: 113.2 x 179.3 um core and scan reorder by clock leaf
=================================================================

This pass took the same netlist through the resized core (113.184 x 179.28 um) and the clock
stage with the scan chains reordered by clock leaf and the macro clock pins on the earliest
nearby leaf, as planned at the end of run cts_first.

Placement
---------

Every check of ``make place`` passed. The looser core cost less in legalization than on the
19,588 um2 core of run place_outline::

    PASS utilization: 45.25% of the 20291.6 um2 core (cells, taps and macros), target 47 +- 2 points
    PASS SLVT share: 7669 of 49793 standard cells are SLVT, 15.40%, limit 35%

.. list-table:: Worst slack per group after placement, slow corner, ideal clocks (ps)
   :header-rows: 1

   * - Group
     - place_outline
     - This pass
   * - Issue loop
     - +21.1
     - +40.6
   * - Grant to scoreboard
     - +32.9
     - +18.6
   * - Late result to operand register
     - +26.2
     - +26.8
   * - Load tag
     - -40.1
     - -5.5
   * - Result to pending-write register
     - +71.4
     - +53.0
   * - WNS and TNS
     - -40.1 and -5,239.7
     - -5.5 and -19.8

Clock tree
----------

The reorder cut the shift hops between clock leaves from 3,694 to 1,157::

    scan reorder: 5973 hops, 3694 between leaves before, 1157 after
    scan reorder: removed 1 buffers left without loads

.. list-table:: After the clock tree and its repair, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - cts_first
     - This pass
   * - Setup before repair (ps)
     - -82.8
     - -49.1
   * - Hold before repair (ps)
     - -66.1
     - -52.2
   * - Endpoints failing hold before repair
     - 2,727
     - 1,426
   * - Hold buffers inserted, as the repair reports them
     - 3,592
     - 776
   * - Cells named ``hold*``, their share of cell area
     - 3,592, 3.43%
     - 2,348, 2.27%
   * - Setup and hold after repair (ps)
     - -5.9 and +9.3
     - -0.6 and +9.6
   * - Utilization
     - 49.01%
     - 46.90%
   * - Register latency and skew (ps)
     - 277 to 341, 63.8
     - 272 to 323, 51.4
   * - Macro latency against the registers' mean (ps)
     - +31.2
     - +42.8

The repair's own count of hold buffers and the number of cells that carry its ``hold`` name
differ in this pass, and the cause was not looked into. The target check counts the cells.

The macros are now later against the registers than before. The leaf with the earliest arrival
at its driver was often the farthest one within reach, and its wire and the two macro clock
pins' load come after that arrival. Choosing by the arrival at the macro pin itself, or giving
each bank a clock buffer of its own, is the fix to try next. The macro read path has about
870 ps of budget, so the later macro clock costs no setup, but it adds to the hold needed at the
macro inputs.

Global route
------------

Global routing again left no overflow, at 31.1% of the capacity of M2 to M7. Setup on
global-route parasitics was repaired from 426 failing endpoints to +0.029 ps, hold repair added
81 buffers, and the antenna check found no violation.
