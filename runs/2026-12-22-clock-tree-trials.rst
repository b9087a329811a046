Clock tree trials: the designed tree against the stock tree
===========================================================

The specification's Floorplan section draws the clock tree as a strong buffer at the
``clk`` pin, a root just inside the L's inner corner, one trunk driver for each
quarter, clock gates placed with their registers, and the tree builder only below
the trunk drivers. The flow builds that tree with ``OFE_CLOCK_TREE=designed``
(``flow/clock_tree.tcl``, sourced by ``flow/pre_cts.tcl``, and the designed-tree
parts of ``flow/post_cts.tcl``). By default it keeps the stock tree builder. We
tried the designed tree twice and compared it with the stock tree on the same
placement.

Figures are at SS unless a row names other corners. They use the placement estimate
(clock wires on M5) and are read by ``scripts/clock_report.tcl`` with the flow's SDC
in a session of its own. Insertion
delay is the late rising arrival at the register and macro clock pins. A pin counts
as over when its transition exceeds the 40 ps clock limit.

Attempt 1
---------

The first attempt ran on a copy of run 7's ``3_place.odb`` through the tree stage.
Its skew was 64.6 ps against the stock tree's 115.3 ps, but the mean insertion delay
rose from 429.5 to 565.3 ps and hold repair needed about twice the buffers. The
causes:

* The branch balancing added delay buffers to every branch until it met the latest
  one, the filter array's gated branch at 547 ps, so the whole clock was as late as
  its slowest branch.
* Every quarter had a tap buffer at its centre, and the tree builder put its own
  first buffer beside it, so each branch carried one level that drove a single
  buffer. Each clock gate also drove a buffer of its own (``..._icg_out``), and the
  builder again put its first buffer beside that.
* The filter array's gate was fed through the hub halfway along its trunk and a feed
  buffer, so its clock pin saw 212 ps before any balancing, against 160 ps on the
  stock tree. Below it the builder made six levels, with its automatic clusters of
  10 to 20 sinks.
* The transition pass cloned the gate's output buffer, so the ICGx1 drove several
  buffers across the quarter (138.5 ps at
  ``u_array.u_filter_array.u_clock_gate.u_icg_out/A``).
* Cells and nets that the script added had the same names (``clk_pin``,
  ``hclk_tap``), which the scan-shift check's Verilator build refuses.

Attempt 2
---------

The structure stays as drawn. The changes are:

* No tap buffer at a quarter's centre. The last trunk repeater drives the quarter's
  registers and macros, and the tree builder starts on that net. No buffer after a
  clock gate either: the builder starts on the gate's own output and puts a
  ``BUFx12`` (1.2 fF) beside it, which the ICGx1 drives in about 23 ps.
* Each gate is fed by a buffer of its own from the trunk node nearest to it. At the
  root that is the root's output, beside the trunk drivers, which puts the filter
  array's gate at 185 ps on run 8's placement.
* The builder clusters up to 30 sinks within 50 um, which takes the filter array's
  branch from six levels to four or five.
* The transition pass never clones a buffer that a clock gate drives, nor a trunk
  buffer. In the first trial of attempt 2 it had cloned trunk drivers and moved the
  clones halfway along their trunks, so the root drove wires across the L (74.9 ps
  at the clones' inputs).
* The balancing aims at the latest branch as it was before any delay buffer went
  in, and measures the delay of one buffer on each branch. With a target that
  followed the latest branch, a chain that came out one buffer long raised every
  other branch in the next round (438 ps in place of 408 ps on run 7's placement).
* An SRAM's leaf buffer stands halfway between its feed and the macro's clock pin
  (up to 71 um apart, 133 ps at SS at ``u_bank0.u_macro/clk`` with the buffer beside
  its feed).
* Cells and nets have different names (a buffer ``clk_root`` drives the net
  ``clk_root_clock``). On the tree stage's database no cell shares a name with a net,
  against 164 in attempt 1's.
* The transition pass and the balancing run after the flow's SDC is read again,
  since the placement SDC gave clock transitions far below those of the flow's SDC
  on the same database (28.9 against 108.0 ps at the loads of one of the filter
  array's nets).

Results
-------

Run 7 figures are on a copy of run 7's ``3_place.odb``, run 8 figures on a copy of
run 8's ``3_place.odb``. The stock tree on run 8 is run 8's own tree stage
(``4_1_cts.odb`` before its repair, with the chain order). Attempt 2 on run 7 is its
first trial, which fed the filter array's gate from the trunk driver and had neither
the rule on trunk clones, the fixed balancing target, the SRAM buffers' new place nor
the pass after the flow's SDC.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - stock, run 7
     - attempt 1, run 7
     - attempt 2, run 7
     - stock, run 8
     - attempt 2, run 8
   * - insertion delay, ``clk`` (ps)
     - 376.7 to 492.0
     - 539.9 to 604.6
     - 405.6 to 478.5
     - 364.8 to 482.7
     - 405.0 to 468.1
   * - mean insertion delay (ps)
     - 429.5
     - 565.3
     - 434.3
     - 416.6
     - 430.3
   * - skew (ps)
     - 115.3
     - 64.6
     - 72.9
     - 117.9
     - 63.1
   * - filter array's gate, and its registers' mean (ps)
     - 159.6, 429.7
     - 244.8, 576.1
     - 194.2, 437.1
     - 150.9, 416.5
     - 184.6, 434.1
   * - gate to registers, filter array (ps)
     - 270.1
     - 331.3
     - 242.8
     - 265.6
     - 249.4
   * - clock pins over 40 ps, SS / TT / FF
     - 655 / 208 / 55
     - 25 / 10 / 6
     - 252 / 215 / 168
     - 629 / 113 / 73
     - 233 / 164 / 114
   * - worst clock pin transition at SS (ps)
     - 103.9
     - 138.5
     - 133.3
     - 121.9
     - 95.5
   * - hold buffers, hold repair alone (15 ps margin, SS and FF, with the chain order)
     - 3,942
     - 9,598
     - not run
     - 3,545 (1,475 endpoints)
     - 2,917 (1,287 endpoints)
   * - the flow's repair (``flow/cts_repair.tcl``)
     - 8,712 hold buffers, setup met (without the chain order)
     - not run
     - not run
     - 3,287 hold buffers, setup +4.97 ps, hold +15.00 ps
     - stopped in setup repair at -98.4 ps

The gate-to-register difference is the time that the filter array's gate is clocked
ahead of the registers that launch its enable, so the enable has the period less
this to arrive. Attempt 2 gives back 16 ps of it on run 8 (249.4 against 265.6 ps),
because the gate's branch is shallower. The other gates lie between 151 and 214 ps
on attempt 2 and between 174 and 231 ps on the stock tree (run 8).

On run 8, 231 of attempt 2's 233 pins over the limit at SS are buffer inputs. The
worst is 95.5 ps at ``clkbuf_2_2_0_u_velocity.gated_clk_split_5/A``, a clone made by
the transition pass. Inside the stage, the pass reached its fixed point in its
eleventh round with no buffer over its 32 ps target by its own reading, after the
flow's SDC had been read again. The stage's session and the report's disagree on the
same database, and we have not found why. A new session of the flow's own loading
agrees with the report (setup WNS -335.4 ps before repair on both).

Repair
------

Hold repair alone (``repair_timing -hold -hold_margin 15`` after the chain order, at
SS and FF, no other repair) inserted 2,917 buffers on attempt 2's tree and 3,545 on
the stock tree of run 8, and both ended at +15.00 ps. Before it, the worst hold
slack was -72.7 ps on attempt 2 and -75.1 ps on the stock tree.

The flow's repair session (``repair_design``, then ``repair_timing`` for setup and
hold) met setup on the stock tree of run 8 in 150 seconds (+4.97 ps, 3,287 hold
buffers). On attempt 2's tree it did not converge: after ``repair_design`` (208
buffers) setup stood at -98.4 ps on 35 endpoints, worst
``u_velocity.u_multiplier.sum_word[25]$_DFF_P_/D``, and 690 iterations over 17
minutes left it there, so we stopped it. That path is launched by
``u_velocity.operand_a[1]$_DFF_P_`` at 438.3 ps through the velocity unit's gate,
whose feed, gate and first two tree buffers take 54 to 74 ps each at SS. No hold
buffer count, setup slack or hold slack exists for attempt 2 after the flow's
repair.

Verdict
-------

Attempt 2 is not better than the stock tree. On run 8's placement it halves the skew
(63.1 against 117.9 ps), leaves fewer clock pins over 40 ps at SS (233 against 629)
and needs fewer hold buffers in hold repair alone (2,917 against 3,545). But its mean
insertion delay is 13.7 ps later than the stock tree's (430.3 against 416.6 ps), more
pins are over the limit at TT and FF (164 and 114 against 113 and 73), and the flow's
repair does not meet setup on it. Neither tree keeps the clock transitions under
40 ps at any corner. What limits the designed tree:

* The trunk costs five buffer levels before a quarter's tree begins: the pin buffer,
  one repeater on the 130 um from the west pin to the corner, the root, the trunk
  driver and one repeater on the 106 to 111 um to the quarter's centre, because no
  buffer drives more than 65 um of trunk wire on the M5 estimate. On run 7 the stock
  tree reaches its first buffer straight from the port (50.5 ps, at 103.9 ps of
  transition), because the port's driving cell is free in the SDC.
* The latest branch sets the clock. On run 8 the gated branches (velocity at 436.7
  ps, the filter array at 434.1 ps) are the latest, and every other branch is
  delayed to meet them.
* The transition pass sizes one step a round and clones the buffers that are already
  the largest. It needed eleven rounds on run 8 (eight were not enough on run 7), and
  the report reads many more misses than the pass did.

Attempt 3
---------

We ran attempt 2's code once more on run 10's placement, tree stage only, to see where
its setup went. Its clock came out 87 ps later than the stock tree's (mean insertion
delay 489.7 against 402.4 ps at SS), and a new session of the flow's SDC read -232.0 ps
of setup on 82 endpoints before any repair. Of these, 57 were SRAM reads into
registers, 23 were port paths and 2 ran between registers. No clock-gate enable
failed. The SRAM and port paths failed because the whole clock was late, and the
lateness was set by the branches that waited for their gates.

The tree builder moves the driver of every net that it starts from. It took each
trunk's last repeater 41 to 50 um into its quarter (88 um for ``hclk``), for example
``clk_trunk_upper_left_repeater_1`` from 78, 87 to 63, 122 um. The trunk driver then
drove 108 um of wire together with the three gate feeds that still stood at the
repeater's old place:

::

    4   27.76   21.23   31.27  156.45 ^ clk_trunk_upper_left/Y (BUFx24_ASAP7_75t_L)
    1    1.61   14.65   71.78  228.23 ^ clk_trunk_upper_left_repeater_1/Y (BUFx24_ASAP7_75t_L)

At FF the same net left 87.3 ps at ``clk_trunk_upper_left_repeater_1/A`` and 72 to
73 ps at the feeds of the warp, phase and velocity gates. The builder moved the
gates too, by 27 to 40 um, though not next to its own first buffer. The velocity
unit's gate ended 38.5 um from its feed and took a ``BUFx4`` for a far clock pin
(``ofe_far_clk_0``). Its branch came to 494.9 ps. The balancing then put five
``BUFx4`` at the head of every ungated quarter, which were 145 to 152 ps early, and
three at the head of three gated branches. The SRAM leaf buffers hang below those
delay buffers. In the worst SRAM path ``u_flowbuf.u_macro/clk`` was clocked at
515.8 ps at launch against 411.1 ps at the capturing warp register, and
``u_warp.fetch_high_x[6]`` failed by 78.8 ps.
The outputs were launched 16 ps after the mean arrival that their budgets count from
(``m_axis_tdata[2]``, -51.8 ps). The worst path, ``product_even[59]`` at -232 ps, is
not the tree's doing: the stock tree has it at -226.3 ps before its repair.

The transitions rose at TT and FF because most pins over 40 ps sit at the end of
long wires. A wire's share of the transition does not shrink at the fast corner,
so such pins stay over at every corner. The transition pass did not catch them for
two reasons:

* It skips trunk buffers and buffers driven by a gate once they are at the largest
  size, and it does not count them. A pass with nothing sized up or split is
  therefore not a pass with nothing over the target.
* It stops after twelve passes. On run 10 it was still sizing in the last one (seven
  buffers), and a clone made in pass 11 (``clkbuf_2_0_0_..._u_even_tree.clk_split_11``)
  left its parent ``BUFx16f`` driving 128 um, which no later pass checked. That
  parent's loads are the worst clock pins in the report (95.3 ps at SS, 91.2 ps at
  FF).

Changes
~~~~~~~

Both changes are in ``flow/post_cts.tcl``, ahead of the SRAM leaf buffers. The
drawn structure stays as it was.

* ``flow/clock_tree.tcl`` records the place of every cell that it adds, after
  legalization. Once the builder has run, each trunk repeater goes back to its place.
* Each clock gate goes beside the first buffer of its own tree, and the repeaters of
  its feed are spread again evenly between the feed buffer and the gate. In a first
  trial we put the gates back where the trunk had put them, but the ICGx1 then
  drove up to 40 um, and the filter array's branch came 71 ps later (478.2 against
  407.2 ps).

After these changes the gates lie 19.6 to 57.0 um from their feeds, and the velocity
gate needs no far-pin buffer. The branches before balancing are 340 ps for the
ungated quarters and 377.5 to 414.2 ps for the gated ones. The balancing added two
buffers to each ungated quarter and one to the warp unit's branch.

Results
~~~~~~~

Both columns are on run 10's placement with the current flow, in which the hold
repair may use the HB delay cells. Insertion delay and skew are for ``clk``. Pins
over the limit count both clocks. Setup and hold are from the end of
``4_2_cts_repair.log``.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - attempt 3
   * - insertion delay at SS, min / mean / max (ps)
     - 379.0 / 402.4 / 447.7
     - 373.6 / 401.0 / 455.5
   * - skew at SS (ps)
     - 68.7
     - 81.9
   * - insertion delay at FF, min / mean / max (ps)
     - 213.7 / 231.8 / 261.2
     - 237.2 / 258.3 / 297.0
   * - skew at FF (ps)
     - 47.5
     - 59.8
   * - clock pins over 40 ps, SS / TT / FF
     - 563 / 102 / 55
     - 269 / 172 / 119
   * - worst clock pin transition at SS (ps)
     - 108.9
     - 95.3
   * - filter array's gate to its registers at SS (ps)
     - 264.6
     - 237.3
   * - setup before the setup repair (ps, endpoints)
     - -226.3, 72
     - -230.1, 55
   * - setup WNS after the repair (ps)
     - +0.20
     - +1.36
   * - hold WNS after the repair (ps)
     - +15.00
     - +15.00
   * - hold buffers and delay cells
     - 2,067
     - 1,312
   * - utilization after the tree
     - 64.38%
     - 63.48%
   * - tree stage, repair session (s)
     - 121, 134
     - 385, 167

Attempt 3 meets setup after the repair, needs 755 fewer hold cells and leaves 0.9%
more of the L core free. Its mean insertion delay at SS equals the stock tree's,
and it has half the pins over 40 ps at SS. It is still not better overall. Its skew
is 13 ps larger at SS and 12 ps larger at FF, and more pins are over the limit at TT
and FF. The branch means now lie within 21 ps of each other (393.7 to 414.5 ps). The
skew comes from inside the builder's trees, where the filter array, the phase unit
and the upper-left quarter each spread over 66 to 69 ps, against 37, 49 and 62 ps on
the stock tree.

What is left
~~~~~~~~~~~~

* The pins over 40 ps at TT and FF are almost all on the builder's upper-level nets,
  which span 82 to 166 um (``clkbuf_1_0__f_u_warp.gated_clk``, a ``BUFx12`` with
  11 leaf buffers over 166 um, gives 58 to 72 ps at FF). The transition pass leaves
  them, for the reasons given above.
* The upper-left trunk still reads 48.5 ps at FF at its four loads over 60 um,
  because three of them are the ``BUFx24`` inputs of gate feeds at the far end.
* The per-pass upsizing of single buffers undoes the builder's balance inside a
  branch. That is the most likely source of the larger skew, but we have not checked
  it.

Not checked
~~~~~~~~~~~

* Routing, extraction and the clock-layer report. All figures use the placement
  estimate.
* The sign-off and the scan-shift simulation on attempt 3's database.
* Attempt 3 on run 8's placement, where attempt 2's repair failed.
* Slacks in a session of the report's own loading are not the repair session's.
  At SS it read setup -10.95 ps on attempt 3 and -18.74 ps on the stock tree, and
  hold +25.89 against -6.16 ps. We did not find the cause.
* Why the transition pass reads fewer misses than the report, beyond the two reasons
  above.

Commands
--------

The tree stage on a copy of a placed run (``build/h8/r7``, ``build/h8/r8``):

    OFE_CLOCK_TREE=designed ROOT=/work/main build/resume.sh build/h8/r8 3 do-4_1_cts

The repair session of the flow's ``cts`` target on the same copy:

    make -C /opt/orfs/flow ... NUM_CORES=3 RUN_SCRIPT=flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair run

Each report, at SS, TT and FF in a session of its own:

    CORNER=SS GRADE_DIR=build/grade CHECK_ODB=build/h8/a2r8.tree.odb \
      openroad -threads 3 -exit scripts/clock_report.tcl

Hold repair alone ran as ``repair_timing -hold -hold_margin 15`` in a session of
the flow's own loading (``RUN_SCRIPT``) on ``4_1_cts.odb`` and ``4_cts.sdc`` of each
copy, after the flow's SDC.

Databases: ``build/h8/a2t1.odb`` (attempt 2's first trial, run 7),
``build/h8/a2r8.tree.odb`` (attempt 2, run 8, tree stage), ``build/h8/r8stock.tree.odb``
(a copy of run 8's tree stage, before its repair), and attempt 1's
``build/h3/tree6.odb``. Run 7's stock figures are from run 7's ``4_1_cts.odb``, and
run 8's repaired stock figures from run 8's ``4_2_cts_repair.log``. The trials ran the
flow of commit 3f7fd45 with attempt 2's changes. Attempt 3 ran on a copy of run 10's placement
(``build/h13``) through the flow's ``cts`` file rule with ``OFE_CLOCK_TREE=designed``,
on the flow of commit 087607e with attempt 3's changes (the commit of this section),
three threads; its stock column is the same rule without the variable.

Not checked
-----------

* Routing, extraction and the clock-layer report: every figure is from the
  placement estimate.
* The sign-off and the scan-shift simulation on attempt 2's database. Only the names
  were checked (no cell shares a name with a net).
* The flow's repair on attempt 2 to its end, and setup on attempt 2 after any repair.
* Attempt 2's final code on run 7's placement: the table's run 7 column is its first
  trial.
* The cause of the difference between the transitions read inside the tree stage
  and those read by the report.
