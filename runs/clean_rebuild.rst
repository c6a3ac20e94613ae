Clean rebuild: make signoff from an empty build folder
======================================================

``make signoff`` was started on a fresh clone of commit a9ecde5, with ``build/`` a link to an
empty folder and an empty HOME, while the signed-off checkout ran the production ECO and its
sign-off beside it. The aim was one uninterrupted run to both verdicts. Each stage's database
was compared with the one of the checkout that was signed off (runs route_mesh and
prod_eco_rerun), whose stages had been built over several sessions.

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
   * - Detailed routing
     - killed after 68 min
     - iterations 0 and 1 left 20,949 and 4,009 violations, as in the signed-off build

The database of global routing differs from the signed-off one as a file, but its DEF and its
697,200 route guides, written from both and compared, are equal, and so are the repair's
figures (566 setup endpoints, 149 buffers inserted, 58 hold buffers, setup +6.09 ps and hold
+9.66 ps). Detailed routing then began with the same violation counts.

The kernel killed detailed routing for memory in its second optimization iteration, at 25 GB,
while the production revision's release run compiled its gate simulation beside it::

    Out of memory: Killed process 8503 (openroad.bin) total-vm:25617948kB, anon-rss:24873704kB
    make: *** [flow/handoff.mk:77: signoff] Error 2

The router and a whole sign-off run do not fit in the machine's 47 GB together. Detailed
routing was started again alone (``make route`` in the same clone), and ``make signoff`` did not
reach its verdicts in this session.
