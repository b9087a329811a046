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

![routed layout](runs/2026-12-23-run12.png)

The picture is run 12's routed database before the ECO stage (built from commit
39f9fcb; record `runs/2026-12-23-run12.rst`), coloured by unit, with combinational
cells attributed to the unit whose registers they feed.

**SIGNOFF OPEN, not signed off.** Run 12 is `make signoff` from a clean checkout of
commit 39f9fcb (pass 12a); its ECO stage was then changed three times and `make
signoff` run again in the same clone each time, which redid only the ECO stage and
what follows (passes 12b, 12c and 12d; `runs/2026-12-23-run12.rst`). Pass 12d, at
commit 2b96e2b, whose ECO stage (attempt 10) is the flow's, ends SIGNOFF OPEN: every
check passes, among them data transitions, setup and hold at every corner
(+11.4 ps, +2.1 ps), clocks, IR drop, DRC, LVS, equivalence to the synthesized
netlist, the gate-level bench and the mutants, except the RTL comparison, which is
open on its `signoff/pending` row as a fault of the sign-off command: its verdict on
one netlist changes with the written form of the scan flop's function (below). The
project's own checks: the floorplan check passes with two OPEN rows, the clock-layer
report fails (pending), the scan and reset checks pass and the views read back.
Release 1.0 (`doc/release.rst`), built by run 8R from commit a2da154, is still the
block's released hand-off; run 12d has not been released. The figures below come
from pass 12d unless a row names another run.

## Targets and measured results

| target | limit | run 12, pass 12d (2b96e2b) | release 1.0, run 8R (a2da154) |
|---|---|---|---|
| throughput, workload run | >= 30.7 Mpixel/s | 54.78 Mpixel/s | 54.78 Mpixel/s |
| core clock at SS, setup | 1.0 ns, WNS >= 0 | +11.4 ps (func), extracted | +21.2 ps |
| hold at SS, TT and FF | >= 0 | +2.1 ps worst (FF), met at every corner (run 11: -1.0 ps at FF) | +8.7 ps worst (FF) |
| AHB-Lite clock | 2.5 ns | met (within the setup figure above) | met |
| max transition, clock | 40 ps at register clock pins | pass at every corner (sign-off `clocks`; run 11: 30.0 ps worst, TT) | 26.9 ps (TT) |
| max transition, data | 70 ps | met at every corner (sign-off `electrical`; pass 12b: 4 pins at SS, 76.9 ps; run 11: 19 pins) | 32 pins over, worst the SRAM clock pin `u_bank2.u_macro/clk` at 116.2 ps |
| static IR drop | <= 2% per rail | pass (sign-off `ir`; run 11: VDD 0.69%, VSS 1.24%) | VDD 0.78%, VSS 0.94% |
| DRC, LVS | clean | pass (the deck on the windows that sign-off draws) | pass |
| RTL against the final netlist | pass | 7 outputs, 7,545 registers and 31 macro inputs reported different (open, tool fault); equivalence to the synthesized netlist and the gate-level bench pass | 96 outputs, 7,531 registers |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7; supply straps on M9 only, M8 as via pads (open) | same |
| clock trunks on M6 and M7 only | no trunk wire below M6 beyond pin access | 1,156 problems on 201 trunk nets (open; run 11: 1,148, 92.5% of 10,375 um on M6 and M7) | 92.7% of 9,461 um; 1,140 problems |
| clock tree as drawn | pin buffer, root at the inner corner, three trunks | stock tree builder; three designed-tree attempts recorded (open, `runs/2026-12-22-clock-tree-trials.rst`) | stock tree builder |
| SLVT share | <= 25% of cells | 2.9% of logic cells (floorplan check) | 2.7% |
| outline | L, 3:2, top-right quarter notched, 52% start | 264.06 x 176.04 um die; 65.4% of the L core after routing against the check's 65% (open; 12a 65.3%) | 65.3% |
| cells | <= 100,000 | 94,739 at synthesis (the plan's 50,000 replaced, specification, Size) | 95,348 |
| bench, mutants, coverage | pass, 26/30 and 14/20, 90% | pass (sign-off `bench`, `mutants`, `coverage`; run 11: 26/30, 19/20, 100% of lines) | pass |
| scan shift through every chain | all eight | all eight pass on the routed netlist | all eight pass |
| no assertion before reset, random start | eight seeds | all pass (`make random-start`, in CI) | all pass |

Clock figures of run 11, not taken again for run 12 (extracted by sign-off, read by `scripts/clock_report.tcl`
on the ECO variant): `clk` insertion 341.3 to 396.3 ps with 55.0 ps of skew at SS
(release run: 322.3 to 412.7 ps, 90.5 ps) and 202.1 to 237.3 ps with 35.3 ps at FF;
`hclk` 25.9 ps of skew at SS and 18.8 ps at FF (release run: 6.2 and 5.0 ps).
Sign-off's clock transition check, on the registers' clock pins, passes at 30.0 ps
worst (TT). The tree's own buffer inputs are not held to 40 ps by any sign-off
check: 350 of them and one register clock pin are over 40 ps at SS (24 and one at
FF), worst `clkbuf_leaf_9_u_phase.gated_clk/A` at 78.0 ps, and 16 of them exceed
the 70 ps data limit that `electrical` applies.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with the measured
size by unit), its review table (`doc/design_review.rst`), the bit-exact model, the
RTL at 49 multipliers (frozen at 86c06ab; commit 29d60de added only counters that arm
the assertions after a settled reset), the testbench and its vectors, the grade
script, the constraints by mode, the flow to GDS with the designed L floorplan, the
power grid derived in the implementation notes, the port buffers, the chain order,
the ECO stage as a scripted step of `make signoff`, the hand-off views (`make
views`, part of `make signoff`, each read back), the integration notes
(`doc/integration.rst`), release 1.0 (`doc/release.rst`), and the project's own
checks, each shown to fail on bad inputs.

Closed since run 11: hold (met at every corner in run 12) and data transitions (met
at every corner in pass 12d, after ten ECO attempts; `runs/2026-12-23-run12.rst`).

Open, each with its figure and reason in `signoff/pending` unless it says otherwise:
- the RTL comparison (`rtl`), a fault of the sign-off command (pending reason
  `tool:`): on run 11's and run 12's databases it reports 7 outputs and 7,545 registers different
  with the kit's scan-flop function, and passes every item when that function is
  written without its redundant consensus term, which leaves its value unchanged in
  all eight rows (`runs/2026-12-22-rtl-diagnosis.rst`). `make scan-function` stands
  in: it evaluates the next state of every scan flop in the graded libraries and
  fails unless each is a scan multiplexer. Sign-off's `equiv` (final against
  synthesized) and the gate-level bench pass;
- the clock tree as the specification draws it, after three attempts: the best,
  attempt 3, met setup with fewer hold cells on run 10's placement but had 81.9 ps
  of skew at SS against the stock tree's 68.7 ps, because the builder's own trees
  below the trunks spread more, so the stock tree is kept
  (`runs/2026-12-22-clock-tree-trials.rst`);
- the clock-layer rule at the pins, after three attempts: 92.5% of the trunk wire on
  M6 and M7 in run 11 (1,148 problems), the rest in pin landings and M5 jogs that
  the detailed router makes below M6; routing the trunk nets alone, with no other
  signal wire, left 1,131 problems, so congestion is not the cause
  (`runs/2026-12-23-clock-layers-attempt3.rst`); run 12: 1,156 problems;
- M8 supply straps, after three grids;
- utilization after routing, after three attempts: best 65.3% (run 11 and pass
  12a; 65.4% in 12b, whose repair adds larger buffers) against 65%; the repair after global routing at its 10% transition margin adds about
  3,200 buffers (0.9 point).

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit c303290 with
an empty HOME in 13 minutes, beside an ECO pass; later commits change the ECO stage
(attempt 10, which CI does not run), the pending list and documents. The figures in
the tables come from run 12, pass 12d (flow of commit 39f9fcb, ECO stage of commit
2b96e2b), unless a row names another run.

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
    make eco          # the ECO stage alone: transition repair on the routed
                      # database (flow variant eco)
    make scan-function  # the scan flops' next state in every graded library
    make views        # hand-off views from a finished run (VIEWS_RESULTS)
    make cases        # regenerate the bench's vectors from the model

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Detailed routing needs about 35 GB of memory. The release run took 1 hour 50
minutes with `NUM_CORES=12 SIGNOFF_JOBS=7`; run 11 took 2 hours 33 minutes with the
same settings, beside other jobs.
