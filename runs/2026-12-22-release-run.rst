Release run
===========

Release 1.0 is run 8R below. Both runs are ``make signoff`` from a fresh clone of
main with an empty ``build/`` (a link to a new folder), on a 15-core machine with
47 GB, with the lock copied beside the clone so that sign-off's ``lock`` check could
compare it. Run 9 left ``memory_dff`` out of synthesis, to keep the read-address
registers' names for the RTL comparison. It missed the clock transition at TT and
had more than twice run 8R's data transition misses, so the change was reverted and
run 8R stands as the release run.

Run 8R: run 8's flow from a clean checkout
------------------------------------------

Commit a2da154 (run 8's flow of c42f67f, with the tree stage as a file rule and
``SIGNOFF_JOBS``), started at 14:14 UTC::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

The flow took 73 minutes to the GDS, the sign-off 26 minutes, and the project's own
checks and the views the rest, 1 h 50 min 32 s in all. Synthesis, placement, the
tree and its repair and global routing repeated run 8 to the cell (95,356 cells at
synthesis; 677, 3,287, 3,165 and 55 buffers in the same steps; setup +4.97 ps after
the tree and +1.19 ps after global routing). Detailed routing ran on 12 threads
instead of 14 and took a slightly different course (24,569 violations after the
first pass against 24,870, then 3,565, 2,415, 50, 2, 2 and 0) in 31 min 11 s at a
peak of 34.2 GB.

Sign-off, in ``build/signoff/ofe`` of the clone::

    SIGNOFF OPEN ofe (not signed off): 26 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail slew/func/SS: 32 pins over; worst u_bank2.u_macro/clk 0.1162 ns (at most 0.07), _170236_/A 0.08499 ns (at most 0.07)
    fail slew/func/TT: 4 pins over; worst u_bank2.u_macro/clk 0.112 ns (at most 0.07), _170236_/A 0.07687 ns (at most 0.07)
    fail slew/func/FF: 3 pins over; worst u_bank2.u_macro/clk 0.1097 ns (at most 0.07), _170236_/A 0.07533 ns (at most 0.07)
    fail outputs: 96 of 103 outputs differ from the RTL: hreadyout, hresp, irq, m_axis_tlast, m_axis_tuser and 91 more
    fail registers: 7531 of 11374 registers' next states differ from the RTL: ...
    fail macros: 41 of 790 macro inputs differ from the RTL: ...

``signoff run signoff/ofe.toml --release -j 7`` on the same database, beside it
(27 minutes, ``build/signoff/release``)::

    FAIL  electrical   7 of 13 items passed, 404 s
    FAIL  rtl          3 of 6 items passed, 1598 s
    SIGNOFF FAIL ofe (not signed off): 27 passed; failed: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on ``6_final.odb``:

* floorplan check: every item passes but ``utilization`` (65.3% of the L core
  against 65%) and ``layers`` (no M8 straps), both OPEN on their pending rows;
* clock layers: FAIL, 1,140 problems on 212 trunk nets (581 segments beyond the
  landing pads, 381 pin landings without one via stack to M6, the rest other
  shapes below M6); 92.7% of 9,461 um of trunk wire on M6 and M7, 689.6 um on M1
  to M5 (run 8: 92.6% of 9,468 um, 1,150 problems), 763 pin accesses;
* scan shift: all eight chains pass (1,545 to 1,546 flops on ``clk``, 448 on
  ``hclk``);
* reset unknowns: pass;
* views: every read-back passed, and the port slacks of the stand-alone SDCs equal
  those of the project's SDC at SS, TT and FF.

``make signoff`` ended with status 1, because the clock-layer report fails.

=====================  ==========================  ==========================
figure                 run 8 (c42f67f)             run 8R (a2da154)
=====================  ==========================  ==========================
setup, func SS         +15.95 ps                   +21.2 ps
hold, worst (FF)       +7.7 ps                     +8.7 ps
pins over 70 ps, SS    37                          32
worst data pin         119.7 ps (SRAM clock pin)   116.2 ps (same pin)
clock skew (sign-off)  -                           71.8 ps
IR drop                VDD 0.78%, VSS 0.94%        0.94% (6.6 mV) worst
power                  89.3 mW                     89.28 mW
wire length            573,381 um                  573,272 um
=====================  ==========================  ==========================

Clock-layer report (``make clock-layers``, ``clock_layers.txt``), excerpt; the trunk
wire by layer above is summed over the report's 212 trunk nets::

    Clock layer report for build/flow/results/asap7/ofe/base/6_final.odb
    Clock network: roots clk, hclk; trunk nets 212, leaf nets 1415.
    net             driver                         buffers gates ends total um M1  M2    M3    M4    M5    M6     M7     note
    clk             port clk                             2     0    0   99.862  -  0.072 0.294 1.152 1.012 88.756  8.576 FAIL
    hclk            port hclk                            1     0    0  137.220  -      - 0.537 0.123 0.120 94.904 41.536 FAIL
    clknet_0_clk    clkbuf_0_clk (BUFx8_ASAP7_75t_L)     3     0    0   77.938  -  0.306 0.264 1.404 1.660 58.368 15.936 FAIL
    ...
    FAIL clknet_3_0__leaf_u_warp.gated_clk: a segment of 0.231 um on M1, M2, M3, M4, M5 from clkbuf_leaf_2_u_warp.gated_clk/A, beyond the landing pads, near 88.078,105.311
    Pin accesses: 763, the most wire in one 0.376 um, the longest segment 0.144 um.
    clock_layers: FAIL (1140 problems on 212 trunk nets; clock nets not routed: 0)

Clock report (``scripts/clock_report.tcl`` with sign-off's extraction, one corner a
session)::

    clk: insertion delay 322.3 to 412.7 ps (mean 376.5), skew 90.5 ps at SS
    clk: worst clock pin transition 116.2 ps at u_bank2.u_macro/clk; 412 of 13657 pins over 40.0 ps (3 sink pins, 409 buffer inputs, 0 clock gates)
    hclk: insertion delay 169.1 to 175.3 ps (mean 171.8), skew 6.2 ps at SS
    hclk: worst clock pin transition 74.3 ps at clkbuf_0_hclk/A; 27 of 556 pins over 40.0 ps (0 sink pins, 27 buffer inputs, 0 clock gates)
    clk: insertion delay 181.7 to 257.8 ps (mean 215.7), skew 76.0 ps at FF
    hclk: insertion delay 93.8 to 98.7 ps (mean 96.0), skew 5.0 ps at FF

Sign-off's ``clocks`` judges the registers' clock pins, whose worst is 26.9 ps at TT.
The report also counts the tree's own buffer inputs and the SRAM clock pins against
40 ps, and at SS 409 buffer inputs and three SRAM pins of ``clk`` are over it.

The layout picture of run 8R is ``2026-12-22-release-run.png``, which the README
shows.

Run 9: synthesis without ``memory_dff``
---------------------------------------

Commit e9ce666 left ``memory_dff`` out of the coarse synthesis pass
(``2026-12-22-rtl-diagnosis.rst``), started at 15:57 UTC beside the ECO route of
``2026-12-22-eco-trials.rst`` and the CI check::

    make signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

Synthesis gave 94,747 cells and 11,260 flops (run 8R: 95,356 and 11,268). The
changed netlist placed differently, with the phase unit in the middle of the L
(``2026-12-22-run9.png``). Setup read +0.20 ps after the tree's repair and +0.28 ps
after global routing (run 8R: +4.97 and +1.19), with 3,552 and 71 hold buffers.
Detailed routing took 54 min 23 s on 7 threads at a peak of 32.8 GB and ended with
no violation. The sign-off on the comparison of the synthesized netlist alone
(``--only rtl`` on ``1_synth.odb``) passed every item but the pending row's own.

Sign-off of the routed database::

    SIGNOFF FAIL ofe (not signed off): 25 passed; failed: clocks; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--release`` beside it::

    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The new failing class is ``clocks``::

    fail slew/func/TT: 47.545 ps (at most 40), u_warp.vertical_lane[1]$_DFF_P_/CLK; 2 of 11260 pins over

and the data transitions went from 32 pins to 73 at SS, worst ``wire340/A`` at
105.6 ps, with six leaf buffers of the phase unit's gated clock among them
(``clkbuf_leaf_9_u_phase.gated_clk/A`` 75.6 ps). Run 9 therefore does not replace run
8R. Its register names are the better netlist for the RTL comparison, and the fix
waits for a run whose tree and transitions close.

The RTL comparison improved most (``2026-12-22-rtl-diagnosis.rst``): no output and
no macro input differs, and 429 registers do. The project's own checks: floorplan
utilization 65.5% (OPEN), the clock-layer report FAIL with 1,118 problems on 193
trunk nets, scan shift and reset unknowns pass. The views were still being written
when this record was made.

=====================  ==================  ==================
figure                 run 8R (release)    run 9
=====================  ==================  ==================
setup, func SS         +21.2 ps            +9.6 ps
hold, worst (FF)       +8.7 ps             +4.7 ps
pins over 70 ps, SS    32                  73
clock pins over 40 ps  0                   2 at TT (47.5 ps)
RTL comparison         96 outputs,         429 registers
                       7,531 registers
IR drop, worst rail    0.94%               1.24%
power                  89.28 mW            89.93 mW
cell area              14,947 um2          15,000 um2
wire length            573,272 um          610,698 um
=====================  ==================  ==================

What was not run on run 9: the ECO stage, and any check after the views.
