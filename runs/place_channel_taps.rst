Placement on the 110.6 x 177.1 um core: taps in the channel
============================================================

This run took the netlist with the pending-write registers of finding DR-11 through the
enlarged core (110.592 x 177.12 um, sized in the outline script for 47% utilization). It
stopped in detailed placement, after setup repair had closed placement timing.

Setup repair after resizing ended with slack to spare at the slow corner, on placement
parasitics and ideal clocks::

    repair_timing -repair_tns 100 -setup -verbose
    worst slack max 0.58
    tns max 0.00

Detailed placement then failed its own row check on 67 taps::

    [WARNING DPL-0004] Placed in rows check failed (67).
    [ERROR DPL-0033] detailed placement checks failed.

Every one of them stood at x = 77.0 um, inside the routing channel between the two macro
columns, in rows that pass between two banks (for example rows 346 to 351 and 472 to 511).
The taller core leaves wider gaps between banks, and rows there now cross the whole core.
The macro script had covered the channel with one hard blockage from the south edge of bank 0
to the north edge of bank 3, so the tap cell command placed taps in rows that the blockage
then closed to placement.

The channel is now blocked beside each bank only, from the bank's south edge to its north
edge, and the rows between banks stay open across it. The floorplan check in CI looks for
one blockage beside each bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Channel blockages
     - one, 131.8 um tall
     - four, one per bank
   * - Taps outside rows
     - 67
     - see the next placement record
