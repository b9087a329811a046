Run 16: make signoff from a clean checkout with the ECO stage's refused resizes and halfway buffers
===================================================================================================

Run 16 is ``make signoff`` from a fresh clone of commit 58f5b5c with an empty
``build/`` and the lock beside the clone, on the 15-core machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It is release 1.1. Against run 15 (commit 14c165e) only the ECO stage
changed: a neighbour of a new or resized cell moves only where every net on it spans
10 um or less; a resized cell that the legalizer moves more than 2 um takes its old
cell and place again and a ``BUFx4f`` drives its output instead; and a listed net
that ``repair_design`` leaves above the mark gets a ``BUFx4f`` halfway to its pins
above the mark (implementation notes, ECO stage;
``runs/2026-12-23-clock-balance-trial.rst``, tries 3 to 5). It ran from 20:19 to
23:41 UTC (3 h 22 min; the first round's detailed route stopped once on a pin without an access point, DRT-1231, and ran again); a CI run shared the machine for its first 13 minutes.
``signoff run signoff/ofe.toml --release`` ran beside its sign-off on the same
database from 23:07 to 23:31.

Verdicts
--------

::

    PASS  electrical   13 of 13 items passed, 315 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  clocks       16 of 16 items passed, 607 s
    OPEN  rtl          3 of 6 items passed, 1398 s
        fail outputs: 9 of 103 outputs differ from the RTL: hreadyout, hresp, irq, m_axis_tvalid, hrdata[0] and 4 more [open: tool: ...]
        fail registers: 7529 of 11369 registers' next states differ from the RTL [open: tool: ...]
        fail macros: 41 of 790 macro inputs differ from the RTL [open: tool: ...]
    SIGNOFF OPEN ofe (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--release``::

    FAIL  rtl          3 of 6 items passed, 1390 s
    SIGNOFF FAIL ofe (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every item but the RTL comparison passed, with ``drc``, ``lvs``, ``ir``,
``equiv``, ``gatesim``, ``bench`` and ``mutants`` among them. The RTL comparison is
the ``tool:`` row of ``signoff/pending`` (signoff 1.6d, tried again in this run
with the same figures as run 15). Data transitions: 0 pins over 70 ps at any
corner, the worst ``_109503_/A`` at 69.68 ps at SS (0.3 ps inside the limit) and
``u_array.u_filter_array.g_pair.pre_odd[0][9]/SE`` at 58.1 ps at FF.

Own checks on the signed database (``make signoff`` exits non-zero because the
clock-layer report fails):

* ``make clock-slew``: PASS at SS, TT and FF (16,269 clock pins at or below 40 ps);
* clock-layer report: FAIL, 1,434 problems on 455 trunk nets (run 15: 1,442),
  pending row ``clock_layers``;
* floorplan check: all passed but its two OPEN rows (utilization 65.6%, M8 straps),
  pending rows ``floorplan_utilization`` and ``floorplan_layers``;
* scan shift through all eight chains, reset unknowns and scan function: PASS;
* hand-off views written and read back (func at SS: setup +8.9 ps, hold +27.0 ps;
  func at FF: setup +240.6 ps, hold +14.1 ps).

Flow
----

The tree stage repeated run 15's (174 ``BUFx4`` of the balance step). The ECO
stage's rounds::

    eco: round 1 on .../base
    eco: before: setup 17.1 ps, hold 6.3 ps
    eco: 196 nets with a pin above 63.0 ps
    eco: 14 target nets that the repair left get a buffer halfway
    eco: after the hold repair: setup 2.4 ps, hold 14.1 ps
    eco: u_array.u_filter_array.tag\[4\]\[12\]$_DFF_P_ moved 11.45 um as SDFHx2_ASAP7_75t_L: back to SDFHx1_ASAP7_75t_L in its place, a BUFx4f on _010171_
    eco: u_status_bridge.u_level_sync.q\[1\]$_DFF_P_ moved 4.81 um as SDFHx3_ASAP7_75t_L: back to SDFHx2_ASAP7_75t_L in its place, a BUFx4f on _009474_
    eco: u_phase.tag_stage\[10\]\[22\]$_DFF_P_ moved 11.61 um as SDFHx2_ASAP7_75t_L: back to SDFHx1_ASAP7_75t_L in its place, a BUFx4f on _007032_
    eco: wire3050 moved 2.11 um as BUFx4_ASAP7_75t_L: back to BUFx2_ASAP7_75t_SL in its place, a BUFx4f on net3041
    eco: 4 buffers in place of resizes that moved their cells
    eco: legalization moved new or resized cells by up to 11.19 um (wire19225), and 241 unchanged cells by up to 4.37 um
    eco: round 2 on .../eco1
    eco: before: setup 9.0 ps, hold 14.1 ps
    eco: 16 nets with a pin above 63.0 ps
    eco: legalization 1: 8 new or resized cells, 259 unchanged cells beside them free to move
    eco: legalization moved new or resized cells by up to 3.33 um (wire19269), and 3 unchanged cells by up to 1.40 um

The first round left 16 nets above the mark (run 15: 54). ``u_status_bridge.u_level_sync.q[1]``
is the last stage of a synchronizer; the buffer drives its output, and sign-off's
``crossings`` passed.

Clocks from ``scripts/clock_report.tcl`` on the signed database with sign-off's
parasitics:

======  ======  ===========================  ==========
clock   corner  insertion delay (ps)         skew (ps)
======  ======  ===========================  ==========
clk     SS      430.8 to 487.2 (mean 463.3)  56.4
clk     TT      321.9 to 371.0 (mean 350.4)  49.1
clk     FF      259.6 to 304.9 (mean 285.8)  45.3
hclk    SS      204.6 to 213.6 (mean 209.1)  9.0
hclk    TT      156.7 to 163.5 (mean 160.2)  6.8
hclk    FF      129.5 to 135.5 (mean 132.4)  6.0
======  ======  ===========================  ==========

Against run 15 and release 1.0
------------------------------

=================================  ==============  ==============  ==============
figure                             run 16          run 15          release 1.0
=================================  ==============  ==============  ==============
sign-off verdict                   OPEN (rtl)      FAIL            OPEN
data pins over 70 ps, SS           0 (69.7 ps)     6 (89.5 ps)     32
clock pins over 40 ps, SS/TT/FF    0 / 0 / 0       0 / 0 / 0       not taken
skew, clk, SS                      56.4 ps         57.1 ps         90.5 ps
setup, SS                          +8.9 ps         +11.4 ps        +21.2 ps
hold, worst corner                 +14.1 ps        +12.7 ps        +8.7 ps
cell area                          15,029 um2      15,029.8 um2    14,947 um2
power, workload                    91.47 mW        91.49 mW        89.28 mW
wire length                        600,850 um      601,693 um      573,272 um
clock-layer problems               1,434           1,442           1,140
=================================  ==============  ==============  ==============

What is left
------------

* The RTL comparison (``tool:`` row) keeps ``--release`` at FAIL; ``make
  scan-function`` stands in for it.
* The clock-layer rule, the utilization (65.6% against 65%) and the M8 straps stay
  pending, with their figures in ``signoff/pending``.
* The worst data transition is 0.3 ps inside the limit at SS; the margin is thin.
* This run is release 1.1 (release notes; the integration notes take their figures
  from its database and views).

.. image:: 2026-12-23-run16.png

The picture is run 16's signed database (ECO variant).
