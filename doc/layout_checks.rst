Layout checks
=============

The block's outline, macro arrangement, supply layers and clock tree follow the
Floorplan section of the optical flow engine specification. Two project checks read
the layout database and fail when it departs from those rules: the floorplan check
(``scripts/check_floorplan.tcl``) and the clock layer report
(``scripts/clock_layers.tcl``). Both run in OpenROAD on the ``.odb`` file named by
``CHECK_ODB``, print a line or a table for each rule, end with a verdict and exit 1
on any failure. A rule that cannot be evaluated (a missing file, an error inside an
item, an unrouted clock net) is a failure. Neither check is part of the sign-off.

Floorplan check
---------------

``make check-floorplan`` reads ``flow/config.mk`` for the flow's settings and the
database, placed or routed. CI runs it on a legalized copy of the global placement,
where the notch item finds no wires, vias or fill yet.

An item that fails while ``signoff/pending`` has a row ``floorplan_ITEM`` is printed
as OPEN with the row's reason and does not fail the check, as sign-off treats its own
pending rows. ``CHECK_PENDING`` names another list, and an empty one makes every item
strict, as the check's test runs it. On commit 3f7fd45, before the ``layers`` row
was written, CI failed on that item (no M8 straps).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - item
     - fails when
   * - ``outline``
     - the die is not a 3:2 rectangle with its top-right quarter removed
   * - ``utilization``
     - the cell area lies outside ``OFE_UTILIZATION`` - 5% to 65% of the L core
   * - ``notch``
     - anything of the block lies in the notch (``x > W/2``, ``y > H/2``): a cell
       (fill and taps included), a row, a wire, via or patch of a signal net, a
       supply wire or via, a fill shape or a blockage, or a pin lies in the notch or
       on its edges. OpenROAD's own system-reserved blockages of the notch are left
       aside.
   * - ``pins``
     - a port is off its edge or its stretch of edge
   * - ``orientation``
     - there are not eight macros, or one is turned by 90 degrees
   * - ``banks``, ``line_buffers``, ``coefbuf``
     - a macro group is not arranged and facing as the specification places it
   * - ``keep_out``
     - a cell lies within the 2 um halo of a macro, or a macro is off the grid
   * - ``layers``
     - a signal wire lies above M7, a supply strap lies below M8 outside the SRAMs,
       or the VDD or VSS straps on M8 or M9 are missing
   * - ``flavours``
     - more than 25% of the logic cells are SLVT, or any sequential cell is SLVT.
       Taps, fill, decaps, ties and antenna cells hold no logic and are left out of
       the share; the share of all standard cells is printed beside it.
   * - ``scan_chains``
     - a chain breaks, loops, mixes clock domains or ends on a synchronizer, the
       ``clk`` chains differ by more than one flop, or a scan flop is in no chain

Clock layer report
------------------

``make clock-layers`` reads the routed database
(``build/flow/results/asap7/ofe/base/6_final.odb`` unless ``CHECK_ODB`` is given on
the command line) and writes its report to ``CLOCK_LAYERS_REPORT``. The clock
network is found from the netlist alone. From every register clock pin the check
walks up through buffers, inverters and clock gates to a root (a clock port), and
then takes every net below the roots. Cells are told apart by master name: ``BUF``,
``INV``, ``CKINV`` and ``HB`` are buffers, ``ICG`` cells are clock gates, and every
other cell (flip-flops, latches, SRAMs, logic) is an end.

A trunk net drives only buffers, inverters and clock gates, or drives at least one
clock gate input. Every other clock net is a leaf net. The nets from the clock ports
down to the inputs of the last buffer level are therefore trunks, and so is a net
that feeds a clock gate even where it also clocks registers.

Trunk wires must lie on M6 and M7. Below M6 a trunk net may only have pin access.

Pin access
~~~~~~~~~~

Pin access is the stack of vias that takes a pin up to M6, together with the
landing pads of those vias, and no wire segment beyond them. The report holds every
connected piece of a trunk net's wires, vias and patches on M1 to M5 to these
figures (a via belongs to both its layers):

* the piece touches a pin of the net (a cell pin or a port);
* it holds exactly one via on each cut layer from its own lowest layer up to M6 and
  no other via, so five vias (V1 to V5) at an M1 pin and two (V4 and V5) at an M4
  port;
* no wire segment and no patch in it is longer than 0.144 um, which is three tracks
  of M4 or M5.

The vias of one stack sit on the track grids of their own layers (0.036 um pitch on
M1 to M3, 0.048 um on M4 and M5, 0.064 um on M6), so two vias of a stack may stand a
few tracks apart and a short segment joins them. In run 7's routed database these
segments measured 0.003 to 0.123 um (``clknet_2_3__leaf_hclk``), and 0.144 um
covers them. A longer segment, a second via on one cut layer or a piece that joins
two pins is routing below M6, not pin access.

The report fails on:

* a piece below M6 that touches no pin of its net;
* a piece below M6 that is not one via stack up to M6;
* a wire segment or patch below M6 longer than 0.144 um;
* any wire or via of a trunk net above M7;
* an unrouted clock net, trunk or leaf;
* a database without trunk nets.

The report lists every trunk net with its driver, its sinks (buffers, clock gates
and ends) and its wire length on each layer, then the leaf nets in the same form for
information, then the number of pin accesses with the most wire in one of them and
the longest segment, and a ``FAIL`` line for each problem. The last line reads ``clock_layers: PASS`` or
``clock_layers: FAIL``.

Note that the flow's clock layer hook gives the global router the M6 to M7 range,
and the router applies that range only to clock nets that reach no register. A net
that feeds a clock gate and registers together is routed on the signal layers and
will fail this report. The detailed router can also leave a short jog on M5 between
two M6 segments. The earlier build of the ``trunk`` case had a 0.19 um jog of this
kind beside the supply via stacks, and the report failed it.

Test cases
----------

No routed database of the block exists yet. ``make layout-cases``
(``tests/build_layout_cases.sh``) builds two small ones under ``build/layoutchk``:
the flow's gcd example on the block's L outline (22.68 x 15.12 um, notch above
``y`` = 7.56 um right of ``x`` = 11.34 um) with the block's supply grid, routed once
with the block's clock layer hook and its trunk drawing before detailed routing
(``trunk``, ``flow/trunk_wires.tcl`` as ``PRE_DETAIL_ROUTE_TCL``, as in the block's
route stage) and once with the platform's clock layers, M4 to M7, where the router
draws the trunks (``stock``). Each takes about three minutes on four threads. The
runs stop after routing, which is all the checks read. (The block's own flow gets
past the final step's deletion of the notch's system-reserved obstructions,
ODB-1111, through ``flow/pre_final.tcl``; the test cases do not need it.)

Each check is seen to fail on bad inputs. The tests edit copies of a routed database
and expect the verdict and exit code in the table. The clock layer test judges each
edit by the ``FAIL`` lines that it adds to those of the unedited ``trunk`` case: an
allowed edit adds none, and a forbidden one adds a line that names the edited net
and exits 1. ``--work`` names the folder for the edited copies.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - test
     - input
     - expected
   * - ``make test-clock-layers``
     - ``trunk`` as built
     - PASS
   * -
     - ``stock`` as built
     - FAIL
   * -
     - ``trunk`` with one trunk net's wiring replaced by a bare via stack at each
       pin, and the same with a 0.1 um jog on M3 in each stack
     - no new ``FAIL`` line
   * -
     - the stacks with a 0.3 um jog on M3
     - FAIL
   * -
     - the stacks with a second stack on one pin
     - FAIL
   * -
     - the stacks with an M2 stub of 0.3 um at a buffer input
     - FAIL
   * -
     - ``trunk`` with a via stack from M6 to an M3 wire of 3 um, away from pins
     - FAIL
   * -
     - ``trunk`` with an M2 stub of 1.5 um at a buffer input of a trunk net
     - FAIL
   * -
     - ``trunk`` with a clock gate added on a leaf net
     - FAIL
   * - ``make test-check-floorplan``
     - the block's placement with a line buffer turned R90
     - FAIL (``orientation``)
   * -
     - the block's placement with a pin moved onto a notch edge
     - FAIL (``notch``)
   * -
     - the block's placement with a signal wire, via and patch, a supply wire and
       via, and a fill shape in the notch
     - FAIL (``notch``, each kind counted)
   * -
     - the block's placement with 30% of its combinational cells swapped to their
       SLVT twins
     - FAIL (``flavours``)
   * - ``make test-check-floorplan-routed``
     - ``trunk`` with a pin on a notch edge, and with the notch shapes above
     - FAIL (``notch``)

On the gcd cases the floorplan check's block-specific items (pins, macros, scan
chains, utilization) fail as well, so the routed notch test judges the ``notch``
line alone and not the exit code.

Known weaknesses
----------------

* Run 7's routed database fails pin access: 1,018 problems on its 204 trunk nets
  (568 segments beyond the landing pads, 349 pieces that are not one via stack, the
  rest M5 jogs away from pins and two unrouted nets), against 797 pin accesses that
  pass. Under the earlier 1.0 um limit it had 205 problems.
* Cell roles come from master names. A clock buffer outside the ``BUF``, ``INV``,
  ``CKINV`` and ``HB`` families would end the tree early and turn its input net
  into a leaf.
* The router's patches are decoded from the wire encoding directly, because
  OpenDB's path iterator leaves them out.
* The floorplan check's ``layers`` item still reads wires without their patches.

Clock transition check
----------------------

The specification limits the transition on clock nets to 40 ps at SS, TT and FF.
Sign-off's own clock check reads only the register clock pins, so we hold every pin
of the clock network to the limit with ``scripts/check_clock_slew.tcl``. It runs in
OpenROAD, one session per corner, because latencies and slews mix when several
corners are loaded in one session. Each session reads the graded Liberty of its
corner (``GRADE_DIR``), the database (``CHECK_ODB``), the functional constraints
with propagated clocks, and the extracted parasitics ``SS.spef``, ``TT.spef`` or
``FF.spef`` from ``CLOCK_SLEW_SPEF_DIR``.

``make clock-slew`` runs the three sessions on the signed database
(``$(ECO_OUT)/6_final.odb``) with the parasitics that sign-off extracts from it
(``build/signoff/ofe/parasitics``), and writes one report to ``CLOCK_SLEW_REPORT``
(``build/flow/reports/asap7/ofe/base/clock_slew.txt`` by default). Its last line
reads ``clock_slew: PASS at SS, TT and FF`` only when every session exited cleanly
and printed its own PASS line. Otherwise it names the corners that did not pass and
the target exits non-zero. ``make signoff`` runs it beside the clock layer report
and the scan checks.

The clock network is walked down from each clock's port through buffers, inverters
(``BUF``, ``INV``, ``CKINV``, ``HB``) and clock gates (``ICG``). Any other cell ends
the tree. Every pin on a net that is reached counts: the port or the driver's
output, the inputs of the tree's cells and the clock pins of the sinks. The
transition of a pin is its worst one, rising or falling. Each net is put in the
first class that fits, in this order:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - class
     - net
   * - pin net
     - the net on the clock port, up to the first buffer
   * - clock-gate output
     - driven by a clock gate
   * - SRAM pin
     - reaches the clock pin of an SRAM macro
   * - leaf
     - reaches any other cell that ends the tree (registers and latches)
   * - trunk
     - feeds only buffers, inverters and clock gates

A clock gate's output that also clocks registers is therefore a clock-gate output,
and a net that feeds buffers and registers together is a leaf. Note that the clock
layer report counts a net that feeds a clock gate as a trunk, so the two trunk
counts differ.

The report gives, for each corner and class, the nets, the pins counted, the pins
over 40 ps and the worst pin with its transition, then the 20 worst pins over the
limit. A session fails when:

* a pin of the clock network is above 40 ps;
* the graded libraries of the corner are missing, or its SPEF file is missing,
  empty or written for another design;
* ``read_spef`` stops or prints any warning or error (a net or pin of the file that
  the database does not hold);
* ``report_parasitic_annotation`` lists the driver of a clock net as unannotated or
  partially annotated, or prints a line that the check cannot read;
* a clock has no port as its source, or reaches no register or SRAM clock pin;
* the constraints hold no clock, or a register, latch, clock gate or SRAM clock pin
  of the database is not on the walked network;
* OpenROAD stops on an error, crashes or runs for more than an hour.

Run 12
~~~~~~

Run 12 (pass 12d, commit 2b96e2b) was read with its signed database
``eco/6_final.odb``, the sign-off parasitics of that pass and its graded Liberty.
The check fails at every corner. Every parasitic file annotates every clock net,
``read_spef`` printed no warning, and every register clock pin lies on the network
walked from ``clk`` (10,823 sinks) and ``hclk`` (445 sinks). Each corner counts
15,761 pins on 1,589 nets.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 10 50

   * - class
     - corner
     - pins
     - over
     - worst (ps)
     - worst pin
   * - pin net
     - SS / TT / FF
     - 4
     - 0 / 0 / 0
     - 19.87 / 13.50 / 10.24
     - ``ofe_clock_port_clk19179/A``
   * - trunk
     - SS / TT / FF
     - 1,854
     - 401 / 46 / 28
     - 68.36 / 64.52 / 64.55
     - ``clkbuf_leaf_9_u_phase.gated_clk/A``
   * - clock-gate output
     - SS / TT / FF
     - 10
     - 0 / 0 / 0
     - 18.41 / 12.50 / 9.58
     - ``clkbuf_0_u_phase.gated_clk/A``
   * - leaf
     - SS / TT / FF
     - 13,877
     - 3 / 3 / 0
     - 49.20 / 41.74 / 38.86
     - ``clkbuf_leaf_80_u_warp.gated_clk/A``
   * - SRAM pin
     - SS / TT / FF
     - 16
     - 1 / 1 / 1
     - 47.56 / 42.66 / 40.22
     - ``u_linebuf0.u_macro/clk``

In all, 405 pins are over 40 ps at SS, 50 at TT and 29 at FF. At SS
``scripts/clock_report.tcl`` counts 394 of them on the same inputs (357 on ``clk``,
37 on ``hclk``, worst 68.4 ps at ``clkbuf_leaf_9_u_phase.gated_clk/A``), because it
reads only the input pins. The other 11 are driver outputs. At SS 379 of the 405
are inputs of leaf buffers, below ``u_array.u_filter_array.g_pair.u_even_tree.clk``
(137), ``u_phase.gated_clk`` (80), ``u_velocity.gated_clk`` (56), ``clk_regs``
(49), ``hclk`` (36), ``u_stream_out.gated_clk`` (13) and ``u_warp.gated_clk`` (8,
three of them on leaf nets). The rest are the 11 driver outputs, 7 of the tree
builder's dummy loads (``clkload*``), 5 SRAM leaf buffers, 2 ``ofe_far_clk``
buffers and the clock pin of ``u_linebuf0.u_macro``. The three
parasitic files of the pass are identical, since sign-off extracts with the single
process corner of the platform's rules, so only the cells change between corners
and the wire-dominated trunk pins stay near 64.5 ps at TT and FF. One session takes
about 32 s and 1.5 GB at four threads.

Test cases
~~~~~~~~~~

No database of the block passes the check, so ``make test-clock-slew``
(``tests/test_clock_slew.py``) passes on the ``trunk`` gcd case of
``make layout-cases``. Its SS, TT and FF parasitics are extracted from the routed
case with OpenROAD's ``extract_parasitics`` and the platform's rules, and come out
identical for the same reason as above. The test reads run 12's graded Liberty and
the case's own constraints, runs ``make clock-slew`` on each input and expects the
verdict in the table. A failing case must also print the ``FAIL`` line of its own
cause. It passed 12 of 12 on 23 December 2026, in about three minutes.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - input
     - expected
     - outcome
   * - ``trunk`` with its own parasitics (worst 37.69 ps at SS on a leaf, 25.11 ps
       at TT, 18.89 ps at FF, 49 pins on 6 nets; with the drawn trunks, before them
       38.00, 25.41 and 19.24 ps)
     - PASS
     - PASS
   * - the TT file missing
     - FAIL
     - FAIL, no readable parasitics for TT
   * - an empty SS file
     - FAIL
     - FAIL, no readable parasitics for SS
   * - the FF file cut off at 60% of its length
     - FAIL
     - FAIL, ``read_spef`` stopped (STA-1670)
   * - the leaf buffer ``clkbuf_2_1__f_clk`` changed from BUFx4 to BUFx2
     - FAIL
     - FAIL, 12 pins over at SS (61.86 ps) and TT (40.18 ps), none at FF (29.40 ps)
   * - the ``*D_NET`` of ``clknet_2_1__leaf_clk`` removed from every file
     - FAIL
     - FAIL, one clock net unannotated
   * - one register's clock pin moved to a new net that no clock reaches
     - FAIL
     - FAIL, one register clock pin off the walked network
   * - constraints without clocks
     - FAIL
     - FAIL, no clock network
   * - an extra clock on the data port ``req_val``
     - FAIL
     - FAIL, the clock reaches no register
   * - a generated clock on the first buffer's input
     - FAIL
     - FAIL, the clock has no port
   * - graded Liberty without FF
     - FAIL
     - FAIL, no library at FF
   * - a database file that does not exist
     - FAIL
     - FAIL, no corner passed

Known weaknesses
~~~~~~~~~~~~~~~~

* A SPEF file from another routing of the same netlist would read without warnings
  and pass the annotation test. The check cannot tell it from the signed one. The
  ``stock`` gcd case's file fails only because its netlist differs (28 warnings).
* The gcd case has no clock gate, no SRAM and no driving cell on its clock port, so
  the pin net, clock-gate output and SRAM pin classes were seen with real values
  only on run 12's database, and no passing input covers them.
* The passing case is 2 ps under the limit at SS, so a change of the graded
  libraries or of the flow can turn it into a failing one.
* Cell roles come from master names, as in the clock layer report. A clock buffer
  outside those families ends the tree, and the coverage test fails if registers
  lie below it.
* The check reads ``constraints/ofe_func.sdc`` unless ``CHECK_SDC`` names another
  file, not the SDC written beside the database.

ECO judge
---------

The ECO stage judges its own last round before the sign-off reads it
(``flow/eco_judge.tcl``, implementation notes, ECO stage). The judge loads the
round's database, its SDC and the flow's extraction of it at SS, and writes
``eco_judge.txt`` beside them with one line for each rerouted net that has a pin
above the mark (63 ps for data nets, 38 ps for clock nets) and one for each pin of
the block above the limit (69 ps). An empty file means the round passes. The stage
script reads the file, runs the next round or fails. A missing input (database,
SDC, parasitics, the list of rerouted nets) or a net of that list that the timer
does not know stops the judge with an error, and the stage fails with it.

Test cases
~~~~~~~~~~

``make test-eco-judge`` runs the judge on the routed gcd case (``trunk``), whose
parasitics it extracts with the platform's rules, with every signal net of the
case listed as rerouted, and with a net name that is not in the database:

=====================================================  ==========================
case                                                   expected result
=====================================================  ==========================
marks of 300 ps, above the case's own transitions      empty verdict, exit 0
mark of 1 ps                                           a line for rerouted nets
limit of 1 ps                                          a line for pins
no list of rerouted nets                               error
no parasitics                                          error
=====================================================  ==========================

All five gave the expected result at commit b72e486, and again on the case built
with the drawn trunks (the unknown net is skipped, so
the count line reads one net fewer in the result than in the list). The stage's
rounds are tested with a stand-in for make (``tests/test_eco_stage.py``, part of
``make script-tests`` and so of CI): a passing second round, a third round after a
rerouted net above the mark, a failure after the fourth round with a pin above the
limit, rerouted nets under the limit listed and passed, a round that changes
nothing ending the rounds, a judge that writes no verdict, and a failing round.
With the stage's final ``exit 1`` changed to ``exit 0``, two of its seven cases
failed, as they should.

Known weaknesses
~~~~~~~~~~~~~~~~

* The judge reads SS only, with the flow's extraction. Sign-off's extraction and the
  faster corners are not read; the limit's 1 ps allows for the first.
* A rerouted net between the mark and the limit passes after the fourth round.
* The gcd case's transitions reach about 145 ps at SS, so its passing case needs
  marks above that and does not test the block's own marks.
