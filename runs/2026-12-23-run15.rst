Run 15: make signoff from a clean checkout with the clock balance step
======================================================================

Run 15 is ``make signoff`` from a fresh clone of commit 14c165e with an empty
``build/`` and the lock beside the clone, on the 15-core machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It was meant as release 1.1. Against run 13 it carries the clock balance step after
the clock transition step at the tree stage, and the ECO stage in two rounds (the
second reads the first round's own extraction) whose legalization lets unchanged
cells beside a new or resized cell move. It ran from 14:46 to 17:37 UTC (2 h 51 min;
for its first 40 minutes it shared the machine with the end of run 14, the ECO trial
and a CI run, see ``runs/2026-12-23-clock-balance-trial.rst``). ``signoff run
signoff/ofe.toml --release`` ran beside its sign-off on the same database from
17:06 to 17:28.

Verdicts
--------

::

    OPEN  electrical   11 of 13 items passed, 301 s
        fail slew/func/SS: 6 pins over; worst wire1894/A 0.08952 ns (at most 0.07), u_array.u_filter_array.pixel[20][0]$_DFF_P_/D 0.08594 ns (at most 0.07)
        fail slew/shift/SS: 6 pins over; the same pins
    FAIL  clocks       16 of 17 items passed, 776 s
        fail pending/*: nothing fails under the pending row ofe:clocks: remove the row
    OPEN  rtl          3 of 6 items passed, 1286 s
        fail outputs: 9 of 103 outputs differ from the RTL (tool: row)
    SIGNOFF FAIL ofe (not signed off): 25 passed; failed: clocks; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--release``::

    FAIL  electrical   11 of 13 items passed, 319 s
    FAIL  clocks       16 of 17 items passed, 778 s
    FAIL  rtl          3 of 6 items passed, 1289 s
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``clocks`` fails only on its pending row: every clock item passed, the port skew
of ``clk`` included, and sign-off asks for the row ``ofe:clocks`` to go, which it
has (commit after this run). Every other item passed, among them ``slack`` (setup
+11.4 ps at SS, hold +12.7 ps at FF), ``ir``, ``drc``, ``lvs``, ``equiv``,
``gatesim``, ``bench`` and ``mutants``.

Own checks on the signed database:

* ``make clock-slew``: PASS at SS, TT and FF (16,269 clock pins)::

      class                nets    pins   over   worst ps  worst pin
      pin net                 2       4      0      19.53  ofe_clock_pin_hclk13200/A
      trunk                 448    2360      0      37.78  clkbuf_leaf_128_clk_regs/A
      clock-gate output       5      16      0      27.60  ofe_clock_repeater_72/A
      leaf                 1380   13873      0      34.14  u_velocity.flow_vector[18]$_DFFE_PP_/CLK
      SRAM pin                8      16      0      37.99  ofe_sram_pin_u_bank2_u_macro/Y
      clock_slew: SS PASS (16269 clock pins at or below 40.0 ps)

* clock-layer report: FAIL, 1,442 problems on 455 trunk nets (run 13: 1,285 on
  281); the balance step's delay buffers drive one buffer each, so their nets count
  as trunk nets, and the router draws them on M1 to M3;
* floorplan check: all passed but its two OPEN rows (utilization 65.6%, M8 straps);
* scan shift through all eight chains, reset unknowns and scan function: PASS;
* hand-off views written and read back (func at FF: setup +237.3 ps, hold +12.7 ps).

Flow
----

The transition step converged in 21 passes; the balance step put 174 ``BUFx4`` into
``clk``'s tree in five rounds, and the transition step's last pass changed nothing.
The repair after the tree inserted 2,104 hold cells (run 13: 2,848), global
routing's repair 3,113 buffers and 63 hold cells. The ECO stage's rounds::

    eco: round 1 on .../base
    eco: before: setup 17.5 ps, hold 5.9 ps
    eco: 184 nets with a pin above 63.0 ps
    eco: after the hold repair: setup 3.0 ps, hold 14.0 ps
    eco: 246 new or resized cells, 16411 unchanged cells beside them free to move
    eco: legalization moved new or resized cells by up to 10.76 um (wire19224), and 372 unchanged cells by up to 5.99 um
    eco: 618 new, resized or moved cells; wires of 1303 nets cleared
    eco: round 2 on .../eco1
    eco: before: setup 11.0 ps, hold 14.0 ps
    eco: 54 nets with a pin above 63.0 ps
    eco: 55 new or resized cells, 3212 unchanged cells beside them free to move
    eco: legalization moved new or resized cells by up to 7.07 um (wire19269), and 186 unchanged cells by up to 5.99 um
    eco: 241 new, resized or moved cells; wires of 405 nets cleared

Clocks from ``scripts/clock_report.tcl`` on the signed database with sign-off's
parasitics:

======  ======  ===========================  ==========  ==================
clock   corner  insertion delay (ps)         skew (ps)   worst clock pin
======  ======  ===========================  ==========  ==================
clk     SS      431.1 to 488.2 (mean 464.0)  57.1        37.8 ps
clk     TT      322.2 to 372.0 (mean 350.9)  49.8        33.4 ps
clk     FF      259.9 to 305.5 (mean 286.2)  45.6        32.5 ps
hclk    SS      204.2 to 212.7 (mean 208.7)  8.5         29.4 ps
hclk    TT      156.4 to 163.0 (mean 159.9)  6.6         23.1 ps
hclk    FF      129.4 to 135.1 (mean 132.1)  5.7         20.4 ps
======  ======  ===========================  ==========  ==================

Every branch of ``clk`` has its mean between 461.6 and 473.0 ps at SS (run 13:
375.1 to 464.7 ps).

Against run 13, run 12 (pass 12d) and release 1.0
-------------------------------------------------

=================================  ==============  ==============  ================  ==============
figure                             run 15          run 13          run 12, pass 12d  release 1.0
=================================  ==============  ==============  ================  ==============
clock pins over 40 ps, SS/TT/FF    0 / 0 / 0       0 / 0 / 0       405 / 50 / 29     not taken
skew, clk, SS                      57.1 ps         125.6 ps        54.8 ps           90.5 ps
port skew, clk                     pass            62.3 ps (FAIL)  pass              16.4 ps
data pins over 70 ps, SS           6 (89.5 ps)     3 (75.8 ps)     0                 32
setup, SS                          +11.4 ps        +11.9 ps        +11.4 ps          +21.2 ps
hold, FF                           +12.7 ps        +12.2 ps        +2.1 ps           +8.7 ps
hold cells after the tree          2,104           2,848           2,067             not taken
cell area                          15,029.8 um2    15,078.9 um2    14,952.7 um2      14,947 um2
utilization after routing          65.6%           65.7%           65.4%             65.3%
power, workload                    91.49 mW        91.23 mW        89.90 mW          89.28 mW
wire length                        601,693 um      601,800 um      600,975 um        573,272 um
clock-layer problems               1,442           1,285           1,156             1,140
=================================  ==============  ==============  ================  ==============

The clock power was not split out of the total.

Causes and what is left
-----------------------

* Port skew: met. The balance step took ``clk``'s skew at SS from 125.6 ps to
  57.1 ps in sign-off's extraction.
* Data transitions: six pins at SS, 89.5 ps worst, after the ECO stage. Five are on
  three nets that no round listed: the 26 to 31 um wires of the global-route repair's
  buffers ``wire1895`` (into ``wire1894``), ``wire3052`` (into
  ``u_array.u_filter_array.pixel[20][0]``) and ``wire12644``. The second round's
  legalization moved those unchanged buffers, one row or about 1 um, beside the
  cells it had resized, so their nets lost their wires and the router drew them
  again, slower. The sixth, ``wire10847/A`` at 71.2 ps, is on the net that the
  first round's buffer ``wire19219`` drives. Freeing the neighbours cured run 13's
  cause (a resized scan flop legalized 17.7 um away) and made this one. The stage
  now frees a neighbour only where every net on it spans 10 um or less; that change
  is tried on this run's first-round result (``runs/2026-12-23-clock-balance-trial.rst``)
  and has not been in a clean run.
* The ECO stage's first hold repair took the session's setup from +16.6 ps to
  +3.0 ps; sign-off read +11.4 ps after both rounds.
* Release 1.1 is not made: sign-off fails on ``electrical``. Release 1.0 stays the
  released hand-off.

.. image:: 2026-12-23-run15.png

The picture is run 15's signed database (ECO variant).
