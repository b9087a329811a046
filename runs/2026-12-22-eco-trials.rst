ECO trials on run 8's routed database
=====================================

The ECO stage (``make eco``, ``flow/eco.tcl``, ``flow/eco_route.tcl``,
``scripts/eco_route.sh``) repairs what routing left on the routed database and
writes flow variant ``eco``. Both attempts below ran on run 8's ``6_final.odb``
(flow c42f67f, RTL 29d60de) and were judged by ``signoff run signoff/ofe.toml --only``
on the variant. Run 8's own sign-off (``2026-12-22-run8.rst``) is the reference:
37 pins over the 70 ps data transition at SS (worst ``u_bank2.u_macro/clk``
119.7 ps), setup +15.95 ps at SS, hold +7.7 ps.

Attempt 1 (commit 3d3185e)
--------------------------

``repair_design -slew_margin 10 -cap_margin 10`` on the routed database with the
flow's extraction (SS corner only), no timing repair. 158 violations found, 215
buffers, 26 cells resized. The first reroute was killed by the machine's memory
limit while a sign-off ran beside it; the second stopped on DRT-1231
(``u_stream_out.entries[7][52]$_DFFE_PP_/SE``, an untouched flop); the stage's retry
with that instance's nets cleared routed clean in 36 minutes.

Sign-off ``--only electrical,slack``: 18 pins over at SS (1 at TT and FF, the SRAM
clock pin, which no repair step touches), setup -36.9 ps at SS on 26 endpoints of
the velocity multiplier.

Attempt 2 (the stage's script in the commit of this record, work folder ``eco9``)
---------------------------------------------------------------------------------

Changes, each from attempt 1's result:

* Both corners loaded (SS for transitions and setup, FF for hold), with the flow's
  extraction on each.
* Clock buffers, since no repair step touches clock nets: a ``BUFx16f`` at each
  clock port (the ports drove the wire to the tree's root alone: ``clkbuf_0_clk/A``
  71.1 ps and ``clkbuf_0_hclk/A`` 74.5 ps at SS in run 8, over 90 and 137 um), and a
  second ``BUFx16f`` halfway to every SRAM clock pin more than 45 um from its leaf
  buffer (only ``u_bank2``, 65.7 um).
* ``repair_design`` at a 20% transition margin, then ``repair_timing -setup`` (5 ps
  margin) and ``repair_timing -hold`` (5 ps margin).

The session's log (``eco.log``)::

    eco: before: setup 14.3 ps, hold 7.7 ps
    eco: clock port clk buffered at (0.042 87.996)
    eco: clock port hclk buffered at (101.244 0.042)
    eco: u_bank2.u_macro/clk 65.7 um from its leaf buffer: second buffer at (109.45599999999999 144.2955)
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
        final |     +0.7% |    1016 |    1803 |           947 |         0
    eco: after the transition repair: setup -16.2 ps, hold 7.8 ps
    eco: after the timing repair: setup 5.3 ps, hold 7.8 ps
    eco: 2843 new, resized or moved cells; wires of 4567 nets cleared

Detailed routing of the cleared nets: 72 min 46 s at 10 threads, peak 33.1 GB,
12,156 violations after the first pass, 1,325 after the third, 0 at the end.

Sign-off ``--only electrical,slack,clocks`` (``build/signoff/eco9``)::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 96 pins over; worst hold15483/A 0.168 ns (at most 0.07),
             u_array.u_coef_port.coef_write_data[37]$_DFF_P_/SI 0.1673 ns
        fail slew/func/TT: 23 pins over    fail slew/func/FF: 10 pins over
    FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.032147 ns, u_velocity.operand_a[6]$_DFF_P_/QN to
             u_velocity.u_multiplier.sum_word[19]$_DFF_P_/D; 30 of 23314 endpoints miss
        fail output_setup/func/SS: -0.010813 ns, u_array.u_filter_array.reset_q$_DFF_P_/QN
             to m_axis_tvalid
    PASS  clocks       16 of 16 items passed
    figures: period_ns=1 setup_slack_ns=-0.032147 hold_slack_ns=0.007197

The clock buffers did their part: neither ``u_bank2.u_macro/clk`` nor the two root
inputs is over any more, and the clock transitions pass. The data repair did not.
The pins now over are mostly scan and hold-buffer inputs on the coefficient path
(``coef_write_data``, ``coef_command_data``, ``hold*``, ``wire*``), on nets such as
``_009152_`` whose connections are the same as in run 8 but whose wires were
cleared and routed again beside the moved cells. The cause we read from the log:
every net that the session creates or changes has no parasitics there (EST-0027),
since the extraction covers only the routed nets, so the repairs judged new and
rerouted nets as if they had no wire; the 5.3 ps of setup that the session saw
became -32.1 ps once extracted, and the clock-port buffer delays every launch, which
takes ``m_axis_tvalid`` under its output budget.

Attempt 3: a repair held to the nets near the limit
---------------------------------------------------

Attempt 2 showed that a repair of the whole block misjudges every net it touches.
Attempt 3 keeps attempt 2's clock buffers and opens only the nets with a pin above
90% of the limit (63 ps, with the flow's extraction) to ``repair_design``. Every
other net is marked don't-touch for the repair, and no timing repair follows. It ran
on the routed database of run 8R (``runs/2026-12-22-release-run.rst``), with
``flow/eco.tcl`` of commit 859d5b2::

    make eco ECO_WORK=.../eco10 GRADE_DIR=.../grade NUM_CORES=8

The session's log::

    eco: before: setup 19.5 ps, hold 8.7 ps
    eco: u_bank2.u_macro/clk 65.7 um from its leaf buffer: second buffer at (109.45599999999999 144.2955)
    eco: 145 nets with a pin above 63.0 ps
    [INFO RSZ-0034] Found 143 slew violations.
    [INFO RSZ-0039] Resized 115 instances.
    [INFO RSZ-0038] Inserted 57 buffers in 37 nets.
    eco: after the transition repair: setup -9.0 ps, hold 8.7 ps
    eco: 175 new, resized or moved cells; wires of 412 nets cleared

Detailed routing took 27 min 22 s on 8 threads at a peak of 31.4 GB (1,872
violations after the first pass, 0 after the eighth). Sign-off ``--only
electrical,slack,clocks`` on variant ``eco``::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 8 pins over; worst u_coef_bridge.coef_command_data[25]$_DFFE_PP_/SI 0.08479 ns (at most 0.07),
             _089235_/A 0.08476 ns (at most 0.07)
    FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.032232 ns (at least 0), u_velocity.operand_a[5]$_DFF_P_/QN to
             u_velocity.u_multiplier.carry_word[26]$_DFF_P_/D; 23 of 23314 endpoints miss, by 0.348 ns in all
        fail output_setup/func/SS: -0.014112 ns (at least 0), u_array.u_filter_array.reset_q$_DFF_P_/QN to m_axis_tvalid
    PASS  clocks       16 of 16 items passed

==========================  ==================  ==================
check                       run 8R (base)       attempt 3
==========================  ==================  ==================
pins over 70 ps, SS         32                  8
pins over 70 ps, TT, FF     4, 3                0, 0
setup, func SS              +21.2 ps            -32.2 ps
output setup, func SS       +21.2 ps            -14.1 ps
==========================  ==================  ==================

The transitions came down to eight pins at SS, all on the coefficient scan path
and its repeaters, and the SRAM clock pin and both tree roots pass. Setup did not
hold. ``repair_design`` met the slew on two of the open nets with repeaters, and
both nets lie on the block's most critical paths: ``u_velocity.operand_a[5]``'s
output now drives two ``BUFx2`` repeaters (``wire19757``, ``wire19756``) into the
velocity multiplier, and the net of ``_170236_/A`` (85.0 ps in run 8R) sits on the
filter array's reset path to ``m_axis_tvalid``, which had the run's worst slack,
+21.2 ps. The repair has no slack guard, so a net near the transition limit on a
critical path is buffered like any other. The variant's layout is
``runs/2026-12-22-eco-attempt3.png``.

Attempt 4: the same, with a slack guard
---------------------------------------

Attempt 3 lost its setup on nets that ``repair_design`` buffered although they lay
on the most critical paths. Attempt 4 keeps attempt 3 and leaves closed every open
net whose driver has less than 50 ps of setup slack (with the flow's extraction),
so that the repair cannot add delay where the block has none to spare. Same
database and command as attempt 3, ``flow/eco.tcl`` of commit 32f6b7d::

    eco: before: setup 19.5 ps, hold 8.7 ps
    eco: guarded net17803 80.1
    eco: guarded _005798_ 68.2
    eco: guarded _051540_ 63.9
    eco: guarded _051885_ 84.3
    eco: guarded _052244_ 64.1
    eco: 5 nets near the limit left closed, their drivers under 50.0 ps of slack
    eco: 140 nets with a pin above 63.0 ps
    [INFO RSZ-0034] Found 138 slew violations.
    [INFO RSZ-0039] Resized 115 instances.
    [INFO RSZ-0038] Inserted 47 buffers in 32 nets.
    eco: after the transition repair: setup 19.5 ps, hold 8.7 ps
    eco: 165 new, resized or moved cells; wires of 407 nets cleared

Detailed routing took 24 min 10 s on 8 threads at a peak of 31.5 GB (1,858
violations after the first pass, 0 after the seventh). Sign-off ``--only
electrical,slack,clocks`` on variant ``eco`` (``-j 12``)::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 16 pins over; worst wire3628/A 0.09027 ns (at most 0.07), _125210_/Y 0.08935 ns (at most 0.07)
        fail slew/func/TT: 3 pins over; worst _170236_/A 0.07687 ns (at most 0.07), _113126_/B 0.07388 ns (at most 0.07)
        fail slew/func/FF: 2 pins over; worst _170236_/A 0.07533 ns (at most 0.07), _113126_/B 0.07199 ns (at most 0.07)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.003166 hold_slack_ns=0.008244

==========================  ==================  ==================  ==================
check                       run 8R (base)       attempt 3           attempt 4
==========================  ==================  ==================  ==================
pins over 70 ps, SS         32                  8                   16
pins over 70 ps, TT, FF     4, 3                0, 0                3, 2
setup, func SS              +21.2 ps            -32.2 ps            +3.2 ps
output setup, func SS       +21.2 ps            -14.1 ps            met
hold, worst                 +8.7 ps             +8.7 ps             +8.2 ps
==========================  ==================  ==================  ==================

This is the first variant that keeps timing while halving the transition misses.
The pins that remain are those on the guarded nets and their neighbours
(``_170236_/A`` on the reset path to ``m_axis_tvalid``, ``wire3628/A``,
``_125210_/Y``) and the coefficient scan path. Setup still fell by 18 ps, where the
session saw none, so some of the repaired nets share paths with the critical ones
through their loads. The layout is ``runs/2026-12-22-eco-attempt4.png``.

The whole sign-off on the variant followed (``-j 12``, 22 minutes)::

    SIGNOFF OPEN ofe (not signed off): 27 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

so DRC, LVS, IR, equivalence, the gate-level bench and the recorded figures all
pass on it, with the same two items open as on run 8R.

Outcome
-------

Attempts 1 to 3 gave variants worse than the routed database: 18 pins over at
-36.9 ps, 96 pins at -32.1 ps, and 8 pins at -32.2 ps with an output path at
-14.1 ps. Attempt 4 halves run 8R's misses to 16 pins at SS and meets setup and
hold, and its whole sign-off ends SIGNOFF OPEN on the same two items as run 8R.
``make signoff`` still signs off the routed database, so release 1.0 carries run
8R's 32 pins. The next step is to make the ECO stage part of ``make signoff`` and
sign off its variant, in a run of its own from a clean checkout. What limits the stage: ``repair_design`` has no slack guard of its own, a
timing repair in the same session cannot see the wires that routing will give the
nets it changes (EST-0027), and the guarded nets keep their misses.

Attempt 5: driver sizes for the guarded nets (commit 1c53e32)
-------------------------------------------------------------

The stage now runs inside ``make signoff`` and signs off its variant. Its one
change from attempt 4: a guarded net keeps its wires and gets no buffer, but its
driver takes the next larger cell of its function and threshold voltage, up to
three steps, while any pin of the net is above 63 ps. Tried up to that point on run
8R's database (two threads, the session alone, no routing)::

    eco: 5 nets near the limit left closed, their drivers under 50.0 ps of slack
    eco: after the transition repair: setup 19.5 ps, hold 8.7 ps
    eco: wire17812 BUFx6f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L for net17803 (80.5 after)
    eco: wire17812 BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L for net17803 (75.5 after)
    eco: wire17812 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L for net17803 (73.9 after)
    eco: u_velocity.operand_a[5]$_DFF_P_ (SDFHx4_ASAP7_75t_L) has no larger cell for _005798_
    eco: _125210_ (OAI21x1_ASAP7_75t_SL) has no larger cell for _051885_
    eco: _125572_ (OAI21x1_ASAP7_75t_SL) has no larger cell for _052244_
    eco: 3 size steps on the drivers of guarded nets
    eco: after the driver sizes: setup 20.4 ps, hold 8.7 ps

The largest buffer took its net from 80.1 to 73.9 ps in the session's estimate, so
its wire, not its driver, sets that transition; three drivers have no larger cell.
A further step was tried in the same session and not kept: a ``BUFx6f`` beside each
of those three drivers (each had over 40 ps of slack). The session then read setup
at -495.3 ps, because the nets that ``insert_buffer`` creates have no parasitics
(EST-0027) while the driver's side keeps the long wire's extraction, so neither
the new transitions nor the slack can be judged before routing; the step was not
routed and is not in the stage. Attempt 5's result on a whole run is run 11's
(``2026-12-22-run11.rst``).

Attempt 6: buffers at unsizable drivers and a hold repair (run 11's database)
-----------------------------------------------------------------------------

Run 11 signed off attempt 5's variant with 19 pins over at SS, four of them on two
filter-multiplier nets whose ``AOI211x1`` drivers have no larger cell, and with hold
at -1.02 ps at FF on ``scan_in[2]`` to ``u_array.u_coef_port.stage_hold[49]/SI``.
Attempt 6 (the stage in the commit of this section) adds two steps after the
driver sizes:

* a guarded net still above 63 ps whose driver has no larger cell at all gets one
  ``BUFx6f`` beside its driver, if the driver has more than 10 ps of setup slack;
* ``repair_timing -hold`` to a 14 ps margin with the delay cells allowed, since the
  session's worst hold (+10.8 ps with the flow's extraction) was 12 ps above what
  sign-off's own extraction gave at FF.

It ran as ``make eco`` (twelve threads for the route) on a copy of run 11's routed
database (work folder ``/var/cache/ofe-e6``, not part of any ``make signoff``)::

    eco: guarded u_array.u_filter_array.g_pair.g_even_multiplier[22].product_next[19] (135.5, driver slack 40.4) gets a BUFx6f beside _169578_
    eco: 3 guarded nets buffered at their drivers
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco: after the hold repair: setup 12.0 ps, hold 14.0 ps
    eco: 228 new, resized or moved cells; wires of 497 nets cleared
    eco_route: attempt 1 routed

The route took 17 min 36 s at a peak of 31.9 GB. Sign-off ``--only
electrical,slack,clocks,equiv,drc,lvs,ir`` on the variant::

    PASS  equiv        6 of 6 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 190 s
    OPEN  electrical   11 of 13 items passed, 256 s
        fail slew/func/SS: 15 pins over; worst clkbuf_leaf_9_u_phase.gated_clk/A 0.07803 ns (at most 0.07), clkbuf_leaf_49_u_phase.gated_clk/A 0.07708 ns (at most 0.07)
    PASS  slack        36 of 36 items passed, 257 s
    PASS  clocks       16 of 16 items passed, 518 s
    PASS  drc          3 of 3 items passed, 518 s
    PASS  ir           2 of 2 items passed, 524 s

==========================  ==================  ==================
figure                      run 11 (attempt 5)  attempt 6
==========================  ==================  ==================
pins over 70 ps, SS         19                  15
pins over 70 ps, TT / FF    4 / 2               0 / 0
setup, func SS              +14.1 ps            +15.2 ps
hold, worst                 -1.0 ps (FF)        +2.9 ps (FF)
utilization                 65.3%               65.3% (65.34)
==========================  ==================  ==================

Every data pin now meets the limit. The 15 pins left are the inputs of leaf clock
buffers on one net of ``u_phase``'s tree, ``clknet_4_4_0_u_phase.gated_clk``, whose
``BUFx12`` stands at (63, 137) um and drives 16 leaf buffers spread from (3, 97)
to (41, 130) um; no repair step touches clock nets. The layout is
``2026-12-23-eco-attempt6.png``. The whole sign-off was not run on this variant,
and ``make signoff`` has not run the stage in this form from a clean checkout.

Attempt 7: the clock nets' drivers (run 11's database)
------------------------------------------------------

Attempt 6 left 15 pins over, all inputs of leaf clock buffers on
``clknet_4_4_0_u_phase.gated_clk``. Attempt 7 (the stage in the commit of this
section) adds one step ahead of the hold repair: a buffer of the clock tree whose
net has a pin above 63 ps takes the next larger buffer, up to three steps. A larger
driver makes its subtree slightly earlier, which the hold repair after it covers.
On a copy of run 11's routed database (work folder ``/var/cache/ofe-e7``)::

    eco: clock clkbuf_4_4_0_u_phase.gated_clk BUFx12_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L for clknet_4_4_0_u_phase.gated_clk (75.9 after)
    eco: clock clkbuf_4_4_0_u_phase.gated_clk BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L for clknet_4_4_0_u_phase.gated_clk (70.6 after)
    eco: clock clkbuf_4_4_0_u_phase.gated_clk BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L for clknet_4_4_0_u_phase.gated_clk (67.3 after)
    eco: clock clkbuf_2_1__f_hclk BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L for clknet_2_1__leaf_hclk (61.3 after)
    eco: 4 size steps on clock net drivers
    eco: 230 new, resized or moved cells; wires of 501 nets cleared
    eco_route: attempt 1 routed

The route took 14 min 47 s at a peak of 32.5 GB. Sign-off ``--only
electrical,slack,clocks,equiv,drc,lvs,ir`` on the variant::

    PASS  equiv        6 of 6 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 166 s
    FAIL  electrical   13 of 14 items passed, 253 s
        fail pending/*: nothing fails under the pending row ofe:electrical: remove the row
    PASS  slack        36 of 36 items passed, 254 s
    PASS  drc          3 of 3 items passed, 455 s
    PASS  ir           2 of 2 items passed, 485 s
    PASS  clocks       16 of 16 items passed, 491 s

Every transition and capacitance item passes at every corner in both modes (worst
``wire1912/A`` at 67.1 ps at SS, ``clkbuf_leaf_10_u_phase.gated_clk/A`` at 63.3 ps
at TT). The one failing item is the pending row's own, since nothing under it
fails any more.

==========================  ==================  ==================  ==================
figure                      run 11 (attempt 5)  attempt 6           attempt 7
==========================  ==================  ==================  ==================
pins over 70 ps, SS         19                  15                  0
pins over 70 ps, TT / FF    4 / 2               0 / 0               0 / 0
setup, func SS              +14.1 ps            +15.2 ps            +13.2 ps
hold, worst (FF)            -1.0 ps             +2.9 ps             +2.7 ps
clock skew (sign-off)       47.3 ps             47.3 ps             47.3 ps
utilization                 65.3%               65.3%               65.3%
==========================  ==================  ==================  ==================

The layout is ``2026-12-23-eco-attempt7.png``. Not run on this variant: the rest of
the sign-off (RTL comparison, bench, mutants, gate-level simulation and the others),
the project's own checks and the views. No ``make signoff`` from a clean checkout
has run the stage in this form; the pending row stays until one does.
