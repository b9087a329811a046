Releases
========

After release 1.2
-----------------

Main carries changes that no release has yet: the RTL's register-block reset and
status crossings (design review C3, N5 and K1 to K3), ``scan_en`` timed in the
``shift`` mode against the tester's strobe (commit 5b1d02e), the ECO stage's setup
check, the trunk drawing's fixes for J1, J2 and J6, the tree stage's delay cells
beside their loads, and the documents' corrections. Run 23
(``runs/2026-12-25-run23.rst``) is ``make signoff`` of that RTL from a clean clone
(commit 30c8241, its checkout at 41c0b42 from the detailed route on). Its first
sign-off failed ``crossings`` and ``slack`` in the ``shift`` mode on that commit's
``scan_en`` constraint. Signed off again at commit 5b1d02e, where no flow file has
changed, its database ends SIGNOFF OPEN with only ``rtl`` open on its ``tool:`` row,
as release 1.2 does: setup +24.6 ps at SS, hold +13.1 ps at FF, worst data transition
63.0 ps at SS, ``shift`` setup +724.5 ps at SS. ``signoff run --release`` on the same database at 5b1d02e fails on ``rtl`` alone (27 items passed), as on release 1.2. No release is made from
run 23: its checkout moved during the run, so no clean run of one commit has made
this layout. ``make views`` at 5b1d02e wrote its views again from the same database,
each read back; release 1.2's views remain the hand-off.

The interface specification now states a least length of the core reset: ``rst_n``
must stay low over at least five rising ``clk`` edges (Resets). The RTL is
unchanged; it holds for release 1.2 too.

Commit 05e9fde changes the ECO stage: its legalization holds unchanged cells beside
the drawn trunks' stacks in place (design review J3), its ``eco:`` slack lines read
path searches, and its changed-net line counts the nets left without wires. Run 23E
(``runs/2026-12-25-run23E.rst``) ran that stage on run 23's routed database and
signed it off: SIGNOFF OPEN with only ``rtl`` open on its ``tool:`` row, setup +25.0
ps at SS, hold +13.3 ps at FF, worst data transition 63.0 ps at SS. It is not a
release: its route is run 23's.

Release 1.2
-----------

Release 1.2 is the block that ``make signoff`` built from a clean checkout of
commit 83c4899: run 18 (``runs/2026-12-24-run18.rst``), with ``NUM_CORES=12`` and
``SIGNOFF_JOBS=7`` in 3 hours 1 minute. It is **not signed off**: sign-off ends
SIGNOFF OPEN with only the RTL comparison open, on its ``tool:`` row, and
``signoff run --release`` on the same database ends SIGNOFF FAIL on ``rtl`` alone.
Every other sign-off item passes. Every project check run by ``make signoff``
passes, and the target exits 0: the clock-layer report (455 trunk nets on M6 and
M7 apart from pin access, the first run to pass it), ``make clock-slew``, scan
shift, reset unknowns, scan function and the floorplan check, whose two OPEN rows
(utilization 65.6% against 65%, no M8 straps) stay in ``signoff/pending`` with
their figures and causes. The views are the ones ``make signoff`` writes from run
18's database, and the integration notes give their figures.

=================================  ==========================================
figure                             run 18 (release 1.2)
=================================  ==========================================
setup, worst (func, SS)            +9.0 ps
hold, worst                        +14.0 ps (FF)
data pins over 70 ps               none at SS, TT, FF (worst 68.99 ps, SS)
clock-network pins over 40 ps      none at SS, TT, FF (worst 37.99 ps, SS)
clock skew, clk, SS                54.7 ps (port skew 19.9 ps)
clock trunks                       12,435.8 um, 98.96% on M6 and M7, 0
                                   clock-layer problems
static IR drop                     VDD 1.00%, VSS 1.61%
power, workload                    91.48 mW
throughput, workload               54.78 Mpixel/s
standard-cell area                 15,030 um2 (65.6% of the L core)
wire length                        599,643 um, 0 router violations
DRC, LVS, equivalence, gatesim     pass
RTL comparison                     9 of 103 outputs differ (tool: row)
=================================  ==========================================

Changes since 1.1: the clock trunk nets are drawn as fixed wiring on M6 and M7 with
one via stack at each pin before detailed routing, and drawn again in the ECO
stage's reroute where a round clears them (``flow/trunk_wires.tcl``; implementation
notes, Clock trunk wiring drawn by script); the ECO stage keeps unchanged neighbours
of delay-cell nets in place, judges its last round on its own extraction and runs
more rounds while its judge lists nets; ``make signoff`` writes a fingerprint of
every stage. The pending row of the clock-layer rule is removed.

Open: the RTL comparison (tool fault, ``make scan-function`` stands in), the clock
tree as the specification draws it, the M8 straps and the utilization after
routing. The worst data pin, 68.99 ps at SS, ends a net from a tree-stage hold delay
cell 8.6 um from its load, the kind of net that failed run 16R: the limit holds with
0.01 ps to spare there. The flow does not repeat from the tree step on
(implementation notes, Repeatability); a second clean run of commit 83c4899 is the
check that the verdict repeats, and until it is recorded this release has run once.
Run 19 (``runs/2026-12-24-run19-partial.rst``) and run 20
(``runs/2026-12-24-run20-partial.rst``), clean runs of commit 83c4899, were recorded
in their ECO stages without a verdict. Run 20's fingerprint equals run 18's up to
the detailed route's first iteration, and its ECO stage shows a defect of this
release: the first round's transition repair put eight buffers on one net of a
multiplier path and round 2 opened at setup -86.8 ps, which the stage neither repairs
nor checks, so its sign-off is expected to fail on ``slack``.

After release 1.2, on main and not yet in a release run: the trunk drawing takes an
upright M1 bar that no track crosses on its centre line (design review J1), clears
beside the pins however many trunk nets it draws (J2) and orders nets and pins by
name (J6), commit 52c3f97; the tree stage moves each hold delay cell beside its loads
after its first legalization and repairs hold again (commit ce56634,
``runs/2026-12-24-delay-cells-trial.rst``).

Release 1.1
-----------

Release 1.1 is the block that ``make signoff`` built from a clean checkout of
commit 58f5b5c: run 16 (``runs/2026-12-23-run16.rst``), with ``NUM_CORES=12`` and
``SIGNOFF_JOBS=7`` in 3 hours 22 minutes. It is **not signed off**: sign-off ends
SIGNOFF OPEN with only the RTL comparison open, on its ``tool:`` row, and
``signoff run --release`` on the same database ends SIGNOFF FAIL on ``rtl`` alone.
Every other sign-off item passes. The project's own checks: ``make clock-slew``,
scan shift, reset unknowns and scan function pass; the clock-layer report fails
(1,434 problems on 455 trunk nets) and the floorplan check has two OPEN rows
(utilization 65.6% against 65%, no M8 straps); each is in ``signoff/pending`` with
its figure and cause. The views are the ones ``make signoff`` writes from run 16's
database, and the integration notes give their figures.

=================================  ==========================================
figure                             run 16 (release 1.1)
=================================  ==========================================
setup, worst (func, SS)            +8.9 ps
hold, worst                        +14.1 ps (FF)
data pins over 70 ps               none at SS, TT, FF (worst 69.7 ps, SS)
clock-network pins over 40 ps      none at SS, TT, FF (worst 37.99 ps, SS)
clock skew, clk, SS                56.4 ps (port skew 19.6 ps)
static IR drop                     VDD 0.99%, VSS 1.61%
power, workload                    91.47 mW
throughput, workload               54.78 Mpixel/s
standard-cell area                 15,029 um2 (65.6% of the L core)
wire length                        600,850 um, 0 router violations
DRC, LVS, equivalence, gatesim     pass
RTL comparison                     9 of 103 outputs differ (tool: row)
=================================  ==========================================

Changes since 1.0: the ECO stage inside ``make signoff`` in two rounds, with its
refused resizes and halfway buffers; hold met at every corner; the clock transition
step and its check (``make clock-slew``); the clock balance step; a ``BUFx24`` at
each clock pin; ``make -n signoff`` runs nothing. Open: the RTL comparison (tool
fault, ``make scan-function`` stands in), the clock-layer rule at the pins, the
clock tree as the specification draws it, the M8 straps and the utilization after
routing. The worst data transition is 0.3 ps inside its limit.

Release 1.1 does not repeat from a clean checkout. Run 16R
(``runs/2026-12-24-run16R.rst``), ``make signoff`` with the same settings from a
fresh clone of commit ce9e5d1 (the flow files of 58f5b5c; only documents and
``signoff/pending`` differ), ended SIGNOFF FAIL on ``electrical``: two pins at
72.1 ps at SS (``_109565_/A`` and ``hold14002/Y``, one net from a tree-stage delay
cell to an inverter that the ECO stage's legalization moved as an unchanged
neighbour and did not judge again), with ``rtl`` open on its ``tool:`` row. Its
setup was +15.9 ps, hold +14.0 ps, cell area 15,031 um2, 91.48 mW. The two runs had
parted before the ECO stage. The verdict above holds for run 16 only.

Release 1.0
-----------


Release 1.0 is the block that ``make signoff`` built from a clean checkout of
commit a2da154: the release run, run 8R (``runs/2026-12-22-release-run.rst``), with
``NUM_CORES=12`` in 1 hour 50 minutes. To rebuild it, check out a2da154; main has
since changed synthesis, the tree, the hold repair and ``make signoff``, which now
signs off the ECO stage's variant (run 11, ``runs/2026-12-22-run11.rst``, is not a
release: it misses hold by 1.0 ps at FF). Release 1.0 is **not signed off**:
sign-off ends SIGNOFF OPEN with two items on the pending list, ``signoff run
--release`` ends SIGNOFF FAIL on the same two, and the project's clock-layer report
fails. Every open item is in ``signoff/pending`` with its figure and reason.

Runs before release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was to bring the clock network to the specification's 40 ps on every
clock net and be built from one ``make signoff`` on a clean checkout. Run 13
(commit 362dbb7, ``runs/2026-12-23-run13.rst``) met the clock transition at SS, TT
and FF, but its sign-off failed on the port skew of ``clk`` (62.3 ps against 50 ps)
and on three data pins at SS (75.8 ps). Run 15 (commit 14c165e,
``runs/2026-12-23-run15.rst``) added the clock balance step and a second ECO round:
every clock item of sign-off passed, the port skew included, with every clock pin
within 40 ps at SS, TT and FF, but six data pins at SS (89.5 ps) stayed over the
limit, and its sign-off ended SIGNOFF FAIL (``clocks`` on a stale pending row,
``electrical`` and ``rtl`` open); ``--release`` failed on ``electrical``, ``clocks``
and ``rtl``. Run 16 (commit 58f5b5c, ``runs/2026-12-23-run16.rst``) added the ECO stage's
refused resizes and halfway buffers: its sign-off ended SIGNOFF OPEN with only the
RTL comparison open on its ``tool:`` row, every data and clock transition within
its limit, and ``--release`` failed on ``rtl`` alone; the clock-layer report fails
and the floorplan check has two OPEN rows, all three pending. Run 16 is release 1.1 (above). Changes since
1.0 that a later release will carry: the ECO stage in ``make signoff`` in two rounds,
hold met at every corner, the clock transition step and its check (``make
clock-slew``), the clock balance step, and a ``BUFx24`` at each clock pin.

Hand-off
~~~~~~~~

``make signoff`` of commit a2da154 writes the views under ``build/flow/views`` from
the routed database. The integration notes describe each of them, the corner and mode it is
for, and how it was read back.

* ``ofe.gds``, the layout, with the SRAMs as the kit's empty abstract cells;
* ``ofe.lef``, the abstract of the L, pins on the west and south edges, supply pins on
  the M9 straps, nothing in the notch;
* ``ofe.v`` and ``ofe_physical.v``, the netlist without and with fill, taps and
  decaps;
* ``lib/ofe_func_{SS,TT,FF}.lib``, timing models from the aged libraries;
* ``spef/ofe_{SS,TT,FF}.spef``, the parasitics that sign-off extracted;
* ``sdc/ofe_{func,shift}_{SS,TT,FF}.sdc``, stand-alone constraints with numeric port
  delays and loads;
* ``ofe_pins.csv``, every pin with its edge, layer and centre;
* the clock-layer report, ``build/flow/reports/asap7/ofe/base/clock_layers.txt``
  (excerpt in ``runs/2026-12-22-release-run.rst``).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the routed database, from ``build/signoff/ofe/report.json`` of that run
(``runs/signoff.csv`` of commit 3b1f39e holds its recorded figures; later runs write theirs there):

=================================  ==========================================
figure                             release run
=================================  ==========================================
setup, worst (func, SS)            +21.2 ps
hold, worst (func, FF)             +8.7 ps
setup in ``shift`` (SS)            +770.1 ps
data pins over 70 ps               32 at SS, 4 at TT, 3 at FF (open)
register clock pins over 40 ps     none (worst 26.9 ps, TT)
clock skew, port skew              71.8 ps, 16.4 ps
static IR drop                     VDD 0.78%, VSS 0.94%
power, workload                    89.28 mW
throughput, workload               54.78 Mpixel/s
cells at synthesis                 95,356
standard-cell area                 14,947 um2 (65.3% of the L core)
die                                264.06 x 176.04 um
wire length                        573,272 um, 0 router violations
DRC, LVS, equivalence, gatesim     pass
RTL comparison                     96 outputs, 7,531 registers differ (open)
=================================  ==========================================

``signoff run signoff/ofe.toml --release`` on the same database::

    SIGNOFF FAIL ofe (not signed off): 27 passed; failed: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on it: the floorplan check passes but for its two open
items (utilization 65.3% against 65%, no M8 straps), the clock-layer report fails
(1,140 problems, 92.7% of the trunk wire on M6 and M7), and the scan shift and
reset checks pass.

Known limitations
~~~~~~~~~~~~~~~~~

Each item below is on ``signoff/pending`` with its figure and reason, or is
stated in the integration notes.

* Data transitions: 32 pins over 70 ps at SS, worst the SRAM clock pin
  ``u_bank2.u_macro/clk`` at 116.2 ps. Three ECO attempts each lost setup. A fourth,
  with a slack guard, leaves 16 pins over and meets timing, and its whole sign-off
  ends SIGNOFF OPEN on the same two items, but ``make signoff`` does not run the
  ECO stage, so it is not in this release.
* RTL comparison: 96 outputs and 7,531 registers reported different, mostly from
  eight read-address registers that synthesis rebuilds without names. The fix
  (run 9) is not in this release because run 9 missed the clock transition at TT.
  ``equiv`` and the gate-level bench pass.
* Clock tree: the stock tree builder, not the tree that the specification draws.
  The tree's own buffer inputs and three SRAM clock pins exceed 40 ps at SS, which
  no sign-off check holds them to.
* Clock trunks: 7.3% of the trunk wire lies below M6, at pin landings and short
  segments.
* Supply: straps on M9 only; the floorplan check asks for M8 straps as well.
* Utilization after routing: 65.3% of the L core against the floorplan check's 65%.
* The SRAMs are the kit's abstract cells with typical-only timing, and the kit has
  no device-level LVS.
