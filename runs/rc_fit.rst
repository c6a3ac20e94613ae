Layer parasitics fitted to the extraction (on run route_slvt_tree)
==================================================================

Run route_slvt_tree read -1.30 ps of setup slack at SS after the repair at global routing, and
sign-off read -17.6 ps on the extraction of the routed database. This record compares the two
estimates net by net and endpoint by endpoint on that run's databases, fits the flow's layer RC
to the extraction, and sizes the setup margin of the repair at global routing from the error
that remains. It changed no database.

Inputs
------

- Estimate: the global-route database of run route_slvt_tree (``5_1_grt.odb``), with its
  global routes and the flow's layer adjustments, parasitics by ``estimate_parasitics
  -global_routing``, written as SPEF.
- Extraction: the SPEF at SS that ``signoff run`` extracted from the final database of the same
  run. Detailed routing changed no cell or net, so every one of the 53,447 nets is in both.
- ``scripts/rc_compare.py`` compares the two net by net (total wire capacitance and the sum of
  the wire resistances) and fits one scale for capacitance and one for resistance by least
  squares over the 6,703 nets of 5 fF or more. It wrote ``flow/rc_fit.tcl``, which the repair
  after global routing reads (``flow/grt_repair.tcl``).
- The listed nets are the 1,599 nets on the 300 worst setup paths on the estimate.

Net by net
----------

Error of the estimate against the extraction; the sum is the error of the total over the group.
Short nets are over-estimated by the global routes' coarse grid, which the mean over all nets shows.

.. list-table::
   :header-rows: 1

   * - Nets
     - Capacitance, before
     - Capacitance, after
     - Resistance, before
     - Resistance, after
   * - all 53,447: mean / sum
     - +119.9% / +3.5%
     - +132.3% / +9.3%
     - +53.2% / +17.7%
     - +40.6% / +8.0%
   * - 2,806 of 10 fF or more: mean / rms / sum
     - -7.9% / 14.1% / -8.9%
     - -2.8% / 12.6% / -3.8%
     - +5.8% / 8.6% / +5.6%
     - -2.9% / 6.6% / -3.1%
   * - 1,599 on the worst paths: sum
     - +5.1%
     - +11.1%
     - +19.0%
     - +9.2%

The fit scales capacitance by 1.056 and resistance by 0.918 on every layer.

Endpoint by endpoint
--------------------

Setup slack at SS in functional mode on the global-route database, with the estimate and then
with the extraction read over it in the same session; the error is the estimate's slack minus
the extraction's, over the 1,402 register data inputs within 100 ps of failing on the extraction.

.. list-table::
   :header-rows: 1

   * - Layer RC
     - WNS, estimate
     - WNS, extraction
     - Mean error
     - Spread (sd)
     - 95th percentile
     - 99th percentile
     - Largest
   * - kit's values
     - -0.29 ps
     - -17.60 ps
     - -1.2 ps
     - 9.7 ps
     - +18.0 ps
     - +22.2 ps
     - +27.8 ps
   * - fitted
     - -15.20 ps
     - -17.60 ps
     - -7.0 ps
     - 8.7 ps
     - +7.7 ps
     - +11.5 ps
     - +17.0 ps

With the kit's values the estimate was up to 28 ps optimistic on the endpoints that decide the
sign-off; with the fit it is pessimistic on average and more than 7.7 ps optimistic at one
endpoint in twenty. The repair after global routing therefore repairs setup with a margin of
10 ps (``LQ_GRT_SETUP_MARGIN``), which covers about 98% of them, and the closure stage repairs
the rest on the extraction of the routed database.

Not done: a fit per layer, which would need each net's length per layer from the global routes;
the scales are the same on every layer.
