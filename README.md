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

![routed layout](runs/2026-12-22-routed-run8.png)

The picture is run 8 after routing (run record `runs/2026-12-22-run8.rst`, flow
commit c42f67f), coloured by unit, with combinational cells attributed to the unit
whose registers they feed.

**Status: not signed off, and release 1.0 is not made.** Run 8 (flow c42f67f, RTL
29d60de) went from synthesis to GDS, and the whole sign-off ran on its routed
database in both modes. 23 checks pass, among them setup and hold at every corner,
LVS, equivalence and the gate-level bench, and `ir`, `drc` and `clocks` pass every
item except the pending rows that run 7 had needed, which are now removed. Two stay
open on their `signoff/pending` rows: data transitions (37 pins; the ECO stage cut
them to 18 on run 8's routed database but left setup at -36.9 ps, so its variant is
not the reference) and the RTL comparison. The figures below come from
the run 8 records of commit dc7f5dd.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, workload run | >= 30.7 Mpixel/s | 54.78 Mpixel/s | sign-off of run 8, c42f67f |
| core clock at SS, setup | 1.0 ns, WNS >= 0 | +15.95 ps (func), extracted | sign-off of run 8, c42f67f |
| hold at SS and FF | >= 0 | +7.7 ps worst | sign-off of run 8, c42f67f |
| AHB-Lite clock | 2.5 ns | met (within the setup figure above) | sign-off of run 8, c42f67f |
| max transition | 70 ps data, 40 ps clock | clock pins 26.8 ps worst at TT; 37 data pins over at SS, worst the SRAM clock pin `u_bank2.u_macro/clk` at 119.7 ps (open) | sign-off of run 8, c42f67f |
| static IR drop | <= 2% per rail | VDD 0.78%, VSS 0.94% | sign-off of run 8, c42f67f |
| DRC, LVS | clean | pass (the deck on 98 of 486 windows, as sign-off draws them) | sign-off of run 8, c42f67f |
| RTL against the final netlist | pass | 96 outputs and 7,529 registers reported different (open); equivalence to the synthesized netlist and the gate-level bench pass | sign-off of run 8, c42f67f |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7; supply straps on M9 only, M8 as via pads (open) | floorplan check on run 8 |
| clock trunks on M6 and M7 only | no trunk wire below M6 beyond pin access | 92.6% of 9,468 um on M6 and M7; 1,150 problems (open) | `runs/2026-12-22-clock-layers-run8.rst` |
| clock tree as drawn | pin buffer, root at the inner corner, three trunks | stock tree builder; two designed-tree attempts recorded (open) | `runs/2026-12-22-clock-tree-trials.rst` |
| SLVT share | <= 25% of cells | 2.7% of logic cells | floorplan check on run 8 |
| outline | L, 3:2, top-right quarter notched, 52% start | 264.06 x 176.04 um die; 65.3% of the L core after routing against the check's 65% (open) | floorplan check on run 8 |
| cells | <= 100,000 | 95,356 at synthesis (the plan's 50,000 replaced, specification, Size) | run 8, c42f67f |
| bench, mutants, coverage | pass, 26/30 and 14/20, 90% | pass | sign-off of run 8, c42f67f |
| scan shift through every chain | all eight | all eight pass on the routed netlist | `make scan-shift` on run 8 |
| no assertion before reset, random start | eight seeds | all pass | `make random-start`, 29d60de |

Clock figures of run 8 (extracted, `scripts/clock_report.tcl`): `clk` insertion 322.7
to 413.4 ps with 90.7 ps of skew at SS (run 7: 337.5 to 450.8 ps, 113.3 ps) and 182.0
to 258.6 ps with 76.5 ps at FF; `hclk` 6.7 ps of skew at SS and 5.8 ps at FF. Hold
repair after the tree inserted 3,342 buffers (run 7: 8,712), because the scan chains
are stitched again by clock leaf.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with the measured
size by unit), its review table (`doc/design_review.rst`), the bit-exact model, the
RTL at 49 multipliers (frozen at 86c06ab; commit 29d60de added only counters that arm
the assertions after a settled reset), the testbench and its vectors, the grade
script, the constraints by mode, the flow to GDS with the designed L floorplan, the
power grid derived in the implementation notes, the port buffers, the chain order,
the ECO stage as a scripted step, the hand-off view scripts (`make views`, run on
run 7's database), and the project's own checks, each shown to fail on bad inputs.

Open, each with its figure and reason in `signoff/pending`:
- data transitions: 37 pins at SS on run 8, worst the SRAM clock pin of `u_bank2`
  (its leaf buffer stands 66 um from the pin); the ECO variant has 18 pins over
  but misses setup by 36.9 ps, because the stage repairs without a timing check;
- the RTL comparison (`rtl`), after three attempts at keeping register names;
- the clock tree as the specification draws it, and the clock-layer rule at the pins;
- M8 supply straps, after three grids;
- utilization after routing, 65.3% against 65%.

Not done in this state: `make signoff` from a clean checkout (run 8 was built stage
by stage in one work folder), the hand-off views from run 8, `signoff run --release`,
and release 1.0.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit b76e1bf with
an empty HOME in 28 minutes 31 seconds, while an ECO route on 14 threads and the
hand-off views shared the machine, and in 18 minutes 18 seconds on commit 087f6f8
beside a global route.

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
    make eco          # transition repair on the routed database (flow variant eco)
    make signoff      # everything from a clean checkout: flow, ECO, sign-off,
                      # own checks and hand-off views
    make views        # hand-off views from a finished run (VIEWS_RESULTS)
    make cases        # regenerate the bench's vectors from the model

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Detailed routing needs about 35 GB of memory.
