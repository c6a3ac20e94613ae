First routed pass: SLVT clock tree and layer adjustments
========================================================

This pass took the netlist of the RTL freeze through the whole flow on a new machine, from the
flow files of commit 5fdc6dd, with 8 threads up to global routing and 14 for detailed routing.
Placement repeated run place_reorder exactly (WNS -5.5 ps, TNS -19.8 ps). Two changes came
before it, both to settle what run cts_macro_buffers and the earlier routing attempts had left.

- The clock tree is built from SLVT buffers (``BUFx12f``, ``BUFx8`` and ``BUFx4``, and the
  macros' own ``BUFx12f``). With LVT buffers the clock check had failed insertion delay at SS
  (331.7 ps against 300) and skew with the macros (60.0 against 58.8).
- Global routing reserves more of M2 and M3 (adjustments 0.60, 0.45, 0.25 on M4, 0.15 above,
  in place of 0.25 on every layer). The earlier detailed routing left 29,289 violations after
  its first pass with the kit's setting.

Clock tree
----------

The clock check passes at every corner on the clock-tree database, with estimated parasitics::

    PASS insertion delay at ss: 288.7 ps, limit 300.0 ps (parasitics estimated)
    PASS skew with macros at ss: 47.2 ps, limit 58.8 ps (parasitics estimated)

Hold repair needed more buffers than in run cts_macro_buffers. Before repair the worst hold
slack was -35.6 ps and 1,166 endpoints failed, where the LVT tree gave -28.2 ps. The repair
inserted 1,647 hold buffers (333 with the LVT tree), and the setup and hold slack after it were
-0.54 and +9.82 ps. The hold-buffer share of cell area stays at 1.72%, against 8%. The cause
of the larger count was not looked into.

Global and detailed routing
---------------------------

Global routing ended with no overflow and 34.7% of the capacity used::

    M2   48.86%   M3   58.38%   M4   32.56%   M5   41.15%   M6   11.08%   M7   16.28%

Setup after its repair was -1.30 ps (TNS -2.29 ps) and hold +10.02 ps, on global-route
parasitics with the flow's timer.

.. list-table:: Detailed routing, 14 threads
   :header-rows: 1

   * - Iteration
     - Violations
   * - First pass (23 minutes)
     - 21,018, of which 14,400 on M2 (9,834 end-of-line keep-out)
   * - Optimization 1 to 4
     - 3,734, 3,210, 103, 6
   * - Guides and stubborn tiles
     - 1, then 0

Detailed routing took 1 hour 48 minutes with a peak of 25.4 GB, and left 540,060 um of wire
and 688,816 vias. The earlier attempt on 8 shared threads stood at 29,289 violations after its
first pass of about 55 minutes.

Sign-off
--------

The whole ``signoff run signoff/lugger_iq.toml --record -j 8`` on the final database took
28 minutes and ended in SIGNOFF FAIL, with 24 checks passed and four failed
(``runs/excerpts/route_slvt_tree_signoff.txt``). Its figures are in ``runs/signoff.csv``.

.. list-table:: Failed checks
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - parasitics
     - 64 of 53,447 loaded nets without parasitics at each corner
     - The 32 scan port buffers are named after their ports, such as
       ``scan_buffer_scan_out[9]``. The SPEF escapes the brackets, and the timer that reads it
       finds neither the buffers nor their 64 nets.
   * - power, ir
     - not run
     - The same SPEF does not fit the layout.
   * - slack
     - setup -17.6 ps in functional mode at SS, 128 of 12,658 endpoints, TNS -1.006 ns
     - Issue-loop paths from the entries' payload registers to the ready counts and the
       scoreboard. Extraction read them 16 ps slower than the global-route estimate.

Hold passed with +0.11 ps at FF, on the paths from ``scan_in`` through the port buffers,
whose nets had no parasitics in this run. DRC passed on 46 of the die's 228 windows, drawn by
the command, with 19,240 markers in 17 rules that stock blocks break too. LVS passed on the
cells' pins, since the kit has no LVS deck. Equivalence, the comparison with the RTL, gate
simulation, the bench, coverage and mutants passed.

Own checks
----------

The project's checks ran from ``make signoff-steps`` on the same database, on the SPEF of the
hand-off views, with the sign-off command run apart (``runs/excerpts/route_slvt_tree_own_checks.txt``).
Every one passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization, SLVT share, hold-buffer area
     - 46.71%, 16.50%, 1.72%
   * - Insertion delay at SS, TT, FF
     - 270.6, 213.0, 183.4 ps
   * - Skew with the macros at SS, TT, FF
     - 53.9, 48.7, 47.2 ps
   * - Hold at 10 ps uncertainty (DR-5), SS and FF, both modes
     - no endpoint fails
   * - Nets over 180 ps (DR-5)
     - 95 at SS, 8 at FF, both modes
   * - Reset simulation, RTL and netlist
     - no control output unknown after reset
   * - Scan shift
     - 16 chains, 5,989 flops, 374 to 375 a chain

The views' SPEF has the same 64 nets without parasitics, so the clock and hold figures near the
scan ports rest on an incomplete extraction.

Closure stage
-------------

The failures were taken to a closure stage on the routed database (``flow/close.tcl``,
``make close``). It renames the cells and nets whose names carry bare brackets (the 32 scan
port buffers), extracts the routed parasitics, reads the constraints again with the tree built,
repairs setup and hold, legalizes the changed cells with every other cell locked, and routes
the changed nets. The renaming has since moved to where the buffers are made
(``flow/scan_insert.tcl``), which takes effect from the next floorplan. Its timing before repair
equalled the sign-off command's::

    worst slack max -17.60
    tns max -1009.31
    worst slack min 5.84

The first attempt stopped in repair with RSZ-0074: on a routed database repair takes the
parasitics of a changed net from the global routes that the router builds from the wires, and
for a three-pin net whose pins lie within 0.5 um those reach one pin of two. The stage now
takes the wires off such a net and repeats the repair, which then estimates changed nets from
placement. Two nets lost their wires so. Repair then changed 108 cells (58 added, 50 resized,
none moved)::

    close: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    worst slack max 5.03
    worst slack min 10.00

Detailed routing of the changed nets did not converge. Its first iteration ran over the whole
die and stood at 939,056 violations at half way, and it was stopped. The stage found no wires to
take off the changed cells' nets (``removed the wires of 0 nets``), which suggests that repair
had already removed them. Why the router then met so many violations has not been found. The
stage is kept as ``make close``, which writes ``5_4_close.odb`` beside the routed database, and
the final steps still read the routed one.

A probe from the same routed database without repair, in which one net lost its wires between
``global_route -start_incremental`` and ``-end_incremental``, routed normally on 8 threads: 87
violations at 30% of the first iteration, after 11 minutes. That iteration also covers the whole
die, so even a small change costs about half an hour of routing here. The divergence therefore
comes from the repair session itself (the repair, or the two nets taken off and reconnected
there), and has not been narrowed further. The probe was stopped to free the cores.
