Run 11: the release flow with the RTL names, the clock fixes, the hold delay cells and the ECO stage
====================================================================================================

Run 11 is ``make signoff`` from a fresh clone of commit 087607e with an empty
``build/`` (a link to a new folder) and the lock beside the clone, on the 15-core
machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It differs from release run 8R (``2026-12-22-release-run.rst``) in four ways, each
taken from an earlier run's cause:

* synthesis leaves ``memory_dff`` out, so the read-address registers keep their RTL
  names (run 9, ``2026-12-22-rtl-diagnosis.rst``);
* after the tree, a ``BUFx12`` beside each SRAM clock pin more than 30 um from its
  leaf buffer (three: ``u_bank0``, ``u_bank2``, ``u_flowbuf``), and a ``BUFx4`` beside
  each register clock pin more than 35 um from its driver (three, among them run 9's
  ``u_warp.vertical_lane[1]``, 63.7 um from a ``BUFx12``);
* the hold repair after the tree may use the delay cells ``HB1xp67`` to ``HB4xp67``;
* ``make signoff`` runs the ECO stage (attempt 5, ``2026-12-22-eco-trials.rst``) and
  signs off its variant.

Run 10 was the same flow without the delay cells (commit a1d9eda), stopped after
global routing once run 11 had started. Its placement served the delay-cell trial
and the designed tree's attempt 3 (``2026-12-22-clock-tree-trials.rst``).

Flow
----

The run started at 21:33 UTC. The flow took 98 minutes to the routed GDS, beside
run 10's global routing and two three-thread trials, and the ECO stage 24 minutes.
Synthesis gave 94,739 cells (run 8R: 95,348). The steps that add buffers:

=================================  ==============  ==============  ==============
step                               run 8R          run 10          run 11
=================================  ==============  ==============  ==============
repair after placement and tree    677             631             631
hold repair after the tree         3,287 buffers   3,559 buffers   2,067 cells
repair after global routing        3,165           3,224           3,191
hold repair after global routing   55              62              54
setup after global routing         +1.19 ps        +0.06 ps        +1.13 ps
utilization after global routing   65.33%          65.51%          65.31%
=================================  ==============  ==============  ==============

Detailed routing ran 38 min 41 s at a peak of 34.0 GB (24,372 violations after the
first pass, then 3,911, 2,610, 71, 7, 7 and 0). The ECO session read setup +9.8 ps
and hold +10.8 ps, found 176 transition misses on the 178 nets with a pin above
63 ps, resized 135 cells and inserted 77 buffers in 55 nets. Four nets stayed
closed by the slack guard; one driver took a size step, and three have no larger
cell::

    eco: guarded u_array.u_filter_array.g_pair.g_even_multiplier[20].product_next[19] 112.5
    eco: guarded u_array.u_filter_array.g_pair.g_even_multiplier[22].product_next[19] 135.5
    eco: _169533_ (AOI211x1_ASAP7_75t_SL) has no larger cell for u_array.u_filter_array.g_pair.g_even_multiplier[20].product_next[19]
    eco: _169578_ (AOI211x1_ASAP7_75t_SL) has no larger cell for u_array.u_filter_array.g_pair.g_even_multiplier[22].product_next[19]
    eco: 215 new, resized or moved cells; wires of 485 nets cleared
    eco_route: attempt 1 routed

Sign-off
--------

In ``build/signoff/ofe`` of the clone (20 minutes)::

    OPEN  electrical   7 of 13 items passed, 302 s
        fail slew/func/SS: 19 pins over; worst wire285/A 0.1355 ns (at most 0.07), _169578_/Y 0.1346 ns (at most 0.07)
        fail slew/func/TT: 4 pins over; worst wire285/A 0.09669 ns (at most 0.07), _169578_/Y 0.0953 ns (at most 0.07)
        fail slew/func/FF: 2 pins over; worst wire285/A 0.07804 ns (at most 0.07), _169578_/Y 0.07621 ns (at most 0.07)
    FAIL  slack        34 of 36 items passed, 310 s
        fail hold/func/FF: -0.00102 ns (at least 0), scan_in[2] to u_array.u_coef_port.stage_hold[49]$_DFFE_PP_/SI; 1 of 23277 endpoints miss
    PASS  clocks       16 of 16 items passed, 660 s
    OPEN  rtl          3 of 6 items passed, 1140 s
        fail outputs: 7 of 103 outputs differ from the RTL: hreadyout, hresp, irq, m_axis_tvalid, hrdata[2] and 2 more
        fail registers: 7545 of 11370 registers' next states differ from the RTL: ...
        fail macros: 31 of 790 macro inputs differ from the RTL: ...
        note: 122 registers of the RTL have no partner: ...
    SIGNOFF FAIL ofe (not signed off): 25 passed; failed: slack; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` beside it (``build/signoff/release``, 20 minutes) failed on
the same three: ``SIGNOFF FAIL ofe (not signed off): 26 passed; failed: rtl, slack,
electrical``.

What each miss comes from:

* **Clock transitions pass** (30.0 ps worst against 40 ps; run 9 47.5 ps at TT), and
  no SRAM clock pin is among the data pins over 70 ps (run 8R: ``u_bank2`` at
  116.2 ps).
* **Data transitions.** Four of the 19 pins lie on the ``product_next[19]`` nets of
  two filter multipliers (111.7 to 135.5 ps), driven by ``AOI211x1`` cells (SLVT, no
  larger size) with under 50 ps of setup slack, which the ECO stage's guard leaves
  closed. The other 15 are inputs of ``u_phase``'s leaf clock buffers (70.5 to
  78.0 ps) and one of ``hclk``'s (70.02 ps), on upper-level clock nets, which no repair
  step touches.
* **Hold at FF, -1.02 ps** on one scan input. Its input delay counts from the clock
  arrival at a register near the mean (189 ps at FF), the capturing flop is clocked
  at 217 ps, and the path is three buffers (39 ps). The ECO session's worst hold,
  with the flow's extraction on both corners, was +10.8 ps; sign-off extracts each
  corner on its own.
* **RTL comparison.** The figures are those of the placement stages with the scan
  flops (``2026-12-22-rtl-diagnosis.rst``), and the comparison is decided by the
  written form of the scan flop's next state. The same check on this database, with
  the corners read from a copy of the graded libraries whose scan flops' next state
  is written ``(!D * !SE) + (SE * !SI)`` (equal to the kit's form in all eight
  rows), passed every item in 364 s (``2026-12-22-rtl-diagnosis.rst``).

Project checks
--------------

* floorplan check: every item passes but ``utilization`` (65.3% of the L core,
  32,981 um2, against 65%) and ``layers`` (no M8 straps), both OPEN on their rows;
* clock layers: FAIL, 1,148 problems on 201 trunk nets; 92.5% of 10,375 um of trunk
  wire on M6 and M7 (run 8R: 1,140 problems, 92.7% of 9,461 um);
* scan shift: all eight chains pass; reset unknowns: pass;
* scan function: pass, every scan flop of the nine graded sequential libraries is
  a scan multiplexer in all eight rows, with the redundant term ``(!D * !SI)``;
* views: written from the ECO variant and read back.

Figures
-------

=========================  ========================  ========================
figure                     run 8R (a2da154)          run 11 (087607e)
=========================  ========================  ========================
setup, func SS             +21.2 ps                  +14.1 ps
hold, worst                +8.7 ps (FF)              -1.0 ps (FF, one path)
data pins over 70 ps, SS   32                        19
worst data pin             116.2 ps (SRAM clk pin)   135.5 ps (AOI211x1 net)
clock pins, worst          26.9 ps (TT)              30.0 ps
clock skew (sign-off)      71.8 ps                   47.3 ps
IR drop                    0.94% (6.6 mV)            1.24% (8.7 mV)
power                      89.28 mW                  89.88 mW
wire length                573,272 um                601,041 um
cells at synthesis         95,348                    94,739
utilization after routing  65.3%                     65.3%
RTL outputs different      96                        7
=========================  ========================  ========================

The layout is ``2026-12-22-run11.png`` (the ECO variant).

Not run or not checked
----------------------

* The scan-shift and reset checks ran; the views' timing models were not compared
  with run 8R's.
* Why the routed run 9 showed 429 registers in the RTL comparison and run 11 shows
  7,545, with the same synthesis; both are decided by the scan flop's written
  function (above), so it was not pursued.
