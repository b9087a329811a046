Implementation notes
====================

The block is built by OpenROAD-flow-scripts from ``flow/config.mk`` and the hooks
beside it, one stage at a time, with a database saved after each stage under
``build/flow``. ``make final`` runs synthesis to GDS, and ``make signoff`` adds the
sign-off run and the project's own checks. These notes give the settings that
depart from the stock flow and why. Figures are from run 7 (commit 86c06ab, the RTL
freeze) unless a line says otherwise.

Synthesis
---------

* Every Liberty file read is an aged copy from ``scripts/grade_liberty.py``. Synthesis
  maps to LVT; repair may use SLVT, and flops and clock buffers stay LVT.
* The stock adder map is off (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``), so
  the RTL's own prefix adders reach ABC.
* ABC runs its area script (``ABC_AREA = 1``). The stock speed script rewrote the
  prefix adders into ripple carries: in run 5 the filter's final adder was a chain
  of twelve ``MAJx2`` cells and missed by 136 ps. The area script maps the RTL's
  structure for delay, and every arithmetic path met at placement in run 6, for 20%
  more cells and 10% more area.
* Flops map to ``DFFHQN`` (``DFFHQx4`` is barred), which ``flow/scan_swap.tcl`` swaps
  for ``SDFH`` scan flops after the floorplan.
* Yosys's coarse script runs without ``opt_mem_widen`` and ``memory_dff``
  (``flow/synth.tcl``), so that every register keeps its RTL name: ``memory_dff``
  moved each read port's address register into the memory, and ``memory_map`` then
  rebuilt it as unnamed copies, one for each read port, which sign-off's RTL
  comparison could not pair (``runs/2026-12-22-rtl-diagnosis.rst``). Left out in run 9
  and again from run 11 on.

Synthesis of run 7 gave 95,613 cells and 11,648 um2 of standard cells.

Floorplan and placement
-----------------------

* The outline is the L of the specification's Floorplan section, fixed at RTL freeze
  (``OFE_HEIGHT = 176.04``). ``flow/floorplan.tcl`` draws it as a die polygon, so
  that OpenROAD reserves the notch on every layer.
* Pins by edge (``flow/pins.tcl``). Each stream's control pins sit in the middle of
  its data pins, nearest to the logic that decides on them.
* The supply grid has M9 straps at a 16 um pitch joined to the M1 and M2 rails by via
  stacks, and M8 straps over each SRAM. pdngen makes no via stack from the SRAMs' M4
  pins to M8, so each SRAM also carries short M5 straps. This departs from the
  specification's supply straps on M8 and M9 only and is listed as open.
* Global placement is not timing driven; the scan chains are stitched by location
  after it (``flow/scan_stitch.tcl``), and ``repair_design`` follows.

Run 7 placed at WNS -34.9 ps in ``func`` with ideal clocks (five endpoints), with
62.2% of the L core used.

Power grid
----------

The grid (``flow/pdn.tcl``) has M9 straps 1.6 um wide at an 8 um pitch, VDD and VSS
4 um apart, joined to the M1 and M2 cell rails by via stacks. Every M9 strap that
crosses an SRAM takes the macro's M4 supply pins of its net by a stack from M4 to M9
on each pin row, so both nets cross every macro at least twice. All stacks are cut
at a 0.114 um pitch in two columns at most, which keeps the deck's V6 spacing and
the maximum widths of M5 to M7.

* M8 carries no straps. Along the rails they would cut the rails beneath them off
  from M9 (PDN-0179), and the deck wants 1 um between an M8 edge of 1 um or more and
  any other M8 shape, which the M8 pad of each stack breaks.
* We tried M8 straps along every third pin row of each SRAM, joined to their rows by
  stacks from M4. The deck passed them, but pdngen gives one stack per row, and at
  105.1 mW the SRAM pins came out 17.0 mV down (2.42%).
* No strap lies below M8, as the specification's Implementation targets ask. The
  floorplan check's layers item also asks for VDD and VSS straps on M8, and reports
  them missing on this grid.

Sign-off feeds each net over its M9 pins, which are the whole straps, so the drop is
set by the rails between stacks and by the stacks. The budget uses the typical
corner that sign-off reads for power.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - supply and limit
     - 0.7 V, 2% or 14.0 mV
   * - load
     - 105.1 mW (150 mA): run 7's workload power of 89.1 mW, which already counts
       2 mW for each SRAM, and 2 mW for each SRAM again as margin
   * - current over the 32,981 um2 L core
     - 4.55 uA/um2 on average, 2.46 uA per um of VDD rail (rails 0.54 um apart)
   * - rail, M1 and M2 in parallel (18 nm, 1.268 and 0.832 ohm/sq)
     - 27.9 ohm/um
   * - M2-to-M9 stack, two cuts a level (V2 to V8 at 17.2, 17.2, 11.8, 11.8, 8.2,
       8.2 and 6.3 ohm a cut)
     - 40 ohm
   * - M4-to-M9 stack on an SRAM pin row (V5 gets one cut)
     - 29 ohm
   * - M9 strap, 1.6 um at 0.401 ohm/sq
     - 0.25 ohm/um

A rail fed from one end over a length ``L`` drops ``j r L^2 / 2``, and its stack
carries the current of ``L`` and of half the span beyond. Run 7's worst point, at
(139.7, 78.6) um in the channel between the line-buffer SRAMs, lay 12.7 um along its
rail from the channel's only VDD stack. That gives 6.4 mV at the average density of
89.1 mW against the 17.3 mV measured, so we take a local factor of 2.7.

.. list-table::
   :header-rows: 1

   * - M9 pitch
     - longest rail from one stack
     - rail
     - stack
     - times 2.7, at 105.1 mW
   * - 16 um (run 7)
     - 12.7 um
     - 5.5 mV
     - 2.0 mV
     - 20.3 mV (2.9%)
   * - 8 um
     - 6.4 um
     - 1.4 mV
     - 1.0 mV
     - 6.4 mV (0.91%)

Each SRAM draws 9.7 mA at 6.8 mW. A ``fakeram_256x64`` has 55 VDD pin rows under two
VDD straps, so 110 stacks in parallel, 0.26 ohm and 2.6 mV. The straps' own
resistance does not enter sign-off's figure. A top grid that feeds each strap at
points ``D`` apart adds about 1.1 uV times ``D^2`` (``D`` in um), 2.8 mV at 50 um.

We measured the grid on run 7's routed database (commit 86c06ab) with its grid
removed and rebuilt by ``flow/pdn.tcl``, in OpenROAD's ``analyze_power_grid`` with
sign-off's layer resistances and instance power from run 7's sign-off. The same
session on run 7's own grid gives sign-off's 2.48%. Sign-off's ir check also ran on
the rebuilt database. Its signal wires were not routed again, so the database serves
for the drop alone.

.. list-table::
   :header-rows: 1

   * - grid
     - load
     - VDD
     - VSS
   * - run 7 (16 um, M5 and M8 straps over the SRAMs)
     - 89.1 mW
     - 17.3 mV (2.48%)
     - 12.7 mV (1.81%)
   * - this grid, sign-off's ir check
     - 89.1 mW
     - 5.77 mV (0.82%)
     - 4.94 mV (0.71%)
   * - this grid
     - 105.1 mW
     - 5.77 mV (0.82%), SRAM pins 4.4 mV
     - 4.94 mV (0.71%)

The worst VDD point is now at the core's west edge, (2.9, 70.5) um, on a rail that runs
7.2 um from the core's edge to the first VDD strap.

The kit's deck (the platform's ``asap7.lydrc``) ran on three clips of run 7's
floorplan database with each grid and no signal wires: the line-buffer channel with
``u_linebuf1`` (136 to 160 by 34 to 46 um), ``u_coefbuf`` (226 to 250 by 17 to 29
um) and ``u_bank0`` (40 to 64 by 128 to 140 um). Markers within 0.5 um of a clip's
edge come from the cut and are left out.

.. list-table::
   :header-rows: 1

   * - rule
     - run 7's grid
     - this grid
   * - M6.W.2
     - 26
     - 0
   * - V6.S.1-2-3
     - 953
     - 0
   * - M4.W.3
     - 292
     - 0
   * - other rules
     - M8.W.2, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2
     - M8.W.2, V2.M3.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2

The other rules are among those that stock blocks break too, which sign-off does not
judge. The M4.W.3 markers sit on run 7's M4 via pads over the SRAM pins, and
sign-off's report on run 7 has none of them. pdngen gives a flipped SRAM (``R180``
or ``MX``) the same stacks. Not yet checked: the deck over the whole die, with
signal wires and on a flipped SRAM, and routing with about twice run 7's number of
core stacks (11,226 against 5,781).

Clock tree
----------

* The stock tree builder with ``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT). Clock wires are
  estimated on M5 (``flow/layer_rc.tcl``).
* ``flow/pre_cts.tcl`` takes the SRAM clock pins off the tree, because the builder
  would otherwise put the macros on a tree of their own. ``flow/post_cts.tcl`` gives
  each SRAM a buffer beside its clock pin, fed from the input of the nearest leaf
  driver, so that the SRAM is clocked with the registers around it.
* The builder balances each clock gate as a sink near the root and hangs it on a net
  beside registers. ``flow/post_cts.tcl`` feeds each gate through a buffer of its own
  from the net one level up, so that its input net carries no register and the
  global router keeps it on the clock layers.
* Where an SRAM clock pin lies more than 30 um from its leaf buffer, ``flow/post_cts.tcl``
  adds a ``BUFx12`` beside the pin: release run 8R's ``u_bank2`` pin, 66 um from its
  ``BUFx16f``, reached 116.2 ps at SS against the 70 ps data transition limit.
* A register or clock-gate clock pin more than 35 um from the cell that drives its
  clock net gets a ``BUFx4`` of its own beside it (pins of one net within 15 um share
  one). The builder had hung ``u_warp.vertical_lane[1]`` in run 9 straight on a
  ``BUFx12`` 64 um away whose other loads were leaf buffers, and its clock pin reached
  47.5 ps at TT against 40 ps. Run 11's tree got three such buffers, that flop's
  among them.
* Of the specification's tree, the strong buffer at each clock pin is built (a
  ``BUFx24``, below). The root at the L's inner corner and the three trunks with
  their own drivers are not. The stock builder's H-tree is used instead, and its
  trunk nets are routed on M6 and M7.

Clock transitions
~~~~~~~~~~~~~~~~~

The specification limits the transition on every clock net to 40 ps. Run 12's
signed database had 405 clock-network pins over it at SS (``make clock-slew``,
worst 68.4 ps at ``clkbuf_leaf_9_u_phase.gated_clk/A``), 50 at TT and 29 at FF.
Almost all of them are inputs of leaf buffers on the builder's last H-tree level,
where one ``BUFx12`` drives 10 to 24 leaf buffers spread over 30 to 100 um. The
builder sizes its nets against the graded Liberty's 70 ps, no repair step touches
clock nets, and the ECO stage sized a clock buffer up only above 63 ps.

We compared, for run 12, the transition of each clock net at the tree stage
(``4_cts.odb``, placement estimate with clock wires on M5, SS) with sign-off's
extraction of the signed database at SS. Of the 1,585 nets found in both with the
same driver cell, 462 were estimated above 20 ps. Their extracted transition was on
average 0.96 of the estimate, 1.04 at the 90th percentile and 1.20 at most. The
tree stage therefore brings every clock net to 33 ps (40 ps divided by 1.2) at the
placement estimate, in ``flow/post_cts.tcl``:

* A ``BUFx24`` is placed beside each clock port (the specification's strong buffer
  at the pin), so that the SoC's driver sees a short net.
* A driver over 33 ps takes the next size (``BUFx4`` up to ``BUFx24``, ``ICGx1``
  up to ``ICGx5`` for a clock gate) until its net is within the mark.
* At the largest size, a driver that stands far from its loads moves halfway to
  them, and a clock gate that drives only that buffer moves with it. The buffer at
  a clock pin, the repeaters and a buffer that shares its gate with others do not
  move. They get a ``BUFx24`` repeater halfway to their loads instead.
* A driver at the largest size that stands among its loads is split. A clone on
  the same input takes the far half of the loads, so that every sink keeps its
  number of levels. Under a clock gate the clone stays beside the original.
* The passes repeat until no net changes, with the design legalized between rounds
  (at most three rounds of 20 passes), and any net left over the mark is listed.

The timer updates delays only as far as a query needs them, and after these edits
it read transitions below the new buffers from before the edit. Each pass therefore
runs ``sta::find_delays`` after estimating the parasitics. Before that, the passes
reported every net within the mark while a new session read 27 nets over it on the
same database. A ``report_clock_skew`` in its place also brought the delays up to
date, but it once stopped the session (signal 6 in ``ClkSkews::reportClkSkew``).

The first version put a repeater on every far net inside the tree. On run 12's
placement that made a chain of repeaters below the builder's delay buffer, the
ungated registers came 70 ps later than before, the skew at the tree stage rose
from 68.7 ps to 185.6 ps at SS (placement estimate), and the hold repair after the
tree inserted 2,851 cells against run 12's 2,067. Moving the driver instead keeps
the levels. We also gave the builder ``configure_cts_characterization -max_slew``
of 30 ps, which did not change its clustering or buffering, so it is not used.

The ECO stage sizes a clock buffer up where a pin of its net is above 38 ps in the
routed extraction, which reads as sign-off's, and buffers a clock port only where
its net still reaches more than 20 um.

Clock balance
~~~~~~~~~~~~~

The transition step is not balanced across branches. On run 12's placement it took
the skew of ``clk`` at SS from 68.7 ps to 135.0 ps at the placement estimate: the
filter array's branch came 44 ps later (its gate-to-sink delay rose from 264.6 ps
to 308.5 ps) and the ungated upper left 4 ps earlier. Run 13, which signed off that
tree, read 125.6 ps of skew in sign-off's extraction and a port skew of 62.3 ps
against the specification's 50 ps (``runs/2026-12-23-run13.rst``).

A balancing step follows the transition step in ``flow/post_cts.tcl``. For each
clock, the target is the 95th percentile of the late arrivals at its sinks
(register and SRAM clock pins) at the slow corner and the placement estimate. The
step walks down the tree from the clock port. A subtree's lateness is the latest
mean arrival of any group of sinks in it (the sinks on one net). Where a subtree
is early by at least 0.8 of a buffer's delay, a chain of ``BUFx4`` goes in front of
its driver (the ``A`` pin of a buffer, the ``CLK`` pin of a clock gate), and the
walk does not go below it. Otherwise the walk goes on to the subtree's own
branches. A chain takes as many buffers as fit under the target with a fifth of a
buffer to spare, so that no group passes the target by more than that, and one
chain serves a whole branch wherever the branch is early as a whole. The delay of
one buffer is measured on each round's chains (25 ps in the first round, so that
it inserts too few rather than too many; 29 to 32 ps measured). The step runs up
to five rounds with the design legalized between them, and then the transition
step runs once more, since a chain changes the load on the net in front of it. The
tree builder's dummy loads (``clkload*``, ``CKINVDC`` cells without an output net)
are not sinks. The first trial counted them as sinks; 24 of them read 420 to 460 ps
at SS after the step and stood in its log as the earliest sinks (420.4 ps, against
454.1 ps for the earliest register without them).

On run 12's placement (``runs/2026-12-23-clock-balance-trial.rst``), the step put
174 ``BUFx4`` into ``clk``'s tree and none into ``hclk``'s. At the tree stage's
placement estimate, the skew of ``clk`` fell from 135.0 ps to 50.8 ps at SS and
from 87.8 ps to 44.6 ps at FF (46.8 ps at TT), every clock-network pin stayed
within 33 ps of transition, and its mean insertion delay at SS rose from 451.9 ps to
485.1 ps. Every branch's mean lies between 480.9 and 491.6 ps at SS. The hold
repair after the tree inserted 2,104 cells against 2,848 without the step (run 12:
2,067), and setup after the tree stage's repair was -9.4 ps at its zero margin on
one endpoint (without the step: +0.7 ps). The chains' nets drive one buffer each and so count as trunk nets
for the clock-layer check (``make clock-layers``), where the router draws them on
the lower layers; that check was failing and pending before the step.

The step covers the sinks below a net that also drives buffers only with the
buffers' subtrees: such sinks are not delayed apart from them (one register,
``u_warp.horizontal_top[9]``, stood 15 ps before the next earliest in the first trial).

Chain order
-----------

The chains are stitched by location after global placement and stitched again after
the tree by ``flow/scan_reorder.tcl``. It reads clock arrivals, so it belongs in
``flow/post_cts.tcl`` after the constraints are read again and before timing repair.
Run 7 was built without it. A hop between two clock leaves (the
net that drives a flop's ``CLK``) sees the skew between them, and the first stitch
knows no leaves, so most of run 7's hold buffers sat on ``QN`` to ``SI`` hops. The
specification's chain rules still hold: chains 0 to 6 on ``clk`` and chain 7 on
``hclk``, each on its own ``scan_in`` and ``scan_out``, lengths within a domain at
most one flop apart, and no chain ending on a synchronizer flop.

* A domain's leaves are sorted by angle around its scan ports (all on the bottom
  edge) and cut into one sector of equal flop count per chain.
* Each chain runs out through one half of its sector and back through the other in
  12 um radius bands, so both of its ends stay near the ports.
* In a band the leaves are taken from the latest clock arrival to the earliest, so a
  hop between leaves gains hold slack. In a leaf each hop goes to the nearest flop.
* Buffers left driving nothing (placement repair had put 573 in front of ``SI``
  pins) are removed. Each chain is then walked from its ``scan_in``, and a break, a
  second ``SI`` on a hop, a foreign clock or a wrong length stops the flow.
* The ``scan_en`` buffers keep their groups from the first stitch. Those groups are
  compact because the first stitch was by location.

Measured on a copy of run 7 (its ``3_place.odb``, the tree stage rerun with
``OFE_TREE_ONLY``, hold repair alone with the 15 ps margin at both corners):

.. list-table::
   :header-rows: 1

   * - figure
     - first stitch
     - reordered
   * - hold buffers inserted
     - 8,723
     - 3,942
   * - hold violators before repair (endpoints)
     - 4,348
     - 1,505
   * - distance from each ``SI`` to its source flop or port, summed
     - 30,285 um
     - 27,217 um
   * - half perimeter of the nets that carry an ``SI`` or ``scan_out``
     - 65,764 um
     - 66,491 um
   * - setup WNS before repair (slow corner)
     - -56.9 ps
     - -67.0 ps
   * - chain lengths
     - 1,545 to 1,546 and 448
     - 1,545 to 1,546 and 448

The setup loss comes from the extra ``SI`` load on a critical flop's ``QN``
(``u_velocity.operand_a[9]``, 4.5 to 6.6 fF), which is left to the setup repair that
follows. The shift check passes on the reordered and hold-repaired copy, with every
chain at its expected length and inversion. The setup repair, routing and the
sign-off have not been run with the reorder yet.

Timing repair
-------------

* The flow's SDC is the ``func`` SDC with ``OFE_SCAN_FREE`` set. ``scan_en`` and
  ``test_mode`` then stay free, so that hold repair covers the shift paths, and their
  setup is taken off. Both are static in ``func``. Sign-off times ``scan_en`` in
  ``shift`` at 100 MHz, through its tree to the scan flops and the clock gates' test
  enables of both clocks, against a virtual clock for the tester's strobe (its
  latency is ``clk``'s mean arrival at the registers), and ``test_mode`` is static
  in both modes.
* After the tree, ``flow/post_cts.tcl`` sources the SDC again, so that port budgets
  count from the mean clock arrival, and repairs setup and hold at SS and FF
  (``CORNERS = slow fast``) with a 15 ps hold margin. The stock step's repair is
  skipped.

* The hold repair after the tree may use the delay cells ``HB1xp67`` to ``HB4xp67``
  (``flow/cts_repair.tcl``), which the platform's ``*xp*`` pattern bars with the small
  gates. They are freed after the transition repair, for the timing repair alone. On
  run 10's placement the hold repair met the same 15 ps margin with 2,067 cells
  against 3,559 buffers, and the utilization after the tree fell from 64.57% to
  64.38% of the L core, with the same setup and hold slacks at the end of the step.
* The repair chooses ``HB4xp67`` for every delay cell, which reaches the 70 ps limit
  at SS with about 3 fF of load (63.8 ps rise into 2.88 fF in the kit's Liberty), and
  places it between its driver and its loads. Run 16R failed sign-off on such a net
  (72.1 ps), and runs 18 and 19 ended within 1 ps of the ECO judge's 69 ps limit on
  others. From the commit after release 1.2 that carries
  ``runs/2026-12-24-delay-cells-trial.rst``, each delay cell is moved beside the
  centre of the pins it drives (chains settle from their loads back), hold is
  repaired again, since the output wire had been hold delay, and that repair's
  cells are moved too. On run 20's tree database the delay cells' output nets above
  60 ps at SS (placement estimate) went from 6 to 0 and the worst from 64.7 to
  58.9 ps, for 14 more cells at the same 15 ps hold margin. No routed run has used it
  yet.

In run 7 the tree left 18 endpoints failing setup, which the repair met (WNS +0.95
ps with placement parasitics). Hold repair inserted 8,712 buffers (3% of the area),
most of them on the scan paths from a flop's ``QN`` to the next ``SI``.

Routing and finishing
---------------------

* Signals on M2 to M7. ``flow/pre_grt.tcl`` gives the global router M6 and M7 for
  clock nets that reach no register.
* Before detailed routing, ``flow/trunk_wires.tcl`` draws every clock trunk net as
  fixed wiring on M6 and M7 with one via stack at each pin, and the detailed router
  routes around it (Clock trunk wiring drawn by script, below).
* The final step deletes every obstruction before it writes the DEF, and stops on
  the notch's system-reserved ones (ODB-1111). ``flow/pre_final.tcl`` keeps those.
* The filler placer fills beside each threshold voltage with its own fillers, so
  ``FILL_CELLS`` lists the LVT and the SLVT ones (the platform lists LVT alone, and
  the fill stage stopped at the first SLVT cell with DPL-0050).
* The SRAMs are LEF abstracts with no layout in the kit, so their cells stay empty
  in the GDS (``GDS_ALLOW_EMPTY``).

Run 7 routed with no overflow at global routing and no violation after the 7th pass
of detailed routing (581,438 um of wire), and its sign-off met setup and hold at every
corner with extracted parasitics (``runs/2026-12-21-routed-run7.rst``).

Slew margins
------------

Run 7's sign-off found 713 pins over the 70 ps data transition limit at SS, 573 of
them by less than 5 ps. Every repair step of that run aimed at the limit itself, so
a net that extraction moved up by a few ps was left just over it. We compared the
transition that each repair step saw with the extracted one, on run 7's databases
(``scripts/slew_compare.py``). For every data net found in both databases it takes
the worst pin transition at SS with the flow's SDC:

* placement: ``3_place.odb``, placement estimate, ideal clocks
* after the tree: ``4_cts.odb``, placement estimate
* global route: ``5_1_grt.odb``, global-route estimate
* routed: ``6_final.odb`` with ``6_final.spef``

The routed figures equal sign-off's (127.9 ps on ``m_axis_tdata[17]``, 421.5 ps on
``scan_out[5]``). For the nets that end between 55 and 75 ps, the difference d is
extracted minus estimated (ps) and the ratio r is extracted over estimated:

==============  =====  ======  =====  =====  =====  =====  =====
Step            Nets   d 50%   d 95%  d 99%  r 50%  r 95%  r 99%
==============  =====  ======  =====  =====  =====  =====  =====
Placement       4,454  +1.3    11.6   27.5   1.02   1.24   1.75
After the tree  4,613  +1.1    10.0   23.1   1.02   1.19   1.65
Global route    4,613  -2.1    5.2    9.1    0.97   1.09   1.16
==============  =====  ======  =====  =====  =====  =====  =====

``repair_design`` aims at 70 ps x (1 - SLEW_MARGIN / 100). For the 99th percentile to
stay under 70 ps, the margin must cover d99 / 70 and 1 - 1 / r99. At global route
that is 13% and 14%. At placement and after the tree the same rule gives 43% and
39%, but those nets are changed afterwards by timing repair and by the repair at
global route, so most of that spread is not the estimate's error. We therefore also
counted forward. Of the nets that a step left within 10 ps under its aim, this share
was over 70 ps once extracted:

==============  =====  =====  =====  =====  =====
Step            0%     5%     10%    15%    20%
==============  =====  =====  =====  =====  =====
Placement       3.30%  2.45%  0.86%  0.29%  0.17%
After the tree  3.78%  2.65%  0.95%  0.36%  0.14%
Global route    3.79%  1.02%  0.31%  0.04%  0.00%
==============  =====  =====  =====  =====  =====

CAP_MARGIN follows from the 99th percentile of extracted over estimated load on the
same nets (1.89, 1.58 and 1.18). No pin of run 7 comes near its capacitance limit
(sign-off's worst is 5.3 of 23.0 fF), so the capacitance margin changes nothing
today.

A margin is not free. Run 8's first placement ran its repair at 15%, and
``repair_design`` then buffered long wires in chains of ``BUFx2``. A path in the
velocity unit's multiplier passed 18 such repeaters, and setup WNS at placement fell
from run 7's -34.9 ps to -302.4 ps (TNS -3.77 ns). The margins are therefore set by
step:

==============  ===========  ==========
Step            SLEW_MARGIN  CAP_MARGIN
==============  ===========  ==========
Placement       0            0
After the tree  0            0
Global route    10           16
==============  ===========  ==========

ORFS passes one SLEW_MARGIN and CAP_MARGIN to ``repair_design`` in its resize step
and at global route. The flow sets global routing's pair in ``flow/config.mk`` and
clears it in the resize step's hook (``flow/pre_resize.tcl``) and in the repair
after the tree (``flow/cts_repair.tcl``). At 10% rather than the 15% that the 99th
percentile asks, 0.3% of the nets near the limit end over it. The ECO stage repairs
those on the routed database, where 15% would have buffered about 3,500 nets at
global route (2,840 data nets lay between 59.5 and 70 ps at placement in run 7 and
3,497 at global route).

Only the flow's SDC (``func`` with the test pins free) was measured. Sign-off's
``shift`` mode lists the same pins at SS. The margins come from one run and hold
for a netlist and floorplan close to it.

Port transitions
~~~~~~~~~~~~~~~~

The port nets miss for another reason. ``buffer_ports`` gives every output a buffer
during global placement, and the placer leaves it near the logic. In run 7
``m_axis_tdata[17]`` is driven by a ``BUFx4`` 58 um from its pin on the left edge,
through 11.5 fF and 1.9 kOhm of routed wire into the 10 fF port load (127.9 ps), and
``scan_out[5]`` by a ``BUFx8`` 212 um from its pin (421.5 ps). These nets were already
over the limit at placement (106 and 462 ps), and no repair step changed them.
``flow/port_buffers.tcl`` runs before the repair in the resize step
(``PRE_RESIZE_TCL``). It resizes each output's buffer to ``BUFx4`` and moves it onto
the pin, moves each input's buffer onto its pin, and adds a buffer where a port has
none. The clock ports are left to the tree.

On a copy of run 7's ``3_place.odb`` (placement estimate, ideal clocks), after the
script, legalization and ``repair_design``:

==========================  ============  ========
Ports                       Before        After
==========================  ============  ========
``scan_out``                699.6 ps      41.0 ps
``m_axis_tdata``            106.0 ps      42.0 ps
Inputs other than clocks    not measured  17.8 ps
==========================  ============  ========

``clk`` and ``hclk`` stay over the limit at sign-off (76.0 and 82.2 ps in run 7) and
are open.

ECO stage
---------

``make eco`` (``flow/eco.tcl``) repairs the transition misses on the routed database
as a stage of its own. It reads ``6_final.odb`` with the flow's own extraction
(``6_final.spef``, whose worst transition equalled sign-off's), removes the fillers,
runs ``repair_design`` with a 10% margin, legalizes with every untouched cell locked,
clears the wires of every net on a new, resized or moved cell, and routes again
incrementally. The result is written as flow variant ``eco``, from which the stock
final report and GDS steps run. On run 7 the repair resized 637 cells and inserted
1,604 buffers on 943 nets, and the wires of 2,880 nets were cleared. Its detailed
routing (six threads) left 13,397 violations after the first pass and 3,528 after the
second, and stopped in the third with DRT-1231 (no access point on
``u_stream_out.entries[13][39]$_DFFE_PP_/D``, a pin whose cell the repair had not
touched). On the legalized ECO database no cell beside that flop had been changed
or moved, so its neighbours' placement does not explain the miss.

The stage now routes in a session of its own (``flow/eco_route.tcl`` on
``eco_placed.odb``). ``scripts/eco_route.sh`` repeats it up to four times, and after a
DRT-1231 it clears the wires of every net of the named pin's instance before the next
attempt. Where the repair changes nothing, the fillers go back and no net is routed
again. On run 8 the repair found 158 slew violations and inserted 215 buffers; the
first reroute stopped again with DRT-1231 on an untouched output-queue flop
(``u_stream_out.entries[7][52]$_DFFE_PP_/SE``), and the retry with that flop's nets
cleared routed clean in 36 minutes. Each attempt costs a full pass of pin access and
routing over the block (31 GB). The repaired variant had 18 pins over the limit at SS
against 37, but setup at SS fell to -36.9 ps, because ``repair_design`` buffered
nets on the velocity multiplier's critical paths with no timing check. The stage
needs a timing repair after its transition repair before its variant can replace
the routed one.

The second attempt (record ``runs/2026-12-22-eco-trials.rst``) loads both corners,
buffers the long clock wires that no repair step touches (a ``BUFx16f`` at each
clock port, and one halfway to an SRAM clock pin more than 45 um from its leaf
buffer), repairs transitions at a 20% margin and then setup and hold. The clock
buffers cleared the SRAM pin and the two root inputs, and the clock transitions
passed, but the variant had 96 pins over at SS and setup at -32.1 ps, against the
5.3 ps that the session saw. The session judges every net that it creates or
reroutes without parasitics (EST-0027), so its repairs cannot see the wires that
routing then gives them.

The third attempt, the stage as it now stands, keeps the clock buffers and opens
only the nets with a pin above 63 ps (90% of the limit) to ``repair_design``. Every
other net is held don't-touch, and no timing repair follows. On run 8R it changed
175 cells, and its variant had 8 pins over at SS (32 before) and none at TT or FF.
Setup fell to -32.2 ps and an output path to -14.1 ps, because two of the open nets
lie on the most critical paths (the velocity multiplier's operand and the filter
array's reset to ``m_axis_tvalid``) and ``repair_design`` buffered them without a
slack guard. The stage as it now stands adds that guard: a net whose driver has
less than 50 ps of setup slack stays closed. On run 8R this left 16 pins over at SS
(3 at TT, 2 at FF) with setup at +3.2 ps and hold at +8.2 ps, on ``electrical``,
``slack`` and ``clocks``, and its whole sign-off ended SIGNOFF OPEN on the same two
items as the routed database. Release 1.0 signed off the routed database, as it was built.

From run 11 on, ``make signoff`` runs the ECO stage on the routed database and signs
off its variant (``build/flow/results/asap7/ofe/eco``); the stage is a file rule on
the routed database and its scripts. Attempt 4's guarded nets keep their wires and
get no buffer, so the stage now sizes their drivers instead: each takes the next
larger cell of its function and threshold voltage, up to three steps, until no pin
of the net is above 63 ps. A larger driver is faster on that net, so the path
through it keeps its slack. On run 8R's database, five nets were guarded; one driver
(``wire17812``, ``BUFx6f`` to ``BUFx12``) took three steps, which took its net from
80.1 ps to 73.9 ps in the session's estimate (its wire dominates); the other four
were under 63 ps by then, and the
session's setup rose from 19.5 to 20.4 ps. In run 11 the stage repaired 176 of the
178 nets above 63 ps; four nets stayed closed, three of them with drivers that have
no larger cell (two ``AOI211x1`` on filter-multiplier nets at 112.5 and 135.5 ps),
and sign-off found 19 pins over at SS (``runs/2026-12-22-run11.rst``). Attempt 6
adds two steps: a ``BUFx6f`` beside each guarded driver that has no larger cell
(if it has over 10 ps of slack), and a hold repair to a 14 ps margin with the delay
cells allowed, because sign-off's own extraction at FF read hold 12 ps below the
session's on run 11. On a copy of run 11's database this met every data pin and
hold (+2.9 ps at FF), and left 15 inputs of leaf clock buffers on one net of
``u_phase``'s tree over the limit. Attempt 7 also upsizes a clock tree buffer, up to
three steps, where a pin of its net is above 63 ps (``BUFx12`` to ``BUFx24`` on that
net), ahead of the hold repair. On the same copy, every transition item then passed
at every corner, with setup +13.2 ps and hold +2.7 ps.

Run 12 (``runs/2026-12-23-run12.rst``) signed off attempt 7 from a clean checkout:
hold met (+2.0 ps at FF), and five pins stayed over the limit at SS (75.4 ps), all
on one net that the stage's repair had created with a ``BUFx2``. The session runs
``repair_design`` with no estimated parasitics (EST-0027), so it judges every net
that it creates with no wire and picks the smallest buffer that drives the pins
alone; the flow's extraction of the ECO variant reads the same 75.41 ps as
sign-off. Attempt 8 keeps ``BUFx2`` and ``BUFx3`` out of
the repair: 4 pins over at SS (76.9 ps), on two nets of the tree stage's
``HB4xp67`` hold delay cells whose first repair buffer stands 10 um away. Attempt 9
put a ``BUFx6f`` beside each of the 12 delay-cell drivers among the targets, and the
delay cells' own outputs into those inputs went over (10 pins, 75.8 ps); it is
reverted. Estimating the placement parasitics in the session after reading the
extracted ones stops the next resizer command with EST-0104 (inconsistent
parasitics state), so the session cannot mix the two.

Attempt 10, the stage as it now stands, leaves a target net as routed when its
driver is one of the tree stage's hold delay cells (``HB1xp67`` to ``HB4xp67``) and
its transition is within the limit itself: 12 of run 12's 179 targets, at 63.1 to
69.3 ps. In pass 12d of run 12 every transition item then passed at every corner,
with setup +11.4 ps and hold +2.1 ps, and the sign-off ended SIGNOFF OPEN on the RTL
comparison alone.

Run 13 (``runs/2026-12-23-run13.rst``) missed on three data pins at SS (75.8 ps) on
net ``_006933_``, which the stage had read under 63 ps before its repair: its own
legalization or reroute raised it, and the stage did not look again. From commit
757ce23 the stage runs in two rounds (Makefile, ECO). The first repairs the routed
database as before and is written as flow variant ``eco1`` with its final report and
extraction; the second reads that extraction, applies the same marks, and is
written as variant ``eco``, which the sign-off reads. Its new cells carry the
suffix ``_r2``.

The second round's trial on run 13's ECO result (``runs/2026-12-23-clock-balance-trial.rst``)
found 27 nets above 63 ps, ``_006933_`` among them at 75.6 ps, and changed 19 cells. Sign-off
then read five pins over the limit at SS, worst 94.9 ps at
``u_phase.tag_stage[7][28]/SI``: the repair had sized that scan flop (the driver of
``_006933_``) from ``SDFHx1`` to ``SDFHx2``, and with every unchanged cell locked the
legalizer found room for it only 17.7 um away, which stretched the net into its
``SI``. The same mechanism fits run 13's miss. The stage's legalization now lets the unchanged
cells in the same or the next row and the same or the next 10 um column as a new or
resized cell may move during the stage's legalization (clock tree cells stay
locked), and the stage logs how far cells moved. On the same trial database the new
and resized cells then moved 7.1 um at most (a new buffer) and 56 unchanged cells up
to 6.2 um; all their nets are routed again. That trial's route was stopped before
sign-off (``runs/2026-12-23-clock-balance-trial.rst``).

Run 15 (``runs/2026-12-23-run15.rst``) was the first clean run with both rounds and
the freed neighbours. Sign-off read six pins over the limit at SS, up to 89.5 ps.
Five are on the 26 to 31 um wires of three global-route repair buffers that no round
had listed (``wire1895``, ``wire3052``, ``wire12644``). The second round's
legalization had moved these buffers, one row or about 1 um, beside cells that it
resized, so their nets lost their wires and the router drew them again, slower. A
neighbour is therefore free only where every net on it spans 10 um or less, which
keeps the room beside a resized cell and leaves long nets as routed. On run 15's
first-round result this second round left 2 pins over at SS (76.5 ps, one net driven
by ``_107570_``, not traced) against run 15's 6 at 89.5 ps, with setup +11.2 ps and
hold +12.9 ps in sign-off; it has not been in a clean run.

Two more steps came from that trial. First, the two pins it left were on the net
into the ``D`` of ``u_phase.tag_stage[7][29]``: the repair had sized that scan flop
from ``SDFHx1`` to ``SDFHx2`` for its own output, and the legalizer moved it 6.6 um,
which left its driver (an ``INVx1``) on a 24.6 um wire; another resized flop moved
12.6 um. A resized cell that the legalizer moves more than 2 um now takes its old
cell and place again, and its output net gets a ``BUFx4f`` beside it instead, where
that output has more than 20 ps of setup slack; the placement goes back to where it
stood before the legalization, which runs again, up to three times. Second, the
repair leaves some listed nets as they were: ``repair_design`` judges a net by its
own wire estimate, and both of run 15's rounds listed ``_009989_`` (the ``QN`` of an
``SDFHx4`` with a 29 um wire to the buffer ``wire10856``, 78.9 and 79.6 ps) and
changed nothing on it, so that the trial's sign-off read ``wire10856/A`` at 69.4 ps,
0.6 ps inside the limit. A listed net that the session still reads above the mark
after the repair (its wires and extraction unchanged) now gets a ``BUFx4f`` halfway
between its driver and the centre of the pins above the mark, driving those pins,
where the driver has more than 20 ps of setup slack. The trial of both steps on the
same first-round result is recorded in ``runs/2026-12-23-clock-balance-trial.rst``.
Run 16 (``runs/2026-12-23-run16.rst``), the first clean run with both steps, met
every data pin at every corner (worst 69.7 ps at SS, 0.3 ps inside the limit): its
first round refused four resizes and put 14 halfway buffers in, and left 16 nets
above the mark for the second round, against run 15's 54.

Run 16R (``runs/2026-12-24-run16R.rst``), a second clean run of the same flow,
failed on two pins at 72.1 ps at SS, both on the net from the tree stage's delay
cell ``hold14002`` to the inverter ``_109565_``. The second round's legalization had
moved that inverter 5.35 um as a free neighbour, the net was routed again, and
nothing judged it before sign-off. Two steps follow from it (commit b72e486):

* A neighbour stays where it is if one of its nets is driven by a delay cell or has
  a pin above the mark.
* The stage judges its last round (``flow/eco_judge.tcl``). After the round's
  reroute, final report and extraction, the judge reads the result at SS with that
  extraction. It lists every net that the round routed again (the nets of its new,
  resized and moved cells, and those that its route script cleared around a pin
  without an access point) with a pin above the mark, and every pin of the block
  above the judge's limit of 69 ps. While it lists anything, a third and then a
  fourth round run on the last result (``scripts/eco_stage.sh``), and a round that
  changes nothing ends the rounds. After the last round the stage fails and names
  the pins if any pin is still above 69 ps. Rerouted nets that stay between the mark
  and 69 ps are listed in the log, and the stage goes on.

The rounds and their verdicts are tested with a stand-in for make
(``tests/test_eco_stage.py``, in CI), and the judge on the routed gcd case
(``make test-eco-judge``): under marks above the case's own transitions it lists
nothing, with a mark or a limit of 1 ps it lists nets and pins, and without its list
of rerouted nets or its parasitics it fails.

Run 17 (``runs/2026-12-24-run17.rst``), the first clean run with the judge, needed
three rounds. After the second, the judge read ``net275`` at 92.7 ps at the far end
of a 19.5 fF wire from the repair buffer ``wire284`` (26.6 ps at the driver, 43.4 ps
of driver slack). It is a guarded net, so each round sized its driver three steps up
(``BUFx3`` to ``BUFx24`` over three rounds), and the third round's reroute took it
under the mark. Sign-off then read 68.26 ps as its worst data transition at SS, the
judge's own figure, and passed every item but the RTL comparison. Sizing a driver
does little for a net whose delay sits in its wire. A halfway buffer for a guarded
net whose driver's own transition is within the mark was written and tried on the
gcd case only, and is not in the flow.

Marks. The judge's limit and the repair's mark are set as follows:

* The flow's extraction of the last round and sign-off's extraction are the same. On
  run 17's signed database the two SPEF files differ only in their date line, and the
  worst transition of each of the 5,377 data nets above 50 ps is the same to 0.001 ps
  in both (``scripts/extraction_spread.py``). The judge's reading of the worst pin
  (68.26 ps, ``_109503_/A``) is sign-off's in both modes. The limit of 69 ps keeps
  1 ps for what the judge does not read: the shift mode's constraints, which read
  the same worst pins as the functional mode in runs 16R and 17, and a later change
  of either extraction.
* The spread between runs does not enter the limit, because the judge reads the
  database that sign-off reads. It is large: the worst data transition at sign-off
  was 69.68 ps in run 16, 72.11 ps in run 16R (a net that no round judged) and 68.26
  ps in run 17, and the first round opened with 196, 200 and 190 nets above the
  mark.
* The mark of 63 ps (90% of the limit) chooses the nets that a round repairs, and
  must leave room for what the reroute does to them. In run 17 the second round found
  16 nets above it after the first (run 16: 16), the judge found one of the 42 nets
  that the second round rerouted above it, and none of the 19 that the third
  rerouted. A smaller mark would repair more nets in each round, each of them
  rerouted and so open to the same change.

Setup. ``repair_design`` has no bound on the delay it adds, so each round checks
setup in its own session after the transition repair and the halfway buffers:

* On every path with negative setup slack, the buffers that the round's repair put
  on a target net are removed by name, and the net gets one ``BUFx4f`` halfway
  between its driver and the centre of its pins above the mark.
* The session sees that buffer's two nets without wires (EST-0027), so the buffer
  stays only where its driver's slack covers what the session cannot see. We hold
  the driver to the arrival it had on the routed net and count that net's wire
  delay to its latest pin above the mark once more. Otherwise the net stays as
  routed, above the mark, for the judge and the next round.
* A round whose session still reads negative setup at its end (after the hold
  repair and the legalization) stops the stage with its worst endpoint, its start
  point and the slack. The session reads every net that the round changed without
  wires, the nets whose buffers were taken back included, so this check can miss a
  path that the extraction of the reroute puts below zero.

``make test-eco-setup`` runs the session on the gcd case in LVT and SLVT, built
without adder cells (``repair_design`` did not end on a net driven by an ``FAx1``'s
``SN``). With 60 ps of setup slack and a 40 ps transition limit, the repair chains
``BUFx4f`` on four nets of the worst paths and takes setup to -34.0 ps. The round
takes the 17 buffers back, puts one halfway on each net and ends at +53.0 ps. Its
reroute, extracted with the platform's rules outside the test, read +55.4 ps at SS.
With the clock 10 ps short of the worst path, the round stops the stage and names
that path.

Slack lines. Each ``eco:`` line of setup and hold reads the worst path of a path
search, as the round's checks do. Run 23's round 1 printed OpenSTA's worst-slack
query there, which read -767.0 ps after the halfway buffers and through the setup
check while every path search in the session read -35.0 ps and no path end had
-767 ps; why the query held that value was not found. Run 23E (below) prints -35.0 ps
after the halfway buffers and +16.3 ps after the setup check at the same point.

Trunk stacks. The legalization holds in place every unchanged neighbour whose box
comes within 0.2 um of a fixed trunk net's M1 or M2 shape, or of its V1 or V2 via, on
a net that the neighbour has no pin on (design review J3). An unchanged trunk keeps
its fixed stack, and a cell moved under it would pair two fixed shapes, which the
detailed router's spacing check does not report. New and resized cells are not held,
since they must move to be legalized. On run 23's routed database the round reads
5,330 such shapes of 533 trunk nets and holds 250 neighbours in its first
legalization and 257 in its second.

Changed nets. The round clears the wires of every net of a new, resized or moved
cell; some of those nets have lost their wires before that point (in run 23's
second round all 17 that its changed cells had in round 1's routed database, so the
stage printed "wires of 0 nets cleared"; which step takes them was not traced). The
line now counts the nets of changed cells left without wires and how many the round
cleared itself.

Repeatability
-------------

Two runs are compared by a fingerprint of each stage (``scripts/fingerprint.py``,
written by ``make signoff`` to ``build/flow/fingerprint.txt``). It holds the
synthesized netlist's md5 without its source attributes, the cell count and area,
and for every step of every flow variant the first 20 hex digits of the SHA-1 of its
database (ORFS prints them at the end of each log), its time and peak memory, and
its key lines: HPWL, buffers inserted and cells resized, the tree builder's delay
buffers, the transition and balance steps, global route wire and vias, detailed
route violations by iteration, and the ECO rounds' opening, closing and judge lines.
``fingerprint.py --compare A B`` lists the blocks in which two runs differ, time and
memory aside.

We ran the flow of commit ce9e5d1 (release 1.1's flow files) from one input several
times at ``NUM_CORES=12`` on one 15-core machine, beside other runs:

* Synthesis writes each cell's source file into a ``src`` attribute, with the
  checkout's folder in it, so the netlist's md5 follows the folder (run 16R
  c4c12fd5, another checkout 5ea4c540). Without those attributes, syntheses in
  three folders at 2 and 12 threads gave one netlist (c5690e09), and the databases
  of the floorplan and placement steps carry no folder: two checkouts gave the same
  SHA-1 at every step up to detailed placement.
* The tree step (``4_1_cts``) does not repeat. Four runs from the same placed
  database gave four database checksums, with identical logs. The DEF written from
  two of them is the same byte for byte, and so is the DEF of two runs after the
  tree's repair (``4_cts``), so the design is the same. What differs is the order of
  objects in the database: after the repair, 266 nets and 240 instances of the same
  names, masters, places and connections sit at other identifiers (the repair buffer ``wire13295`` is instance 99677 in one
  and 108434 in the other), and the 277 bytes that differ between two of the files read
  as such identifiers.
* Global routing run twice from one tree database gave the same guides (one md5 of
  ``route.guide``) and the same DEF, though again two database checksums, since its
  repair steps reorder objects as well. From the two tree databases with identical
  DEF it gave different guides: one via more in one of them (GRT-0197, 673,199
  against 673,198 vias at pins; 881,730 against 881,729 in all), with the same wire
  length (765,767 um) and the same repair counts after it. So the router reads the
  object order, and the tree step's order changes the routing.
* Run 17 (commit b72e486, same flow up to the ECO stage) routed globally like one of
  these (673,199 vias at pins), and its detailed route had 24,190 violations after
  the first iteration, against run 16R's 24,576.
* Detailed placement HPWL (508,048.6 um, 531,867.0 um legalized), the tree builder's
  six delay buffers, the HPWL after the tree (527,455.2 and 540,314.4 um) and the
  balance step's first round on ``clk`` (10,823 sinks, 374.3 to 509.4 ps, target
  493.9 ps) of these runs equal run 16R's, which ran on another machine of the same
  kind.

Run 16's logs were not kept, so the step at which it and run 16R parted cannot be
named. The tree step's object order is a cause that fits: it changes which
identifier each net has, the routers then take the nets in another order, and the
small differences grow through detailed routing and the ECO stage, whose first
round opened at setup 17.1 ps, hold 6.3 ps and 196 nets above the mark in run 16,
and at 18.0 ps, 5.7 ps and 200 nets in run 16R. The flow does not repeat at a fixed
thread count from the tree step on, so the stage is made safe against the spread
instead: the ECO stage's judge reads the database that the sign-off reads, whatever
path a run took to it (ECO stage).

The tree stage was run again from run 23's placed database (the Makefile of commit
05e9fde, whose tree stage is run 23's), ten times, beside other runs on the same
15-core machine, to find what sets the order. Where the line says so, the Linux
kernel's address-space randomization was off for the whole stage (``setarch -R``):

* 4 threads, randomization off: two runs, two databases.
* 1 thread, randomization on: four runs, three databases (two runs agreed).
* 1 thread, randomization off: four runs, two databases (three runs agreed).

The logs of all ten were the same line for line but for times and the database
checksum. The DEF of eight of the databases (the two of the agreeing pair at one
thread with randomization on were deleted unread) is one of two files that differ
only in the order of one net's three pins (``net12453``), one of them equal to run
23's own tree at 12 threads. So the design was the same in each one read, and
neither one thread nor a fixed address layout makes its order repeat; the cause
was not found, and the stage keeps its 12 threads (one thread took about 31 minutes
against 27). Global routing at one thread with randomization off, started twice
from one of these tree databases, spent 56 minutes in pin access alone (6.6 at 12
threads) and 110 minutes in all (about 55 at 12), and the two wrote one database
byte for byte; one pair. The record is ``runs/2026-12-25-tree-order-trials.rst``.

Sign-off build
--------------

``make signoff`` keeps its sequence of sign-off, own checks and hand-off views in
``scripts/signoff.sh``. Make runs every recipe line that names ``$(MAKE)`` even
under ``make -n``, and the earlier recipe was one such line, so a dry run started
the sign-off. The recipe's line for the script does not name ``$(MAKE)``, so
``make -n signoff`` prints the script's command and runs nothing. The ECO stage
line still recurses under ``-n`` and prints that stage. In a clone with an empty
``build/`` the dry run stops at the tree stage (no rule makes ``3_place.odb``) and
exits 2. With empty placeholder results up to the routed database it prints the
whole sequence and exits 0. Neither dry run started OpenROAD, Yosys or the
sign-off, and neither created any file. Note that the flow's makefile, parsed
by the ECO stage's recursive make, still runs Python and ``klayout -v`` to set
its variables.

Clock trunk wiring drawn by script
----------------------------------

The drawing is ``flow/trunk_wires.tcl``. The route stage sources it after global
routing and its repair, before detailed routing (``PRE_DETAIL_ROUTE_TCL``), and the
ECO stage's reroute sources it before its own detailed routing (below, The drawing in
the ECO stage). It began as the clock-layer rule's attempt 4
(``runs/2026-12-23-clock-layers-attempt4.rst``) and took its present form in attempt 5
(below). The review findings on attempt 4 are rows I12 to I18 of the design review.
The subsections up to Extraction and LVS describe attempt 4's plan; where attempt 5
changed it, its subsection says so.

The clock trunks of the block are 199 nets from the ports ``clk`` and ``hclk`` down to
the inputs of the last buffer level, with 1,864 pins between them (at most 25 on one
net). All but the two ports are M1 pins of buffers, inverters and clock gates. The
ports are an M4 pin on the west edge and an M5 pin on the south edge. Attempt 3 showed
that the detailed router itself draws pin landings longer than a via stack and jogs
on M5, whatever the guides say. In this attempt we draw every trunk net ourselves as
fixed wiring on a globally routed database, and leave every other net to the router.
The trunk nets are found by the code of ``scripts/clock_layers.tcl`` itself, as in
attempt 3, so that drawing and report cannot disagree on which nets are trunks.

Access points
~~~~~~~~~~~~~

The global route step runs ``pin_access``, and its access points are stored in the
database. ``dbITerm getPrefAccessPoints`` returns one preferred point for each of the
1,862 cell pins of run 12's trunk nets, as an offset from the instance's origin in the
instance's own orientation. Attempts 4 and 5 mirrored the offset again for cells in
``MX`` rows, which put the stack half an M2 pitch off its track, and outside the pin's
M1 shape for 18 of 4,431 pins with access points (the first 3,000 cells named
``clk*`` in ce9e5d1's globally routed database); the drawing in
the flow takes the offset as it is and uses a point only where it lies inside the
pin's shape, since a resized cell keeps its old master's point (design review I15). Each lies on an M2 track, and on an M1 track unless
the pin's upright bar lies between tracks (a cell at an even site), where it stands
on the bar's centre line as the router's does, so a ``VIA12`` can stand on it. A clock gate's pins have M2 shapes as well, and there the stack starts
with a ``VIA23`` on the M2 shape, since a ``VIA12`` at the access point breaks M1
spacing to the cell's own metal. Where the stack from the preferred point is blocked,
we try the other crossings of M1 and M2 tracks inside the pin shape. A port stack
starts from the middle of its pin.

Via stacks
~~~~~~~~~~

A stack uses the technology LEF's default vias ``VIA12`` to ``VIA56``, each on the
track crossing of its two layers:

* ``VIA12`` and ``VIA23`` on the access point (M1 and M3 share the 0.036 um grid);
* ``VIA34`` where the M3 track meets an M4 track (0.048 um pitch);
* ``VIA45`` where that M4 track meets an M5 track (0.048 um pitch);
* ``VIA56`` where the M5 track meets an M6 track (0.064 um pitch).

The segments between two vias are kept to 0.096 um or less, so with their end
extensions every segment stays under the report's 0.144 um. Where the pads of a
piece do not reach the layer's minimum area (0.000666 um2 on M2 and M3, 0.002 um2 on
M4 and M5), a patch along the track extends it, still under 0.144 um. Among the
track choices within reach we take the shortest stack that keeps the layer's spacing
to supply shapes, ports, M2 pins of other cells and every stack already drawn.
Stacks of one net are kept apart from each other as well, since two stacks that touch
form one piece with two vias on a cut layer, which the report fails.

M6 and M7 wiring
~~~~~~~~~~~~~~~~

M6 runs horizontally (tracks at 0.016 um + 0.064 um n), M7 vertically (0.016 um +
0.064 um n). Each net is a trunk and its branches: a vertical M7 trunk on a free
track near the median x of the pins, and from each stack an M6 branch along the
stack's M6 track to the trunk, joined by a ``VIA67``. Where that track is closed, the
branch takes a short M7 dogleg beside the stack onto a free M6 track within 2.5 um.

The supply grid sets the free tracks. Its M9 straps reach the M1 and M2 rails by via
stacks of two cuts under each strap, every 0.768 um along it, whose M5 to M7 pads are
0.168 um wide and up to 0.054 um high. A pad wider than the layer's wire takes the
spacing table's wide row (0.072 um). The obstructions that cover the notch of the L
outline on every layer are kept clear as well. Between trunk shapes we keep the
technology LEF's end-of-line keep-out, which reaches just past the next track on M4
to M7, so two trunks never take neighbouring tracks there, and the tree's
non-default rule (double spacing) on the 26 nets that carry it. All shapes go into an
index of 1 um bins, and every candidate is checked against it before it is kept.

Nets with the non-default rule are drawn first, then the nets with more pins. A net
that finds no room takes the place of the nets drawn around its blocked pin (within
2, 5, 10 and 20 um in four rounds), which are drawn again after it. A net that still
fails is reported, and the run stops unless told to go on.

Holding the router off
~~~~~~~~~~~~~~~~~~~~~~

The wires are written into each net's own ``dbWire`` with wire type ``FIXED``, on
ordinary (not special) nets. In this build:

* the global router skips every net that already has a wire (unless the wire is only a
  via stack to a port above the top layer), so incremental global routing leaves the
  trunks alone while they keep their wires;
* the detailed router reads a ``FIXED`` wire as a fixed net, which it never rips up;
  once any net is fixed it runs its full rip-up passes in incremental mode;
* a special net would be skipped by both routers too, but the pin access step skips
  pins of special nets, the clock-layer report reads ``dbWire`` only, and we have not
  found that extraction reads special wiring of a signal net, so special nets are not
  used.

The ECO stage clears the wires of every net of a resized or new cell, which includes
trunk nets where the stage sizes up a clock buffer or adds the port buffers, and its
route script can clear nets around a pin without an access point (DRT-1231). Those
trunks would then be routed by the routers, so the drawing runs again in the ECO's
route session, on every trunk net without a wire, before ``detailed_route``.

The drawing in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_route.tcl`` sources the drawing after it has cleared the nets of its list.
The drawing selects every trunk net without fixed wiring (the trunks that the repair
cleared or created) and leaves the others as they are; with none to draw it says so
and returns. The wires of every other net are read into its index and kept clear of,
so a drawn trunk never touches routed metal. With 20 nets or fewer to draw, only the
nets whose pins come within 10 um of a region are read, each region being a drawn
net's pin box widened by 21 um (a spine lies within 20 um of its pins' median, and
its stacks and limbs between the spine and the pins).

Among routed wires a trunk net did not draw at first. On the trial's routed database
(attempt 5's full route), the ECO stage's clock size step of run 17 was repeated by
hand (``clkbuf_leaf_157_u_velocity.gated_clk`` from ``BUFx8`` to ``BUFx10``, both its
nets' wires cleared), and the drawing stopped on ``ofe_clock_split_13_net``: "no way
up to M6 from ``clkbuf_leaf_153_u_velocity.gated_clk/A``", a pin that had not moved
and whose old stack had just been cleared. The router packs signal wires up to its
own spacing around a drawn stack, and the drawing keeps the technology LEF's wider
end-of-line keep-out, so the stack's old room no longer counts as free. The drawing
therefore first clears the routed wires of every signal net with a shape on M2 to M6
within 0.2 um of the cell of a pin to draw (185 nets in that case, 304 at 0.5 um),
and the router routes them again after the drawing. Their names go into the route
script's list of cleared nets, which a repeated attempt clears again before the
drawing and which the ECO stage's judge reads among the rerouted nets. With that the
net was drawn (27 s for the whole drawing session). A trunk net that still finds no
room stops the stage with its name. Run 18's first ECO round took the same size step
and drew the net again in the same way (169 signal nets cleared), and its router
routed them at its first attempt (``runs/2026-12-24-run18.rst``). Design review rows
J1 to J3 list the cases that release 1.2 does not cover. After release 1.2 the
clearing runs whatever the number of nets to draw, with the pins' boxes in 10 um
bins (J2: on run 20's routed database 21 cleared trunk nets drew after 1,161 signal
nets were cleared, where release 1.2's script left 14 undrawn), and an upright M1
pin bar that no M1 track crosses, as at an even site, gives starts on its centre
line, where the router's own pin access puts them (J1).

Extraction and LVS
~~~~~~~~~~~~~~~~~~

The flow's ``extract_parasitics`` and the sign-off's extraction read the database's
``dbWire`` of signal nets, whatever its wire type; we check this on the trial by the
trunk nets' entries in the SPEF. Patches are dropped by extraction (as for the
router's own patches), which leaves out a few hundredths of a square micron of pad.
The DEF lists the wires under ``+ FIXED``, and the GDS is streamed from it like any
routed net, so DRC and LVS see them. The sign-off's routing check runs the router's
checker with fixed wires included.

Attempt 5
~~~~~~~~~

Attempt 5 (``runs/2026-12-24-clock-layers-attempt5.rst``) drew today's tree, 455
trunk nets, on the globally routed database of commit ce9e5d1's flow, and changed the
drawing in three ways:

* Each net's spine runs along the longer spread of its pins: a vertical M7 spine with
  M6 branches, or a horizontal M6 spine with M7 ribs, each layer in its preferred
  direction, and a later pin may join an earlier pin's limb. The drawn trunks carry
  12,440.6 um of wire against the router's 11,564.8 um on run 17 (7.6% more;
  attempt 4's shape gave 23.7% more on the same input).
* A net that finds no room at a pin (in eight of nine cases the stack of another
  trunk at a pin of the same or the next cell had taken the only way up to M6) is
  drawn again after the nets in its way are taken up, or around them, or with the
  two stacks chosen as a pair. All 455 nets were drawn, and a net that still finds
  no room stops the script with its name.
* Every wire, via and patch is its own path that starts with a point, as the router
  writes its own wiring. The detailed router reads a path that steps down through
  more than one via with its later wires one layer too high, which explains
  attempt 4's DRT-0206 (read from the router's public source). With the new paths a
  detailed route of the trunk nets and their cells ended with 0 violations and no
  DRT-0206, and the trunk shapes were unchanged by it.

The full route of the drawn trunks with every other net ended with 0 violations,
the trunk shapes unchanged and the clock-layer report passing on all 455 trunk nets
(attempt 5's record). The drawing is in the route stage and the ECO stage's reroute
from commit 83c4899, and the clock-layer rule is no longer pending: run 18, the
release run of 1.2, passed the clock-layer report (``runs/2026-12-24-run18.rst``).

Trial
~~~~~

On a copy of run 12's ``5_1_grt.odb`` we first draw a few trunk nets alone and read
them with the clock-layer report, then all 199 and route every other net with the
flow's settings (``detailed_route -droute_end_iter 64``, 8 threads, about 30 GB,
inside the one window for a full route). We judge by the clock-layer report, the
router's violation count, the trunk delays and transitions from ``extract_parasitics``
with the platform's RC rules, and, if time allows, the sign-off's DRC and LVS on a GDS
made by the ORFS finish steps.
