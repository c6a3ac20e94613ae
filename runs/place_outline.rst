Placement on the 110.6 x 177.1 um core
======================================

This run placed the netlist with the pending-write registers of finding DR-11 on the enlarged
core, with the channel blocked beside each bank only. Every check of ``make place`` passed:
placement legality, the macros, every supply pin, and both modes' constraints. The
constraints came from the SDC before loads were taken off the supply ports, which changes no
timing.

Synthesis gave 49,349 cells, among them 5,989 flops, 56 clock gates and the eight macros,
8,516 um2 with the macros. After placement the floorplan and target scripts read::

    PASS utilization: 46.84% of the 19588.1 um2 core (cells, taps and macros), target 47 +- 2 points
    PASS SLVT share: 7661 of 49696 standard cells are SLVT, 15.42%, limit 35%
    floorplan check: 39 passed, 0 failed

Setup repair after resizing ended at +0.08 ps on the flow's own view. Legalization then cost
about 40 ps on the load-tag paths. ``flow/report_paths.tcl`` (slow corner, ``func`` constraints
with ``scan_en`` at 0, ideal clocks, placement parasitics) gives, worst path per group:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst path
   * - Issue loop
     - +21.1
     - ``left_ready[2]`` of port 2 to ``left_ready[11]`` of port 1
   * - Grant to scoreboard
     - +32.9
     - ``left_ready[7]`` of port 1 to ``ready_bit[136]``
   * - Late result to operand register
     - +26.2
     - ``res_data[238]`` to ``operand_q[46]`` of bus 1
   * - Load tag
     - -40.1
     - ``ldt_tag[7]`` to ``ready_bit[66]``, and -31.3 to ``left_ready[7]`` of port 0
   * - Result to pending-write register
     - +71.4
     - ``res_data[63]`` to ``pending_data[63]`` of bank 0
   * - Pending-write register to macro
     - +762.7
     - ``pending_data[62]`` to ``wdata_in[62]`` of bank 0, left copy

WNS is -40.1 ps and TNS -5,239.7 ps, within the 59 ps that the placement stage allows. The
load-tag path spends 107 ps in one buffer that drives the tag from the west edge towards the
ports, then passes the 8-bit tag compare and the wake OR, twelve cells in all. The pending-write
register took the result-to-macro path of DR-11 from -15 ps to +71 ps at the register and
+763 ps at the macro. The macro's typical view stands in at the slow corner, so the macro
figures are estimates. The full reports are in the flow's reports folder under
``3_place_paths``, and the summary is ``runs/excerpts/place_outline_paths.txt``.
