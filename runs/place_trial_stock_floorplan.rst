Trial placement on the stock floorplan
======================================

The first synthesis of the full RTL (``QUEUE_DEPTH`` 48) was placed on a stock floorplan
(``CORE_UTILIZATION`` 40, aspect 1.6, the kit's power grid, the macro placer) before the
project's floorplan scripts existed. Flops stayed plain ``DFFHQN``, because the trial swap to
``SDFHx1`` failed in odb, and no taps were placed. The run decided the synthesis settings and
added setup repair and supply connection to the placement stage.

Synthesis
---------

Synthesis ran at the slow corner with ``ASAP7_USE_VT`` LVT, RVT and SLVT, ``SYNTH_ARGS = -noabc``,
the ABC speed script, an empty adder map and ``DFFHQx4`` barred. It took 6 min 37 s, most of it in ABC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros aside)
     - 49,639
   * - Flops, all ``DFFHQNx*``
     - 5,705
   * - Clock gates (``ICGx1``)
     - 56
   * - Area, macros included
     - 8,414 um2
   * - LVT, RVT, SLVT share of cells
     - 15.4%, 62.3%, 22.3%

Placement
---------

Timing-driven global placement took 11 min. ``repair_design`` then left the slow corner with setup
misses that the stock flow would carry to the clock tree::

    [INFO RSZ-0094] Found 279 endpoints with setup violations.
         0* | ... |  -72.606 |    -8231.4 |    -8300.2 |    279 | g_port\[2\].u_port.right_ready\[10\]$_DFF_P_/D
      final | ... |    0.035 |    -7520.0 |        0.0 |      0 | u_regfile.g_bank\[1\].u_left.u_macro/wdata_in[34]

The repair (44 s) sized 146 cells and added 16 buffers. Detailed placement then lost a little of it.
Timing below is from ``flow/report_paths.tcl``: the functional SDC with ``scan_en`` held at 0, the
slow corner, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
   * - Issue loop (ready flop to ready flop)
     - +6.7
   * - Late result (``res_data`` to operand registers and write data)
     - -1.1
   * - Load tag (``ldt_`` to wakeup and load bank register)
     - +3.5
   * - Result to macro write data
     - -1.1
   * - Whole design, WNS and TNS
     - -1.1 and -1.6

The worst path runs from ``res_data[241]`` through the port buffer and three AO cells to
``wdata_in[49]`` of bank 1, against the macro's setup of 55 ps (50 ps derated by 10%).

Cause and fix
-------------

- Setup: the stock placement stage repairs only slew and capacitance. ``flow/place.tcl`` now runs
  ``repair_timing -setup`` after ``repair_design``, ahead of detailed placement.
- Supplies: the placement check found 12,682 supply pins of port, repair and timing buffers on no
  net, because the flow's only ``global_connect`` after the power grid is in the final report.
  ``flow/place.tcl`` runs ``global_connect`` after the repair.
- Shift mode: ``check_setup`` saw the 512 operand outputs as unconstrained, because OpenSTA passes no
  rising edge through an ASAP7 clock gate that ``scan_en`` holds open. ``flow/check_sdc.tcl`` reads the
  sequential libraries from run-time copies without the condition on that arc, and the check passed.

Not checked in this run: scan flops and chains, taps, the project's floorplan, pins and power grid,
and the fast corner. The macro is timed by its typical view, so every figure is an estimate.
