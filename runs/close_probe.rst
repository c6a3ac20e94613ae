Closure stage: why its detailed routing diverged
=================================================

The first trial of the closure stage (run close_first_trial, on the routed database of run
route_slvt_tree) repaired setup to +5.03 ps and hold to +10.00 ps on the extraction, adding 58
cells and resizing 50. Its detailed routing then jumped from no violations at 20% of the first
pass to 939,056 at 30%, and was stopped. A probe that only destroyed one net's wires and routed
again, with no extraction and no repair, stood at 87 violations at 30%.

Probes
------

Each probe read the same routed database (``5_3_fillcell.odb`` of run route_slvt_tree).

.. list-table::
   :header-rows: 1

   * - Probe
     - Session
     - Nets without wires before routing
     - Violations at 30% of the first pass
   * - close_first_trial
     - extraction, repair, legalization, routing in one session
     - not counted
     - 939,056
   * - route only
     - one net's wires destroyed, no extraction, no repair
     - 1
     - 87
   * - repair without extraction (close_probe)
     - the same repair as close_first_trial on the SPEF that the trial had written, read from file
     - 250
     - 373

The probe counted nets with wires after every step of the repair session::

    probe: start: 53447 nets with wires
    probe: before repair attempt 2: 53412 nets with wires
    probe: after_setup: 53259 nets with wires
    probe: after_hold: 53197 nets with wires
    close: 61 cells added, 50 resized, 0 moved
    close: removed the wires of 0 nets

Cause and fix
-------------

Repair itself removes the wires of every net that it changes, so the stage's own sweep found
none left to remove, and the 250 changed nets were the only ones without wires in both sessions.
The repair was the same and the router saw the same unrouted nets, so what differs is the
extraction that ran in the trial's session before the router. With it moved to a session of its
own, the same repair routed normally. The detailed router's handling of a database that
OpenRCX has worked on in the same session was not looked into further.

The closure stage now runs in three sessions (``make close``): ``flow/extract.tcl`` extracts the
routed database and reports slack, ``flow/close.tcl`` reads that SPEF at both corners, repairs,
legalizes with every unchanged cell locked, routes the changed nets and fills, and
``flow/extract.tcl`` extracts and times the result. The production ECO (``eco/prod.tcl``)
already read its parasitics from the views' SPEF files and extracts only after routing.

Not run: the probe was stopped at 30% of the first pass to free the cores for the next pass, so
its final violation count and time were not measured here. The converging run of the stage is
recorded with the pass that uses it.
