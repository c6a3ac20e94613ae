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
