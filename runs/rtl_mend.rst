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
