Clock balance and the ECO stage's second round: trials
======================================================

Question: run 13 (``runs/2026-12-23-run13.rst``) met the 40 ps clock transition at
every corner but failed the port skew of ``clk`` at SS (62.3 ps against 50 ps) and
three data pins at SS (75.8 ps) that its ECO stage had raised itself. Does a
balancing step after the clock transition step bring the skew back, and does a
second ECO round that reads the first round's own extraction clear such pins?

Clock balance at the tree stage
-------------------------------

The trial copied run 12's results up to ``3_place.odb`` into a clone and ran the
tree stage (``make build/flow/results/asap7/ofe/base/4_cts.odb``, 6 threads) with
``flow/post_cts.tcl`` of commit 757ce23: the clock transition step, then the
balancing step (implementation notes, Clock balance), then the transition step once
more, then the repair after the tree. The result was read by
``scripts/clock_report.tcl`` in a new session at SS, TT and FF (placement estimate,
clock wires on M5). The row without the step is the previous session's trial of the
transition step alone (the tree that run 13 signed off).

.. list-table::
   :header-rows: 1

   * - tree stage
     - skew ``clk`` SS / TT / FF (ps)
     - mean insertion ``clk`` SS (ps)
     - clock pins over 40 ps
     - hold cells after the tree
     - setup after the tree's repair (ps)
   * - run 12 (no transition step)
     - 68.7 / - / -
     - 402.4
     - 511 at SS
     - 2,067
     - +0.2
   * - transition step (run 13's tree)
     - 135.0 / - / 87.8
     - 451.9
     - 0
     - 2,848
     - +0.7
   * - transition and balance steps
     - 50.8 / 46.8 / 44.6
     - 485.1
     - 0 (worst 32.9 ps at SS)
     - 2,104
     - -9.4 (one endpoint)

The balancing step inserted 174 ``BUFx4`` in five rounds into ``clk``'s tree and
none into ``hclk``'s (10.1 ps of skew at SS). Its measured delay per buffer was 29.4
to 31.5 ps. Every branch's mean at SS then lay between 480.9 ps
(ungated, lower right) and 491.6 ps (``u_stream_out``'s gate); before it, between
375.1 and 464.7 ps. The earliest register, ``u_warp.horizontal_top[9]`` at
454.1 ps, hangs on a split net that also drives four buffers, which the step does
not delay apart from them. A first version counted the tree builder's dummy loads
(``clkload*``) as sinks; they read 420 to 460 ps after the step and set the earliest
arrival in its log. They are no sinks in the version that was committed.

.. image:: 2026-12-23-clock-balance-trial.png

Run 14: stopped in the ECO stage
--------------------------------

Run 14 was ``make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from
a clean clone of 757ce23, started at 13:36 UTC. Its ECO stage's first detailed
route was killed at about 15:00 for want of memory: the second ECO trial below was
routing beside it (29 GB each on the 47 GB machine). The run ended with make's
error 2, and nothing of it was signed off. Its routed database
(``base/6_final.odb`` with the flow's own extraction), read by
``scripts/clock_report.tcl``:

::

    clk: insertion delay 430.5 to 487.6 ps (mean 463.7), skew 57.1 ps at SS
    clk: worst clock pin transition 38.8 ps at u_velocity.flow_vector[18]$_DFFE_PP_/CLK; 0 of 13875 pins over 40.0 ps
    clk: insertion delay 259.3 to 305.4 ps (mean 286.1), skew 46.1 ps at FF
    hclk: insertion delay 128.9 to 135.5 ps (mean 131.9), skew 6.5 ps at FF

Its first ECO round read 192 nets above 63 ps, four of them guarded, and its hold
repair took the session's setup from +14.9 ps to +1.8 ps (run 13: +11.4 ps before
and after). The routed database of run 15 (14c165e) comes from the same inputs as
run 14's.

The ECO stage's second round
----------------------------

Both tries ran the second round alone (``OFE_ECO_ROUND=2``, 4 to 6 threads) on a
copy of run 13's ECO result (``eco``, taken as ``eco1``), and sign-off judged the
result with ``signoff run signoff/ofe.toml --only electrical,slack,clocks`` in a
folder of its own.

Try 1 (flow of 757ce23): the round found 27 nets above 63 ps, ``_006933_`` among
them at 75.6 ps, 13 of them held as routed behind the tree stage's delay cells, and
changed 19 cells (6 buffers in 5 nets, 10 sizes, 3 hold buffers). Sign-off::

    OPEN  electrical   11 of 13 items passed, 143 s
        fail slew/func/SS: 5 pins over; worst u_phase.tag_stage[7][28]$_DFF_P_/SI 0.09486 ns (at most 0.07), _107666_/A 0.09483 ns (at most 0.07)
    PASS  slack        36 of 36 items passed, 143 s

The repair had sized ``u_phase.tag_stage[7][28]`` (the driver of ``_006933_``)
from ``SDFHx1`` to ``SDFHx2``; with every unchanged cell locked the legalizer put it
17.7 um away (x 51.08 to 68.74 um), which stretched net ``_006997_`` into its
``SI``, driven by the ``QN`` of the ``SDFHx1`` ``u_phase.tag_stage[9][26]``.

Try 2 (flow of 14c165e): unchanged cells beside a new or resized cell may move
during legalization. The same 19 cells changed; the log reads::

    eco: 19 new or resized cells, 1703 unchanged cells beside them free to move
    eco: legalization moved new or resized cells by up to 7.10 um (wire20002), and 56 unchanged cells by up to 6.16 um
    eco: 75 new, resized or moved cells; wires of 136 nets cleared

Try 2 was stopped in its detailed route at 15:14, before any sign-off, so that run
15 could have the memory for its own (see run 14 above). Its result is therefore not
known from the trial; run 15 is the first run of the stage's new legalization.

Try 3 (flow of the commit after run 15) ran the second round on run 15's own
first-round result (``eco1`` of 14c165e) with a neighbour freed only where every
net on it spans 10 um or less (8 threads)::

    eco: 55 new or resized cells, 1548 unchanged cells beside them free to move
    eco: legalization moved new or resized cells by up to 12.58 um (u_phase.y_stage\[4\]\[19\]$_DFF_P_), and 68 unchanged cells by up to 4.54 um
    eco: 123 new, resized or moved cells; wires of 194 nets cleared

Sign-off ``--only electrical,slack`` on the result::

    OPEN  electrical   11 of 13 items passed, 186 s
        fail slew/func/SS: 2 pins over; worst u_phase.tag_stage[7][29]$_DFF_P_/D 0.07651 ns (at most 0.07), _107570_/Y 0.07637 ns (at most 0.07)
    PASS  slack        36 of 36 items passed, 187 s
    figures: period_ns=1 setup_slack_ns=0.011205 hold_slack_ns=0.012875

Run 15's own second round left 6 pins at 89.5 ps on the same input. The two pins
left are on one net, driven by ``_107570_``. Traced afterwards (session of
2026-12-23 from 18:42 UTC, ``odb`` on both databases): ``_107570_`` is an ``INVx1``
that drives the ``D`` of the scan flop ``u_phase.tag_stage[7][29]``; the round had
sized that flop from ``SDFHx1`` to ``SDFHx2`` (its own output ``_006932_`` was listed
at 75.1 ps), and the legalizer moved it from x 55.67 to 61.99 um (6.59 um), so the
inverter's wire grew from 18.0 to 24.6 um. Of the 32 resized cells four moved more
than 2 um: ``u_phase.y_stage[4][19]`` 12.58 um, ``u_phase.tag_stage[7][29]`` 6.59 um,
``_107631_`` 3.24 um and ``wire3049`` 2.59 um.

Try 4 (flow of the commit after this record) ran the same round on the same input
with resizes refused where the legalizer moves the cell more than 2 um: the cell goes
back to its old master and place, a ``BUFx4f`` drives its output net instead, and the
legalization runs again from the placement before it (8 threads)::

    eco: legalization 1: 55 new or resized cells, 1548 unchanged cells beside them free to move
    eco: _107631_ moved 3.24 um as INVx2_ASAP7_75t_L: back to INVx1_ASAP7_75t_L in its place, a BUFx4f on u_phase.tag_stage\[8\]\[30\]
    eco: u_phase.tag_stage\[7\]\[29\]$_DFF_P_ moved 6.59 um as SDFHx2_ASAP7_75t_L: back to SDFHx1_ASAP7_75t_L in its place, a BUFx4f on _006932_
    eco: u_phase.y_stage\[4\]\[19\]$_DFF_P_ moved 12.58 um as SDFHx2_ASAP7_75t_L: back to SDFHx1_ASAP7_75t_L in its place, a BUFx4f on u_phase.g_iteration\[4\].u_x_minus.b\[15\]
    eco: wire3049 moved 2.59 um as BUFx4_ASAP7_75t_L: back to BUFx2_ASAP7_75t_SL in its place, a BUFx4f on net3040
    eco: legalization 2: 55 new or resized cells, 1549 unchanged cells beside them free to move
    eco: wire12640 moved 3.40 um as BUFx4_ASAP7_75t_L: back to BUFx3_ASAP7_75t_L in its place, a BUFx4f on net12631
    eco: legalization 3: 55 new or resized cells, 1547 unchanged cells beside them free to move
    eco: 5 buffers in place of resizes that moved their cells
    eco: legalization moved new or resized cells by up to 10.47 um (wire19269), and 72 unchanged cells by up to 4.86 um

Sign-off ``--only electrical,slack`` on the result::

    FAIL  electrical   13 of 14 items passed, 152 s
        fail pending/*: nothing fails under the pending row ofe:electrical: remove the row
    PASS  slack        36 of 36 items passed, 152 s
    figures: period_ns=1 setup_slack_ns=0.011213 hold_slack_ns=0.013618

Every pin within the limit, the worst ``wire10856/A`` at 69.42 ps at SS (0.6 ps
inside), on net ``_009989_``: the ``QN`` of the ``SDFHx4``
``u_array.u_filter_array.g_pair.pre_even[18][2]`` and a 28.7 um wire to the buffer
``wire10856``. Both of run 15's rounds had listed that net (78.9 and 79.6 ps) and
``repair_design`` changed nothing on it. The flow's own extraction of the result
reads the same 69.4 ps. The ``FAIL`` is the stale pending row, which a trial does
not edit.

Try 5 (the flow of the same commit) adds a step after the repair: a listed net that
the session still reads above the mark (wires and extraction unchanged) gets a
``BUFx4f`` halfway between its driver and the centre of its pins above the mark,
where the driver has more than 20 ps of setup slack. On the same input (8 threads)::

    eco: target net4932 (68.7 after the repair): a BUFx4f at (149.7 52.6) drives its 1 pins above the mark
    eco: target _009989_ (79.6 after the repair): a BUFx4f at (150.9 50.8) drives its 1 pins above the mark
    eco: target _010410_ (64.6 after the repair): a BUFx4f at (148.2 48.1) drives its 1 pins above the mark
    eco: 3 target nets that the repair left get a buffer halfway
    eco: 5 buffers in place of resizes that moved their cells
    eco: legalization moved new or resized cells by up to 11.33 um (ofe_eco_split_2_r219278), and 84 unchanged cells by up to 4.86 um

The same five resizes were refused. Sign-off ``--only electrical,slack``::

    FAIL  electrical   13 of 14 items passed, 149 s
        fail pending/*: nothing fails under the pending row ofe:electrical: remove the row
    PASS  slack        36 of 36 items passed, 149 s
    figures: period_ns=1 setup_slack_ns=0.011214 hold_slack_ns=0.013578

Every pin within the limit at SS, TT and FF in both modes; the worst at SS is
``_109544_/A`` at 69.35 ps (0.65 ps inside), at TT and FF
``u_array.u_filter_array.g_pair.pre_odd[0][9]/SE`` at 53.9 ps. The net of
``_109544_/A`` was not traced. Detailed routing of the round took 23.6 minutes (peak
31.6 GB). Both steps go into the flow with this record; a clean run has not yet used
them.

