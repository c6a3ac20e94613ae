Runs
====

Each row is one run of the flow. Slack is setup at the slow corner in functional mode, from the
stage named, with ideal clocks before the clock tree. Figures rest on the macro's typical view
and are estimates. A dash marks a figure that the stage does not give. The final rows of
runs route_slvt_tree, route_closure and route_mesh come from their whole sign-off runs;
``signoff run --record`` wrote the last one's figures to ``runs/signoff.csv``. Runs rc_fit, close_probe and
hold_buffers built no database and have records only, and run prod_setup_trace is a probe
that timed a finished database (its record is in ``runs/prod_eco.rst``). Runs clean_rebuild,
clean_signoff and clean_full rebuilt the base from a clean clone, and run clean_prod the
production revision in clean_full's build folder, where run clean_both ran ``make signoff`` once
more (``runs/clean_rebuild.rst``); the rows of clean_signoff, clean_full, clean_prod and
clean_both give their whole sign-off runs' figures. Runs prod_eco and prod_eco_rerun are the
production revision, and the second one's figures come from its whole sign-off run. Run
prod_report_session built it again with the ECO's timing in a session of its own, and its
row gives the stage's figure and the sign-off's (``runs/prod_eco.rst``). Rows g900_* belong to the 900 MHz
grade. Run g900_baseline judged release 1.0's base database at the grade's limits, and the
grade's trials give slack on the fitted global-route estimate as the routing gate reads it.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place_trial_stock_floorplan
     - placement
     - -1.1
     - -1.6
     - \-
     - \-
     - \-
     - 6,696
   * - place_project_floorplan
     - placement
     - -32.9
     - -233.7
     - \-
     - \-
     - \-
     - 7,129
   * - place_channel_taps
     - detailed placement, stopped on 67 taps in the channel
     - +0.6 (flow's view before legalization)
     - 0.0
     - \-
     - \-
     - \-
     - \-
   * - place_outline
     - placement
     - -40.1
     - -5,239.7
     - \-
     - \-
     - \-
     - 7,212
   * - cts_first (clock tree)
     - clock tree
     - -5.9
     - -6.5
     - +9.3
     - \-
     - \-
     - 7,636
   * - cts_first (global route)
     - global route
     - +0.006
     - 0.0
     - \-
     - 0
     - \-
     - \-
   * - cts_first (detailed route)
     - stopped in the first optimization pass of detailed routing
     - \-
     - \-
     - \-
     - \-
     - 29,760 after the first pass
     - \-
   * - place_reorder (placement)
     - placement
     - -5.5
     - -19.8
     - \-
     - \-
     - \-
     - 7,217
   * - place_reorder (clock tree)
     - clock tree
     - -0.6
     - -0.6
     - +9.6
     - \-
     - \-
     - 7,551
   * - place_reorder (global route)
     - global route
     - -1.4
     - -4.4
     - +9.7
     - 0
     - \-
     - 7,588
   * - place_reorder (detailed route)
     - detailed route, first pass only when recorded
     - \-
     - \-
     - \-
     - \-
     - 29,289 after the first pass
     - \-
   * - cts_macro_buffers
     - clock tree before repair, macro clock buffers compared
     - -81.9
     - \-
     - -28.2
     - \-
     - \-
     - \-
   * - cts_macro_buffers (clock tree on the place_reorder placement)
     - clock tree
     - -0.08
     - -0.08
     - +9.83
     - \-
     - \-
     - 7,528
   * - route_slvt_tree (clock tree)
     - clock tree, SLVT buffers
     - -0.54
     - \-
     - +9.82
     - \-
     - \-
     - \-
   * - route_slvt_tree (global route)
     - global route
     - -1.30
     - -2.29
     - +10.02
     - 0
     - \-
     - 7,514
   * - route_slvt_tree (final, sign-off)
     - final database and GDS, whole ``signoff run``
     - -17.6
     - -1,006
     - +0.11
     - \-
     - 0 after detailed routing; sign-off DRC passes
     - 7,514
   * - route_closure (clock tree)
     - clock tree with useful skew
     - -0.15
     - -0.26
     - +9.88
     - \-
     - \-
     - \-
   * - route_closure (global route)
     - global route, repair on fitted parasitics with 10 ps margin
     - +6.09
     - 0
     - +9.66
     - 0
     - \-
     - \-
   * - route_closure (routed, extracted)
     - detailed routing
     - -0.44
     - -0.44
     - +5.47
     - \-
     - 0 after detailed routing
     - \-
   * - route_closure (closure stage)
     - repair on the extraction, changed nets routed
     - +3.06
     - 0
     - +8.52
     - \-
     - 0 after routing the changed nets
     - \-
   * - route_closure (final, sign-off)
     - final database and GDS, whole ``signoff run``
     - +3.06
     - 0
     - +8.52
     - \-
     - sign-off DRC passes; IR drop open
     - 7,539
   * - route_mesh (routed, extracted)
     - detailed routing of route_closure, with the M8 and M9 mesh of the closure stage
     - -3.43
     - -4.91
     - +5.47
     - \-
     - 0 after detailed routing
     - \-
   * - route_mesh (closure stage)
     - repair on the extraction, changed nets routed
     - +6.51
     - 0
     - +8.47
     - \-
     - 0 after routing the changed nets
     - \-
   * - route_mesh (final, sign-off)
     - final database and GDS, whole ``signoff run``
     - +6.51
     - 0
     - +8.47
     - \-
     - sign-off DRC passes; IR drop 2.23% and 2.34%
     - 7,540
   * - prod_eco (production, routed and extracted)
     - production ECO on the final base of route_mesh, changed nets routed, whole ``signoff run``
     - +8.63 (ECO's own)
     - 0
     - +1.53 at 10 ps (ECO's own)
     - \-
     - 0 after routing; sign-off fails lvs, drc and routing (database written after extraction)
     - \-
   * - prod_eco_rerun (production, routed, sign-off)
     - the same ECO with the database written before extraction, whole ``signoff run``
     - +5.31
     - 0
     - +1.53 at 10 ps
     - \-
     - sign-off routing, DRC and LVS pass
     - 7,573
   * - clean_rebuild
     - ``make signoff`` from a clean clone, to detailed routing and fill, then stopped
     - +6.09 at global route
     - 0
     - +9.66 at global route
     - \-
     - 0 after detailed routing; database identical to route_closure's
     - \-
   * - clean_signoff
     - the clone of clean_rebuild resumed: closure stage, final steps, views, whole ``signoff
       run --record`` and own checks of the base; the production ECO cut off by a shutdown
     - +6.51
     - 0
     - +8.47
     - \-
     - routing, DRC and LVS pass; databases identical to route_mesh's
     - 7,540
   * - prod_setup_trace
     - probe on the production database of prod_eco_rerun: its worst setup path timed as
       sign-off and as the ECO time it
     - +5.31 (SS alone), +5.24 (SS and FF)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - clean_full
     - ``make signoff`` from an empty build folder on a new machine: the base to its whole
       ``signoff run --record`` and own checks, stopped at the production ECO
     - +6.51
     - 0
     - +8.47
     - \-
     - routing, DRC and LVS pass; databases identical to route_mesh's
     - 7,540
   * - clean_prod (production, routed, sign-off)
     - ``make signoff-prod`` in the build folder of clean_full: ECO, GDS, views, whole
       ``signoff run --record`` and own checks of the production revision
     - +5.31
     - 0
     - +1.53 at 10 ps
     - \-
     - 0 after the ECO's routing; sign-off routing, DRC and LVS pass
     - 7,573
   * - clean_both (both revisions, sign-off)
     - ``make signoff`` again in the build folder of clean_full and clean_prod: every stage up
       to date, both whole ``signoff run --record`` and own checks, two verdict lines
     - +6.51 base, +5.31 production
     - 0
     - +8.47 base, +1.53 production at 10 ps
     - \-
     - routing, DRC and LVS pass in both
     - 7,540 and 7,573
   * - prod_report_session (production, routed, sign-off)
     - ``make signoff-prod`` at commit 6d6f6d6 in the build folder of clean_prod: the ECO again,
       its extraction and timing in a session of their own, GDS, views, whole
       ``signoff run --record`` and own checks
     - +5.24 (stage), +5.31 (sign-off)
     - 0
     - +1.53 at 10 ps
     - \-
     - 0 after the ECO's routing; sign-off routing, DRC and LVS pass; databases identical to
       clean_prod's
     - 7,573
   * - clean_release (both revisions, release)
     - ``signoff run --release`` of both configurations on the databases of clean_full and
       clean_prod, with the locked limits and the record compared
     - +6.51 base, +5.31 production
     - 0
     - +8.47 base, +1.53 production at 10 ps
     - \-
     - routing, DRC and LVS pass in both
     - 7,540 and 7,573
   * - g900_baseline (release 1.0 at the 900 MHz grade's limits)
     - ``signoff run signoff/lugger_iq_900.toml`` on release 1.0's base database: slack,
       electrical, clocks, power and IR drop (``runs/g900_baseline.rst``)
     - -58.5
     - -11,710
     - passes at 10 ps
     - \-
     - \-
     - 7,540
   * - g900_rc_fit (layer fit, no database)
     - per-layer RC fitted to release 1.0's extraction (``runs/g900_rc_fit.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - g900_first_trial (900 MHz grade)
     - global routing; stopped at the routing gate (``runs/g900_trials.rst``)
     - -10.7 (fitted estimate)
     - -68.2
     - +4.72 (estimate)
     - 0
     - \-
     - 7,829
   * - g900_skew_scan (900 MHz grade)
     - global routing; stopped at the routing gate (``runs/g900_trials.rst``)
     - -10.3 (fitted estimate)
     - -57.1
     - +5.00 (estimate)
     - 0
     - \-
     - 7,838
   * - g900_grt_skew (900 MHz grade)
     - global routing; stopped at the routing gate (``runs/g900_trials.rst``)
     - -11.7 (fitted estimate)
     - -58.2
     - +5.01 (estimate)
     - 0
     - \-
     - \-
   * - g900_late_skew (900 MHz grade)
     - global routing; stopped at the routing gate (``runs/g900_trials.rst``)
     - -12.1 (fitted estimate)
     - -15.1
     - +5.01 (estimate)
     - 0
     - \-
     - \-
   * - g900_late_skew_probe (900 MHz grade, probe)
     - useful skew after repair on the global-route database of g900_skew_scan; passes the
       routing gate's timing (``runs/g900_trials.rst``)
     - +0.7 (fitted estimate)
     - 0
     - +5.01 (estimate)
     - 0 (usage as g900_skew_scan)
     - \-
     - \-
   * - g900_skew_after (900 MHz grade)
     - the flow of commit e944c5c from g900_skew_scan's clock stage; one setup endpoint failed in
       the repair session; build folder not kept, gate not recorded (``runs/g900_trials.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - g900_clean (900 MHz grade)
     - commit 6720cff from an empty build folder to global routing; stopped at the routing gate
       (``runs/g900_trials.rst``)
     - -8.6 (fitted estimate)
     - -8.6
     - +5.01 (estimate)
     - 0 (usage 35.56%)
     - \-
     - \-
   * - g900_sdc_order (900 MHz grade)
     - g900_clean's clock stage, constraints read on the fitted estimate in the repair session;
       stopped at the routing gate (``runs/g900_trials.rst``)
     - -8.6 (fitted estimate)
     - -8.6
     - +5.01 (estimate)
     - 0 (usage 35.56%)
     - \-
     - \-
   * - g900_late15 (900 MHz grade, probe)
     - useful skew after repair planned at 15 ps a buffer, on g900_sdc_order's database; passes the
       routing gate's timing (``runs/g900_trials.rst``)
     - +2.1 (fitted estimate)
     - 0
     - \-
     - \-
     - \-
     - \-
   * - g900_route1 (900 MHz grade, first attempt)
     - commit 26b18af, clock stage and global routing again in g900_clean's build folder; passed
       the routing gate at +1.6 ps on the fitted estimate; routed, closed, views, whole
       ``signoff run --record`` (SIGNOFF FAIL: grid and ir failed on seven unconnected skew
       buffers, slack open) and own checks (``runs/g900_trials.rst``)
     - -3.97 (sign-off)
     - -5.34
     - +4.07 at 10 ps (sign-off)
     - 0 at global routing
     - 247 router violations left by the closure stage's routing; sign-off routing, DRC and LVS
       pass
     - 7,844
   * - g900_margin_skew (900 MHz grade)
     - g900_route1's clock stage; skew pass after repair below 17 ps and supply connection right
       after it; hold repair stopped on EST-0104 (``runs/g900_trials.rst``)
     - +4.30 (repair session)
     - \-
     - -7.93 before hold repair
     - \-
     - \-
     - \-
   * - g900_connect_last (900 MHz grade)
     - commit 72687ed, global routing again in g900_margin_skew's build folder; passed the
       routing gate; not routed (``runs/g900_trials.rst``)
     - +3.6 (fitted estimate)
     - 0
     - +5.01 (estimate)
     - 0 (usage 35.56%)
     - \-
     - \-
   * - g900_two_passes (900 MHz grade)
     - commit 20a0933 with the skew pass after repair run twice, global routing again in
       g900_route1's build folder; passed the routing gate; not routed (``runs/g900_trials.rst``)
     - +2.9 (fitted estimate)
     - 0
     - +5.01 (estimate)
     - 0 (usage 35.56%)
     - \-
     - \-
   * - g900_route2 (900 MHz grade, second attempt, release 1.1)
     - commit 2f50a98, skew pass after repair run up to 4 times (3 took registers), global routing
       through the final steps in g900_route1's build folder by ``make signoff-900
       SIGNOFF_FLAGS=--record``; gate +10.8 ps; whole sign-off run and release run SIGNOFF PASS
       once ``signoff/pending`` was emptied; own checks pass but the clock check at SS and TT
       (``runs/g900_trials.rst``)
     - +11.37 (sign-off)
     - 0
     - +3.12 at 10 ps (sign-off)
     - 0 at global routing
     - 0 router violations after the closure stage; sign-off routing, DRC and LVS pass
     - 7,850.7
   * - g900_spares_grt (``runs/g900_spares.rst``, spare cells, tree balance, offset cap 45 ps)
     - global routing, stopped at the routing gate
     - -7.0
     - -21.4
     - \-
     - 0
     - \-
     - \-
   * - g900_spares_grt2 (late offset limit 54 ps)
     - global routing, stopped at the routing gate
     - -4.4
     - -4.4
     - \-
     - 0
     - \-
     - \-
   * - g900_spares_grt3 (launch margin 5 ps)
     - global routing, gate passed
     - +5.9
     - 0
     - \-
     - 0
     - \-
     - \-
   * - g900_spares_route (routing and closure)
     - closure stage
     - +6.20 (closed extraction)
     - 0
     - -0.45 at FF (closed extraction)
     - 0 at global routing
     - 0 router violations after the closure
     - \-
   * - g900_spares (hold mend, final steps and whole sign-off run)
     - whole sign-off run, SIGNOFF FAIL on one clock-pin slew at TT
     - +6.07 (sign-off)
     - 0
     - +5.04 at 10 ps (sign-off)
     - 0 at global routing
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 7,942.0
   * - mend_g900 (mended RTL, ``runs/rtl_mend.rst``): global routing
     - global routing and its gate
     - +4.2 (fitted estimate)
     - 0
     - \-
     - 0
     - \-
     - \-
   * - mend_g900: closure, final steps and whole sign-off run
     - whole sign-off run, SIGNOFF PASS
     - +4.48 (sign-off)
     - 0
     - +3.87 at 10 ps (sign-off)
     - 0 at global routing
     - 0 router violations after the closure's retry; sign-off routing, DRC and LVS pass
     - 7,870.6
   * - mend_900b (stepping B on mend_g900): first whole sign-off run
     - whole sign-off run, SIGNOFF FAIL on equivalence by register names
     - +4.48 (sign-off)
     - 0
     - +3.87 at 10 ps (sign-off)
     - \-
     - 0 router violations on M2 to M4
     - 7,870.6
   * - mend_900b: second whole sign-off run
     - whole sign-off run, SIGNOFF PASS
     - +4.48 (sign-off)
     - 0
     - +3.87 at 10 ps (sign-off)
     - \-
     - 0 router violations; frozen layers unchanged
     - 7,870.6
   * - mend_base (mended RTL, 850 MHz base): first detailed routing
     - stopped by the kernel for lack of memory beside the grade's closure
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mend_base: detailed routing and closure
     - closure, stopped on DRT-1231; run again with the retry, which ended at 280 router violations
     - \-
     - \-
     - \-
     - \-
     - 280 router violations after the retry's last iteration
     - \-
   * - mend_base2: closure with routing in sessions of its own (commit 66eec7a)
     - three sessions routing the changed nets each stopped on DRT-1231 at another register's pin; the fourth was stopped
     - \-
     - \-
     - \-
     - \-
     - 231 router violations after the second iteration of attempts 2 and 3
     - \-
   * - mend_base3: closure routing every net from its global route (commit d82a9b0), final steps and whole sign-off run
     - whole sign-off run, SIGNOFF FAIL on equivalence, gate-level bench and RTL match (scan reorder defect); own clock check at SS failed (60.8 ps)
     - +3.99 (sign-off)
     - 0
     - +8.60 (sign-off)
     - \-
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 7,548.9
   * - mend_base4: clock stage to sign-off with the scan reorder mended (commit b2b92c4)
     - whole sign-off run, SIGNOFF PASS; every own check but the clock check at SS (60.4 ps spread against 58.8 ps)
     - +10.27 (sign-off)
     - 0
     - +7.38 (sign-off)
     - 0 at global routing (setup +10.11 on the fitted estimate)
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 7,548.4
   * - mend_prod4: production ECO on mend_base4 and whole sign-off run
     - whole sign-off run, SIGNOFF PASS (frozen table passed); every own check but the clock check at SS (60.6 ps)
     - +11.15 (sign-off)
     - 0
     - +2.93 at 10 ps (sign-off)
     - \-
     - 0 router violations in the first session; sign-off routing, DRC and LVS pass
     - 7,577.8
   * - mend_base5: clock stage to sign-off with the useful-skew window (commit c77a613)
     - whole sign-off run, SIGNOFF PASS; every own check passed (clock check at SS 53.4 ps spread against 58.8 ps)
     - +0.85 (sign-off)
     - 0
     - +8.30 (sign-off)
     - 0 at global routing (setup +8.52 on the fitted estimate)
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 7,549.3
   * - mend_prod5: production ECO on mend_base5 and whole sign-off run
     - whole sign-off run, SIGNOFF PASS (frozen table passed); every own check passed (clock check at SS 53.2 ps)
     - +0.23 (sign-off)
     - 0
     - +3.03 at 10 ps (sign-off)
     - \-
     - 0 router violations in the first session; sign-off routing, DRC and LVS pass
     - 7,577.1
