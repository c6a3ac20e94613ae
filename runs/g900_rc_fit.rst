Layer parasitics fitted per layer for the 900 MHz grade (on release 1.0)
========================================================================

Release 1.0 scaled every layer of the global-route estimate by one capacitance and one
resistance factor (record *Layer parasitics fitted to the extraction*). The 900 MHz grade
sizes the setup margin of its repair after global routing from the error that the estimate
leaves, so this run fits a resistance and a capacitance to each routing layer from M2 to M7
and measures what remains, net by net and endpoint by endpoint. It was run on release 1.0's
base databases and changed no database.

Inputs and method
-----------------

- Estimate: the global-route database of the 1.0 base (``5_1_grt.odb``), with its stored
  global routes, the flow's session set-up and ``estimate_parasitics -global_routing``.
- Extraction: the sign-off SPEF at SS of the 1.0 base's final database. The SS, TT and FF
  files are identical, because the kit has one extraction rule set.
- ``scripts/rc_fit_layers.py`` runs ``scripts/rc_fit_layers.tcl``, which estimates once with
  unit values (1 kohm/um and 1 fF/um) on one layer at a time and once with the kit's via values
  alone, so that each net's estimated length per layer is read from the SPEF. The estimate is
  linear in the layer values: the unit runs add up to the estimate with the kit's values within
  0.0001 fF and 0.006 ohm on every net.
- Resistance and capacitance per layer are fitted by non-negative least squares over the
  6,668 nets of 5 fF or more. A free via scale came out at 1.060 and lowered the rms
  resistance error only from 8.6% to 8.5%, so the vias keep the kit's values. M1, M8 and M9
  carry no global route and keep the values of the kit and ``flow/setup.tcl``.
- The fit was written to ``flow/g900/rc_fit.tcl``, with the signal and clock wire values
  weighted by this block's global-route length per layer.

The generator fails with a ``FAIL run`` line and exit status 1 on a bad input. It did so on a
missing SPEF (``FAIL run: missing.spef does not exist``), a SPEF cut off in its name map
(``no nets``), a line that it can't read, and a SPEF cut to 499 nets (``FAIL run: only 499
nets in common``). The command of the fit was::

    scripts/rc_fit_layers.py --odb build/flow/results/asap7/lugger_iq/base/5_1_grt.odb \
        --extracted build/signoff/lugger_iq/parasitics/SS.spef \
        --work /var/cache/lugger_iq/g900_rcfit/run --label "release 1.0 base"

The final database holds the 70 hold buffers that the closure stage added, so nets are matched
by name. All 53,612 nets of the global-route database are in the extraction, 70 extracted nets
(``net19509`` onwards) are not in it, and 70 nets have other pins in the two. Those 70 are left
out of the fit and the net tables, which therefore cover 53,542 nets.

Layer values
------------

Resistance in ohm/um and capacitance in fF/um. The standard error of each fitted value is
about 1%.

.. list-table::
   :header-rows: 1

   * - Layer
     - R, kit
     - R, 1.0 fit
     - R, new fit
     - C, kit
     - C, 1.0 fit
     - C, new fit
   * - M2
     - 46.23
     - 42.42
     - 21.35
     - 0.1845
     - 0.1949
     - 0.1157
   * - M3
     - 36.33
     - 33.33
     - 39.27
     - 0.1540
     - 0.1626
     - 0.1736
   * - M4
     - 20.31
     - 18.63
     - 21.92
     - 0.1894
     - 0.2001
     - 0.2007
   * - M5
     - 19.30
     - 17.71
     - 17.95
     - 0.1716
     - 0.1813
     - 0.1952
   * - M6
     - 11.86
     - 10.88
     - 10.88
     - 0.1761
     - 0.1861
     - 0.1645
   * - M7
     - 12.53
     - 11.50
     - 11.97
     - 0.1470
     - 0.1553
     - 0.2014
   * - signal wire
     - 32.32
     - 29.65
     - 24.26
     - 0.1733
     - 0.1831
     - 0.1715

The M2 values are effective values, not the layer's own. The estimate puts twice as much wire
on M2 as the detailed router does, and the fit halves M2 to match:

.. list-table:: Wire length per layer (um)
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - global-route estimate
     - 133,103
     - 158,342
     - 97,541
     - 137,399
     - 26,821
     - 40,552
   * - detailed routes of the final database
     - 66,906
     - 166,009
     - 105,733
     - 135,483
     - 26,890
     - 40,377

The fit therefore holds only for this flow's global-route layer adjustments.

Net by net
----------

Relative error of the estimate against the extraction. The sum is the error of the group's
total. The worst paths are the 300 worst setup paths on the kit's estimate (1,826 nets).

.. list-table::
   :header-rows: 1

   * - Nets
     - Layer RC
     - C mean
     - C rms
     - C sum
     - R mean
     - R rms
     - R sum
   * - all 53,542
     - kit
     - +120.5%
     - 236.3%
     - +3.2%
     - +53.4%
     - 76.3%
     - +17.8%
   * -
     - 1.0 fit
     - +133.0%
     - 252.6%
     - +9.1%
     - +47.5%
     - 71.3%
     - +12.0%
   * -
     - new fit
     - +72.7%
     - 159.9%
     - +3.4%
     - +32.2%
     - 55.0%
     - +5.8%
   * - 2,822 of 10 fF or more
     - kit
     - -8.2%
     - 14.0%
     - -9.2%
     - +5.9%
     - 8.6%
     - +5.8%
   * -
     - 1.0 fit
     - -3.1%
     - 12.4%
     - -4.1%
     - -0.1%
     - 6.0%
     - -0.0%
   * -
     - new fit
     - -1.6%
     - 9.9%
     - -1.9%
     - -0.7%
     - 5.9%
     - -1.1%
   * - 1,826 on the worst paths
     - kit
     - +110.7%
     - 208.1%
     - +9.2%
     - +58.7%
     - 82.8%
     - +23.1%
   * -
     - 1.0 fit
     - +122.5%
     - 222.9%
     - +15.4%
     - +52.5%
     - 77.3%
     - +17.3%
   * -
     - new fit
     - +65.1%
     - 144.9%
     - +4.2%
     - +34.9%
     - 58.7%
     - +8.4%

Short nets are over-estimated by the coarse grid of the global routes, which the means over all
nets show. The sums are what the fit aims at.

Endpoint by endpoint
--------------------

``scripts/rc_fit_endpoints.tcl`` times setup at SS in functional mode (``scan_en`` held at 0)
on the global-route database, once per set of layer values: the estimate, then the extraction
read over it in the same session::

    LQ_GRT_ODB=build/flow/results/asap7/lugger_iq/base/5_1_grt.odb \
    LQ_SPEF=build/signoff/lugger_iq/parasitics/SS.spef LQ_RC=flow/g900/rc_fit.tcl \
    LQ_EXTRACTION_SLACKS=<work>/ep_ext/extraction.tsv LQ_WORK=<work>/ep_new \
    openroad -exit -no_init -threads 1 scripts/rc_fit_endpoints.tcl

with ``LQ_RC`` set to ``kit``, ``flow/rc_fit.tcl`` and ``flow/g900/rc_fit.tcl`` in turn, and
once to ``extraction`` for the session described below. The error is the estimate's slack
minus the extraction's, over the register data inputs within 100 ps of failing on the
extraction. The 70 hold buffers' SPEF entries are skipped with a warning in every session, and
the timer reports 207 unannotated and 70 partly annotated drivers.

.. list-table::
   :header-rows: 1

   * - Layer RC
     - Endpoints
     - WNS, estimate
     - WNS, extraction
     - Mean error
     - Spread (sd)
     - 95th percentile
     - 99th percentile
     - Largest
   * - kit's values
     - 1,096
     - +7.84 ps
     - -2.92 ps
     - -2.3 ps
     - 6.5 ps
     - +11.0 ps
     - +17.3 ps
     - +30.8 ps
   * - 1.0 fit
     - 1,084
     - +8.39 ps
     - -2.92 ps
     - -7.0 ps
     - 7.0 ps
     - +5.6 ps
     - +14.0 ps
     - +23.3 ps
   * - new fit
     - 1,096
     - -0.31 ps
     - -2.92 ps
     - +2.3 ps
     - 5.3 ps
     - +13.2 ps
     - +16.3 ps
     - +21.3 ps

In one session the SDC takes its port budgets from the mean clock arrival on the estimate, and
the extraction keeps them. The budgets moved the extraction's slack by up to 5.6 ps between
sessions at about 700 endpoints that the input ports reach, the operand registers among them.
Each estimate was therefore also compared with a session that times the extraction alone,
with its budgets taken on it as sign-off does (1,093 endpoints). The means move by up to
2.6 ps and the 95th and 99th percentiles by at most 0.6 ps. The new fit then gives a mean of
+0.3 ps, an sd of 6.1 ps, and +13.0, +16.2 and +21.3 ps at the 95th and 99th percentile and
the largest (the 1.0 fit gives +5.9, +14.1 and +25.1 ps).

The per-layer fit brings the worst slack to within 2.6 ps of the extraction's (11.3 ps with
the 1.0 fit), narrows the spread and the largest error, and puts the net totals within 2% on
long nets. It also takes away the 1.0 fit's pessimism of about 7 ps on average, so its 95th
and 99th percentiles are above the 1.0 fit's.

Proposed margin
---------------

The 99th percentile of the optimistic error that remains with the new fit is 16.3 ps. This run
therefore gives a setup margin of 17 ps for the grade's repair after global routing, with
``flow/g900/rc_fit.tcl`` as its layer values. Release 1.0 repairs with 10 ps on its own fit.

Run time
--------

The fit took 3 min 5 s, of which the unit runs with 4 threads took about 2 min 40 s and
reading the SPEF files and fitting 24 s. The extraction session took 1 min 26 s, and the three
estimate sessions 2 min 19 s to 2 min 25 s each, side by side with one thread each.

Not done
--------

- The fit was made and judged on one database, the one it was fitted to. The grade's own
  placement and routing will shift the layer use, so the margin should be checked again on
  the grade's first routed database.
- The fit matches each net's total capacitance and resistance, not its delay. The endpoint
  error that remains probably comes from the shape of the RC network and from coupling, which
  totals don't capture. This was not checked.
- The 207 unannotated drivers were not looked into.
- The TT and FF extractions were not compared, because they are the same file as SS.
- The singular-fit check was not triggered.
