Clean rebuild: make signoff from an empty build folder
======================================================

``make signoff`` was started on a fresh clone of commit a9ecde5, with ``build/`` a link to an
empty folder and an empty HOME, while the signed-off checkout ran the production ECO and its
sign-off beside it. The aim was one uninterrupted run to both verdicts. Each stage's database
was compared with the one of the checkout that was signed off (runs route_mesh and
prod_eco_rerun), whose stages had been built in several steps, as their inputs changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Against the signed-off checkout
   * - Synthesis
     - 11 min 27 s
     - netlist and database identical (SHA-256)
   * - Floorplan, global placement
     - 15 min 24 s for global placement
     - databases identical
   * - Detailed placement
     - \-
     - database identical
   * - Clock tree
     - 23 min 10 s
     - database identical
   * - Global routing with repair
     - 37 min 24 s
     - same log apart from run times, memory and the database's checksum; DEF and route guides
       identical, the database file differs in bytes
   * - Detailed routing, first start
     - killed after 68 min
     - iterations 0 and 1 left 20,949 and 4,009 violations, as in the signed-off build
   * - Detailed routing alone, and fill
     - 1 h 30 min
     - violations 20,949, 4,009, 3,247, 86, 4, 3, 3 and 0, as in the signed-off build; routed
       and filled databases identical (SHA-256)

The database of global routing differs from the signed-off one as a file, but its DEF and its
697,200 route guides, written from both and compared, are equal, and so are the repair's
figures (566 setup endpoints, 149 buffers inserted, 58 hold buffers, setup +6.09 ps and hold
+9.66 ps). Detailed routing then began with the same violation counts.

The kernel killed detailed routing for memory in its second optimization iteration, at 25 GB,
while the production revision's release run compiled its gate simulation beside it::

    Out of memory: Killed process 8503 (openroad.bin) total-vm:25617948kB, anon-rss:24873704kB
    make: *** [flow/handoff.mk:77: signoff] Error 2

The router and a whole sign-off run do not fit in the machine's 47 GB together. Detailed
routing was started again alone (``make route`` in the same clone) and gave a routed database
identical to the signed-off one, so the difference in the global-route file carried no further.

The clone stopped there, with the closure stage, the final steps, the views, both whole runs and
the production ECO not run from it, because they could not finish in the time left. Those
stages read only files that are equal in the two checkouts, and every stage so far gave the same
result, but that is an inference, not a run. The clone's build folder is kept, so ``make
signoff`` in it resumes at the closure stage, about five and a half hours from both verdicts.

Run clean_signoff: the base revision to its verdict
---------------------------------------------------

The clone of run clean_rebuild was moved to commit a4557aa (only documents and run records
changed since a9ecde5) and ``make signoff SIGNOFF_FLAGS=--record`` was started in it again,
with the cores to itself. Every stage up to detailed routing and fill found its inputs'
content unchanged and was not run again, so the command began at the closure stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Closure stage
     - 67 min
     - the figures of run route_mesh: setup -3.43 ps and hold +5.47 ps on the routed
       extraction, +5.80 ps and +10.08 ps after repair; 70 cells added and 3 resized; detailed
       routing of the changed nets 435, 226, 225 and 0 violations; database identical (SHA-256)
   * - Final steps
     - 8 min
     - final database, DEF and netlist identical (SHA-256); GDS equal to the signed-off one in
       every record but the dates (``runs/probes/gds_digest.py``, 9,805,972 records)
   * - Views
     - 18 min
     - LEF, netlist, Liberty at SS, TT and FF and both SDCs identical; the SPEFs differ only in
       their ``*DATE`` line
   * - Whole ``signoff run --record``
     - 35 min
     - SIGNOFF PASS, 27 checks passed; ``lock`` not applicable, because the clone has no locked
       files beside it. ``signoff run --only lock`` in the checkout that has them passed 2 of 2.
       Every figure and ``runs/signoff.csv`` equal to those of run route_mesh.
   * - Own checks
     - 27 min
     - every step passed: utilization 46.84%, SLVT share 17.15%, hold-buffer area 1.75%,
       floorplan and scan structure, clock insertion 271.7 ps and skew 51.8 ps at SS, the DR-5
       report at SS and FF in both modes, reset on the RTL and the netlist, shift through the
       16 chains
   * - Production ECO and its sign-off
     - cut off
     - the machine was shut down about 20 minutes into the ECO, and its build folder was lost
       with it

So the base revision went from a clean checkout to SIGNOFF PASS and every own check, in two
sittings of one clone: synthesis to fill in run clean_rebuild, the rest here. The production
revision has not been built from a clean checkout. The logs of this run were on the machine
that was shut down; the figures above are those read from them during the run.
