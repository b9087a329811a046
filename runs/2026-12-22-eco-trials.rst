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

Outcome
-------

Neither variant is better than the routed database, so ``make signoff`` signs off
the routed database and leaves ``make eco`` as a stage of its own. The next attempt
needs estimated parasitics on the changed nets in the repair session
(``estimate_parasitics`` for them, the extraction for the rest), fewer changed cells
than attempt 2's 2,843, and the port budgets measured with the clock-port buffer in
place.
