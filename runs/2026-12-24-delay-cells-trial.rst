Trial: hold delay cells beside their loads (2026-12-24)
=======================================================

Cause
-----

The worst data transition at sign-off has three times been the output net of a
tree-stage hold delay cell: ``hold14002`` to ``_109565_`` at 72.11 ps in run 16R,
``hold14147`` to ``_109541_`` at 68.99 ps in run 18, and ``hold14513`` to
``_109503_`` at 69.11 ps after run 19's second ECO round. Every delay cell of the
repair is an ``HB4xp67``, whose rise transition at SS is 63.8 ps into 2.88 fF and
111.5 ps into 5.76 fF (the kit's LVT SS Liberty, 20 ps input): it reaches the 70 ps
limit with about 3 fF of load. The repair places each cell between its driver and
its loads, so several micrometres of wire hang on that output, and the ECO stage can
only leave such a net (``target nets of delay cells within the limit stay as
routed``) or stop on it.

Survey
------

``scripts/trials/delay_cell_survey.tcl`` on run 20's tree database (the repaired
``4_1_cts.odb`` of the clean clone of 83c4899, copied at 18:45), placement estimate,
SS for transitions and setup, FF for hold:

=============================================  ============  ============
figure                                         as built      trial
=============================================  ============  ============
delay cells (all ``HB4xp67``)                  1,725         1,739
output nets above 55 / 60 / 63 ps at SS        56 / 6 / 3    22 / 0 / 0
worst output net at SS                         64.66 ps      58.91 ps
output nets spreading over 6 / 8 um            140 / 37      3 / 0
``net14504`` (``hold14513``), spread, SS       9.26 um, 63.08 ps  2.07 um, 41.61 ps
``net13993`` (``hold14002``)                   7.38 um, 57.57 ps  2.14 um, 41.46 ps
``net14138`` (``hold14147``)                   6.30 um, 54.36 ps  0.62 um, 36.82 ps
worst hold in the repair session               15.0 ps       15.0 ps
worst setup, survey session at SS              -11.7 ps      +1.3 ps
=============================================  ============  ============

The setup figures are not comparable: the trial's session repaired setup once more
(the survey reads the tree database with its own SDC and a single corner).

Trial
-----

``flow/cts_repair.tcl`` with the move (commit cd2c258), run as the flow runs
it (``RUN_SCRIPT=flow/cts_repair.tcl``, 3 threads) in a worktree on a copy of run
20's ``4_1_cts.odb``. That file is the one that the repair session writes back, so
the trial's input already held the first repair's delay cells: its transition repair
and first hold repair found little (4 endpoints, 4 cells). Then:

* ``cts_repair: delay cells pass 1: 1148 moved beside their loads, the farthest
  11.81 um``; pass 2 moved none (chains were already in load order).
* Worst hold after the move, before legalization: 10.9 ps (the cells' output
  wire was hold delay); the second hold repair found 10 endpoints under the 15 ps
  margin and inserted 10 cells, which the second move took beside their loads
  (9 cells, the farthest 9.10 um).
* After legalization the session reported hold +15.01 ps (``clk``) and +15.08 ps
  (``hclk``), setup +1.24 ps.

Run 21 (first form in the flow)
-------------------------------

Commit cd2c258 put the move into ``flow/cts_repair.tcl`` ahead of the step's
legalization. Run 21, ``make cts`` and then ``make signoff`` from a clean clone of
that commit at ``NUM_CORES=12``, built the tree with the move (``cts_repair: delay
cells pass 1: 979 moved beside their loads, the farthest 10.03 um``; the second hold
repair found 13 endpoints and inserted 13 cells) and was stopped by hand in its
global route (below). The survey of its tree database read worse than run 20's
without the move: 12 output nets above 60 ps at SS (run 20: 6), the worst 64.03 ps,
17 spreading over 8 um (run 20: 37). Moved among the repair's 2,725 new cells before
any of them was legal, the delay cells were pushed away from their loads again by the
legalization, up to 9.6 um.

Trial 2 (the flow's form from commit ce56634)
---------------------------------------------

The move now follows the step's first legalization, as in the trial above. Run in a
worktree from run 21's placed database through ``do-4_1_cts`` and the repair session
at 3 threads: the tree repair found 1,632 endpoints and inserted 2,104 cells, as in
run 20 at 12 threads; ``delay cells pass 1: 1146 moved``, hold after the move 10.9 ps,
the second repair 13 endpoints and 13 cells, of which 10 moved; at the end setup
-11.70 ps and hold +15.01 ps in the session (run 20 without the move: -9.39 and
+15.01 ps). The survey:

=============================================  =============  =============
figure                                         run 20 (none)  trial 2
=============================================  =============  =============
delay cells                                    1,725          1,738
output nets above 55 / 60 / 63 ps at SS        56 / 6 / 3     22 / 0 / 0
worst output net at SS                         64.66 ps       58.91 ps
output nets spreading over 6 / 8 um            140 / 37       3 / 0
worst setup / hold, survey session (SS / FF)   -11.7 / 14.8   -13.7 / 14.9
=============================================  =============  =============

The move costs about 2 ps of setup at the tree stage's estimate, which the global
route's repair meets again in the runs so far (run 20 opened the stage at -9.39 ps).

What was not run: global routing, detailed routing and the ECO stage after the
move, so no routed transition exists for it. The 22 nets still above 55 ps are
mostly chains of two delay cells a fraction of a micrometre apart, whose second cell
sees the first's slow output: wire is no longer their cause.

The move is in the flow from commit ce56634; no release run has used it yet.
