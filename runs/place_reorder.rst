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

Timed again after reading, with the clocks propagated and global-route parasitics, the database
reads (``runs/excerpts/place_reorder_grt_paths.txt``)::

    worst slack max -1.41
    worst slack min 9.68
    tns max -4.41

The eight worst setup endpoints are ready flops of the issue loop, all within 1.5 ps.

Checks on the global-route database
-----------------------------------

These ran on ``5_1_grt.odb`` with parasitics estimated from placement or global routing, so
they are trial figures and not a sign-off record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --early``
     - PARTIAL, with lock, placement, exceptions, constrained and sdc passed (26,724 timed endpoints, 2 exceptions)
   * - Utilization, SLVT, hold-buffer area (``check_targets.py``)
     - 47.08%, 15.43%, 2.61% (2,721 cells named ``hold*``), all passed
   * - Clock at SS (``check_clock.tcl``)
     - registers 272 to 323 ps, skew 51.4 ps, passed; insertion 353.0 ps against 300, failed; skew with macros 81.4 ps against 58.8, failed
   * - Clock at TT
     - insertion 261.5 ps and register skew 39.6 ps, passed; skew with macros 59.2 ps, failed
   * - Clock at FF
     - insertion 215.1 ps, register skew 36.0 ps and skew with macros 51.0 ps, passed
   * - Hold at 10 ps and transitions over 180 ps (``hold_margin_report.tcl``, finding DR-5)
     - no endpoint fails at SS or FF in either mode; 31 nets over 180 ps at SS, none at FF, against an allowance of 1,603 instances
   * - Four-state reset (``reset_sim.sh``)
     - passed on the RTL and on the global-route netlist
   * - Scan shift (``scan_shift_sim.py``)
     - passed on the global-route netlist, 16 chains of 374 or 375 flops

Detailed route
--------------

Detailed routing started at 04:29 and was still running when this record was written. Its first
pass ended after about 55 minutes, on cores shared with other jobs::

    [INFO DRT-0199]   Number of violations = 29289.
    [INFO DRT-0195] Start 1st optimization iteration.

No routed database, DRC count, extracted timing or GDS of this pass exists in this record, and
no whole ``signoff run`` has been made on it. The 29,289 first-pass violations are about what the
first pass of run cts_first left, and the run time of detailed routing at this size is the next
thing to bring down, with the global-route layer adjustments and the pin-access settings.
