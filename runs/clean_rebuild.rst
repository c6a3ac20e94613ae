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

Run clean_full: one command from an empty build folder
------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started on a fresh clone of commit 56d697d, on a
new machine, with ``build/`` a link to an empty folder, an empty HOME and the cores to itself.
Before its sign-off steps began, the clone was moved to commit 8388b4a, which runs the views
and the own checks four at a time and changes no file that a stage's hash reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 9 min 35 s
     - 49,349 cells
   * - Floorplan
     - 2 min 11 s
     - \-
   * - Global placement
     - 10 min 16 s (9 min 23 s for ``global_placement``)
     - \-
   * - Detailed placement and checks
     - 5 min 44 s
     - placement and constraint checks pass
   * - Clock tree
     - 16 min 20 s
     - \-
   * - Global routing with repair
     - 38 min 4 s
     - 149 buffers and 58 hold buffers inserted, setup +6.09 ps, hold +9.66 ps, as in run
       clean_rebuild
   * - Detailed routing and fill
     - 1 h 51 min 56 s
     - violations 20,949, 4,009, 3,247, 86, 4, 3, 3 and 0, as in runs route_mesh and
       clean_rebuild; peak memory 24.7 GB
   * - Closure stage
     - 1 h 43 min
     - setup -3.43 ps and hold +5.47 ps on the routed extraction, +5.80 ps and +10.08 ps after
       repair; 70 cells added and 3 resized; violations 435, 226, 225 and 0; database of the
       same SHA-256 as in run clean_signoff (afa6e530c2d41d1e)
   * - Final steps and GDS
     - 9 min
     - final database of the same SHA-256 as in run clean_signoff; GDS digest
       ``4c7ff15ad5e094db`` over 9,805,972 records (``runs/probes/gds_digest.py``), as in run
       clean_signoff
   * - Views, four at a time
     - 8 min
     - GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and both SDCs (18 min one at a
       time in run clean_signoff)
   * - Whole ``signoff run --record``
     - 34 min
     - SIGNOFF PASS, 27 checks passed; ``lock`` not applicable in a clone without the locked
       files. Figures and ``runs/signoff.csv`` unchanged: setup +6.511 ps, hold +8.468 ps,
       power 70.877 mW.
   * - Own checks, four at a time
     - 5 min 21 s
     - every step passed (27 min one at a time in run clean_signoff): utilization 46.84%, SLVT
       share 17.15%, hold-buffer area 1.75%, clock insertion 271.7 ps and skew 51.8 ps at SS,
       the DR-5 report at SS and FF in both modes, reset on the RTL and the netlist, shift
       through the 16 chains
   * - Production ECO and its sign-off
     - stopped
     - started at 16:13 and stopped minutes later, when the work was handed in; run clean_prod
       below built it in the same build folder

So one ``make signoff`` took the base revision from an empty build folder to SIGNOFF PASS and
every own check in 5 h 56 min, without a stop, and every database it compared came out
identical to the signed-off ones. On this machine detailed routing and the closure stage ran
about a quarter slower than in runs clean_rebuild and clean_signoff. The production revision
was not built in this run. The clone's build folder lies outside the checkout and was kept,
so run clean_prod went on from the base's final database.

Run clean_prod: the production revision in the same build folder
----------------------------------------------------------------

The clone of run clean_full was moved to commit 893b149 (records and README only since
8388b4a), and ``make signoff-prod SIGNOFF_FLAGS=--record`` was started in it with an empty HOME
and the cores to itself. Every base stage's hash was unchanged, so it began at the ECO on the
base's final database of run clean_full.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ECO script (``eco/prod.tcl``)
     - 1 h 12 min
     - base: 0 hold and 0 setup endpoints failing, 94 data nets over their limit; 250 cells
       added and 23 resized, 273 of 52,672 (0.52%, allowance 1,580); wires of 202 nets removed;
       detailed routing on 14 threads in 61 min 31 s with 3,174, 249, 176 and 0 violations,
       peak memory 30.6 GB; after routing and extraction 0 hold and 0 setup endpoints failing
       and no net over its limit, setup +8.63 ps and hold +1.53 ps in the ECO's own session
   * - Change list
     - \-
     - ``eco/prod_changes.txt`` written again, identical to the committed one of run
       prod_eco_rerun
   * - Final reports and GDS
     - 7 min
     - production database SHA-256 ``40d7ba8fc6bcdda0``; GDS digest ``d8f20ee3db4f6f9a`` over
       9,865,327 records (``runs/probes/gds_digest.py``); run prod_eco_rerun's database was on
       the machine that was replaced, so these are first figures for later comparison
   * - Views, four at a time
     - 6 min
     - GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and both SDCs
   * - Whole ``signoff run signoff/lugger_iq_eco.toml --record``
     - 26 min
     - SIGNOFF PASS, 28 checks passed (frozen and equivalence among them); ``lock`` not
       applicable in a clone without the locked files. Figures and ``runs/signoff.csv``
       unchanged: setup +5.312 ps, hold +1.525 ps at 10 ps, power 70.905 mW.
   * - Own checks, four at a time
     - 4 min 28 s
     - every step passed: frozen cells (5,989 registers and 8 macros kept, 273 cells changed),
       utilization 47.00%, SLVT share 17.14%, hold-buffer area 1.75% (1,816 cells), clock insertion 270.8 ps and skew 51.4 ps at
       SS, hold at 10 ps with no net over 180 ps at SS and FF in both modes, reset on the
       netlist, shift through the 16 chains

The whole command took 1 h 55 min. With run clean_full, both revisions have now been built
from an empty build folder and signed off, in two commands on one build folder: the base's
``make signoff`` was stopped at the ECO, and ``make signoff-prod`` built the rest. The
production ECO made the same changes as in run prod_eco_rerun and came to the same sign-off
figures. The ECO's own setup figure is again about 3.3 ps above the sign-off command's (see
run prod_setup_trace).

Run clean_both: make signoff again in the same build folder
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was then run once more in the same clone and build
folder, with an empty HOME, to see the one command end with both verdicts. ``make final`` found
every stage's hash unchanged and did nothing, and the views of both revisions were up to date,
so the command ran the two sign-offs only.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Base: whole ``signoff run --record`` and own checks
     - 28 min
     - SIGNOFF PASS, 27 checks passed, the same figures; every own check passed
   * - Production: whole ``signoff run --record`` and own checks
     - 31 min
     - SIGNOFF PASS, 28 checks passed, the same figures; every own check passed

It ended, in 59 min, with::

    signoff: base revision: SIGNOFF PASS and every own check passed
    signoff: prod revision: SIGNOFF PASS and every own check passed

and exit status 0, and left ``runs/signoff.csv`` and ``eco/prod_changes.txt`` unchanged. From an
empty build folder the whole command therefore takes about 7 h 50 min on this machine: 5 h 56 min
for the base (run clean_full) and 1 h 55 min for the production revision (run clean_prod).

Run clean_release: release runs on the clean-built databases
------------------------------------------------------------

``signoff run signoff/lugger_iq.toml --release`` and ``signoff run
signoff/lugger_iq_eco.toml --release`` were then run side by side in the project's checkout at
commit c3d0c48, where the locked limits are present, with ``build/`` linked to the build
folder of runs clean_full and clean_prod and each run given an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time
     - Result
   * - ``signoff/lugger_iq.toml``
     - 35 min 28 s
     - SIGNOFF PASS, 29 checks passed, lock (2 items) and record (16 figures against
       ``runs/signoff.csv``) among them; frozen, antenna, rebuilt, levels and faults not
       applicable
   * - ``signoff/lugger_iq_eco.toml``
     - 35 min 59 s
     - SIGNOFF PASS, 30 checks passed, lock, frozen and record among them; antenna, rebuilt,
       levels and faults not applicable

Both release runs pass on the databases built from an empty build folder, as they did on those
of runs route_mesh and prod_eco_rerun (``runs/excerpts/clean_release.txt``).
