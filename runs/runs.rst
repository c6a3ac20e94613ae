Runs
====

Each row is one run of the flow. Slack is setup at the slow corner in functional mode, from the
stage named, with ideal clocks before the clock tree. Figures rest on the macro's typical view
and are estimates. A dash marks a figure that the stage does not give.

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
