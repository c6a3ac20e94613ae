Hold buffers after the SLVT tree (runs route_slvt_tree and route_closure)
==========================================================================

Run route_slvt_tree reported 1,647 hold buffers after the SLVT clock tree, where run
cts_macro_buffers had reported 333 with LVT buffers on the same placement, and the cause was
left open. This record reads the cause from the endpoints that fail hold before repair.

Count
-----

The 333 of run cts_macro_buffers is the figure that its repair call printed, while its
database held 2,008 cells named ``hold*`` (1.94% of cell area), so the printed figure was not
the total. Counted the same way, by the cells named ``hold*`` in the database, the SLVT tree
took fewer:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells named ``hold*``
     - Their area
   * - cts_macro_buffers, clock stage (LVT tree)
     - 2,008
     - 1.94% of cell area
   * - route_slvt_tree, clock stage (SLVT tree)
     - 1,647
     - 120.1 um2
   * - route_slvt_tree, final
     - 1,769
     - 129.0 um2
   * - route_closure, clock stage
     - 1,682
     - 122.6 um2
   * - route_closure, global route
     - 1,740
     - 126.8 um2

So the SLVT tree did not raise the count. The comparison in run route_slvt_tree set a single
call's figure against a total.

Where they go
-------------

The clock stage now prints a census of the endpoints below the 10 ps repair margin before
repair (``flow/hold_census.tcl``). On run route_closure, at SS and FF with placement parasitics::

    Hold census before repair: 1162 endpoints below 10 ps of hold slack
      register -> macro         324 endpoints, shortfall    5173.8 ps in all
      port -> data              427 endpoints, shortfall    7798.9 ps in all
      register -> scan_in       389 endpoints, shortfall    2609.3 ps in all
      port -> scan_in            15 endpoints, shortfall     229.5 ps in all
      register -> data            7 endpoints, shortfall      54.0 ps in all

- Input ports into registers (427, about 18 ps each). Every input has a minimum delay of 0 ps
  from the registers' mean clock arrival, and most inputs reach a register through one buffer.
  The registers behind ``res_*`` (the write-data delay line, 512 flops) are clocked 2.3 ps after
  the mean at FF, so the shortfall is the hold time, the 5 ps uncertainty and the 10 ps margin
  less the short input path. It does not depend on the tree's buffers.
- Registers into the macros' write pins (324, about 16 ps each). The macros are clocked 12 ps
  after the registers' mean at FF and 19 ps at SS, on placement parasitics.
- Scan hops between leaves (389, about 7 ps each), which the reorder by leaf leaves.

Register-to-register data paths hardly need any (7 endpoints). The hold-buffer area stays far
under the 8% allowance, so no change was made for it.
