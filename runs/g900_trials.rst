900 MHz grade: trials to global routing
=======================================

The grade was built up to global routing with its own settings (``make g900-grt``), and each
trial was judged at the routing gate: no overflow and setup WNS at or above 0 on the fitted
global-route estimate, which ``scripts/endpoint_groups.tcl`` reads in a session of its own with
the constraints read after the parasitics, as sign-off reads them. No trial has passed the gate
yet, so none has been routed, and no trial counts as one of the three attempts.

All trials share synthesis, the floorplan and placement. Synthesis at 1,111 ps gave 49,357 cells
and 8,478 um\ :sup:`2`, against 49,349 cells at 1,176 ps. Placement with ideal clocks read -2.3 ps
(``ldt_tag[5]`` to a ready bit) and passed the placement and constraint checks in both modes.

Each trial ran in a build folder of its own (``G9_WORK`` on make's command line) from the
committed files named, with 8 threads.

Trial g900_first_trial
----------------------

Commit 0b7f86b: the grade's grid, constraints and layer fit, useful skew after the tree with a
60 ps threshold, setup repaired 10 ps beyond the placement estimate after the tree and 17 ps beyond
the fitted estimate after global routing.

The clock stage took 55 minutes, 51 of them in ``repair_timing``, which stalled near -16 ps on a
wakeup count (``g_port[2].u_port.right_count[1][3]``) and then worked through the remaining
endpoints. The useful skew script read::

    Useful skew: 1527 registers below 60 ps of setup slack; 93 kept for their launch paths, 1129 for hold,
      3 for the latency range; 302 taken

Most of the 1,129 were kept for the hold of their scan input, the chain's path from the previous
flop, which lies off every functional path.

Trial g900_skew_scan
--------------------

Commit f119048: the useful skew script no longer keeps a register for its scan input's hold, which
hold repair then buffers on the chain::

    Useful skew: 1527 registers below 60 ps of setup slack; 93 kept for their launch paths, 17 for hold,
      125 for the latency range; 1292 taken, 1112 of them with scan-input hold to repair

The clock stage's setup repair took 35 minutes instead of 51 and ended better, and global routing
started from fewer failing endpoints. After repair, both trials failed the gate on load-tag paths
only. In g900_skew_scan, the worst path runs from ``ldt_tag[9]`` (558 ps after the mean clock
arrival of 308.3 ps) through the input buffer, two repeaters, the tag comparison and the ready
logic into ``g_port[2].u_port.left_ready[11]``, 435 ps inside the block. The capture register is
clocked at 297.8 ps, before the mean, and is not behind a skew buffer, although on the routed
estimate it launches with 45.7 ps to spare. Which of the script's rules kept it off on the
placement estimate was not traced. The other failing load-tag endpoints were clocked 10 to 20 ps before the mean too, while
those behind skew buffers (312 to 326 ps) passed.

Figures
-------

Setup at SS in functional mode. "Routed estimate" is the repair session's figure before repair.
"Gate" is the session of ``scripts/endpoint_groups.tcl`` on the global-route database.
Utilization, SLVT share and hold-buffer area are from ``scripts/check_targets.py`` on the same
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - g900_first_trial
     - g900_skew_scan
   * - Clock stage: WNS / TNS after repair (placement estimate)
     - -8.87 ps / -37.0 ps
     - -5.89 ps / -17.4 ps
   * - Clock stage: hold buffers, setup repair time
     - 2,000, 3,078 s
     - 2,223, 2,071 s
   * - Global routing: overflow, usage
     - 0, 35.50%
     - 0, 35.56%
   * - Routed estimate before repair: WNS / TNS / failing endpoints
     - -26.90 ps / -1,492 ps / 192
     - -26.65 ps / -624 ps / 120
   * - Repair after global routing: time
     - 2,694 s
     - 1,587 s
   * - Gate: WNS / TNS / failing endpoints
     - -10.7 ps / -68.2 ps / 22
     - -10.3 ps / -57.1 ps / 8
   * - Failing endpoints: issue loop into ready bits, into wakeup counts
     - 16, 6
     - 6, 2
   * - Failing endpoints: load tags, result to register file, result to operand registers,
       crossbar to operand buses
     - 22, 0, 0, 0
     - 8, 0, 0, 0
   * - Utilization, SLVT share, hold-buffer area
     - 48.26%, 18.27%, 2.04%
     - 48.31%, 17.81%, 2.17%

The groups count endpoints and overlap. In both trials the count of all failing endpoints equals
the count of those with a failing path from ``ldt_tag`` or ``ldt_valid``, so every failing
endpoint has one. The result paths and the operand buses pass.

Clock latency by group after the tree, on the placement estimate (``scripts/clock_groups.tcl``
with the grade's constraints):

.. list-table::
   :header-rows: 1

   * - Group
     - g900_first_trial, SS mean / spread
     - g900_skew_scan, SS mean / spread
     - g900_first_trial, FF mean / spread
     - g900_skew_scan, FF mean / spread
   * - Entry registers behind their clock gates
     - 270.5 / 55.9 ps
     - 273.6 / 74.3 ps
     - 172.6 / 36.4 ps
     - 174.3 / 43.6 ps
   * - Operand registers behind their clock gates
     - 273.9 / 25.7 ps
     - 297.8 / 36.0 ps
     - 176.9 / 15.2 ps
     - 190.2 / 20.7 ps
   * - Registers on the free tree
     - 271.2 / 37.7 ps
     - 273.1 / 44.0 ps
     - 172.4 / 35.0 ps
     - 173.5 / 35.0 ps
   * - Macro clock pins
     - 293.3 / 17.2 ps
     - 293.3 / 17.2 ps
     - 188.0 / 23.8 ps
     - 188.0 / 23.8 ps

The skew in g900_skew_scan is useful skew on purpose. The project's own limits for the grade are
300 ps of insertion and 5% of the period (55.5 ps) of skew at every corner, judged on extracted
parasitics of the final database. The placement estimate reads the tree slower than extraction
(the 850 MHz part read 271.7 ps at SS extracted), so these figures are not judged against them.

Trials g900_grt_skew and g900_late_skew
---------------------------------------

Both start from the clock stage of g900_skew_scan and change only the repair after global routing.

- g900_grt_skew (commit 4f0920f) runs the useful skew script again on the routed estimate ahead of
  repair. It took 320 more registers (16.7 ps on average), which cut the failing endpoints before
  repair from 120 to 84, but repair ended on the same ready bit and the gate read -11.7 ps
  (8 endpoints, all with a failing load-tag path). The script's count "with scan-input hold to
  repair" (676) includes registers that it then kept off for the latency range (606).
- g900_late_skew (commit 166a8a4) adds a third pass after repair that takes only the registers
  still failing, then repairs hold again. Of 7 failing registers it kept 2 off for their launch
  paths, since the pass ahead of repair had already spent their launch slack, and the gate read
  -12.1 ps (5 endpoints, TNS -15.1 ps).

A probe (``runs/probes/g900_late_skew.tcl``, run by the flow's ``make run RUN_SCRIPT=...`` with
the grade's settings, ``WORK_HOME`` of g900_skew_scan and 4 threads) ran only the pass after repair
on the repaired database of g900_skew_scan. It runs ``detailed_placement`` first: without it,
``insert_buffer`` on a single load crashed in the legalizer (``dpl::Opendp::pointOffMacro``)::

    probe: repaired database: 8 setup endpoints fail, 0 hold endpoints fail
    Useful skew: 8 registers below 0 ps of setup slack; 0 kept for their launch paths, 0 for hold,
      0 for the latency range; 8 taken, 2 of them with scan-input hold to repair
    Useful skew: 8 registers behind 7 buffers, 12.7 ps added at the slow corner on average
    probe: late useful skew: 0 setup endpoints fail, 0 hold endpoints fail
    [INFO RSZ-0032] Inserted 2 hold buffers.
    probe: late hold: 0 setup endpoints fail, 0 hold endpoints fail

The gate's session on the probe's database read WNS +0.7 ps, TNS 0, no failing endpoint in any
group, 17.82% SLVT, with no overflow. The pass ahead of repair was therefore dropped (commit
e944c5c), and the grade's repair after global routing is now the flow of g900_skew_scan with the
pass after repair. Trial g900_skew_after (commit e944c5c) ran that flow from the clock stage of
g900_skew_scan. Its log showed the late pass taking 7 registers and keeping one for its launch
paths, and the repair session ending with one failing setup endpoint; its build folder was not
kept on the next machine, so its gate figure is not recorded. Run g900_clean below repeats it.

.. list-table::
   :header-rows: 1

   * - Figure
     - g900_grt_skew
     - g900_late_skew
     - probe on g900_skew_scan
   * - Gate: WNS / TNS / failing endpoints
     - -11.7 ps / -58.2 ps / 8
     - -12.1 ps / -15.1 ps / 5
     - +0.7 ps / 0 / 0
   * - Repair after global routing: time
     - 1,767 s
     - 1,994 s, and 2,578 s for the whole script
     - (repair of g900_skew_scan, 1,587 s)
   * - SLVT share
     - 17.63%
     - 17.64%
     - 17.82%

What remains to be shown is that the same flow, run whole, passes the gate, and then routing,
closure and sign-off. Useful skew after repair moves the clocks of a few ready bits later by about
13 ps. Whether they stay within the clocks check's window of 5% of the period around the mean
for registers on port paths, and within the own clock limits, is judged only on the final
database.


Runs g900_clean and g900_sdc_order, and the launch check of the late pass
--------------------------------------------------------------------------

The build cache of the earlier trials was not on the next machine, so run g900_clean built the
grade from an empty build folder with the committed flow of commit 6720cff (``make g900-grt``,
8 threads): synthesis 3 min 7 s, global placement 4 min 22 s, the clock stage 15 min 25 s (its
setup repair 798 s, against 2,071 s for the same step of g900_skew_scan on the earlier machine),
global routing with repair 16 min 57 s. The clock stage ended at the same figures as
g900_skew_scan's (setup -5.89 ps and hold +2.66 ps on the placement estimate, 1,292 registers
behind 227 skew buffers, 2,223 hold buffers), so the stages up to the tree repeat across
machines at a pinned thread count.

The gate failed::

    route gate: overflow 0, usage 35.56%
    route gate: setup WNS -8.6 ps, TNS -8.6 ps on the fitted global-route estimate
    route gate: FAIL setup WNS -8.6 ps below +0.0 ps, so detailed routing does not start

One endpoint failed, a load-tag path (``ldt_tag[9]`` into ``g_port[0].u_port.left_ready[6]``).
The repair session's own report read one failing endpoint at -10.17 ps after the late pass,
which had taken 7 of 8 failing registers and kept one for its launch paths::

    Useful skew: 8 registers below 0 ps of setup slack; 1 kept for their launch paths, 0 for hold,
      0 for the latency range; 7 taken, 1 of them with scan-input hold to repair
    Useful skew: 7 registers behind 6 buffers, 12.9 ps added at the slow corner on average

Run g900_sdc_order took g900_clean's clock-stage database and changed only the order in the
repair session: the layer fit is estimated before the constraints are read, so that the SDC picks
its reference register (the one nearest the mean clock arrival) on the fitted estimate, as the
gate's session and sign-off do. Its gate read the same -8.6 ps on the same endpoint. It also
printed the reference registers: ``u_regfile.delay_value[0][414]`` in the repair session, which
loads the slow and fast corners and takes the register nearest the mean at both, and
``g_port[1].u_port.left_ready[0]`` in the gate's session at SS alone. The repair session read
-9.90 ps where the gate read -8.6 ps, so its budgets were the stricter of the two there. The
order is kept, since it follows sign-off's, and the reference registers are printed in both
sessions.

Probe g900_kept_register (``runs/probes/g900_kept_register.tcl``) listed the registers within
5 ps of failing on g900_clean's database. The failing one was kept by the launch check::

    probe: register  capture(D)  launch(QN)  hold(D)  hold(SI)  clock arrival
    probe: g_port[0].u_port.left_ready[6]$_DFF_P_ -9.9 41.5 81.2 17.2 310.4

The check keeps a register unless its launch slack is at least its capture slack plus twice the
planned buffer delay, so that the launch paths stay better than the capture path after the skew.
The plan is 26 ps, the clock stage's figure for a buffer on about six registers (27.8 ps
measured there). After repair a buffer takes one or two registers, and added 12.7, 12.9 and
12.9 ps at the slow corner in the three runs that measured it. With 26 ps the register needed
41.9 ps of launch slack and had 41.5. The pass after repair now plans 15 ps
(``LQ_LATE_SKEW_DELAY_SLOW`` in ``flow/g900/route.mk``; the clock stage keeps 26 ps).

Probe g900_late15 ran the late pass again with 15 ps on g900_sdc_order's database in a session of
its own (``runs/probes/g900_late_skew.tcl``)::

    probe: repaired database: 2 setup endpoints fail, 0 hold endpoints fail
    Useful skew: 2 registers below 0 ps of setup slack; 0 kept for their launch paths, 0 for hold,
      0 for the latency range; 2 taken, 1 of them with scan-input hold to repair
    Useful skew: 2 registers behind 2 buffers, 12.3 ps added at the slow corner on average
    probe: late hold: 0 setup endpoints fail, 0 hold endpoints fail

The gate's session on the probe's database read WNS +2.1 ps, TNS 0, no failing endpoint, 17.79%
SLVT. Run g900_late15 runs the flow with both changes from the clock stage on.

Run g900_route1: the first attempt
----------------------------------

Run g900_route1 ran ``make g900-grt`` at commit 26b18af in g900_clean's build folder, which had
begun empty: synthesis, floorplan and placement hash the same at both commits and were kept, and
the clock stage and global routing ran again, since ``flow/g900/useful_skew.tcl`` changed. The
clock stage's database came out byte for byte the same as g900_clean's (its sha1 begins
4a3bbcd01c43b6646001 in both logs), as the clock stage's delay plan stayed at 26 ps. The repair
after global routing took 975 s (setup repair 811 s); the late pass took all 8 failing registers::

    reference register of the port budgets: clk,u_regfile.delay_value[0][414]$_DFF_P_/CLK
    grt repair: routed estimate: 114 setup endpoints fail, 20 hold endpoints fail, 0 pins over their transition limit
    Useful skew: 8 registers below 0 ps of setup slack; 0 kept for their launch paths, 0 for hold,
      0 for the latency range; 8 taken, 2 of them with scan-input hold to repair
    Useful skew: 8 registers behind 7 buffers, 12.7 ps added at the slow corner on average
    grt repair: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit

The gate passed, and detailed routing started (``make signoff-900 SIGNOFF_FLAGS=--record`` in
the same build folder)::

    reference register of the port budgets: clk,u_regfile.g_bank[1].pending_data[4]$_DFF_P_/CLK
    endpoint groups: 9924 of 55792 standard cells are SLVT, 17.79%
    route gate: overflow 0, usage 35.56%
    route gate: setup WNS +1.6 ps, TNS 0.0 ps on the fitted global-route estimate
    route gate: PASS

The repair session read +1.05 ps setup and +5.01 ps hold on the estimate, with 118 hold buffers
added at this stage. ``doc/g900_congestion.png`` (``make g900-congestion``) is the placer's RUDY
estimate on this run's global-route database. The macros read saturated because the estimate
counts their own obstructions; among the cells, the densest band runs north to south through the
west part of the queue, about a quarter of the core's width in from the west edge, and a narrow
band east of the macro columns carries the execution-pipe buses. Global routing reported no
overflow.

Detailed routing took 43 min on 14 threads (peak 28.4 GB) and ended with no violation after
eight iterations (22,392, 4,120, 3,421, 95, 11, 6, 6, 0), with 550,495 um of wire and 716,694
vias. Extracted in a session of its own, the routed database read setup -0.46 ps at one endpoint
and hold -8.66 ps at seven, with both corners loaded::

    extract: routed: 1 setup endpoints fail, 7 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance

The closure stage's first run repaired both (61 cells added and 1 resized, setup repaired with
5 ps of margin and hold with 5 ps beyond the 10 ps uncertainty), and its routing of the changed
nets went from 382 violations to 247 and then stopped in the second iteration::

    [ERROR DRT-1231] Pin g_port\[2\].u_port.entry_payload\[262\]$_DFF_P_/D does not have access point
    Error: close.tcl, 211 DRT-1231

This is the trap that 'signoff help closing' describes for an ECO's routing on a routed block: a
pin without an access point on a net that the repair did not touch. The grade's closure script
now catches it, removes the wires of that instance's signal nets, routes them globally and
routes again, up to five times (``flow/g900/close.tcl``); the stage ran again from its start.
The closure stage also reported ``removed the wires of 0 nets`` after adding 61 cells, so the
nets that repair split keep no old wires and are routed from the incremental global route only;
that count is not a sign that nothing was rerouted.

On the second run of the closure stage the repair came out the same (61 cells added, 1 resized),
routing stopped on the same pin in the same iteration, and the script removed the wires of the
register's four signal nets (``_03286_``, ``g_port\[2\].u_port.write_payload\[262\]``,
``net23485`` and ``_03293_``) and routed again. The second ``detailed_route`` of the session
started over from the guides of every net: its first iteration read 14,083 violations at 90%,
against 22,392 for the whole first routing, so it costs about as long as a whole routing.

The second routing ended after 64 iterations with 247 violations left (243 metal spacing, each
between a clock net and a VDD or VSS rail on M1 or M2, and 4 shorts on M2), which the router did
not reduce after its eighth iteration. ``design_is_routed`` held, and the stage wrote its
database. Its session of its own read, after closure::

    worst slack max -3.66
    worst slack min 4.07
    extract: closed: 2 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance

``make signoff-900 SIGNOFF_FLAGS=--record`` then ran the final steps, the views, the whole
``signoff run signoff/lugger_iq_900.toml --record`` and the own checks in the same build folder::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.003967 ns (at least 0), ldt_tag[15] to g_port[0].u_port.left_ready[6]$_DFF_P_/D; 2 of 12658 endpoints miss, by 0.005339 ns in all
    FAIL  grid         6 of 7 items passed
            fail pins: 14 supply pins are on no net of their kind (global_connect ties cells that were added late): lq_skew_buf_027085/VDD, lq_skew_buf_027085/VSS, ...
    ERROR ir           0 of 1 items passed
            error run: the current of lq_skew_buf_027085, lq_skew_buf_127086, lq_skew_buf_227087 and 4 more cannot be counted, since their supply pins are on no supply net
    SIGNOFF FAIL lugger_iq_900 (not signed off): 25 passed; failed: grid, ir; open: slack
    figures: ... cell_area_um2=7843.5 wire_length_um=5.5061e+05 power_mw=76.086 period_ns=1.111 setup_slack_ns=-0.003967 hold_slack_ns=0.004071 ...
    signoff: 900 MHz grade: not signed off, see build/g900/checks/failed

The other 25 checks passed, routing, DRC (on the 46 windows that the command draws), LVS, clocks,
electrical (180 ps on data and 120 ps on clock nets), corners and parasitics among them. The
router's 247 violations are not among the command's findings. Of the own checks, the SS clock
check failed and every other passed:

- Clock at SS: insertion 299.4 ps against 300, register skew 75.5 ps against the grade's own
  55.5 ps (``runs/excerpts/g900_route1_clock.txt``). At TT 226.0 and 54.4 ps and at FF 195.1 and
  45.5 ps pass. Useful skew spreads the registers on purpose, and at SS it reaches from 224.0 ps
  (entry payload registers of port 3) to 299.4 ps (entry payload registers of port 0). The
  850 MHz part read 51.8 ps. This limit is the project's own, and the sign-off command's clocks
  check passed.
- Hold at 10 ps with no failing endpoint and no data net over 180 ps, at SS and FF in both modes.
- Utilization 48.34%, SLVT 17.77%, hold buffers 2.23% of standard-cell area (2,402 cells).
- Reset simulation of the RTL and of the netlist, the shift through all 16 chains (374 or 375
  flops each, with the chain map written beside the views), and the pin check: 1,422 pins and
  1,534 shapes match release 1.0.

Diagnosis. The grid and drop failures come from the seven skew buffers that the pass after repair
inserted at global routing: ``insert_buffer`` leaves supply pins unconnected, the clock stage's
own pass is followed by ``global_connect`` but this one was not, and the closure stage marks clock
buffers untouched before its own ``global_connect``, which then skips them. One of them,
``lq_skew_buf_027085``, clocks the failing register itself. ``flow/g900/grt_repair.tcl`` now calls
``global_connect`` after the pass. The setup miss is on the same load-tag path that the gate
judged at +1.6 ps: an input delay of 558 ps counted from a reference register clocked at 278.7 ps,
the tag through the input buffer and two repeaters, a ten-level match and ready update, and a
capture register at 252.6 ps behind two skew buffers (``runs/excerpts/g900_route1_setup.txt``).
The fit's remaining error at the 99th percentile is 16.3 ps, and the gate passed with 1.6 ps, so
this miss lies within what the gate allowed. The worst hold path is in
``runs/excerpts/g900_route1_hold.txt`` (+4.1 ps at FF, with 10 ps of uncertainty).

This is the first of the three attempts that the grade allows. The second needs the supply fix
above, which changes global routing, and a gate or repair margin that covers the fit's error on
the load-tag paths; it was not started in this session, since routing and closure took about 2 hours
here and the session's landing window did not hold another attempt.

Trial g900_margin_skew: toward the second attempt
-------------------------------------------------

Trial g900_margin_skew took run g900_route1's clock-stage database (same stage hashes up to the
tree) into a build folder of its own and ran global routing with two changes: ``global_connect``
right after the skew pass after repair, and that pass taking registers below the repair's 17 ps
margin (``LQ_LATE_SKEW_THRESHOLD``) rather than below 0 ps::

    grt repair: routed estimate: 114 setup endpoints fail, 20 hold endpoints fail, 0 pins over their transition limit
    Useful skew: 118 registers below 17 ps of setup slack; 9 kept for their launch paths, 2 for hold,
      4 for the latency range; 103 taken, 59 of them with scan-input hold to repair
    Useful skew: 103 registers behind 48 buffers, 16.2 ps added at the slow corner on average
    worst slack max 4.30
    worst slack min -7.93
    grt repair: late useful skew: 0 setup endpoints fail, 13 hold endpoints fail, 0 pins over their transition limit
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

The worst setup slack on the estimate rose from +1.05 ps (run g900_route1's repair session) to
+4.30 ps, and the hold repair that follows stopped on EST-0104. Run g900_route1 ran the same
hold repair without the ``global_connect`` and with 8 registers moved, so either difference may
cause it; this was not separated. ``global_connect`` now runs last in the script, after every
repair, and trial g900_connect_last runs global routing again with that order.

Trial g900_connect_last ran global routing again in the same build folder with the committed
script (commit 72687ed): the same pass of 103 registers, then hold repair, then the supply
connection last::

    grt repair: late useful skew: 0 setup endpoints fail, 13 hold endpoints fail, 0 pins over their transition limit
    [INFO RSZ-0032] Inserted 29 hold buffers.
    grt repair: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit
    endpoint groups: 9965 of 55860 standard cells are SLVT, 17.84%
    route gate: overflow 0, usage 35.56%
    route gate: setup WNS +3.6 ps, TNS 0.0 ps on the fitted global-route estimate
    route gate: PASS

The repair session read +4.30 ps setup and +5.01 ps hold, and a session on its database found
all 275 skew buffers with both supply pins connected. The hold repair ran through with the pass
of 103 registers, so the connection right after the pass is the likelier cause of EST-0104 in
g900_margin_skew. The gate's +3.6 ps against run g900_route1's +1.6 ps is 2 ps more, less than
the 5.6 ps by which g900_route1's estimate read above its sign-off figure on the same path, so
this database is not yet shown to close after routing. It was not routed in this session.

Where the first attempt lost its slack
--------------------------------------

Read from run g900_route1's build folder (extraction logs of its closure stage, and sessions on
its routed and final databases with the extracted SPEF): the failing path kept the same cells
from the routed database to sign-off. Extracted before closure it read -0.46 ps, after the
closure stage -3.66 ps, and in sign-off -3.97 ps. The closure stage's repair found no buffering
on the path (RSZ-0075 on its drivers) and took the wires off ``net23125``, the second buffer
of ``ldt_tag[15]`` (RSZ-0074); its detailed routing then routed the whole design again after
DRT-1231, and the loads on the path's nets came back 0.3 to 0.6 fF larger (the OR3x2 driver from
6.41 to 7.04 fF, the OR5x2 from 5.97 to 6.33 fF), 3.2 ps in all. The register's launch paths
read +15.1 ps before closure and +18.9 ps in sign-off; the worst of them ends at another ready
bit (``g_port[2].u_port.right_ready[6]``) clocked 57 ps earlier, through an SDFHx1 output at a
116 ps transition and RVT and LVT cells that repair left as they were.

Trial g900_connect_last reproduced
----------------------------------

``make g900-route`` in run g900_route1's build folder with commit 20a0933 ran global routing
again (the clock stage's hash was unchanged) and read the same figures as trial
g900_connect_last: 103 registers in the skew pass, 29 hold buffers after it, route gate +3.6 ps,
overflow 0, usage 35.56%. Its detailed routing was stopped after 11 minutes for the change below;
it is not counted as an attempt.

Probe g900_ready_bits (``runs/probes/g900_ready_bits.tcl``) on that database listed the 96
ready bits of the four ports with their clock arrival, capture and launch slack on the fitted
estimate. The worst, ``g_port[0].u_port.left_ready[6]``, read +2.9 ps on capture and +33.2 ps on
launch (+42.9 ps to endpoints other than ready bits), with +71.5 ps of hold at its data pin;
one more skew buffer (about 13 ps) fits within the pass's own launch rule (launch slack at
least the capture slack plus twice the planned 15 ps). Every ready bit read at least +24.8 ps on
launch. The skew pass after repair now runs up to ``LQ_LATE_SKEW_PASSES`` (2) times, with
legalization and a new estimate between passes.

Trial g900_two_passes (``make g900-grt`` with ``LQ_LATE_SKEW_PASSES`` at 2, in the same build
folder; the clock stage was not run again) moved 37 more registers behind 25 buffers in the
second pass::

    grt repair: late useful skew, pass 1
    Useful skew: 118 registers below 17 ps of setup slack; 9 kept for their launch paths, 2 for hold,
      4 for the latency range; 103 taken, 59 of them with scan-input hold to repair
    grt repair: late useful skew, pass 2
    Useful skew: 47 registers below 17 ps of setup slack; 8 kept for their launch paths, 2 for hold,
      0 for the latency range; 37 taken, 18 of them with scan-input hold to repair
    Useful skew: 37 registers behind 25 buffers, 14.4 ps added at the slow corner on average
    [INFO RSZ-0032] Inserted 32 hold buffers.
    grt repair: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit
    endpoint groups: 9990 of 55888 standard cells are SLVT, 17.88%
    route gate: setup WNS +2.9 ps, TNS 0.0 ps on the fitted global-route estimate

The gate read +2.9 ps, 0.7 ps below the single pass. Probe g900_kept_register on its database
showed one register within 5 ps, the same ``g_port[0].u_port.left_ready[6]``: capture +2.9 ps,
launch +38.1 ps, hold +71.5 ps at its data pin and +7.6 ps at its scan input, clock at 326.7 ps
against the latest register's 359.4 ps. The second pass had kept it for its launch paths; the
same pass then delayed ready bits that it launches into, which lifted its launch slack from
+33.2 ps to +38.1 ps, inside the rule. The repair session reads the constraints once, before
repair, and took ``u_regfile.delay_value[0][414]`` as the reference register of the port
budgets; the gate's session, after the passes, took ``g_port[1].u_port.entry_payload[144]``
(``g_port[3].u_port.entry_payload[255]`` after the single pass). The repair session's worst
setup slack read +4.30 ps against the gate's +2.9 ps; how much of that the reference accounts
for was not measured. This database was not routed; the pass count is now 4, so that a pass
runs while the one before has taken registers.

Second attempt: run g900_route2
-------------------------------

``make g900-grt`` with ``LQ_LATE_SKEW_PASSES`` at 4 in the same build folder (the clock stage's
hash unchanged). The fourth pass took no register and ended the loop::

    grt repair: late useful skew, pass 3
    Useful skew: 15 registers below 17 ps of setup slack; 7 kept for their launch paths, 2 for hold,
      0 for the latency range; 6 taken, 5 of them with scan-input hold to repair
    Useful skew: 6 registers behind 4 buffers, 14.6 ps added at the slow corner on average
    grt repair: late useful skew, pass 4
    Useful skew: 9 registers below 17 ps of setup slack; 7 kept for their launch paths, 2 for hold,
      0 for the latency range; 0 taken, 0 of them with scan-input hold to repair
    Useful skew: no register delayed
    worst slack max 11.20
    [INFO RSZ-0032] Inserted 34 hold buffers.
    worst slack min 5.01
    grt repair: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit
    endpoint groups: 9994 of 55894 standard cells are SLVT, 17.88%
    route gate: overflow 0, usage 35.56%
    route gate: setup WNS +10.8 ps, TNS 0.0 ps on the fitted global-route estimate
    route gate: PASS

The gate's +10.8 ps is 9.2 ps above the first attempt's and 5.2 ps above the 5.6 ps by which
the first attempt's estimate read above sign-off on its worst path. The attempt then ran
``make signoff-900 SIGNOFF_FLAGS=--record`` at commit 2f50a98, which found its global routing
out of date (a comment in ``flow/g900/grt_repair.tcl`` had changed), ran it again with the same
gate figures, and went on through detailed routing, the closure stage, the final steps, the
views, the whole sign-off run and the own checks. Step times on this machine: global routing
20.5 min, detailed routing 41 min (0 violations after the fourth iteration, peak 28 GB), the
closure stage 32 min, final steps and views 6 min, sign-off run and own checks 14 min.

Setup and hold through the steps (worst slack at SS and FF, ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - global routing, repair session (fitted estimate)
     - +11.20
     - +5.01
   * - routing gate (fitted estimate)
     - +10.8
     - \-
   * - routed, extracted (``5_4_close_extract.log``)
     - +11.50
     - -9.77, 4 endpoints
   * - closure stage: 59 hold buffers, no DRT-1231, routing 347 to 0 violations in four
       iterations, extracted (``5_4_close_report.log``)
     - +11.37
     - +3.12
   * - whole sign-off run
     - +11.37
     - +3.12

The whole sign-off run gave ``SIGNOFF FAIL lugger_iq_900 (not signed off): 25 passed; failed:
grid, ir, slack``, and each of the three failures was only a pending row with nothing left under
it ("nothing fails under the pending row ...: remove the row"). With ``signoff/pending`` emptied,
``signoff run signoff/lugger_iq_900.toml --record`` and ``--release`` were run again on the same
database, views and SPEF, each in a folder of its own (``runs/excerpts/g900_route2_signoff.txt``).
Static drop read 2.25% on VDD and 2.17% on VSS, power 76.2 mW, and the worst setup path is now a
clock-gating check from ``g_port[3].u_port.entry_busy[10]`` into an entry's clock gate
(``runs/excerpts/g900_route2_setup.txt``); the load-tag paths no longer lead.

Own checks (``build/g900/checks``): all passed but ``clock_ss`` (insertion 307.1 ps against 300,
register skew 82.5 ps against 55.5) and ``clock_tt`` (skew 60.8 ps). The latest registers at SS,
``g_port[2].u_port.right_ready[0]`` and ``[9]`` and ``g_port[3].u_port.left_count[2][3]``, hang on
skew buffers of the pass after repair (``lq_skew_buf_1527148`` and ``lq_skew_buf_2327108``, read
from the final database); the earliest are payload registers of port 3 on their entry's gated
branch.
