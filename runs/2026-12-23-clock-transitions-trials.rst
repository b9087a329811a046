Clock transitions at the tree stage: trials on run 12's placement
=================================================================

Question: can the tree stage bring every clock net within the 40 ps clock limit,
with a margin for the difference between its placement estimate and the extraction,
and what does that cost in skew and hold cells?

Run 12's signed database had 405 clock-network pins over 40 ps at SS
(``make clock-slew``), almost all of them inputs of leaf buffers on the builder's
last H-tree level. The tree stage's own estimate already showed them:
``scripts/clock_report.tcl`` on run 12's ``4_cts.odb`` read 511 of 13,625 clock pins
over 40 ps at SS, worst 108.9 ps at ``clkbuf_leaf_9_u_phase.gated_clk/A`` (a
``BUFx12`` driving 16 leaf buffers over 99 um).

What was run
------------

Each trial copied run 12's results up to ``3_place.odb`` (flow of 39f9fcb, the same
as at the trial's commit up to placement) into a clone and ran the tree stage
(``make build/flow/results/asap7/ofe/base/4_cts.odb``, 6 or 8 threads), which is the
tree, ``flow/post_cts.tcl`` with the new step, and the repair after the tree. The
result was read by ``scripts/clock_report.tcl`` (placement estimate, clock wires on
M5) in a new session. The mark of 33 ps is derived in the implementation notes
(Clock transitions).

.. list-table::
   :header-rows: 1

   * - version
     - clock pins over 40 ps, SS
     - worst (ps)
     - skew, ``clk``, SS (ps)
     - hold cells after the tree
     - setup after the tree (ps)
   * - run 12, no step
     - 511
     - 108.9
     - 68.7
     - 2,067
     - +0.2
   * - 1: one size step a pass, clock report between passes, repeaters inside the tree
     - 2
     - 51.6
     - 142.7
     - 2,851
     - +0.5
   * - 2: as 1, with each driver sized to the mark in one pass
     - 1
     - 45.9
     - 185.6
     - 2,164
     - +0.5
   * - 3: drivers move, repeaters only at fixed drivers, ``sta::find_delays``
     - 0
     - 32.9
     - 135.0
     - 2,848
     - +0.7

Version 3 is the step in the flow (commit 362dbb7). At FF it reads 28.4 ps worst and
87.8 ps of skew on ``clk``. ``hclk`` has 10.1 ps of skew at SS in every version.

Findings
--------

* In a first form of the step, with nothing between the passes, the passes reported
  every net within the mark, while the repair session that followed read 27 nets
  over it (up to 64.2 ps) on the same database.
  The timer had not brought the delays below the new buffers up to date. In a
  copy of the step, ``report_clock_skew`` or ``sta::find_delays`` between the passes
  cured it, while ``set_propagated_clock``, a pin's ``is_clock`` property and
  ``sta::find_all_clk_nets`` did not. One trial with ``report_clock_skew`` stopped
  with signal 6 in ``ClkSkews::reportClkSkew``, so the flow uses ``sta::find_delays``.
* A repeater inside the tree adds a level below it. In version 2 a chain of
  repeaters below the builder's delay buffer ``delaybuf_4_clk`` made the ungated
  registers 70 ps later than the gated ones, hence 185.6 ps of skew.
* Version 3 moves a far driver halfway to its loads instead. Its first form let the
  repeater at the clock pin and the clones of split repeaters move as well, and
  each move lengthened the net before them, so that every second pass added a
  repeater at the pin (a pass limit ended it). Buffers at a pin, repeaters and their
  clones now keep their places.
* ``configure_cts_characterization -max_slew 30e-12`` before the tree left the
  builder's clustering and buffer count unchanged, so it is not used.

Cost and what is left
---------------------

Against run 12 at the same stage, version 3 has about twice the skew and 781 more
hold cells after the tree, at the same setup. The skew comes from sizing and
splitting that are not balanced across branches. The filter array's gated branch
is the latest (mean 487.2 ps at SS against 408.2 ps in run 12). No balancing step
follows yet. The routed figures, the clock power and the utilization after routing
come from the release run that uses this step.

.. image:: 2026-12-23-clock-transitions-trial.png

The picture is version 3's ``4_cts.odb``.
