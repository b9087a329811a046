Run 17: make signoff from a clean checkout with the ECO stage's judge
=====================================================================

Run 17 is ``make signoff`` from a fresh clone of commit b72e486 with an empty
``build/`` and the lock beside the clone, on the 15-core machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

Against run 16 (release 1.1, commit 58f5b5c) only the ECO stage changed: a neighbour
with a net of a delay cell or a net above the mark stays where it is, the last round
is judged on its own extraction, and later rounds run while the judge lists nets
(implementation notes, ECO stage). It ran from 04:39 to 08:41 UTC (4 h 2 min), beside
other runs for most of its first two hours (the repeatability runs of the
implementation notes, Repeatability) and a trunk drawing trial.
``signoff run signoff/ofe.toml --release`` ran beside its sign-off on the same
database and ended at 08:41.

Verdicts
--------

::

    PASS  electrical   13 of 13 items passed, 353 s
    PASS  slack        36 of 36 items passed, 357 s
    PASS  clocks       16 of 16 items passed, 668 s
    OPEN  rtl          3 of 6 items passed, 1471 s
        fail outputs: 9 of 103 outputs differ from the RTL [open: tool: ...]
        fail registers: 7529 of 11369 registers' next states differ from the RTL [open: tool: ...]
        fail macros: 41 of 790 macro inputs differ from the RTL [open: tool: ...]
    SIGNOFF OPEN ofe (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--release``::

    SIGNOFF FAIL ofe (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every item but the RTL comparison (its ``tool:`` row, signoff 1.6d, tried again with
the same figures as runs 15 and 16) passed, ``drc``, ``lvs``, ``ir``, ``equiv``,
``gatesim``, ``bench`` and ``mutants`` among them. Data transitions: 0 pins over at
any corner, worst ``_109503_/A`` at 68.26 ps at SS in both modes (run 16: 69.68 ps).

Own checks (``make signoff`` exits 2 because the clock-layer report fails):

* ``make clock-slew``: PASS at SS, TT and FF (16,269 clock pins at or below 40 ps);
* clock-layer report: FAIL, 1,460 problems on 455 trunk nets (pending row
  ``clock_layers``);
* floorplan check: all passed but its two OPEN rows (utilization 65.6%, M8 straps);
* scan shift through all eight chains, reset unknowns and scan function: PASS;
* hand-off views written and read back (func at SS: setup +14.8 ps, hold +25.5 ps).

ECO stage
---------

::

    eco: round 1 on .../base
    eco: before: setup 16.2 ps, hold 5.8 ps
    eco: 190 nets with a pin above 63.0 ps
    eco: after the hold repair: setup 9.3 ps, hold 14.1 ps
    eco: 8 buffers in place of resizes that moved their cells
    eco: 481 new, resized or moved cells; wires of 886 nets cleared
    eco: round 2 on .../eco1
    eco: before: setup 16.2 ps, hold 14.2 ps
    eco: 16 nets with a pin above 63.0 ps
    eco: 17 new, resized or moved cells; wires of 39 nets cleared
    eco_judge: 42 nets routed again, 42 of them in the result, 1 above the mark
    eco_judge: worst pin wire274/A at 92.73 ps; 1 pins above the judge's limit of 69.0 ps
    eco_stage: round 2 leaves 2 nets to its judge, so round 3 runs
    eco: round 3 on .../eco2
    eco: 9 nets with a pin above 63.0 ps
    eco: 7 new, resized or moved cells; wires of 15 nets cleared
    eco_judge: 19 nets routed again, 19 of them in the result, 0 above the mark
    eco_judge: worst pin _109503_/A at 68.26 ps; 0 pins above the judge's limit of 69.0 ps
    eco_stage: round 3 passes its judge

The judge stopped a miss that run 16's stage would have handed to sign-off: after
round 2, ``net275`` (from the repair buffer ``wire284`` over a 19.5 fF wire to
``wire274``) read 92.7 ps at its far end, 26.6 ps at its driver, with 43.4 ps of
driver slack. It is a guarded net, so each round sized its driver up three steps
(``BUFx3`` to ``BUFx6f``, then ``BUFx12``, then ``BUFx24``), and only after the third
round's reroute was it under the mark. The stage's line "leaves 2 nets" counts the
judge's lines, one net listed once as rerouted and once over the limit. Every
detailed route of the stage passed at its first attempt (no DRT-1231).

Against runs 16 and 16R
-----------------------

=================================  ==============  ==============  ==============
figure                             run 17          run 16          run 16R
=================================  ==============  ==============  ==============
sign-off verdict                   OPEN (rtl)      OPEN (rtl)      FAIL
ECO round 1 opening                16.2, 5.8, 190  17.1, 6.3, 196  18.0, 5.7, 200
ECO rounds                         3               2               2
data pins over 70 ps, SS           0 (68.26 ps)    0 (69.68 ps)    2 (72.11 ps)
setup, SS                          +14.8 ps        +8.9 ps         +15.9 ps
hold, worst corner                 +14.2 ps        +14.1 ps        +14.0 ps
skew, clk, SS                      56.3 ps         56.4 ps         not taken
cell area                          15,029.8 um2    15,029 um2      15,031 um2
power, workload                    91.47 mW        91.47 mW        91.48 mW
wire length                        600,745 um      600,850 um      600,970 um
detailed route, first iteration    24,190          not kept        24,576
clock-layer problems               1,460           1,434           1,443
=================================  ==============  ==============  ==============

The ECO opening lines give setup, hold and the nets above the mark. Run 17's stage
figures up to the routed database are in ``2026-12-24-run17-fingerprint.txt``
(written by ``scripts/fingerprint.py`` from the run's logs after the run, with the
script's global route via lines added). Up to global routing it equals the fingerprint
of another build of the same flow from commit ce9e5d1, except the database checksums of the
tree step and global routing (implementation notes, Repeatability).

Clocks from ``scripts/clock_report.tcl`` on the signed database with sign-off's
parasitics:

======  ======  ===========================  ==========
clock   corner  insertion delay (ps)         skew (ps)
======  ======  ===========================  ==========
clk     SS      431.0 to 487.3 (mean 463.6)  56.3
clk     TT      322.1 to 371.3 (mean 350.6)  49.1
clk     FF      259.8 to 304.9 (mean 286.0)  45.1
hclk    SS      203.9 to 213.5 (mean 208.6)  9.6
hclk    TT      155.9 to 163.2 (mean 159.6)  7.2
hclk    FF      128.8 to 134.7 (mean 131.9)  5.9
======  ======  ===========================  ==========

Sign-off's port skew was 19.1 ps, its IR drop 1.61%.

What is left
------------

* The RTL comparison (``tool:`` row) keeps ``--release`` at FAIL; ``make
  scan-function`` stands in for it.
* The clock-layer rule, the utilization (65.6%) and the M8 straps stay pending.
* Run 17 is not a release. A second clean run of b72e486 has not been made, so the
  verdict has been seen once from this commit.
* A wire-dominated guarded net takes up to three rounds of driver sizes (above); a
  halfway buffer for such nets was written and tried only on the gcd case, and is
  not in the flow.

.. image:: 2026-12-24-run17.png

The picture is run 17's signed database (ECO variant).
