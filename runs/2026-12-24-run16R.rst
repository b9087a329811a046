Run 16R: a second clean make signoff of release 1.1's flow, which failed on data transitions
=============================================================================================

Run 16R is ``make signoff`` once more from a fresh clone of commit ce9e5d1, whose
flow files are those of release 1.1 (commit 58f5b5c; only documents and
``signoff/pending`` changed between them), with an empty ``build/`` and the lock
beside the clone, on a 15-core machine with 47 GB (AMD EPYC, no AVX-512), alone on
it::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It took 198 minutes. Its database and logs are not kept in this repository; the
figures below are the ones read from its sign-off output and logs at the time.

Verdicts
--------

::

    FAIL  electrical   11 of 13 items passed, 314 s
        fail slew/func/SS: 2 pins over; worst _109565_/A 0.07211 ns (at most 0.07), hold14002/Y 0.07211 ns (at most 0.07)
        fail slew/shift/SS: 2 pins over; worst _109565_/A 0.07211 ns (at most 0.07), hold14002/Y 0.07211 ns (at most 0.07)
    OPEN  rtl          3 of 6 items passed (the tool: row, the same 9 outputs, 7,529 registers, 41 macro inputs)
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: electrical; open: rtl

So release 1.1's statement that ``make signoff`` of its commit ends SIGNOFF OPEN on
the ``tool:`` row alone held for run 16 and did not hold for this run.

Other figures: setup +15.9 ps (run 16: +8.9 ps; worst path from
``u_flowbuf.u_macro`` to ``u_warp.fetch_window_x[4]``), hold +14.0 ps, cell area
15,031 um2, wire 600,970 um, 91.48 mW; ``make clock-slew`` PASS at SS, TT and FF
(16,269 pins); clock-layer report 1,443 problems on 455 trunk nets; utilization
65.6%; scan shift, reset unknowns, scan function and the views' read-back as in run
16.

The miss
--------

Both pins are on one net, ``net13993``, from the tree stage's delay cell
``hold14002`` (``HB4xp67``, at 225.180, 40.500 um) to the ``INVx2`` ``_109565_``.
The ECO stage's legalization moved ``_109565_`` as an unchanged neighbour in both
rounds: at (223.506, 35.100) in the routed database, (224.964, 36.450) after round 1
and (219.888, 36.720) after round 2, the 5.35 um that round 2's log gives as its
largest neighbour move. The net was rerouted after round 2 and judged by nothing
before sign-off; it was not among round 2's 26 targets.

Where it parted from run 16
---------------------------

The two runs had parted before the ECO stage: round 1's opening lines read setup
18.0 ps, hold 5.7 ps and 200 nets above the mark (run 16: 17.1 ps, 6.3 ps, 196).
Stage figures of run 16R, for comparison with another run's logs:

=====================================================  ==============================
figure                                                 run 16R
=====================================================  ==============================
``1_2_yosys.v`` md5                                    c4c12fd5dd903aa2ca02aa1cb8d1efa5
detailed placement HPWL, before / after legalization   508,048.6 / 531,867.0 um
after the tree, before / after legalization            527,455.2 / 540,314.4 um
tree builder's delay buffers (CTS-0036)                6
balance step, first round on ``clk``                   10823 sinks, 374.3 to 509.4 ps, target 493.9 ps
global route wire                                      770,502 um
detailed route violations, first / seventh iteration   24,576 / 0
=====================================================  ==============================

Run 16's own logs are not kept either, so these cannot be compared with run 16 line
by line; the next runs record a fingerprint of each stage for that purpose
(implementation notes, Repeatability).
