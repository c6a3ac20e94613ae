First placement on the project floorplan
========================================

This run took the full RTL (``QUEUE_DEPTH`` 48) through the project's own floorplan, pins,
scan swap, macro columns, taps and power grid, then through global placement with chain
stitching, resizing with setup repair, and detailed placement. It decided the placement
density setting and the queue depth, and it found a fault in chain stitching.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``QUEUE_DEPTH`` 40
     - 44
     - 48
   * - Cells (macros aside)
     - 42,523
     - 45,177
     - 48,071
   * - Flops
     - 5,157
     - 5,429
     - 5,705
   * - Area, macros included (um2)
     - 7,623
     - 7,991
     - 8,354
   * - SLVT share of cells
     - 21.5%
     - 22.5%
     - 22.9%

The depths 40 and 44 were synthesized only. Placement added 963 cells (2.0%) at depth 48, so
about 43,400 and 46,100 cells would be placed at 40 and 44. Depth 48 gives 49,034, which is
the nearest to the planned 48,000.

Floorplan and placement
-----------------------

The outline script reported the netlist as too large for the core at the planned utilization::

    floorplan: estimated utilization 56.8% of 15599 um2, target 47% needs 18840 um2

Global placement then found the stock density of 0.55 below what the cells need::

    [INFO GPL-1004] Minimum Feasible Density        0.6500 (cell_area / free_area)

The flow now sets ``PLACE_DENSITY_LB_ADDON`` to 0.20 in place of a fixed density, which gave 0.73.
The first attempt stopped in chain stitching, because with two corners loaded a lookup of the port
buffer's cell returns one cell for each corner::

    source flow/scan_insert.tcl
    [ERROR STA-2201] get_property -object_type must be specified with object name argument.

The stitching script now takes the first of them. With that change, 5,705 scan flops were stitched
into 16 chains of 356 or 357 flops.

Setup repair after ``repair_design`` started far worse than on the stock floorplan, and took 7 min::

    0* | ... | -275.452 |   -84697.8 |   -54885.5 |    538 | u_scoreboard.ready_bit\[120\]$_SDFF_PP1_/D
    worst slack max -17.94
    tns max -64.40

Results
-------

Timing is from ``flow/report_paths.tcl`` (functional SDC with ``scan_en`` at 0, slow corner, ideal
clocks, placement parasitics). The macro has a typical view only, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock floorplan, no scan
     - Project floorplan, scan
   * - Placed cells (taps and macros aside)
     - 49,491
     - 49,034
   * - Taps
     - none
     - 2,779
   * - Cell area (um2)
     - 6,696
     - 7,129
   * - Utilization (cells, taps and macros over the core)
     - 40%
     - 57%
   * - Issue loop, worst slack (ps)
     - +6.7
     - +36.1
   * - Grant to scoreboard ready bit (ps)
     - not reported
     - -32.9
   * - Late result to operand register or write data (ps)
     - -1.1
     - -15.0
   * - Load tag to wakeup and load bank register (ps)
     - +3.5
     - -2.5
   * - Result to macro write data (ps)
     - -1.1
     - -15.0
   * - WNS and TNS (ps)
     - -1.1 and -1.6
     - -32.9 and -233.7

The worst path leaves an entry's ready flop in port 2, passes select and grant, and decodes the
granted destination into the 256 scoreboard ready bits. Its last buffer drives 16 loads with a
158 ps slew. The worst write-data path loses 93 ps on one net, from the buffer after the write-data
multiplexer to the right copy of bank 1 (40 fF, 210 ps slew at the pin). Where that multiplexer is
placed against its bank is the next thing to look at.

Placement legality, the macros, every supply pin and both modes' constraints passed the checks of
``make place``. Not run: clock tree, routing and the fast corner's hold.
