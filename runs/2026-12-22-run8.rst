Run 8: closure run from synthesis
=================================

Flow of commit c42f67f (synthesis and floorplan from 91c65b6, which differs only after
placement), RTL of commit 29d60de (the frozen RTL of 86c06ab with the
assertions' reset guard). Every change below went into this one run, and the run
restarted only from the stage that changed.

Synthesis
---------

``flow/synth.tcl`` keeps register arrays one word per register and names the flops
after their bits. Synthesis took 4 min 27 s and gave 95,356 cells with 11,620.5 um2
of standard cells (run 7: 95,613 and 11,648.3), 11,268 flops in both.

Placement
---------

The first placement ran its repair with the 15% transition margin that run 7's
estimates asked for at global route. ``repair_design`` then met the lower aim on long
wires with chains of ``BUFx2``::

    final |     +9.1% |    9940 |   15062 |          8469 |         0
    [INFO RSZ-0038] Inserted 15062 buffers in 8469 nets.

and setup at placement (ideal clocks, placement parasitics) fell to -302.4 ps, TNS
-3.77 ns, on a velocity multiplier path through 18 repeaters. After the tree it read
-309 ps, so the run was stopped there. The margin now applies to global routing
alone (``flow/pre_resize.tcl``), and placement ran again from global placement:

::

    final |     +7.4% |    6610 |   12229 |          7459 |         0

Its setup at placement is -153.0 ps, TNS -1.77 ns, on the same endpoint as run 7's
worst (``u_velocity.u_multiplier.sum_word[25]``, -34.9 ps there). The velocity
unit's operand registers and its multiplier lie about 90 um apart in both runs, and
run 8's path has more repeaters on those wires. This misses the 5% of the period
that placement met in run 7.

Port buffers (``flow/port_buffers.tcl``) resized the 111 output buffers to ``BUFx4``
and moved them and the 129 input buffers onto their pins.

Tree and repair
---------------

The stock tree builder, then ``flow/post_cts.tcl``: SRAM leaf buffers (``BUFx16f``
beside their feeds), clock-gate feeds, and two delay buffers that drove nothing
removed (``delaybuf_2_clk``, ``delaybuf_4_clk``). The chain order
(``flow/scan_reorder.tcl``) stitched the chains again by leaf and removed 165
buffers left driving nothing.

In the tree stage's own session, ``repair_design`` crashed twice (signal 11 in
``dbNetwork::findFlatDbNet``) after these edits. The first crash also showed that
moving ``scan_out`` onto the last flop's net dropped the port buffers. The chain
order now feeds the port buffer, and the repair runs in a session of its own
(``flow/cts_repair.tcl``), which read the edited database without fault::

    [INFO RSZ-0038] Inserted 677 buffers in 450 nets.        (455 slew violations)
       0* | ... | -156.643 | ... | 32 | u_velocity.u_multiplier
    final | ... |    4.965 | ... |  0 | u_velocity.u_multiplier.sum_word\[31\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 3287 hold buffers.

==========================  =============  =============
after the tree and repair   run 7          run 8
==========================  =============  =============
setup WNS (placement RC)    +0.95 ps       +4.97 ps
hold buffers                8,712          3,287
==========================  =============  =============

Global route
------------

No overflow (M2 47.5%, M3 33.2%, M4 25.9%, M5 to M7 under 11%). The repair after
global routing, at the 10% margin, met 3,193 slew violations with 3,165 buffers and
1,989 resized cells, which took setup from +4.97 ps to -104.8 ps on the velocity
multiplier; timing repair then brought it to +1.19 ps, and hold needed 55 buffers.
The stage took 60 min (run 7: 41 min), most of it in the repair::

    [INFO RSZ-0034] Found 3193 slew violations.
    [INFO RSZ-0038] Inserted 3165 buffers in 2003 nets.
       0* | ... | -104.811 | ... | 41 | u_velocity.u_multiplier.sum_word\
    final | ... |    1.186 | ... |  0 | u_velocity.u_multiplier.sum_word\[34\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 55 hold buffers.

Detailed route and finish
-------------------------

Detailed routing took 64 min 44 s on 14 threads with a peak of 35.1 GB, and ended
with no violation (25,117 after the first pass in run 7, 24,870 here; then 3,565,
2,390, 96, 4, 0). Fill, the final report and the GDS took 8 minutes.

ECO stage
---------

``make eco`` on the routed database, with the flow's own extraction, found 158 slew
violations and repaired them with 215 buffers and 26 resized cells; 241 cells were
new, resized or moved, and the wires of 220 nets were cleared for routing again.

Its first reroute ran beside the sign-off and was stopped by the machine's memory
limit in the first pass (``Out of memory: Killed process ... (openroad.bin)
anon-rss:31859920kB``). The second, run alone, stopped at the end of its first
pass on a pin of an untouched flop, as run 7's ECO had (``u_stream_out.entries``
there too)::

    [ERROR DRT-1231] Pin u_stream_out.entries\[7\]\[52\]$_DFFE_PP_/SE does not have access point
    eco_route: attempt 1 stopped on u_stream_out.entries\[7\]\[52\]$_DFFE_PP_/SE without an access point

``scripts/eco_route.sh`` then cleared that flop's nets and routed again. The retry
routed clean (1,483 violations after its first pass, 0 after the sixth, 36 minutes),
and the final report and GDS of variant ``eco`` followed. Sign-off's ``electrical``
and ``slack`` on it (``--only``, the rest not run):

==========================  ==========================  ==========================
check                       base (routed run 8)         eco variant
==========================  ==========================  ==========================
pins over 70 ps, SS         37                          18
pins over 70 ps, TT and FF  5                           1 (``u_bank2.u_macro/clk``)
setup, func SS              +15.95 ps                   -36.9 ps (26 endpoints)
==========================  ==========================  ==========================

The ECO's buffers sit on the velocity multiplier's paths (worst
``u_velocity.operand_a[6]`` to ``u_velocity.u_multiplier.carry_word[21]``), and its
repair ran without a timing check. The base variant therefore stays the reference,
and the figures below are its own. The ECO stage needs ``repair_timing`` after its
transition repair, or a slack guard on the nets it buffers.

Sign-off
--------

``signoff run signoff/ofe.toml -D work=.../r8/results/asap7/ofe/base -j 6 --record``
on the routed database without the ECO, 57 minutes::

    SIGNOFF FAIL ofe (not signed off): 23 passed; failed: ir, drc, clocks; open: rtl, electrical

``ir``, ``drc`` and ``clocks`` failed only because their pending rows from run 7 no
longer had anything to cover; the rows are removed.

=====================  ======================================  ======================================
check                  run 7 (86c06ab)                          run 8 (c42f67f)
=====================  ======================================  ======================================
setup, func SS         +15.5 ps                                 +15.95 ps
hold                   +9.8 ps (FF)                             +7.7 ps
ir                     VDD 2.48% (open)                         pass
drc                    M6.W.2 22, V6.S.1-2-3 717 (open)         pass
clocks                 50.9 ps on 2 pins at TT (open)           pass
electrical             713 pins over at SS                      37 pins over at SS (open)
rtl                    96 outputs, 6,817 registers differ       96 outputs, 7,529 registers differ
power                  89.1 mW                                  89.3 mW
cell area              15,132 um2                               14,947 um2
=====================  ======================================  ======================================

The worst transition is ``u_bank2.u_macro/clk`` at 119.7 ps: the SRAM's leaf buffer
now stands beside its feed, as the fix for run 7's TT miss placed it, and bank 2 lies
66 um from that feed. No repair step touches clock nets, so the ECO stage leaves it
too. A leaf buffer halfway to the pin, or a second buffer beside it, is the fix.

Own checks
----------

On ``6_final.odb`` of the base variant:

* floorplan check: all pass, with ``utilization`` (65.3% of the L core, run 7 65.9%)
  and ``layers`` (no M8 straps) OPEN on their pending rows;
* scan shift: all eight chains pass (``make scan-shift``);
* clock layers: 92.6% of 9,468 um of trunk wire on M6 and M7, 1,150 problems on 212
  trunk nets under the stricter pin-access rule (run 7: 93.1% of 9,640 um);
* clock report (``scripts/clock_report.tcl``, extracted):

=====================  ===================================  ===================================
clock, corner          run 7 (insertion min-max, mean)      run 8
=====================  ===================================  ===================================
clk, SS                337.5-450.8 (392.7), skew 113.3 ps   322.7-413.4 (376.1), skew 90.7 ps
clk, FF                skew 69.7 ps                         182.0-258.6 (215.5), skew 76.5 ps
hclk, SS               skew 5.1 ps (placement estimate)     168.4-175.1 (171.6), skew 6.7 ps
hclk, FF               -                                    92.9-98.6 (95.9), skew 5.8 ps
=====================  ===================================  ===================================

What was not run: ``make signoff`` from a clean checkout (run 8 was built stage by
stage from commits 91c65b6 to c42f67f in one work folder, with the restarts named
above), the hand-off views on run 8, and the sign-off of the ECO variant.
