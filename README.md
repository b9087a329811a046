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

![routed layout](runs/2026-12-22-release-run.png)

The picture is the release run after routing (run 8R, built from commit a2da154;
record `runs/2026-12-22-release-run.rst`), coloured by unit, with combinational
cells attributed to the unit whose registers they feed.

**Release 1.0, not signed off.** Release 1.0 is the block that `make signoff` builds
from a clean checkout of this commit (`doc/release.rst`). The release run, run 8R,
built it from commit a2da154. Later commits change only documents, the text of the
pending list, the recorded figures and the ECO stage, which `make signoff` does not
run. Its sign-off ends SIGNOFF OPEN: 26 checks pass, among them setup and hold at
every corner, clocks, IR drop, DRC, LVS, equivalence, the gate-level bench and the
mutants, and two are open on their `signoff/pending` rows, data transitions and the
RTL comparison. `signoff run --release` fails on the same two, and the project's
clock-layer report fails. The figures below come from the release run unless a row
names another run.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, workload run | >= 30.7 Mpixel/s | 54.78 Mpixel/s | run 8R, a2da154 |
| core clock at SS, setup | 1.0 ns, WNS >= 0 | +21.2 ps (func), extracted | run 8R, a2da154 |
| hold at SS, TT and FF | >= 0 | +8.7 ps worst (FF) | run 8R, a2da154 |
| AHB-Lite clock | 2.5 ns | met (within the setup figure above) | run 8R, a2da154 |
| max transition | 70 ps data, 40 ps clock | clock pins 26.9 ps worst at TT; 32 data pins over at SS, worst the SRAM clock pin `u_bank2.u_macro/clk` at 116.2 ps (open) | run 8R, a2da154 |
| static IR drop | <= 2% per rail | VDD 0.78%, VSS 0.94% | run 8R, a2da154 |
| DRC, LVS | clean | pass (the deck on the windows that sign-off draws) | run 8R, a2da154 |
| RTL against the final netlist | pass | 96 outputs and 7,531 registers reported different (open); equivalence to the synthesized netlist and the gate-level bench pass | run 8R, a2da154 |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7; supply straps on M9 only, M8 as via pads (open) | floorplan check, release run |
| clock trunks on M6 and M7 only | no trunk wire below M6 beyond pin access | 92.7% of 9,461 um on M6 and M7; 1,140 problems (open) | clock-layer report of the release run, excerpt in `runs/2026-12-22-release-run.rst` |
| clock tree as drawn | pin buffer, root at the inner corner, three trunks | stock tree builder; two designed-tree attempts recorded (open) | `runs/2026-12-22-clock-tree-trials.rst` |
| SLVT share | <= 25% of cells | 2.7% of logic cells | floorplan check, release run |
| outline | L, 3:2, top-right quarter notched, 52% start | 264.06 x 176.04 um die; 65.3% of the L core after routing against the check's 65% (open) | floorplan check, release run |
| cells | <= 100,000 | 95,356 at synthesis (the plan's 50,000 replaced, specification, Size) | run 8R, a2da154 |
| bench, mutants, coverage | pass, 26/30 and 14/20, 90% | pass | run 8R, a2da154 |
| scan shift through every chain | all eight | all eight pass on the routed netlist | `make scan-shift`, release run |
| no assertion before reset, random start | eight seeds | all pass | `make random-start`, in CI |

Clock figures of the release run (extracted, `scripts/clock_report.tcl`): `clk`
insertion 322.3 to 412.7 ps with 90.5 ps of skew at SS (run 8: 322.7 to 413.4 ps,
90.7 ps) and 181.7 to 257.8 ps with 76.0 ps at FF; `hclk` 6.2 ps of skew at SS and
5.0 ps at FF. Sign-off's clock transition check, on the registers' clock pins,
passes at 26.9 ps worst (TT); the tree's own buffer inputs and three SRAM clock
pins are over 40 ps at SS (409 and 3 pins, worst `u_bank2.u_macro/clk` at
116.2 ps), which no sign-off check holds to 40 ps.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with the measured
size by unit), its review table (`doc/design_review.rst`), the bit-exact model, the
RTL at 49 multipliers (frozen at 86c06ab; commit 29d60de added only counters that arm
the assertions after a settled reset), the testbench and its vectors, the grade
script, the constraints by mode, the flow to GDS with the designed L floorplan, the
power grid derived in the implementation notes, the port buffers, the chain order,
the ECO stage as a scripted step, the hand-off views (`make views`, part of `make
signoff`, each read back), the integration notes (`doc/integration.rst`), release 1.0 (`doc/release.rst`), and the
project's own checks, each shown to fail on bad inputs.

Open, each with its figure and reason in `signoff/pending`:
- data transitions: 32 pins at SS, worst the SRAM clock pin of `u_bank2` (its
  leaf buffer stands 66 um from the pin). Three ECO attempts lost setup; the fourth,
  with a slack guard, leaves 16 pins over with setup at +3.2 ps on run 8R, and its
  whole sign-off is SIGNOFF OPEN on the same two items; `make signoff` still signs
  off the routed database, as release 1.0 was built
  (`runs/2026-12-22-eco-trials.rst`);
- the RTL comparison (`rtl`): synthesis rebuilds eight read-address registers
  without names (`runs/2026-12-22-rtl-diagnosis.rst`). Leaving `memory_dff` out
  took run 9 to 429 registers different and no output, but run 9 missed the clock
  transition at TT (47.5 ps on two pins) and had 73 data pins over, so the change
  is not in release 1.0. Sign-off's `equiv` (final against synthesized) and the
  gate-level bench pass;
- the clock tree as the specification draws it, and the clock-layer rule at the pins;
- M8 supply straps, after three grids;
- utilization after routing, 65.3% against 65%.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit 9aab09f with
an empty HOME in 8 minutes 54 seconds, with the machine otherwise idle, and on
85c635f in 13 minutes 58 seconds beside run 9's sign-off.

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
    make signoff      # everything from a clean checkout: the flow, the sign-off,
                      # the own checks and the hand-off views; SIGNOFF_FLAGS passes
                      # --record or --release, SIGNOFF_JOBS the sign-off's cores
    make eco          # transition repair on the routed database (flow variant eco),
                      # a stage of its own
    make views        # hand-off views from a finished run (VIEWS_RESULTS)
    make cases        # regenerate the bench's vectors from the model

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Detailed routing needs about 35 GB of memory. The release run took 1 hour 50 minutes
with `NUM_CORES=12 SIGNOFF_JOBS=7`.
