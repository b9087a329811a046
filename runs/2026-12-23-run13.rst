Run 13: make signoff from a clean checkout with the clock transition step
=========================================================================

Run 13 is ``make signoff`` from a fresh clone of commit 362dbb7 with an empty
``build/`` and the lock beside the clone, on the 15-core machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It was meant as release 1.1. Against run 12 it carries the clock transition step of
the tree stage (a ``BUFx24`` at each clock port and every clock net at 33 ps at the
placement estimate), the ECO stage's clock step at 38 ps, the clock transition check
(``make clock-slew``) among the own checks, and ``scripts/signoff.sh``. It ran from
09:54 to 12:00 UTC (2 h 5 min). ``signoff run signoff/ofe.toml --release`` ran beside
its sign-off on the same database from 11:32 to 11:51.

Verdicts
--------

::

    FAIL  electrical   11 of 13 items passed, 271 s
        fail slew/func/SS: 3 pins over; worst u_phase.tag_stage[10][22]$_DFF_P_/SI 0.0758 ns (at most 0.07), _107602_/A 0.07573 ns (at most 0.07)
        fail slew/shift/SS: 3 pins over; worst u_phase.tag_stage[10][22]$_DFF_P_/SI 0.0758 ns (at most 0.07), _107602_/A 0.07573 ns (at most 0.07)
    FAIL  clocks       15 of 16 items passed, 660 s
        fail port_skew/func/SS/clk: 0.062264 ns (at most 0.05), u_stream_in.beat_data[3]$_DFF_P_/CLK at 0.3401, mean 0.4024; 41 of 242 port registers over
    OPEN  rtl          3 of 6 items passed, 1136 s
    SIGNOFF FAIL ofe (not signed off): 25 passed; failed: clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--release``::

    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other item passed, among them ``slack`` (setup +11.9 ps at SS, hold +12.2 ps
at FF), ``ir``, ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``bench`` and
``mutants``.

Own checks on the signed database:

* ``make clock-slew``: PASS at SS, TT and FF, the first run in which every
  clock-network pin is within 40 ps::

      class                nets    pins   over   worst ps  worst pin
      pin net                 2       4      0      19.57  ofe_clock_pin_hclk13200/A
      trunk                 274    2012      0      37.60  clkbuf_leaf_128_clk_regs/A
      clock-gate output       5      16      0      27.67  ofe_clock_repeater_72/A
      leaf                 1380   13873      0      34.26  u_velocity.flow_vector[18]$_DFFE_PP_/CLK
      SRAM pin                8      16      0      37.99  ofe_sram_pin_u_bank2_u_macro/Y
      clock_slew: SS PASS (15921 clock pins at or below 40.0 ps)

* clock-layer report: FAIL, 1,285 problems on 281 trunk nets (run 12: 1,156 on 201);
* floorplan check: all passed but its two OPEN rows (utilization 65.7%, M8 straps);
* scan shift through all eight chains, reset unknowns and scan function: PASS;
* hand-off views written and read back (func at SS: setup +11.9 ps, hold +32.6 ps).

Flow
----

The tree stage's step converged in 21 passes. The repair after the tree inserted 657
buffers and 2,848 hold cells (run 12: 631 and 2,067), global routing's repair 3,108
buffers and 46 hold cells (3,191 and 54), and detailed routing took 28 min 25 s at a
peak of 34.0 GB. The ECO stage opened 178 nets, kept 13 delay-cell nets as routed,
sized six guarded drivers, found no clock net above 38 ps, and kept both clock
ports' pin buffers::

    eco: before: setup 11.4 ps, hold 4.7 ps
    eco: 0 size steps on clock net drivers
    eco: after the hold repair: setup 11.4 ps, hold 14.0 ps
    eco: 220 new, resized or moved cells; wires of 469 nets cleared

Clocks from ``scripts/clock_report.tcl`` on the signed database with sign-off's
parasitics:

======  ======  ===========================  ==========  ==================
clock   corner  insertion delay (ps)         skew (ps)   worst clock pin
======  ======  ===========================  ==========  ==================
clk     SS      361.4 to 487.0 (mean 431.4)  125.6       37.6 ps
clk     TT      274.2 to 372.3 (mean 327.6)  98.1        33.2 ps
clk     FF      225.1 to 306.8 (mean 268.6)  81.7        32.3 ps
hclk    SS      203.8 to 213.0 (mean 208.3)  9.2         29.8 ps
hclk    TT      155.8 to 162.9 (mean 159.4)  7.0         23.0 ps
hclk    FF      128.7 to 134.8 (mean 131.7)  6.1         20.3 ps
======  ======  ===========================  ==========  ==================

Against run 12 (pass 12d) and release 1.0
-----------------------------------------

=================================  ==============  ================  ==============
figure                             run 13          run 12, pass 12d  release 1.0
=================================  ==============  ================  ==============
clock pins over 40 ps, SS/TT/FF    0 / 0 / 0       405 / 50 / 29     not taken
skew, clk, SS                      125.6 ps        54.8 ps           90.5 ps
port skew, clk, SS                 62.3 ps (FAIL)  pass              16.4 ps
data pins over 70 ps, SS           3 (75.8 ps)     0                 32
setup, SS                          +11.9 ps        +11.4 ps          +21.2 ps
hold, FF                           +12.2 ps        +2.1 ps           +8.7 ps
clock nets                         1,669           1,589             not taken
hold cells after the tree          2,848           2,067             not taken
cell area                          15,078.9 um2    14,952.7 um2      14,947 um2
utilization after routing          65.7%           65.4%             65.3%
power, workload                    91.23 mW        89.90 mW          89.28 mW
wire length                        601,800 um      600,975 um        573,272 um
clock-layer problems               1,285           1,156             1,140
=================================  ==============  ================  ==============

The clock power was not split out of the total for either run.

Causes and what is left
-----------------------

* Port skew: the transition step sizes, moves and splits nets where they are slow,
  without balancing the branches, so ``clk``'s skew more than doubled at SS and
  the stream input registers arrive up to 62 ps before the mean. A balancing step after the transition step (delay buffers at the
  heads of early branches, or sizing that keeps each level's delay) is the next
  work.
* Data transitions: three pins at SS, 75.8 ps worst, after the ECO stage. The two
  named pins share net ``_006933_``, which the ``QN`` of the scan flop
  ``u_phase.tag_stage[7][28]`` (``SDFHx1``) drives to two loads. The ECO session did
  not list it among its targets (it read it under 63 ps before the repair), so its
  transition rose in the stage's own legalization or reroute. The stage does not
  judge its result again after the reroute, and a second round on its own extracted
  result is not written yet. The third pin was not traced.
* Release 1.1 is not made: run 13 fails two sign-off items that run 12 passed.
  Release 1.0 stays the released hand-off.

.. image:: 2026-12-23-run13.png

The picture is run 13's signed database (ECO variant).
