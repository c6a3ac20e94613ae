Second routed pass: useful skew, fitted parasitics and the closure stage
=========================================================================

This pass ran the flow again from the floorplan, for the scan port buffers' new names, with
three changes that the first routed pass (run route_slvt_tree) asked for. The netlist of the
RTL freeze was reused from that run's synthesis, whose inputs hashed the same. The flow files
are those of commit 167d171 up to global routing and of commit @CLOSE_COMMIT@ for the closure
stage, with 8 threads up to global routing and 14 for detailed routing.

- Useful skew after the tree (``flow/useful_skew.tcl``). Run route_slvt_tree missed setup on
  paths launched from a late entry branch (280 ps) and captured at a register on the free tree
  clocked 60 ps earlier. Each register with less than 30 ps of setup slack before repair, whose
  own launch paths and hold checks can give up a buffer's delay and whose clock stays inside the
  registers' latency range, was put behind a ``BUFx2`` on its leaf.
- Repair after global routing against the constraints read again and the layer RC fitted to
  the extraction of run route_slvt_tree (run rc_fit), with 10 ps of setup margin
  (``flow/grt_repair.tcl``). The stock repair at this stage timed the constraints that the clock
  stage had written, and the kit's layer RC read the worst endpoints up to 28 ps optimistic.
- The closure stage on the extracted routed database, in three sessions (run close_probe), as
  the last step of ``make final``.

Clock tree
----------

@CLOCK@

Global routing
--------------

@GRT@

Detailed routing
----------------

@DRT@

Closure stage
-------------

@CLOSE@

Sign-off
--------

@SIGNOFF@

Placement
---------

The congestion picture (``doc/congestion.png``, from ``make congestion``) shows the placer's
estimate on the global-route database. The heat lies in the middle of the queue logic in the
west part and along the east pin edge, and the north-west and south-west corners stay light.
Global routing used 34.8% of the capacity with no overflow, detailed routing converged, and the
setup misses are issue-loop paths inside the queue logic. Spreading that logic into the corners,
by a lower density target or a region, would lengthen those paths, so the density target and
the regions were kept as they are.
