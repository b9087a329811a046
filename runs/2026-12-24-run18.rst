Run 18: make signoff from a clean checkout with the clock trunks drawn in the flow
==================================================================================

Run 18 is ``make signoff`` from a fresh clone of commit 83c4899 with an empty
``build/`` and the lock beside the clone, on the 15-core machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

Against run 17 (commit b72e486) the route stage draws every clock trunk net as fixed
wiring on M6 and M7 before detailed routing, and the ECO stage's reroute draws again
every trunk net that a round cleared (implementation notes, Clock trunk wiring drawn
by script). It ran from 11:06 to 14:07 UTC (3 h 1 min), beside a full detailed route
of the trial during its first 47 minutes. ``signoff run signoff/ofe.toml --release``
ran beside its sign-off on the same database, from 13:37 to 14:07. Run 18 is release
1.2 (``doc/release.rst``).

Verdicts
--------

::

    PASS  electrical   13 of 13 items passed, 285 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 580 s
    PASS  routing      5 of 5 items passed, 710 s
    OPEN  rtl          3 of 6 items passed, 1239 s
        fail outputs: 9 of 103 outputs differ from the RTL [open: tool: ...]
        fail registers: 7529 of 11369 registers' next states differ from the RTL [open: tool: ...]
        fail macros: 41 of 790 macro inputs differ from the RTL [open: tool: ...]
    SIGNOFF OPEN ofe (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--release``::

    FAIL  rtl          3 of 6 items passed, 1783 s
    SIGNOFF FAIL ofe (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every item but the RTL comparison passed, ``drc``, ``lvs``, ``ir``, ``equiv``,
``gatesim``, ``bench`` and ``mutants`` among them. The RTL comparison, tried again
with signoff 1.6d, gave the same figures as runs 15 to 17, so its ``tool:`` row stays.
Data transitions: 0 pins over at any corner; worst ``_109541_/A`` at 68.99 ps at SS
in both modes, 51.3 ps at TT and 50.9 ps at FF.

Own checks (``make signoff`` exited 0):

* clock-layer report: PASS, 455 trunk nets on M6 and M7 apart from 2,380 pin
  accesses (longest segment 0.108 um);
* ``make clock-slew``: PASS at SS, TT and FF (16,269 clock pins at or below 40 ps;
  worst 37.99 ps at SS on an SRAM pin net, 33.79 ps on a trunk);
* floorplan check: all passed but its two OPEN rows (utilization 65.6%, M8 straps);
* scan shift through all eight chains, reset unknowns and scan function: PASS;
* hand-off views written and read back (func at SS: setup +9.0 ps, hold +20.3 ps).

Route stage and ECO stage
-------------------------

The drawing's lines in the route stage::

    trunk_wires: 455 of 455 trunk nets to draw
    trunk_wires: first pass drew 451 of 455 trunk nets
    trunk_wires: 455 of 455 trunk nets drawn as fixed wiring (210 on a vertical M7 spine, 245 on a horizontal M6 spine; 5 repairs)

Detailed routing then ended with 0 violations after its seventh iteration (25,567
after the first) in 38 min 18 s with a peak of 37.6 GB (run 17: 48 min 48 s,
34.3 GB).

::

    eco: round 1 on .../base
    eco: before: setup 22.8 ps, hold 9.0 ps
    eco: 176 nets with a pin above 63.0 ps
    eco: clock clkbuf_leaf_157_u_velocity.gated_clk BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L for clknet_leaf_157_u_velocity.gated_clk (34.2 after)
    eco: after the hold repair: setup 1.2 ps, hold 14.0 ps
    eco: 490 new, resized or moved cells; wires of 862 nets cleared
    trunk_wires: 1 of 455 trunk nets to draw
    trunk_wires: wires of 169 signal nets beside the pins cleared for the router to route again
    trunk_wires: 1 of 1 trunk nets drawn as fixed wiring (0 on a vertical M7 spine, 1 on a horizontal M6 spine; 0 repairs)
    eco_route: attempt 1 routed
    eco: round 2 on .../eco1
    eco: before: setup 8.9 ps, hold 13.6 ps
    eco: 21 nets with a pin above 63.0 ps
    eco: 32 new, resized or moved cells; wires of 59 nets cleared
    trunk_wires: every one of the 455 trunk nets has fixed wiring, so none is drawn
    eco_route: attempt 1 routed
    eco_judge: 71 nets routed again, 71 of them in the result, 0 above the mark
    eco_judge: worst pin _109541_/A at 68.99 ps; 0 pins above the judge's limit of 69.0 ps
    eco_stage: round 2 passes its judge

The first round sized one leaf clock buffer up, as run 17's did, which cleared the
fixed wiring of its input net ``ofe_clock_split_13_net``; the reroute drew it again
among the routed wires after clearing 169 signal nets beside its pins, and the
router routed those at its first attempt. Every detailed route of the stage passed
at its first attempt (no DRT-1231).

The worst data pin, ``_109541_/A``, ends ``net14138`` from the tree stage's hold
delay cell ``hold14147`` (``HB4xp67``) 8.6 um away: the kind of net that failed run
16R (``net13993``, ``hold14002`` to ``_109565_``, 72.1 ps). Round 1 read it at 68.9
ps among its targets; it was not rerouted in round 2, so the judge held it against
its 69 ps limit only, which it met by 0.01 ps. The limit is held at every corner,
but with no margin on this net: the hold repair of the tree stage places weak delay
cells far from their loads. That is listed as open in the README.

Against runs 16 and 17
----------------------

=================================  ================  ================  ==============
figure                             run 18 (83c4899)  run 17 (b72e486)  run 16
=================================  ================  ================  ==============
sign-off verdict                   OPEN (rtl)        OPEN (rtl)        OPEN (rtl)
clock-layer report                 PASS (0)          FAIL (1,460)      FAIL (1,434)
trunk wire                         12,435.8 um       11,572.3 um       not kept
trunk wire on M6 and M7            98.96%            92.27%            not kept
trunk wire below M6                129.2 um          895.1 um          not kept
vias on trunk nets                 15,576            14,071            not kept
clock-driving cells                1,841             1,841             not kept
cells named ``hold*``              2,192             2,192             not kept
ECO round 1 opening                22.8, 9.0, 176    16.2, 5.8, 190    17.1, 6.3, 196
ECO rounds                         2                 3                 2
setup, SS                          +9.0 ps           +14.8 ps          +8.9 ps
hold, worst corner                 +14.0 ps (FF)     +14.2 ps          +14.1 ps
skew, clk, SS                      54.7 ps           56.3 ps           56.4 ps
insertion, clk, SS                 429.0 to 483.7    431.0 to 487.3    430.8 to 487.2
port skew (sign-off)               19.9 ps           19.1 ps           19.6 ps
worst data pin, SS                 68.99 ps          68.26 ps          69.68 ps
worst clock pin, SS                37.99 ps          37.99 ps          37.99 ps
worst trunk pin, SS                33.79 ps          not taken         not taken
cell area                          15,029.9 um2      15,029.8 um2      15,029 um2
utilization (floorplan check)      65.6%             65.6%             65.6%
clock power, workload              13.29 mW          13.26 mW          not taken
power, workload                    91.48 mW          91.47 mW          91.47 mW
wire length                        599,643 um        600,745 um        600,850 um
detailed route, first iteration    25,567            24,190            not kept
detailed route, time and peak      38 min, 37.6 GB   49 min, 34.3 GB   not kept
run time                           3 h 1 min         4 h 2 min         3 h 22 min
=================================  ================  ================  ==============

The ECO opening lines give setup, hold and the nets above the mark. Trunk figures
come from the clock-layer report's table and a count of the trunk nets' vias on the
signed databases (run 16's database is not kept). Both run 17 and run 18 had
other work on the machine in their first hours, so their run times are not a
measure of the drawing. The drawing costs 7.5% more trunk wire and 11% more trunk
vias than the router's trunks, and moves no cell; clock cells, hold cells, area and
utilization are unchanged, skew fell by 1.6 ps and clock power rose by 0.03 mW.

Clocks from ``scripts/clock_report.tcl`` on the signed database with sign-off's
parasitics:

======  ======  ===========================  ==========
clock   corner  insertion delay (ps)         skew (ps)
======  ======  ===========================  ==========
clk     SS      429.0 to 483.7 (mean 460.9)  54.7
clk     TT      320.1 to 367.5 (mean 347.7)  47.4
clk     FF      258.1 to 301.4 (mean 283.3)  43.3
hclk    SS      205.6 to 213.2 (mean 209.4)  7.6
hclk    TT      157.3 to 163.7 (mean 160.1)  6.3
hclk    FF      129.9 to 135.5 (mean 132.1)  5.7
======  ======  ===========================  ==========

Fingerprint
-----------

``2026-12-24-run18-fingerprint.txt`` is the run's fingerprint as ``make signoff``
wrote it. Against run 17's (``scripts/fingerprint.py --compare``, 22 differing
blocks) the tree step's and global routing's database checksums differ, as between
any two runs (implementation notes, Repeatability), and every other figure up to
detailed routing is equal. Detailed routing differs as its inputs do (violations
after each reported iteration, database checksums), and so does the ECO stage's
count of nets above the mark (176 against 190).

A second clean run of commit 83c4899 was started after this one. Its result is not
part of this record.

Not run or not checked
----------------------

* DRT-1231 of run 16's first ECO round was not reproduced: no detailed route of runs
  17 or 18 stopped on it, and run 16's logs were not kept, so its cell is not known.
* The tree stage still judges trunk nets by the placement estimate, not by the
  drawing's wire model (attempt 5's record gives the ratio that keeps its mark).
