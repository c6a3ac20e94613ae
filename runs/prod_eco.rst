Production revision: the ECO on the base of run route_mesh
==========================================================

``make prod`` ran ``eco/prod.tcl`` on the final base database of run route_mesh, with the
production constraints (10 ps of hold uncertainty, 180 ps on data nets and 120 ps on clock
nets) and the SPEF of the base's hand-off views at SS and FF. The script holds the registers,
macros, clock gates and the clock tree, repairs transitions, then hold and setup, legalizes with
every unchanged cell locked, routes the changed nets and extracts the result.

Its first run, with 8 routing threads, was killed by the kernel for memory (25 GB resident)
during the first pass of detailed routing, while two whole sign-off runs of the base and the
own checks ran beside it. ``ECO_ROUTE_CORES`` is now 14 and the ECO runs with nothing large
beside it. The second run made the same changes, since repair runs on one thread.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Hold WNS (10 ps)
     - Data nets over 180 ps
     - Cells changed
   * - Base, production constraints
     - +6.51 ps
     - +3.47 ps
     - 94 (633 pins)
     - \-
   * - After repair, changed nets estimated
     - +7.57 ps
     - +3.47 ps
     - 0
     - 273 (250 added, 23 resized)
   * - Routed and extracted
     - +8.63 ps
     - +1.53 ps
     - 0
     - 273, 14 of them moved by legalization

The changed cells are 0.52% of the base's 52,672 instances, against an allowance of 1,580 (3%).
``eco/prod_changes.txt`` lists each one with its reason (267 for transition, 6 for hold) and
is copied from the script's report by ``make prod-database``. The script's slack figures come
from its own timing on OpenRCX parasitics. Sign-off's figures are in the README.

Detailed routing of the 202 nets without wires took 62 minutes on 14 threads. The violations
after its four optimization passes were 3,174, 249, 176 and 0. The first figure is far above
the closure stage's 435, for 273 changed cells against 73.

Sign-off
--------

``signoff run signoff/lugger_iq_eco.toml --record`` on the production database passed lock,
placement, size, grid, structure, design, bench, coverage, macros, crossings, equivalence with
the synthesized base netlist, parasitics, electrical (no data net over 180 ps and no clock net
over 120 ps), slack with 10 ps of hold uncertainty, corners and the frozen table. It failed lvs
(three M2 pieces of the database missing from the GDS), drc (corner spacing on M2 and M3, V1
enclosure by M2 and others, 17,958 markers on the windows drawn) and routing (7,538 corner-spacing
and 20 end-of-line violations across the whole database).

The production DEF, from which the GDS is drawn, held 1,429 RECT statements against the base's
122,427 and wrote its routing in another form (0.49 M lines against 1.60 M). ``eco/prod.tcl``
had written the database after extracting it with OpenRCX in the same session. A probe read the
base's final database, wrote its DEF, extracted it and wrote the DEF again::

    before.def: 1,597,603 lines, 122,427 RECT
    after.def:    491,933 lines,   1,429 RECT

The routing check of the run says the same in a note::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

So extraction rewrites the wires of the session's database and drops the router's patches,
which the base never met because its closure stage extracts in sessions of their own (run
close_probe). The script now writes the routed database before extraction and names it once
every step has passed. The ECO has not been run again, so the three items stand in
``signoff/pending`` with their figures.

The project's own checks of ``make signoff-prod-steps`` ran step by step beside the whole run and
all passed (``runs/excerpts/prod_eco_own_checks.txt``): frozen cells (5,989 registers and 8
macros keep their cells and places, 273 instances changed), utilization 47.00%, SLVT share
17.14%, hold-buffer area 1.75%, clock insertion and skew at SS, TT and FF (270.8 ps and 51.4 ps
at SS), hold at 10 ps with no net over 180 ps at SS and FF in both modes, the four-state reset
simulation and the shift through all 16 chains. Their parasitics come from the production views,
which were extracted from the database that fails routing. The production views were first
stopped by their timing-model SDC, which sourced the base constraints from a folder where they
are not; ``flow/handoff.mk`` now copies them in.

Run prod_eco_rerun: the database written before extraction
------------------------------------------------------------

``make prod`` ran again with the script that writes the routed database before extraction, on
the same final base database and with the same 14 routing threads. It made the same 273
changes (``eco/prod_changes.txt`` came out unchanged), and detailed routing went through the
same 3,174, 249, 176 and 0 violations. The production DEF now holds 122,428 RECT statements,
against the base's 122,427.

The whole ``signoff run signoff/lugger_iq_eco.toml --record`` on this database gave SIGNOFF PASS
with 29 checks passed (``runs/excerpts/prod_eco_rerun_signoff.txt``). Routing, drc and lvs pass
now, and the three rows left ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base (run route_mesh)
     - Production, first run
     - Production, second run
   * - Setup WNS at SS
     - +6.51 ps
     - passes
     - +5.31 ps
   * - Hold WNS, worst corner
     - +8.47 ps at 5 ps
     - passes at 10 ps
     - +1.53 ps at 10 ps (FF)
   * - Routing violations
     - 0
     - 7,558
     - 0
   * - Wires missing from the GDS
     - 0
     - 3
     - 0
   * - Worst data transition
     - under 250 ps
     - under 180 ps
     - 175.5 ps at SS
   * - Static IR drop, VDD and VSS
     - 2.23%, 2.34%
     - 2.23%, 2.34%
     - 2.23%, 2.34%

Sign-off reads setup 3.3 ps below the script's own figure on OpenRCX parasitics (+8.63 ps).
Run prod_setup_trace, below, looked for the cause. The worst setup path at SS runs from input port ``ldt_tag[10]``, whose
delay is counted from an entry's gated leaf, to ``g_port[1].u_port.right_ready[4]``. The worst hold
path at FF joins two payload registers (``u_payload.r2_func[25]`` to ``u_payload.pay_func[25]``)
whose capture leaf arrives 48 ps after the launch leaf. Both are in
``runs/excerpts/prod_eco_rerun_paths.txt``. The project's own checks of ``make signoff-prod-steps`` all passed
on the views of this database (``runs/excerpts/prod_eco_rerun_own_checks.txt``).

Run prod_setup_trace: the 3.3 ps between the ECO's setup figure and sign-off's
-------------------------------------------------------------------------------

The probe ``runs/probes/prod_setup_trace.tcl`` timed the production database of run
prod_eco_rerun in fresh OpenROAD sessions, on the SPEF of the sign-off command's parasitics
check (``parasitics/SS.spef``) and the production functional SDC, and reported the sign-off
command's worst setup path, from ``ldt_tag[10]`` to ``g_port[1].u_port.right_ready[4]``.

.. list-table::
   :header-rows: 1

   * - Session
     - Reference pin of the port delays (``at_mean_arrival``)
     - Slack of the path
     - Worst setup slack
   * - SS alone, as the sign-off command times it
     - ``g_port[0].u_port.entry_payload[567]``
     - +5.31 ps
     - +5.31 ps
   * - SS and FF, as the ECO script times it
     - ``g_port[0].u_port.entry_payload[374]``
     - +5.24 ps
     - +5.24 ps
   * - SS and FF, parasitics estimated from placement before the SPEF is read again
     - ``g_port[0].u_port.entry_payload[374]``
     - +5.24 ps
     - +5.24 ps (+0.03 ps on the estimate)
   * - The ECO script's own session, after its edits, routing and extraction (run prod_eco_rerun)
     - not printed
     - not printed
     - +8.63 ps

What this rules out:

- The parasitics. The SPEF that the ECO script wrote after its extraction and the sign-off
  command's ``SS.spef`` differ only in the ``*DATE`` line (113,931,928 bytes each, compared
  with ``diff``).
- The second corner. With FF loaded, ``at_mean_arrival`` takes another register as the
  reference pin, since it ranks the registers by their distance from the mean at both corners,
  and the path's launch moves by 0.08 ps.
- Estimates left over from before the SPEF. A SPEF read after ``estimate_parasitics`` replaces
  them on the unchanged database.

What is left is the state of the ECO script's own session after it has edited the netlist,
routed it and read the new SPEF, which a fresh session does not reproduce. That was not traced
further. No decision of the ECO rests on the post-route figure: the script repairs before
routing, and the sign-off command's figure is the one in the README. The ECO script's
post-route setup figure should be read as 3 ps optimistic until the cause is found. Run prod_report_session,
below, moved that timing out of the ECO's session.

Run prod_report_session: the routed production database timed in a session of its own
---------------------------------------------------------------------------------------

The cause of the 3.3 ps was looked for once more, and then taken out of the stage.

The probe ``runs/probes/prod_setup_source.tcl`` timed the production database of run
clean_prod at SS and FF on the sign-off command's ``SS.spef``, as the ECO script does, then
set the parasitics source to placement (``est::set_parasitics_src placement``, which the script
sets before ``repair_design``) and read the SPEF again. Each of the three steps read the same
worst setup slack, +5.24 ps, on the same path. The source setting alone does not move the
SPEF's timing, so the cause lies in what the edits and the routing leave in the ECO's session.
It was not traced further.

In the closure stage, a session that repaired, routed and extracted diverged, and extraction
with timing moved to sessions of their own (``flow/extract.tcl``). The ECO stage now does the
same (commit 6d6f6d6): ``eco/prod.tcl`` writes the routed database and its constraints and
stops, and ``flow/eco.mk`` runs ``flow/extract.tcl`` on that database with the production
constraints. Those constraints go on make's command line, since the flow's settings export the
base's: a first trial of the session with them in the environment read the base's 5 ps of hold
uncertainty.

``make signoff-prod SIGNOFF_FLAGS=--record`` then ran in the clean clone's build folder of runs
clean_full and clean_prod, moved to commit 6d6f6d6. The base stages were up to date, and the
new ECO hash ran the production stages again.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ECO script (``eco/prod.tcl``)
     - 69 min
     - the same 250 cells added and 23 resized (``eco/prod_changes.txt`` unchanged); detailed
       routing on 14 threads in 61 min 19 s with 3,174, 249, 176 and 0 violations, peak memory
       29.8 GB; routed database and SDC byte for byte as in run clean_prod (SHA-256
       ``40d7ba8fc6bcdda0``)
   * - Extraction and timing in a session of their own (``flow/extract.tcl``)
     - 3.5 min
     - setup +5.24 ps at SS, hold +1.53 ps with 10 ps of uncertainty, 0 setup and 0 hold
       endpoints failing, 0 pins over their transition limit
   * - Final reports and GDS
     - 6 min
     - final database SHA-256 ``40d7ba8fc6bcdda0`` and GDS digest ``d8f20ee3db4f6f9a``
       (9,865,327 records), as in run clean_prod
   * - Views, four at a time
     - 6 min
     - Liberty at SS, TT and FF, LEF, netlist and both SDCs byte for byte as in run clean_prod
   * - Whole ``signoff run signoff/lugger_iq_eco.toml --record``
     - 31 min
     - SIGNOFF PASS, 28 checks passed; ``lock`` not applicable in a clone without the locked
       files; setup +5.312 ps, hold +1.525 ps at 10 ps, power 70.905 mW; ``runs/signoff.csv``
       unchanged
   * - Own checks, four at a time
     - 6 min
     - every step passed, with the figures of run clean_prod: 273 cells changed (0.52%),
       clock insertion 270.8 ps and skew 51.4 ps at SS, hold at 10 ps with no net over 180 ps
       at SS and FF in both modes, reset on the netlist, shift through the 16 chains

The whole command took 2 h 01 min. The stage's own figures now agree with the sign-off
command's: +5.24 ps against +5.31 ps of setup, the 0.07 ps that the second corner's reference
pin gives (run prod_setup_trace), and +1.53 ps of hold in both.
The stage's and the sign-off's lines are in ``runs/excerpts/prod_report_session.txt``.
