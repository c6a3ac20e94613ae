Second routed pass: useful skew, fitted parasitics and the closure stage
=========================================================================

This pass ran the flow again from the floorplan, for the scan port buffers' new names, with
three changes that the first routed pass (run route_slvt_tree) asked for. The netlist of the
RTL freeze was reused from that run's synthesis, whose inputs hashed the same. The flow files
are those of commit 167d171 up to detailed routing and of commit d216ac2 for the closure
stage, with 8 threads up to global routing and 14 for detailed routing.

- Useful skew after the tree (``flow/useful_skew.tcl``). Run route_slvt_tree missed setup on
  paths launched from a late entry branch (280 ps) and captured at a register on the free tree
  clocked 60 ps earlier. Each register with less than 30 ps of setup slack before repair, whose
  own launch paths and hold checks can give up a buffer's delay and whose clock stays inside the
  registers' latency range, was put behind a ``BUFx2`` on its leaf.
- Repair after global routing against the constraints read again and the layer RC fitted to
  the extraction of run route_slvt_tree (run rc_fit), with 10 ps of setup margin
  (``flow/grt_repair.tcl``). The stock repair at this stage timed the constraints that the clock
  stage had written, and the kit's layer RC read the worst endpoints up to 28 ps optimistic.
- The closure stage on the extracted routed database, in three sessions (run close_probe), as
  the last step of ``make final``.

Clock tree
----------

The clock stage printed, before repair::

    Useful skew: 636 registers below 30 ps of setup slack; 12 kept for their launch paths, 403 for hold, 5 for the latency range; 216 taken
    Useful skew: 216 registers behind 53 buffers, 25.7 ps added at the slow corner on average

Repair then reached -0.15 ps of setup and +9.88 ps of hold on placement parasitics, with 1,682
hold buffers (run hold_buffers gives where they go).

Clock latency by group, from ``scripts/clock_groups.tcl`` on the final databases with their
extracted parasitics (sign-off's SPEF for route_slvt_tree, the views' SPEF for route_closure),
midway between early and late arrival, in ps. Entry-gated and operand-gated registers sit behind
the entries' and operands' clock gates, free ones on the rest of the tree.

.. list-table::
   :header-rows: 1

   * - Group (sinks)
     - SS before: mean, range
     - SS after: mean, range
     - FF before: mean, range
     - FF after: mean, range
   * - Entry gated (2,448)
     - 244.1, 221.8 to 263.1
     - 245.6, 223.0 to 265.9
     - 157.5, 145.0 to 169.1
     - 158.8, 145.7 to 171.4
   * - Operand gated (512)
     - 245.9, 241.1 to 253.1
     - 248.8, 243.6 to 262.2
     - 157.4, 153.4 to 162.5
     - 160.2, 156.0 to 167.3
   * - Free (3,029)
     - 236.2, 216.7 to 261.5
     - 239.6, 218.9 to 270.0
     - 153.3, 136.2 to 181.2
     - 155.7, 138.6 to 179.2
   * - Macros (16)
     - 255.6, 246.7 to 270.6
     - 258.2, 248.4 to 270.7
     - 165.0, 154.3 to 183.4
     - 167.7, 157.1 to 184.8

The gated branches were not late as groups: their means stood 8 to 10 ps after the free tree's
at SS in both passes. The 60 ps of the worst path in run route_slvt_tree came from the spread
inside the groups, a late entry leaf against an early free leaf, so balancing the gated branches
against the free tree would not have removed it. The useful skew moved the early capture
registers of such paths by about 26 ps instead, which raised the free group's mean by 3.4 ps
and its spread at SS from 44.8 to 51.1 ps. The worst path on the routed extraction of this pass
is again of that kind (``runs/excerpts/route_closure_setup_before_close.txt``, launch at 265 ps,
capture at 215 ps), with -0.44 ps where run route_slvt_tree had -17.6 ps.

Global routing
--------------

Global routing used 34.8% of the capacity with no overflow. With the fitted layer RC the
estimate read the routed design far more pessimistically than the kit's values had, and the
repair worked for 39 minutes::

    grt repair: routed estimate: 371 setup endpoints fail, 1 hold endpoints fail, 0 pins over their transition limit
    [INFO RSZ-0040] Inserted 149 buffers.
    [INFO RSZ-0051] Resized 621 instances: 162 up, 0 up match, 0 down, 459 VT
    [INFO RSZ-0032] Inserted 58 hold buffers.
    grt repair: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit

.. list-table:: Global route, SS setup and hold in the flow's constraints
   :header-rows: 1

   * - Figure
     - route_slvt_tree (kit RC, clock-stage SDC)
     - route_closure (fitted RC, SDC read again)
   * - WNS before repair
     - \-
     - -40.5 ps (TNS -3,740 ps)
   * - WNS and TNS after repair
     - -1.30 ps, -2.29 ps
     - +6.09 ps, 0
   * - Hold after repair
     - +10.02 ps
     - +9.66 ps
   * - WNS on the extraction of the routed database
     - -17.6 ps (sign-off), TNS -1,006 ps
     - -0.44 ps, one endpoint
   * - Estimate above the extraction at the worst endpoint
     - 16.3 ps
     - 6.5 ps

So the estimate is still optimistic at the worst endpoint, by 6.5 ps, which the 10 ps margin
covered.

Detailed routing
----------------

Detailed routing converged in 1 hour 33 minutes on 14 threads, with a peak of 25.8 GB, and
left 541,366 um of wire and 690,204 vias.

.. list-table::
   :header-rows: 1

   * - Iteration
     - route_slvt_tree
     - route_closure
   * - First pass
     - 21,018
     - 20,949
   * - Optimization 1 to 3
     - 3,734, 3,210, 103
     - 4,009, 3,247, 86
   * - Guides and stubborn tiles
     - 6, 1, 0
     - 4, 3, 3, 0

Closure stage
-------------

The stage read the routed database's extraction in its own session, repaired on it and
routed the changed nets (``make close``). The SPEF read in the repair session gave the same
slack as the extraction session, and sign-off's extraction is the same OpenRCX run with the
same rules.

.. list-table:: Closure stage, SS setup and FF hold in the flow's constraints
   :header-rows: 1

   * - Step
     - Setup WNS
     - TNS
     - Hold
     - Cells
   * - Extraction of the routed database
     - -0.44 ps (1 endpoint)
     - -0.44 ps
     - +5.47 ps
     - \-
   * - Repair on it, changed nets estimated
     - +5.42 ps
     - 0
     - +10.00 ps
     - 69 added, 3 resized
   * - Extraction after routing the changed nets
     - +3.06 ps
     - 0
     - +8.52 ps
     - \-

Detailed routing of the changed nets took 44 minutes on 14 threads, with 447 violations after
its first pass over the die, then 227, 226 and 0. It converged without any net's wires removed
by hand, and ``make final`` now reads the closed database.

Sign-off
--------

The whole ``signoff run signoff/lugger_iq.toml --record -j 7`` on the final database took
39 minutes, beside the production ECO on 8 threads, and ended::

    FAIL  parasitics   3 of 4 items passed, 470 s
            fail pending/*: nothing fails under the pending row lugger_iq:parasitics: remove the row
    FAIL  slack        36 of 37 items passed, 472 s
            fail pending/*: nothing fails under the pending row lugger_iq:slack: remove the row
    FAIL  power        3 of 4 items passed, 1877 s
            fail pending/*: nothing fails under the pending row lugger_iq:power: remove the row
    OPEN  ir           0 of 2 items passed, 2106 s
            fail drop/VDD: 3.1571 % (at most 2.5), 22.1 mV at u_regfile.g_bank[0].u_left.u_macro (72.922, 24.72)
            fail drop/VSS: 4.2599 % (at most 2.5), 29.8 mV at clkbuf_macro_3 (98.226, 82.08)
    SIGNOFF FAIL lugger_iq (not signed off): 24 passed; failed: power, parasitics, slack; open: ir

Parasitics, slack and power failed only on their pending rows, which the run found nothing
under, so the rows were removed. Every loaded net now has parasitics, setup at SS is +3.06 ps
and hold +8.52 ps at FF (+17.3 ps at SS), in both modes, and power at TT in the sustained
workload is 70.9 mW. Static IR drop misses at the bump-site sources, worst at the macro columns,
and stays in ``signoff/pending``. With the rows removed the verdict of the same figures is
SIGNOFF OPEN; a whole run with the new pending file was not made in this pass.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - route_slvt_tree
     - route_closure
   * - Setup WNS, SS, functional
     - -17.6 ps (128 endpoints, TNS -1,006 ps)
     - +3.06 ps
   * - Hold, worst corner
     - +0.11 ps at FF
     - +8.52 ps at FF
   * - Loaded nets without parasitics
     - 64
     - 0
   * - Power at TT
     - not measured
     - 70.9 mW
   * - Static IR drop, VDD and VSS
     - not measured
     - 3.16% and 4.26%
   * - Cell area
     - 7,513.6 um2
     - 7,539.5 um2
   * - Wire length
     - 540,061 um
     - 541,485 um

The rows were then removed and ``signoff run --only lock,parasitics,slack,ir`` read the new
pending file: lock, parasitics and slack passed, and ir stayed open.

Own checks
----------

``make signoff-steps`` ran the project's own checks on the final database with the views' SPEF.
Every one passed; the target reported only the sign-off run's verdict as failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization, SLVT share, hold-buffer area
     - 46.84%, 17.15%, 1.75% (1,809 cells named ``hold*``): pass
   * - Floorplan and scan structure
     - pass; 5,989 flops on 16 chains of 374 or 375
   * - Clock insertion and skew with the macros (300 ps, 58.8 ps)
     - SS 270.7 and 51.8 ps, TT 213.7 and 47.0 ps, FF 184.8 and 46.2 ps: pass
   * - Hold at 10 ps (DR-5), SS and FF, both modes
     - no endpoint fails; 92 nets over 180 ps at SS, 2 at FF
   * - Reset and scan shift simulations
     - reset on the RTL and on the netlist: pass; 16 chains shift 5,989 flops: pass

Placement
---------

The congestion picture (``doc/congestion.png``, from ``make congestion``) shows the placer's
estimate on the global-route database. The heat lies in the middle of the queue logic in the
west part and along the east pin edge, and the north-west and south-west corners stay light.
Global routing used 34.8% of the capacity with no overflow, detailed routing converged, and the
setup misses are issue-loop paths inside the queue logic. Spreading that logic into the corners,
by a lower density target or a region, would lengthen those paths, so the density target and
the regions were kept as they are.
