900 MHz grade with spare cells
==============================

The grade was built again from global placement with the spare cells in, a balanced clock
tree and a cap on the useful-skew offsets. Synthesis and the floorplan were reused at their
input hashes. Each stage ran from committed files on 8 threads (detailed routing on 14).

Spare cells (run g900_spares_place, commit c568174)
---------------------------------------------------

``flow/g900/spares.tcl`` runs as the hook after global placement and places 88 clusters, then
stitches the chains with the spare flops in::

    spares: supplies of 803 spare cells connected
    spares: 88 clusters, 792 gates and ties, 75.7 um2, 11 scan flops
    scan: chain  0 has  375 flops
    scan: 6000 flops on 16 chains, 11242 um between neighbours

The clusters are 0.96% of release 1.1's 7,850.7 um2 of cells. The supply check stops on an open
pin (``tests/cases/spare_open_supply.tcl`` on the placed database)::

    spare test: spare_0_nand2/VDD disconnected
    [ERROR FLW-0762] 1 spare supply pins are open: spare_0_nand2/VDD

Clock stage, first attempt (commit 847e54c)
-------------------------------------------

The stage stopped at the scan reorder::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_29_buf

The reorder removes every buffer without loads, which every spare buffer is. The 850 MHz
part's reorder script is a stage input of release 1.0, so the grade's clock script takes the
spare buffers out around it and puts them back on their ties in their places, then checks the
spare supplies again (commit 8878c91)::

    Clock tree completion: 88 spare buffers put back
    spares: supplies of 803 spare cells connected

Tree balance
------------

Under the new clock rule, release 1.1 read 51.7 ps of tree skew at SS and 61.8 ps with the
macros, with the leaves of six port 3 entry gates 18 to 29 ps before the tree's mean
(``runs/excerpts/g900_route2_clock_tree.txt``). ``flow/g900/tree_balance.tcl`` puts a
BUFx4 ahead of each leaf driver whose registers arrive more than 10 ps before the registers'
mean, in up to three rounds::

    tree balance: round 1, registers' mean 289.7 ps, 40 of 417 leaves more than 10 ps before 289.7 ps
    tree balance: round 2, registers' mean 291.6 ps, 9 of 417 leaves more than 10 ps before 289.7 ps
    tree balance: round 3, registers' mean 292.1 ps, 4 of 417 leaves more than 10 ps before 289.7 ps
    tree balance: 53 buffers added
    Useful skew: 1188 registers behind 225 buffers, 27.2 ps added at the slow corner on average

Global routing with an offset cap of 45 ps (run g900_spares_grt, commit 8878c91)
----------------------------------------------------------------------------------

The skew passes after repair kept each register's planned offset behind its first skew buffer
within 45 ps. Routing had no overflow, but the passes kept 24, 68, 61 and 61 registers for the
cap, and the routing gate stopped::

    grt repair: late useful skew, pass 1
    Useful skew: 123 registers below 17 ps of setup slack; 7 kept for their launch paths, 0 for hold, 2 for the latency range, 24 for the offset limit; 90 taken, 78 of them with scan-input hold to repair
    Useful skew: 90 registers behind 29 buffers, 22.9 ps added at the slow corner on average
    grt repair: repaired: 4 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit
    load_tag               -6.7  ldt_tag[9] -> g_port[2].u_port.left_ready[10]$_DFF_P_/D
    wns_ps -7.0 tns_ps -21.4

The failing paths run from the load-tag inputs into ready bits and wakeup counts. The balance
raised the registers' mean by 2.4 ps, and with it the input budgets' reference, and the cap
kept the ready bits from a second or third buffer. Three registers to a buffer also gave
22.9 ps against the 15 ps planned.

The cap had been set without a reading of the estimate's error on offsets. Probe
g900_offset_estimate (``runs/probes/g900_offset_estimate.tcl``) read release 1.1's worst
register on its global-route database::

    offset late 64.6 mid 60.2

against 61.0 ps in the clock check on the extracted views. The passes measure the late offset,
4.4 ps above the mid-latency offset that the check caps, and the estimate reads within 1 ps of
the extraction. The passes after repair therefore take a late-offset limit of 54 ps with at
most two registers a buffer, whose 12.7 to 12.9 ps stay within the 15 ps planned
(commit f9d1de0). The clock stage's pass is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (g900_route2)
     - g900_spares_grt
   * - Cells
     - 55,953 (final)
     - 56,639 (global routing)
   * - Setup on the fitted estimate (ps)
     - +10.8
     - -7.0
   * - Overflow
     - 0
     - 0
   * - SLVT share
     - 17.86% (final)
     - 17.76%

Global routing with a late-offset limit of 54 ps (run g900_spares_grt2, commit f9d1de0)
---------------------------------------------------------------------------------------

The clock stage ran again on the changed input hash and gave the same tree and the same 1,188
registers behind 225 skew buffers. The passes after repair now kept 0, 0, 3 and 3 registers for
the offset limit, and one endpoint was left::

    grt repair: repaired: 1 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit
    load_tag               -5.3  ldt_tag[9] -> g_port[2].u_port.left_ready[8]$_DFF_P_/D
    wns_ps -4.4 tns_ps -4.4

The path runs from the west edge through 16 cells to a ready bit of port 2, whose clock arrives
at 282.2 ps against the budgets' reference at 311.8 ps. Its launch paths had +23.1 ps, and the
pass's launch rule asks for the capture slack plus twice the planned 15 ps (24.7 ps), so it was
kept by 1.6 ps. The passes after repair now also take a failing register whose launch paths keep
the closure's 5 ps setup margin after the planned delay (commit 91ca001).

Global routing with the launch margin (run g900_spares_grt3, commit 91ca001)
----------------------------------------------------------------------------

The clock stage ran once more (22 min, same result), and global routing with repair took 23 min::

    Useful skew: 123 registers below 17 ps of setup slack; 0 kept for their launch paths, 0 for hold, 2 for the latency range, 0 for the offset limit; 121 taken, 81 of them with scan-input hold to repair
    Useful skew: 180 registers behind 106 buffers, 13.0 ps added at the slow corner on average
    Useful skew: 12 registers behind 9 buffers, 15.8 ps added at the slow corner on average
    Useful skew: 71 registers behind 46 buffers, 14.6 ps added at the slow corner on average
    grt repair: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit
    wns_ps 5.9 tns_ps 0.0

The second and fourth passes found more registers below the threshold than the one before
(188 and 104), because the registers that the wider launch rule delays launch into others that
then fail. The loop ends after four passes with every endpoint met, at +3.8 ps in the repair
session and +5.9 ps at the routing gate, against +10.8 ps in release 1.1. Routing had no
overflow (35.55% of the resources used), and the gate passed.

.. list-table::
   :header-rows: 1

   * - Figure at the routing gate
     - g900_route2 (release 1.1)
     - g900_spares_grt
     - g900_spares_grt2
     - g900_spares_grt3
   * - Setup WNS (ps)
     - +10.8
     - -7.0
     - -4.4
     - +5.9
   * - Failing endpoints
     - 0
     - 4
     - 1
     - 0
   * - Skew buffers added by the passes after repair
     - 77
     - 70
     - 97
     - 232
   * - SLVT share
     - 17.86% (final)
     - 17.76%
     - 17.80%
     - 17.99%

Detailed routing and closure (run g900_spares_route, commit 91ca001)
--------------------------------------------------------------------

Detailed routing took 45.9 min on 14 threads (22,569, 4,144, 3,573, 129 and 0 violations in
five iterations). On the routed extraction setup read +6.20 ps and hold -2.35 ps at FF. The
closure added 44 hold buffers and routed them, now from 67 violations instead of 347 at the end
of its first iteration (the rule fix below), to 0 in four iterations. Its closed extraction read::

    close slack: setup +6.20 ps, hold -0.45 ps on the closed extraction

The path runs from ``u_regfile.g_bank[1].pending_data[35]`` through a hold buffer and an
inverter to the macro's ``wdata_in[35]`` (required 249.48 ps, arrival 249.03 ps at FF). The
closure's repair had read it at +5.04 ps: once it opens the routed database for changes it times
every net on the placement estimate, not only the changed ones. A second closing round on the
closed extraction read the same endpoint at -0.448 ps before repair and at +5.04 ps after it,
with no cell changed, so it was stopped.

Hold mend (run g900_spares_mend, commit c063b02)
------------------------------------------------

A stage after the closure (``flow/g900/hold_mend.tcl``) runs only when the closed extraction
fails. It reads the closed database with its own extraction, takes each hold endpoint below
2 ps from there, and gives it a buffer of its own, then routes the changed net::

    mend: 1 hold endpoints below 2 ps
    mend: u_regfile.g_bank[1].u_left.u_macro/wdata_in[35] at -0.45 ps, buffer lq_mend_buf_0 on u_regfile.g_bank\[1\].pending_data\[35\]
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    close slack: setup +6.20 ps, hold +5.04 ps on the closed extraction

The router's two iterations over the whole block took 19 minutes for one buffer.

Closure's first routing (probe ndr_fix)
---------------------------------------

The closure's detailed routing began with 347 violations in run g900_route2 (M1 71, M2 171
spacing) and 382 in run g900_route1. The tree builder gives each tree a rule (CTS_NDR_0 to
CTS_NDR_57 here) that doubles the spacing on every layer, 36 nm on M1 and M2 where the first M2
track beside a rail is 27 nm away. The first routing meets it by tapering the pin wires and
V1 vias of the 121 root nets, and stores the tapered shapes without the rule. Read back from the
database, those shapes are judged at the rule's spacing: on run g900_route2's filled database
340 root-net shapes lay 18 to 35 nm from a rail (150 via enclosures on M1, 150 on M2, 40 tapered
M2 wires). The first marker of run g900_route1's report, an M2 stub of
``clknet_0_g_port[0].u_port.g_entry[0].gated_clk`` against VSS, is one of them.

Probe ndr_fix (``runs/probes/g900_ndr_fix.tcl``, 2 threads) repeated the closure's routing
calls on a copy of run g900_route2's ``5_3_fillcell.odb`` with the rules' M1 and M2 spacing set
to the layers' own::

    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 717774.

The via count and the wire length on every layer equal the first routing's, so no net moved.
The closure stage now sets that spacing before it routes (``flow/g900/close.tcl``). The double
spacing stays on M3 to M7, where 3.63 mm of the 3.66 mm of root wire runs. The probe ran no
repair, so the hold buffers' own nets were not routed with the change, and a baseline run with
the rules as built was stopped at 20% of its first iteration for memory.

Sign-off of the grade (run g900_spares, commit c063b02)
-------------------------------------------------------

``make signoff-900-steps SIGNOFF_FLAGS=--record`` wrote the views and ran the whole sign-off run
and every own check (``runs/excerpts/g900_spares_signoff.txt``)::

    FAIL  clocks       8 of 10 items passed, 786 s
            fail slew/func/TT: 60.625 ps (at most 60), g_port[0].u_port.entry_payload[236]$_DFF_P_/CLK; 1 of 6000 pins over
    SIGNOFF FAIL lugger_iq_900 (not signed off): 27 passed; failed: clocks

The pin hangs on ``lq_skew_net_2023793``, the output of a BUFx2 that the clock stage's skew pass
gives up to eight registers. The fix (a stronger skew cell or fewer registers a buffer in that
pass) needs the clock stage and everything after it again, and was not tried in this run.
Every own check passed: the clock check at SS (insertion 283.5 ps, tree skew 39.1 ps and 46.7 ps
with the macros, worst offset 54.1 ps), TT and FF (``runs/excerpts/g900_spares_clock.txt``),
hold at 10 ps at SS and FF in both modes with no net over 180 ps, utilization 48.82%, SLVT
17.98%, hold-buffer area 2.14%, the reset simulations, the shift through 16 chains of 375 flops,
the floorplan check and the pin check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (g900_route2)
     - g900_spares
   * - Setup at SS (sign-off)
     - +11.37 ps
     - +6.07 ps
   * - Hold at FF, 10 ps uncertainty (sign-off)
     - +3.12 ps
     - +5.04 ps
   * - Clock check at SS, new rule: tree skew with macros, worst offset
     - 61.8 ps, 61.0 ps (fail)
     - 46.7 ps, 54.1 ps (pass)
   * - Static drop (sign-off)
     - 2.25%
     - 2.25%
   * - Power (sign-off)
     - 76.2 mW
     - 76.4 mW
   * - Utilization
     - 48.37%
     - 48.82%
   * - SLVT share
     - 17.86%
     - 17.98%
   * - Hold-buffer area
     - 2.26% (2,432 cells)
     - 2.14% (2,330 cells)
   * - Standard-cell area, spares counted
     - 7,850.7 um2
     - 7,942.0 um2
