# ofe: phase-based dense optical flow engine

`ofe` computes dense optical flow for one forward camera of a front-camera ADAS
SoC. Tiles of 8-bit luma and coarse-level flow arrive on a 64-bit AXI4-Stream; the
engine warps the later frame by the upsampled coarse flow, filters both frames
with eight quadrature 7x7 Gabor kernels, turns each response into phase and
magnitude with a pipelined CORDIC, solves a per-pixel least-squares system for the
residual flow and streams out one flow vector with a confidence per pixel. A
32-bit AHB-Lite port holds the configuration and the coefficient memory. The block
is one flat level in ASAP7 at 1.0 GHz with eight SRAM macros in an L-shaped
outline.

![routed layout](runs/2026-12-25-run23E.png)

The picture is run 23E's signed database (run 23's route with the ECO stage of
commit 05e9fde; record `runs/2026-12-25-run23E.rst`), coloured by unit, with
combinational cells attributed to the unit whose registers they feed.

**Not signed off.** Main's latest layout is run 23: `make signoff` from a clean
clone of commit 30c8241, the first with the register-block reset and status
crossings mended, whose checkout was brought to 41c0b42 before the stages that read
the changed files. Its database, signed off again at commit 5b1d02e (no flow file
changed after 41c0b42; the `shift` mode now times `scan_en`), ends SIGNOFF OPEN with
only the RTL comparison open, on its `tool:` row, as release 1.2 does: every other
item passes, with setup +24.6 ps at SS, hold +13.1 ps at FF and the worst data
transition 63.0 ps at SS in mode `func`, and `scan_en` timed in mode `shift` (setup
+724.5 ps and hold +13.1 ps for the mode). The own checks that its `make signoff`
ran passed (clock-layer report, `make clock-slew`, scan shift, reset unknowns, scan
function, the floorplan check with its two OPEN rows). Run 23 is not a release: its
checkout moved during the run, and no clean run of one commit has made this layout.
`make views` at 5b1d02e wrote its hand-off views again from the same database, each
read back (`shift` +724.5 ps setup at SS, +13.1 ps hold at FF); views are build
products and are not in the repository.

Run 23E is main's ECO stage (commit 05e9fde: unchanged cells beside the drawn
trunks' stacks stay in place, the stage's slack lines read path searches) run on
run 23's routed database, then the sequence that `make signoff` runs after the flow
(`scripts/signoff.sh`). Its sign-off ends SIGNOFF OPEN with only the RTL comparison
open on its `tool:` row, 27 items passed: setup +25.0 ps at SS, hold +13.3 ps at FF,
worst data transition 63.0 ps at SS, `shift` setup +723.9 ps. Its own checks and
views passed as run 23's did. It is not a release either: its route is run 23's.

Release 1.2 is run 18, `make signoff` from a clean checkout of commit
83c4899, the first with the clock trunks drawn by the flow as fixed wiring on M6 and
M7. Its sign-off ends SIGNOFF OPEN with only the RTL comparison open, on its `tool:`
row: every other item passes, data transitions (`electrical`, 0 pins over 70 ps,
worst 68.99 ps at SS) and every clock item included. Every own check that `make
signoff` runs passes and the target exits 0: the clock-layer report (0 problems on
455 trunk nets, for the first time), `make clock-slew` (every clock-network pin within
40 ps at SS, TT and FF), scan shift, reset unknowns, scan function, and the
floorplan check with its two OPEN rows (65.6%, M8 straps). `signoff run --release`
on the same database fails on `rtl` alone. Run 18 is release 1.2 (`doc/release.rst`,
commit 83c4899); the integration notes (`doc/integration.rst`) and the views come
from its database. Release 1.1 (run 16, commit 58f5b5c) is the previous hand-off.
Release 1.2 has run once: a second clean run of its commit, run 19, was in its ECO
stage's third round when it was last read (`runs/2026-12-24-run19-partial.rst`; its
judge had stopped a hold delay cell's net at 69.1 ps after round 2), so release 1.2
is not yet shown to repeat.

**Release 1.1 does not repeat.** A second clean `make signoff` of its flow, run 16R
(commit ce9e5d1, whose flow files are 58f5b5c's; `runs/2026-12-24-run16R.rst`),
ended SIGNOFF FAIL on `electrical`: two pins at 72.1 ps at SS on `net13993`, from a
tree-stage delay cell to an inverter that the ECO stage's legalization moved as an
unchanged neighbour and did not judge again, with setup +15.9 ps and hold +14.0 ps.
The two runs had parted before the ECO stage (its opening lines read setup 18.0 ps,
hold 5.7 ps and 200 nets above the mark, against run 16's 17.1, 6.3 and 196). So the
statement that `make signoff` of release 1.1's commit ends SIGNOFF OPEN on the
`tool:` row alone held for run 16 and not for run 16R.

**Run 17** is `make signoff` from a clean checkout of commit b72e486, whose ECO stage
keeps neighbours of delay-cell nets in place and judges its last round on its own
extraction, running more rounds while the judge lists nets (implementation notes, ECO
stage). Its sign-off ends SIGNOFF OPEN with only the RTL comparison open on its
`tool:` row, `--release` fails on `rtl` alone, and the own checks are as in run 16
(clock-layer report 1,460 problems, floorplan OPEN rows). The judge stopped one net at
92.7 ps after the second round, and the third round cleared it; the worst data
transition at sign-off is 68.3 ps at SS, setup +14.8 ps, hold +14.2 ps. Run 17 is
not a release: it has run once from its commit. The flow does not repeat from the tree
step on (implementation notes, Repeatability: the step writes the same design with its
objects in another order each time, and global routing follows that order), so
`make signoff` writes a fingerprint of every stage (`build/flow/fingerprint.txt`,
`scripts/fingerprint.py --compare` for two runs).

## Targets and measured results

| target | limit | run 23E, main (ECO stage of 05e9fde on run 23's route) | run 18, release 1.2 (83c4899) | run 17 (b72e486) | run 16 (58f5b5c) | release 1.0, run 8R (a2da154) |
|---|---|---|---|---|---|---|
| throughput, workload run | >= 30.7 Mpixel/s | 54.78 Mpixel/s | 54.78 Mpixel/s | 54.78 Mpixel/s | 54.78 Mpixel/s | 54.78 Mpixel/s |
| core clock at SS, setup | 1.0 ns, WNS >= 0 | +25.0 ps (func), extracted; `shift` +723.9 ps | +9.0 ps (func), extracted | +14.8 ps (func), extracted | +8.9 ps (func), extracted | +21.2 ps |
| hold at SS, TT and FF | >= 0 | +13.3 ps worst (FF) | +14.0 ps worst (FF) | +14.2 ps worst | +14.1 ps worst | +8.7 ps (FF) |
| AHB-Lite clock | 2.5 ns | met | met | met | met (within the setup figure) | met |
| max transition, clock | 40 ps on every clock net at SS, TT and FF | met: 0 of 16,470 clock-network pins over at any corner, worst 35.99 ps at SS (`make clock-slew`) | met: 0 of 16,269 clock-network pins over at any corner, worst 37.99 ps at SS (`make clock-slew`) | met: 0 of 16,269 clock-network pins over at any corner (`make clock-slew`) | met: 0 of 16,269 clock-network pins over at any corner, worst 37.99 ps at SS (`make clock-slew`) | not taken; sign-off `clocks` at register pins 26.9 ps (TT) |
| port skew at port registers | sign-off `clocks`, 50 ps | pass (port skew of `clk` 19.9 ps at SS in `func`) | pass (port skew 19.9 ps, skew of `clk` 54.7 ps at SS) | pass (port skew 19.1 ps, skew of `clk` 56.3 ps at SS) | pass (skew of `clk` 56.4 ps at SS, run 13 failed at 62.3 ps port skew) | 16.4 ps |
| max transition, data | 70 ps | met at every corner, worst 63.0 ps at SS | met at every corner, worst 68.99 ps at SS (a hold delay cell's net, see open items) | met at every corner, worst 68.3 ps at SS | met at every corner, worst 69.7 ps at SS (run 15: 6 pins over, 89.5 ps) | 32 pins over |
| static IR drop | <= 2% per rail | pass (worst rail 1.38%) | pass (VDD 1.00%, VSS 1.61%) | pass (1.61%) | pass (sign-off `ir`) | VDD 0.78%, VSS 0.94% |
| DRC, LVS | clean | pass | pass | pass | pass | pass |
| RTL against the final netlist | pass | open, tool fault: 9 outputs and 7,553 registers, as run 23 at 5b1d02e and twice more on run 23's database at 7008447 (`signoff/pending`) | open, tool fault, same figures | open, tool fault, same figures | open, tool fault (`signoff/pending`); equivalence to the synthesized netlist and the gate-level bench pass | 96 outputs, 7,531 registers |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7; supply straps on M9 only, M8 as via pads (open) | same | same | signals M2 to M7; supply straps on M9 only, M8 as via pads (open) | same |
| clock trunks on M6 and M7 only | no trunk wire below M6 beyond pin access | met: clock-layer report PASS, 533 trunk nets, apart from 2,546 pin accesses | met: clock-layer report PASS, 455 trunk nets, 98.96% of 12,435.8 um on M6 and M7, the rest in 2,380 pin accesses | 1,460 problems on 455 trunk nets (router's trunks) | 1,434 problems on 455 trunk nets (open, four attempts) | 1,140 |
| clock tree as drawn | pin buffer, root at the inner corner, three trunks | stock tree builder below the drawn trunks, with a `BUFx24` at each clock pin (open) | same | same | stock tree builder with a `BUFx24` at each clock pin; root and trunks not built (open) | stock tree builder |
| SLVT share | <= 25% of cells | 2.5% of logic cells | not counted | not counted | 2.8% of logic cells | 2.7% |
| outline | L, 3:2, top-right quarter notched, 52% start | 65.3% of the L core (open) | 65.6% of the L core (open) | 65.6% of the L core (open) | 264.06 x 176.04 um die; 65.6% of the L core after routing against the check's 65% (open) | 65.3% |
| cells | <= 100,000 | 94,859 at synthesis | 94,739 at synthesis | 94,739 at synthesis | 94,739 at synthesis | 95,348 |
| bench, mutants, coverage | pass | pass (sign-off) | pass (sign-off) | pass (sign-off) | pass (sign-off) | pass |
| scan shift through every chain | all eight | all eight pass | all eight pass | all eight pass | all eight pass | all eight pass |
| no assertion before reset, random start | eight seeds | in CI | in CI | in CI | all pass (`make random-start`, in CI) | all pass |

Clock figures of run 18 (`scripts/clock_report.tcl` on the signed database with
sign-off's parasitics): `clk` insertion 429.0 to 483.7 ps with 54.7 ps of skew at SS,
320.1 to 367.5 ps with 47.4 ps at TT and 258.1 to 301.4 ps with 43.3 ps at FF; `hclk`
205.6 to 213.2 ps with 7.6 ps at SS, 157.3 to 163.7 ps with 6.3 ps at TT and 129.9 to
135.5 ps with 5.7 ps at FF. Run 17 had 56.3 ps of skew on `clk` at SS and run 16 56.4
ps; the integration notes give release 1.2's views' latencies.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with the measured
size by unit), its review table (`doc/design_review.rst`), the bit-exact model, the
RTL at 49 multipliers (frozen at 86c06ab; commit 29d60de added only counters that arm
the assertions after a settled reset), the testbench and its vectors, the grade
script, the constraints by mode, the flow to GDS with the designed L floorplan, the
power grid derived in the implementation notes, the port buffers, the chain order,
the ECO stage as a scripted step of `make signoff`, the hand-off views (`make
views`, part of `make signoff`, each read back), the integration notes
(`doc/integration.rst`), releases 1.0, 1.1 and 1.2 (`doc/release.rst`), and the project's own
checks, each shown to fail on bad inputs.

Closed since run 12: the clock transition on every clock net (met at SS, TT and FF
in runs 13 and 15 by the tree stage's transition step), with its own check, `make
clock-slew`, part of `make signoff` and shown to fail on broken inputs
(`doc/layout_checks.rst`); `make -n signoff` now only prints (the sequence of
checks is in `scripts/signoff.sh`). Closed since run 13: the port skew of `clk`, met
in run 15 by the clock balance step after the transition step (implementation
notes, Clock balance; `runs/2026-12-23-run15.rst`). Closed since run 15: data
transitions, met at every corner in run 16 (worst 69.7 ps at SS, 0.3 ps inside the
limit) by the ECO stage's refused resizes and halfway buffers (implementation notes,
ECO stage; `runs/2026-12-23-run16.rst`). Closed since run 16: the ECO stage judges
its own last round and fails naming any pin that it would hand over the limit, and
an unchanged neighbour of a delay-cell net stays in place (run 17, tested by
`tests/test_eco_stage.py` in CI and `make test-eco-judge`); every run writes a
fingerprint of its stages. Closed since run 17: the clock-layer rule, met in run 18
by the trunk drawing in the route stage and the ECO stage's reroute
(`flow/trunk_wires.tcl`; `runs/2026-12-24-clock-layers-attempt5.rst` and
`runs/2026-12-24-run18.rst`), tested on a small block in CI (`make test-trunk-wires`,
a net that cannot be drawn stops it with its name) and on the gcd layout case, whose
`trunk` build now passes the clock-layer report.

Open, each with its figure and reason in `signoff/pending` unless it says otherwise:
- the RTL comparison (`rtl`), a fault of the sign-off command (pending reason
  `tool:`): on run 11's and run 12's databases it reports 7 outputs and 7,545 registers different
  with the kit's scan-flop function, and passes every item when that function is
  written without its redundant consensus term, which leaves its value unchanged in
  all eight rows (`runs/2026-12-22-rtl-diagnosis.rst`). On run 23's database three
  runs gave three verdicts from byte-identical miters: 429 registers
  different at 41c0b42, 9 outputs, 7,553 registers and 41 macro inputs at 5b1d02e,
  and 9 outputs and 7,565 registers in the `--release` run
  (`runs/2026-12-25-run23.rst`); tried again at 7008447, two runs of `rtl` alone on
  that database and run 23E's sign-off all gave the 5b1d02e verdict. `make scan-function` stands
  in: it evaluates the next state of every scan flop in the graded libraries and
  fails unless each is a scan multiplexer. Sign-off's `equiv` (final against
  synthesized) and the gate-level bench pass;
- the clock tree as the specification draws it, after three attempts: the best,
  attempt 3, met setup with fewer hold cells on run 10's placement but had 81.9 ps
  of skew at SS against the stock tree's 68.7 ps, because the builder's own trees
  below the trunks spread more, so the stock tree is kept
  (`runs/2026-12-22-clock-tree-trials.rst`); the strong buffer at each clock pin is
  built since commit 362dbb7;
- repeatability: two clean runs of one commit part at the tree step, whose database
  holds the same design with its objects in another order each time (implementation
  notes, Repeatability; a round trip of the tree's database through DEF, which
  would give one order, is not tried); the ECO stage's judge makes the sign-off's
  transition verdict independent of that spread, but no commit has yet been run
  clean twice with the same verdict, release 1.2's included. Run 20, the third
  clean run of 83c4899, was in its ECO stage when these files were written
  (`runs/2026-12-24-run20-partial.rst`): its fingerprint equals run 18's up to the
  tree step's database checksum, its global route lines are the same, and it parts
  at the detailed route's first iteration (25,363 violations against 25,567); its
  ECO stage opened at setup 21.9 ps, hold 9.0 ps and 171 nets above the mark (run
  18: 22.8, 9.0, 176; run 19: 21.4, 9.0, 164). Ten runs of the tree stage from run
  23's placed database, at 4 threads and at one, with the kernel's address
  randomization on and off, all wrote the same design and no setting gave one object
  order: one thread with randomization off gave two databases in four runs
  (`runs/2026-12-25-tree-order-trials.rst`);
- the ECO stage's transition repair could cost setup unchecked, a defect of release
  1.2 that run 20 shows: its first round split a 28.6 um net from the AOI211x1
  `_169533_` with eight `BUFx4f` (about 170 ps), since the repair judges the nets it
  creates without parasitics, and round 2 opened at setup -86.8 ps on the extracted
  database. On main since commit 47fd9df each round checks setup after its repair,
  takes its buffers back by name on paths below zero, puts one halfway buffer where
  the driver's slack covers the wire that the session cannot see, and stops the stage
  naming the path if setup is still negative (`make test-eco-setup` on the gcd case
  fails on release 1.2's script and passes). The session reads changed nets without
  wires, so the check can miss a path that the reroute's extraction puts below zero,
  and the judge does not check setup. In run 23 the check took back a five-buffer
  chain in round 1, and round 2 opened at +20.8 ps on round 1's extraction; the
  -767.0 ps that its log reads after round 1's halfway buffers comes from OpenSTA's
  worst-slack query alone: run again, every path search in that session (the ones
  the checks use) reads -35.0 ps there, and no path end has -767 ps; why the query
  holds it until the hold repair was not found. Since commit 05e9fde the stage's
  `eco:` slack lines read path searches (run 23E: -35.0 ps there);
- the data transition margin on nets from the tree stage's hold delay cells: run
  18's worst pin, `_109541_/A` at 68.99 ps at SS, ends a net from an `HB4xp67` 8.6 um
  away, which the ECO stage's first round repaired only to 68.9 ps and its judge
  passed at its 69 ps limit; run 16R failed on a net of the same kind at 72.1 ps,
  and in run 19 the judge stopped one at 69.1 ps after round 2.
  The cause, the tree stage's hold repair placing weak `HB4xp67` cells several
  micrometres from their loads, is addressed on main after release 1.2 (commit
  ce56634: each delay cell moved beside its loads after the first legalization,
  hold repaired again): on the tree stage's placement estimate the delay-cell nets
  above 60 ps at SS went from 6 to 0 (`runs/2026-12-24-delay-cells-trial.rst`).
  Its first form (cd2c258, moved before legalization) made it worse in run 21's
  tree (12 nets). Run 23 is the first routed run with the corrected form: its ECO
  stage opened with 110 nets above the 63 ps mark (run 18: 176), and its worst data
  pin at sign-off is 63.0 ps at SS; one run is no proof of the margin;
- the trunk drawing's review findings (`doc/design_review.rst`): none was fixed in
  release 1.2. On main after it, J1 (a buffer resized at an even site found no
  access point and stopped the ECO stage; a small case in `make test-trunk-wires`
  fails on release 1.2's script and passes), J2 (past 20 trunk nets the drawing
  cleared nothing beside their pins; on run 20's routed database release 1.2's
  script left 14 of 21 cleared nets undrawn, the fix drew all 21) and J6 (drawing
  order by database order) are fixed, and run 23 drew all 533 of its trunk nets
  with them (clock-layer report PASS). J3 (fixed
  trunk stacks are not checked against cells that the ECO legalization moves
  beside them) is fixed for unchanged cells since commit 05e9fde, which holds them
  in place (run 23E: 250 and 257 held in round 1); new and resized cells still move
  beside stacks, and a trial census (`scripts/trials/stack_census.tcl`) found no cell
  metal within 18 nm of a trunk shape on run 23's and run 23E's signed databases.
  J4 and J5 stay open;
- the tree stage judges drawn trunk nets by the placement estimate rather than the
  drawing's wire model; on the trial the extracted drawn trunks read at most 1.09
  times the estimate, inside the 1.2 that its 33 ps mark allows
  (`runs/2026-12-24-clock-layers-attempt5.rst`);
- M8 supply straps, after three grids;
- utilization after routing, after three attempts: 65.6% in runs 16, 17 and 18, 65.3%
  in run 23 (best 65.3%, runs 11 and 23 and pass 12a) against 65%; the repair after global routing at its 10%
  transition margin adds about 3,100 buffers (0.9 point), and the transition
  step's buffers and hold cells add 0.3 point.

Main after release 1.2 (not yet in a release run):
- the RTL's register-block reset and status crossings (commit 9f385da; design
  review C3, N5 and K1 to K3): `COEF_DATA0` to `COEF_DATA7` keep their values over
  a register-block reset; a transfer after an `hresetn` pulse of any length is held
  until the registers hold their reset values; a reset handshake on each bridge
  keeps the core from taking a command or bundle while the register block drops or
  reloads it; `STATUS.BUSY` counts every beat in the output FIFO; `ACTIVE_VALID`
  and `ACTIVE_SET` cross as one field. The testbench's `bus_reset` sweeps and its
  `busy` run fail on release 1.2's RTL and pass on main (`doc/verification.rst`);
- `scan_en` timed in the `shift` mode at 100 MHz (it was held by case analysis in
  both modes), against a virtual clock for the tester's strobe, since it reaches
  registers of both clocks (commit 5b1d02e; design review K3);
- the ECO stage's setup check (above), the trunk drawing's fixes for J1, J2 and J6
  (commit 52c3f97) and the tree stage's delay cells beside their loads (commits
  cd2c258 and ce56634);
- the interface specification, specification and integration notes corrected where
  they stated behaviour that the RTL does not have, and completed where they left
  it open.

Release 1.2 is commit 83c4899; its flow files are the ones that runs 18, 19 and 20
used. Run 21 (cd2c258) was stopped by hand at its global route on a slower machine.
Run 23 is `make signoff` from a clean clone of commit 30c8241, the first with the new
RTL, whose checkout was brought to commit f56adb1 (the ECO stage's setup check)
during its global route and to 41c0b42 (a testbench sweep) during its detailed
route, each before the stage that reads the changed files
(`runs/2026-12-25-run23.rst`, picture `runs/2026-12-25-run23.png`). It is the first
routed run with the tree stage's delay cells beside their loads, the trunk
drawing's fixes and the ECO stage's setup check. Its ECO stage opened at setup
20.1 ps, hold 7.8 ps and 110 nets above the mark (run 18: 22.8, 9.0 and 176), its
setup check took back a five-buffer chain, and its judge passed after round 2 with
the worst data pin at 63.00 ps. Its first sign-off (at 41c0b42) failed `crossings`
and `slack` in the `shift` mode only, on that commit's `scan_en` constraint: its
input delay was on `clk` alone, so its paths to the 456 `hclk` scan flops fell
under the 1 ns crossing bound (-3.0 ns at SS), and the reset pins' crossings had no
entry for that mode. A 7 ns bound (commit 819fa1b) is refused by the limits, and
false paths (commit fb08bec) fail `exceptions` and `constrained`. Commit 5b1d02e
lists the reset crossings for the `shift` mode and times `scan_en` against the
tester's strobe; its sign-off of the same database ends SIGNOFF OPEN on the `tool:`
row alone (above and the run record). `signoff run --release` on the same database at 5b1d02e fails on `rtl` alone (27 items passed), as on release 1.2.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit aa0ccf0 with
an empty HOME in 18 min 26 s (and on d4ca9df in 17 min 26 s). Later commits change
this line only. The figures in the
tables come from run 18 (commit 83c4899) unless a column names another run; the
first column's from run 23E (commit 05e9fde's ECO stage on run 23's route).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3
with KLayout's module (`$PYTHON_EXE`) for the pictures and the GDS read-back.

    make ci           # the test command: model self-test, vectors, warp unit test,
                      # random-start bench, script tests, reset unknowns,
                      # signoff lock/design/bench/coverage/mutants, flow to global
                      # placement, early sign-off and the floorplan check
    make place        # synthesis, floorplan and placement under build/flow
    make final        # on through the tree, its repair and routing to GDS
    make signoff      # everything from a clean checkout: the flow, the ECO stage,
                      # the sign-off of its variant, the own checks and the hand-off
                      # views; SIGNOFF_FLAGS passes --record or --release,
                      # SIGNOFF_JOBS the sign-off's cores
    make clock-slew   # every clock-network pin against 40 ps at SS, TT and FF,
                      # on the signed database and its sign-off parasitics
    make eco          # the ECO stage alone: transition repair on the routed
                      # database in two rounds (flow variants eco1 and eco)
    make scan-function  # the scan flops' next state in every graded library
    make views        # hand-off views from a finished run (VIEWS_RESULTS)
    make cases        # regenerate the bench's vectors from the model

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Detailed routing needs about 35 GB of memory. The release run took 1 hour 50
minutes with `NUM_CORES=12 SIGNOFF_JOBS=7`; run 13 took 2 hours 5 minutes with the
same settings, beside a `--release` sign-off, run 15, with the second ECO round,
2 hours 51 minutes, its first 40 minutes on a shared machine, run 16 3 hours 22 minutes, and
run 17, whose ECO stage ran three rounds, 4 hours 2 minutes on a machine shared for its first two hours,
and run 18, the release run of 1.2, 3 hours 1 minute beside a trial route for its first 47 minutes.
