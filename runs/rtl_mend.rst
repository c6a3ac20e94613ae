Revisions on the mended RTL
===========================

Commit 311cb05 mends two defects of the RTL seen at the ports: the raw reset pin cleared the
configuration response register, so a request taken as the pin fell, or a response waiting then,
was never shown; and where both load ports named one register, the delay-line selects for k = 1
to 3 took both ports' data and the operand crossbar ORed them. Every revision is built from the
RTL, so each is laid out again. The machine was new, with an empty build folder, so every stage
ran from committed files, on 8 threads (detailed routing and the closure's routing on 14).

Bench and model (commit 311cb05 and 5f90835)
--------------------------------------------

``signoff run signoff/lugger_iq.toml --only design,bench,coverage,mutants`` on the mended RTL::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 172 s

The same bench on the RTL before the mend (a work tree of commit 0b1eec7 with the new bench)::

    fail run/test=reset: BENCH FAIL, after: bench: cycle 165: cfg_out_valid is 0, expected 1
    fail run/test=loads: BENCH FAIL, after: bench: cycle 966: pipe 1 left operand of r8 is
        af2752339d7bfcf3, expected aa2350338558bcf3

With the six random reset episodes left out of that copy, the directed read of IDENT taken as
the pin falls fails alone (cycle 78: ``cfg_out_valid is 0, expected 1``). At cycle 966 the
consumer at k = 1 after both tags (cycle 962) received the OR of both ports' data. On the mended
RTL the runs print::

    bench: request taken as the pin fell answered in the first cycle in reset (pin fell in cycle 558)
    bench: waiting response answered in the first cycle in reset (pin fell in cycle 572)
    bench: both load ports on r8 in cycle 962, consumers at k = 1 to 8 checked

The reference model already gave both behaviours. Its two new tests fail on a copy of the model
that clears the response with the pin and takes port 1's delay stage first, and pass on stepping
B's patched model.

900 MHz grade (run mend_g900, stages from commit bce6348)
----------------------------------------------------------

``make g900-place`` and then ``make signoff-900 SIGNOFF_FLAGS=--record`` in an empty build folder.
The only flow change beside the RTL is in the clock stage: useful skew gives a skew buffer at
most six registers (eight before), because in run g900_spares a BUFx2 with eight drove one
register clock pin at 60.625 ps at TT, against the 60 ps that the sign-off's clocks check allows.

Clock stage::

    tree balance: 37 buffers added
    Useful skew: 1086 registers behind 244 buffers, 25.2 ps added at the slow corner on average

Global routing and its gate::

    route gate: overflow 0, usage 34.82%
    route gate: setup WNS +4.2 ps, TNS 0.0 ps on the fitted global-route estimate

Detailed routing took 42 min 32 s on 14 threads with a peak of 26.6 GB. The closure's routing
of the changed nets stopped once on DRT-1231 (a scan-enable pin of a payload register without an
access point) and, as its script provides, routed the nets of that register again; the retry
went from 21,384 violations after its first iteration to 0 after its sixth::

    close: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    close: 49 cells added, 1 resized, 0 moved
    extract: closed: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    mend: the closed extraction meets setup and hold, so nothing is mended

The closure's session peaked at 24.3 GB in pin access, while the base's detailed routing ran
beside it (see below).

Whole sign-off run (``runs/excerpts/mend_g900_signoff.txt``)::

    SIGNOFF PASS lugger_iq_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +4.48 ps at SS, hold +3.87 ps with 10 ps of uncertainty, clock-pin slew 43.5 ps
(60.6 ps in run g900_spares), static drop 2.26% on VDD and 2.17% on VSS, power 75.7 mW and
49,227 cells from synthesis. Every own check passed: utilization 48.47%, SLVT share 16.62%,
hold-buffer area 2.01% (2,172 cells), 56,060 standard cells of 7,870.6 um2, hold at 10 ps at SS
and FF in both modes with no net over 180 ps, the clock check (SS: insertion 286.0 ps, tree skew
38.5 ps, 51.3 ps with the macros, worst register offset 42.3 ps against the 55.5 ps cap;
``runs/excerpts/mend_g900_clock.txt``), the reset simulations on the RTL and the netlist, the shift
through 16 chains of 375 flops, the floorplan check and the pin check against release 1.0. The
worst setup and hold paths of the closed extraction are in ``runs/excerpts/mend_g900_setup.txt``
and ``mend_g900_hold.txt``.

Setup has 4.48 ps of margin at SS, against 6.07 ps in run g900_spares and 11.37 ps in release 1.1.

Stepping B (run mend_900b, on run mend_g900)
--------------------------------------------

``make signoff-900`` went on to stepping B after the grade's steps. The derivation stopped at once::

    derive: only in the old netlist: r:g_port[3].u_port.left_count[0][2]
    ...
    derive: only in the new netlist: r:g_port[3].u_port.left_count[10][0]
    derive: the new netlist has registers, ports or macros that the old one lacks

Synthesis had named port 3's ``left_count`` (12 entries of 2 bits) as 3 words of 8 bits in the
grade's netlist and by entry in stepping B's. Both hold 24 registers, and the flop types follow
bit 0 and bit 1 of each entry, so the words hold four consecutive entries. ``derive.py`` now reads
the new netlist's names in the old packing, and stops if any renamed register's cone differs
(commit deab9d6). With that reading::

    derive: register array g_port[3].u_port.left_count: 12 entries of 2 bits here named as 3 words of 8 bits, as in the old netlist
    derive: 5 compare points differ on random values: r:u_config.cfg_out_data[0] ... r:u_config.error_q[7]
    derive: proved equal: 7955 compare points

With the entries of each word read in reverse order (a copy of the script), 41 compare points
differed and the derivation stopped::

    derive: renamed array registers differ, so their packing was misread: r:g_port[3].u_port.left_count[0][0] ...

The change rewired 16 spare gates for the same five configuration registers as in run g900_spares
and routed 33 nets on M2 to M4 with 56,358 nets held, with 0 violations in the first attempt
(``eco/900b/changes.txt``).

The first whole sign-off run failed equivalence alone (``runs/excerpts/mend_900b_first_signoff.txt``)::

    FAIL  equiv        5 of 6 items passed, 490 s
            fail registers: 460 of 5985 registers' next states differ from the synthesised netlist

since the command matches registers by name, and the routed netlist keeps the grade's. Sign-off
now reads a copy of stepping B's synthesized netlist with its arrays named as in the grade's
(``eco/900b/name_like.py``), and the second run (``runs/excerpts/mend_900b_signoff.txt``) gave::

    PASS  equiv        6 of 6 items passed, 226 s
    PASS  frozen       15 of 15 items passed, 297 s
    SIGNOFF PASS lugger_iq_900b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen: 0 changes in base layers, placement, clock tree, pins, outline and each layer from V4 to
M9. Setup +4.48 ps at SS, hold +3.87 ps, static drop 2.26%, power 75.7 mW. Every own check passed:
hold at 10 ps at SS and FF in both modes, the clock check (the grade's figures), the reset
simulations on the patched RTL and the netlist, the shift through 16 chains with the chain map
equal to the grade's, the targets, the floorplan and the pin check.

850 MHz base (run mend_base)
----------------------------

Synthesis, floorplan, placement, clock stage and global routing ran beside the grade's stages
(``make place`` and ``make grt``, done at 17:20). Global routing's repair ended at +9.98 ps on the
fitted estimate. Detailed routing waited for the grade's to end. Its first run, started beside the
grade's closure, was stopped by the kernel for lack of memory at 19:03: the closure's session
peaked at 24.3 GB in pin access while the routing held about 23 GB, of 47 GB. It ran again,
alone with the grade's later steps, from 19:37 to 20:23 on 14 threads (45 min 54 s, peak 24.6 GB).

The closure found 27 setup endpoints failing on the routed extraction and repaired them on the
estimate::

    close: routed: 27 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    close: repaired: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    close: 74 cells added, 2 resized, 0 moved

Its routing of the changed nets stopped on a pin without an access point::

    [ERROR DRT-1231] Pin g_port\[3\].u_port.entry_payload\[349\]$_DFF_P_/SE does not have access point
    Error: close.tcl, 211 DRT-1231

The base's closure script had no retry, where the grade's has one (run g900_route1). It now
routes the nets of that pin's register again, as the grade's does (commit 1e35c02), and the
stage was run again from the routed database. The retry began at 21,499 violations after its
first iteration, as in the grade's closure, then 3,885, 3,243, 382 and 284, and stayed at 280
until the router's last iteration; the stage checked only that every net was routed, and wrote
its database::

    [INFO DRT-0199]   Number of violations = 280.
    close: wrote /work/main/build/flow/results/asap7/lugger_iq/base/5_4_close.odb

The 280 are 161 metal spacing faults, 58 shorts, 51 end-of-line keep-outs and a few cut faults,
spread over the die, mostly on M2 (``5_4_close_drc.rpt``). The stage now stops when the router's
report holds a violation, or when there is no report (commit 040359f; the check reads 0 on the
grade's closure and 280 on this one). The ``make signoff`` that followed was stopped at the final
steps, so the base has no sign-off run on the mended RTL.

850 MHz base, closure routing in sessions of their own (run mend_base2, commit 66eec7a)
-----------------------------------------------------------------------------------------

The log of run mend_base shows where the retry's 280 came from: the first attempt stopped on
DRT-1231 in its first iteration, at 60% of its workers, with 280 violations already counted, and
the retry in the same session began its first iteration with those 280 and ended with them. The
grade's first attempt had stopped at 10% with none. So the closure now writes its database after
global routing, and detailed routing runs in sessions of their own (``flow/route_changed.tcl``);
an attempt that stops on DRT-1231 adds the pin's register to a retry list, and the next session
removes the wires of that register's nets before it routes. The stage ran again from the routed
database. In attempts 2 and 3 each iteration visited every worker and took 8 to 9 min, with a
peak of 24.4 GB::

    attempt 1: [ERROR DRT-1231] Pin g_port\[3\].u_port.entry_payload\[349\]$_DFF_P_/SE does not have access point
    attempt 2: 414, then 231 violations; in the third iteration
               [ERROR DRT-1231] Pin g_port\[2\].u_port.entry_payload\[11\]$_DFF_P_/SE does not have access point
    attempt 3: 414, then 231 violations; in the third iteration
               [ERROR DRT-1231] Pin g_port\[2\].u_port.entry_payload\[419\]$_DFF_P_/D does not have access point

Each stop came at another register's pin, the second on another scan-enable net (``net16793``,
30 pins) than the first (``net16839``); no cell within 2 um of that register on its row, or on
the rows next to it, was added by the closure (a listing of the globally routed database, read
by cell name). The fourth attempt was stopped. The base's first detailed routing, which routed
every net from its global route, never stopped so. The closure therefore routes every net again
from its global route, keeping the global routes and removing every wire but the supplies'
(commit d82a9b0), as 'signoff help closing' (ECOs on a routed block) reports for a block that met
the same error. The production ECO routes its changed nets alone, and after a DRT-1231 stop
every net, in a new session.


850 MHz base, closure and whole sign-off run (run mend_base3, commit d82a9b0)
-----------------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from the routed database of run mend_base. The closure's
repair gave the same counts as before (27 setup endpoints repaired, 74 cells added, 2 resized).
Routing every net from its global route took 45 min 31 s on 14 threads with a peak of 24.5 GB,
and went from 20,889 violations after the first iteration to 3,797, 3,118, 78, 10, 10 and 0,
with no DRT-1231. The closed extraction::

    extract: closed: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    worst slack max 3.99
    worst slack min 8.60

The whole sign-off run failed (25 passed)::

    FAIL  equiv        5 of 6 items passed, 160 s
            fail registers: 1 of 5989 registers' next states differ from the synthesised netlist: g_port[0].u_port.right_ready[8]
    FAIL  gatesim      23 of 24 items passed, 300 s
            fail final/test=sweep: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: bench: cycle 3973: disp_ready is 0, expected 1
    FAIL  rtl          3 of 6 items passed, 474 s
    SIGNOFF FAIL lugger_iq (not signed off): 25 passed; failed: gatesim, equiv, rtl

with setup +3.99 ps and hold +8.60 ps at sign-off, and drc, lvs, routing, ir, power, slack,
clocks and the rest passing. Of the own checks, the clock check at SS failed: the registers'
clock arrivals spread over 60.8 ps (214.9 to 275.7 ps), over the 58.8 ps allowed; the latest are
count registers behind useful-skew buffers. The production ECO was stopped, since it reads this
database.

``signoff run signoff/lugger_iq.toml --only equiv -D stage=STAGE`` on the saved databases found
where the register changed::

    3_place     PASS  equiv        6 of 6 items passed, 32 s
    4_cts       FAIL  equiv        5 of 6 items passed, 45 s  (g_port[0].u_port.right_ready[8])
    5_1_grt, 5_2_route, 5_route: the same failure

A comparison of each cell's inputs between 3_place and 4_cts, followed back through buffers to
the driving cell, found the cause in the scan reorder: the old last flop of chains 3 and 4 drove
scan_out through load_slew buffers that also fed XNOR gates, and the reorder moved the first of
those buffers to the new last flop, so the gates read ``g_port[0].u_port.age[30]`` in place of
``entry_payload[193]`` and ``entry_payload[202]`` in place of ``entry_payload[189]``. Every other
changed input was a pin swap between equivalent inputs or a scan connection. The reorder now
moves the first buffer whose path below leads to the port alone (commit b2b92c4), and the
base is built again from the clock stage. Both rules, read on each chain's last flop in the
placed databases (a session that sourced the old and the new procedures), pick the same buffer
on all 16 chains of the grade's, so the grade's clock stage would make the same database, and
differ on chains 3 and 4 of the base's, where the new rule picks ``load_slew16942`` and
``scan_buffer_scan_out_4``.

850 MHz base on the mended scan reorder (run mend_base4, commit b2b92c4)
------------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` built the base again from the clock stage, after
``make cts`` and an equivalence run on its database::

    4_cts       PASS  equiv        6 of 6 items passed, 27 s

The clock stage took about 5 min; useful skew moved 221 registers behind 59 buffers (25.0 ps
added at the slow corner on average). Global routing had 0 overflow (34.93% usage) and its repair
ended at setup +10.11 ps and hold +10.01 ps on the fitted estimate. Detailed routing took 38 min
49 s on 14 threads with a peak of 24.7 GB and ended with 0 violations. The closure found 65 setup
endpoints failing on the routed extraction, repaired them with 65 cells added and 3 resized, and
routed every net again from its global route in 38 min 15 s (peak 25.0 GB): 20,788 violations
after the first iteration, then 3,569, 2,831, 67, 1, 1 and 0, with no DRT-1231. The closed
extraction::

    extract: closed: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    worst slack max 10.63
    worst slack min 7.37

Whole sign-off run (``runs/excerpts/mend_base4_signoff.txt``)::

    PASS  equiv        6 of 6 items passed, 106 s
    PASS  gatesim      24 of 24 items passed, 342 s
    PASS  rtl          6 of 6 items passed, 436 s
    SIGNOFF PASS lugger_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +10.27 ps at SS and hold +7.38 ps, cell area 7,548.4 um2 and power 71.1 mW
(``runs/signoff.csv``). Of the own checks (``runs/excerpts/mend_base4_own_checks.txt``), the
targets (utilization 46.88%, SLVT 15.92%, hold-buffer area 1.83%), hold at 10 ps at SS and FF in
both modes, the reset simulations on the RTL and the netlist, the shift through 16 chains and the
floorplan check passed. The clock check failed at SS and passed at TT and FF
(``runs/excerpts/mend_base4_clock.txt``)::

    clock check: registers  5989 pins, latency  215.2 to  275.7 ps, mean  236.1, skew   60.4
    FAIL register skew at ss: 60.4 ps, limit 58.8 ps (parasitics from SPEF)
    FAIL skew with macros at ss: 60.4 ps, limit 58.8 ps (parasitics from SPEF)
    PASS register skew at tt: 44.3 ps, limit 58.8 ps (parasitics from SPEF)
    PASS register skew at ff: 36.8 ps, limit 58.8 ps (parasitics from SPEF)

The same registers are earliest and latest as in run mend_base3 (60.8 ps), so the spread comes
from the clock stage, which the scan reorder's mend does not touch. A copy of the check that
printed 40 pins at each end (run on the same database and SPEF, not kept) showed only three
registers beyond 274.0 ps, 58.8 ps after the earliest: ``g_port[3].u_port.left_count[2][1]`` and
``right_count[2][5]`` at 274.1 ps and ``g_port[1].u_port.right_count[2][3]`` at 275.7 ps, all
behind the useful-skew buffer ``lq_skew_buf_1217068`` (BUFx2, four loads) on
``clkbuf_leaf_27_clk_regs``. The next register reads 273.9 ps. Useful skew admits a register
only while the buffer keeps it within the registers' latency range on the placement estimate. The base is therefore not
signed off by the project's rule (SIGNOFF PASS and every own check). The layout picture in the
README is of this run's final database (``make picture``).

Production revision (run mend_prod4)
------------------------------------

``make signoff`` then ran the production ECO on this database: 223 cells added, 16 resized and
7 moved (0.45% of 52,684, allowance 1,580), 0 hold and setup endpoints failing on its estimate,
and the wires of 169 nets removed. ``flow/route_changed.tcl`` routed the changed nets in its
first session, from 2,876 violations after the first iteration to 369, 276 and 0, with no
DRT-1231. The production extraction::

    extract: production: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance

Whole sign-off run (``runs/excerpts/mend_prod4_signoff.txt``)::

    PASS  frozen       6 of 6 items passed, 219 s
    SIGNOFF PASS lugger_iq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +11.15 ps at SS, hold +2.93 ps at 10 ps of uncertainty, power 71.2 mW and cell area
7,577.8 um2 (``runs/signoff.csv``). The own checks (``runs/excerpts/mend_prod4_own_checks.txt``)
passed but for the clock check at SS, 60.6 ps against 58.8 ps, from the base's tree::

    signoff: prod revision: not signed off, see build/checksprod/failed

(The verdict line named ``build/checksprod``; the folder is ``build/checks_prod``, and the line now says so.)

850 MHz base with the useful-skew window (run mend_base5, commit c77a613)
-------------------------------------------------------------------------

A scratch session (not kept) timed every register clock pin of run mend_base4 at SS twice: on
the clock stage's database with the placement estimate, and on the final database with the SPEF
of the views, each pin at the midpoint of its early and late arrival as the clock check takes
it. The spread was 55.1 ps on the estimate and 60.4 ps routed: routing brought the early
registers in by about 18.5 ps and the four latest, all behind ``lq_skew_buf_1217068``, by only
13.2 to 13.8 ps. Their late arrivals on the estimate lay 55.6 to 56.8 ps after the earliest
register's, up to 1.0 ps beyond the latest arrival (307.7 ps, a macro's) that useful skew had
measured before inserting its buffers: the buffer's delay on its four loads and wire was more
than the planned 26 ps.
``flow/useful_skew.tcl`` now admits a register only while its late arrival plus the planned delay
stays within 54 ps of the earliest register's (and within the latest), and after insertion takes
back any buffer that puts one of its registers beyond that limit. Leaving out the four registers
beyond 54 ps would have given that tree 54.7 ps routed.

``make cts`` then an equivalence run on its database::

    Useful skew: late arrivals 251.9 to 307.7 ps at the slow corner; a delayed register may reach 305.9 ps
    Useful skew: 705 registers below 30 ps of setup slack; 32 kept for their launch paths, 452 for hold, 0 for the latency range; 221 taken
    Useful skew: 1 buffers taken back for registers beyond 305.9 ps
    Useful skew: 217 registers behind 58 buffers, 24.8 ps added at the slow corner on average
    4_cts       PASS  equiv        6 of 6 items passed, 33 s

The clock check on that database with the placement estimate read 50.3 ps of register spread.
``make signoff SIGNOFF_FLAGS=--record`` then built the rest. Global routing had 0 overflow (34.93%
usage) and its repair ended at setup +8.52 ps and hold +10.02 ps on the fitted estimate.
Detailed routing took 39 min 25 s (peak 24.9 GB) and ended with 0 violations. The closure found
4 setup endpoints failing on the routed extraction (worst -3.46 ps), repaired them with 71 cells
added and 3 resized, and routed every net again from its global route in 43 min 49 s (peak 24.6
GB): 20,150 violations after the first iteration, then 3,521, 2,987, 85 and 0, with no DRT-1231.
The closed extraction::

    extract: closed: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance
    worst slack max 0.85
    worst slack min 8.30

Whole sign-off run (``runs/excerpts/mend_base5_signoff.txt``)::

    PASS  equiv        6 of 6 items passed, 102 s
    PASS  gatesim      24 of 24 items passed, 342 s
    PASS  rtl          6 of 6 items passed, 439 s
    SIGNOFF PASS lugger_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +0.85 ps at SS and hold +8.30 ps, cell area 7,549.3 um2 and power 71.1 mW
(``runs/signoff.csv``). The worst setup path launches from ``g_port[3].u_port.left_ready[8]``,
behind a skew buffer, and ends at ``u_scoreboard.ready_bit[147]``. Every own check passed
(``runs/excerpts/mend_base5_own_checks.txt`` and ``mend_base5_clock.txt``)::

    clock check: registers  5989 pins, latency  215.8 to  269.2 ps, mean  236.3, skew   53.4
    PASS register skew at ss: 53.4 ps, limit 58.8 ps (parasitics from SPEF)
    PASS register skew at tt: 40.2 ps, limit 58.8 ps (parasitics from SPEF)
    PASS register skew at ff: 38.1 ps, limit 58.8 ps (parasitics from SPEF)
    signoff: every step passed

From ``make cts`` to the base's last own check took 2 h 14 min. The layout picture in the README
is of this run's final database (``make picture``).

Production revision (run mend_prod5)
------------------------------------

``make signoff`` then ran the production ECO on run mend_base5's final database: 212 cells added
and 21 resized, 9 of them also moved (233 cells changed, 0.44% of 52,687, allowance 1,580), 0
hold and setup endpoints failing and no data net over its transition limit on its estimate, and
the wires of 174 nets removed. ``flow/route_changed.tcl`` routed the changed nets in its first
session, from 2,917 violations after the first iteration to 307, 259, 4 and 0, with no DRT-1231.
The production extraction::

    extract: production: 0 setup endpoints fail, 0 hold endpoints fail, 0 pins over their transition limit, 0 over capacitance

Whole sign-off run (``runs/excerpts/mend_prod5_signoff.txt``)::

    PASS  equiv        6 of 6 items passed, 168 s
    PASS  frozen       6 of 6 items passed, 206 s
    SIGNOFF PASS lugger_iq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +0.23 ps at SS, hold +3.03 ps at 10 ps of uncertainty, power 71.2 mW and cell area
7,577.1 um2 (``runs/signoff.csv``). The worst setup path again launches from
``g_port[3].u_port.left_ready[8]``. Every own check passed
(``runs/excerpts/mend_prod5_own_checks.txt``), the clock check at SS with 53.2 ps of register
spread. The build ended::

    signoff: base revision: SIGNOFF PASS and every own check passed
    signoff: prod revision: SIGNOFF PASS and every own check passed

54 min passed from the base's last own check to the production revision's. The setup margins
of runs mend_base5 and mend_prod5 (0.85 and 0.23 ps) are far below those of runs mend_base4 and
mend_prod4 (10.27 and 11.15 ps); the cause was not traced, and no further repair was run.
