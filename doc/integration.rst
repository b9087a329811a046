Integration notes
=================

These notes are for the SoC team that places two ``ofe`` blocks, one for each
forward camera. The block is a hard macro: an L-shaped ASAP7 layout of 264.06 x
176.04 um with its own clock tree and supply grid, delivered as the views below.
The interface specification gives the ports, registers and behaviour. This page
collects what the surrounding chip must provide and what the views assume.

Figures are from run 18, which ``make signoff`` built from a clean checkout of
commit 83c4899 (``runs/2026-12-24-run18.rst``), and its views, unless a passage
names release 1.1 (run 16, commit 58f5b5c) or release 1.0 (run 8R, commit a2da154).
Run 18 is release 1.2 (``doc/release.rst``). It is not signed off: its sign-off ends
SIGNOFF OPEN on the RTL comparison's ``tool:`` row, and its open items are listed in
``signoff/pending``.

Views
-----

``make views`` writes the views from a finished run (``VIEWS_RESULTS``, by default
the flow's results folder) and from the per-corner parasitics that sign-off
extracted (``VIEWS_SPEF_DIR``, by default ``build/signoff/ofe/parasitics``), into
``VIEWS_DIR`` (by default ``build/flow/views``). The views are build products and
are not committed. In release 1.0's run the whole target took 7.3 minutes as two jobs
of one thread each, beside an ECO route; in runs 16 and 18 it ran inside ``make signoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner, mode
     - read back by
   * - layout
     - ``ofe.gds``
     - all
     - KLayout
   * - abstract
     - ``ofe.lef``
     - all
     - OpenROAD
   * - netlist for timing and simulation
     - ``ofe.v``
     - all
     - OpenSTA
   * - netlist with supplies, fill, taps and decaps
     - ``ofe_physical.v``
     - all
     - OpenROAD
   * - pin list
     - ``ofe_pins.csv``
     - all
     -
   * - timing model
     - ``lib/ofe_func_SS.lib``, ``_TT``, ``_FF``
     - one corner each, ``func``
     - OpenSTA
   * - parasitics
     - ``spef/ofe_SS.spef``, ``_TT``, ``_FF``
     - one corner each
     - OpenSTA
   * - constraints
     - ``sdc/ofe_func_SS.sdc`` and so on
     - one corner and one mode each
     - OpenSTA

The GDS is the flow's ``6_final.gds``. The SRAMs stay the kit's abstract cells:
``fakeram_256x64`` and ``fakeram7_64x256`` are empty cells in it, because the kit
has no layout for them. The chip's stream-out must put the real macros' layout in
their place.

Each timing model is written with one corner loaded, because with several corners in
a session the fast model takes the slow corner's clock-to-output delays. Its SDC is
the corner's ``func`` SDC without the driving cell on ``clk`` and ``hclk``, so that
the driver of the chip's clock tree is not counted twice. The model covers ``func``
only. Scan shift is timed on the netlist with the ``shift`` SDC.

Sign-off extracts the parasitics once with the platform's rules, so the three SPEF
files hold the same extraction (byte for byte in release 1.0's run) and differ in name only.
They are kept per corner so that a later rule deck can differ.

There is one SDC for each mode and corner. The project's constraints count every
port budget from the clock arrival at a register near the mean of the tree, and that
arrival moves by 165 ps on ``clk`` between SS and FF (run 18: a mean of 430.8 ps at
SS and 265.4 ps at FF). A hand-off SDC cannot reach
into the tree, so ``scripts/views/write_sdc.py`` writes the budgets of
``constraints/ofe_func.sdc`` and ``constraints/ofe_shift.sdc`` against the clock
port. It adds that register's late clock arrival to each maximum delay and its early
arrival to each minimum delay, as the analysis does with the project's SDC. The
result has numeric delays and loads, sources nothing and keeps each exception's
reason as a comment. Each file names the register and the arrivals it was made
with.

Placing the block
-----------------

* Allowed orientations are ``R0``, ``MY``, ``MX`` and ``R180``. The block is never
  turned by 90 degrees, because that would turn its fins and gates across the
  process's single direction. With ``MY`` the west pins face east and the notch moves
  to the top-left corner.
* The notch (``x`` > 132.03 um and ``y`` > 88.02 um in the block's own coordinates)
  belongs to the chip. The neighbouring ISP statistics block, chip cells, wires,
  vias and fill may all sit there. The block has no cell, wire, via, fill, blockage or
  pin in the notch and no pin on its two edges (the floorplan check's notch item
  passed on release 1.0's run), and the abstract obstructs nothing there.
* The abstract obstructs every layer from the wells to M7 over the whole L, so chip
  signals do not cross the block below M8. On M8 and M9 it gives the block's own
  shapes, so chip wires may cross between them.
* The outline's corners, the notch's included, lie on multiples of 1.08 um, which
  fall on both the row and the site grid of the kit's cells.

Pins
~~~~

Every signal pin sits on the west or the south edge, on a 48 nm track grid. Pins on
the west edge are 84 x 24 nm on M4 and those on the south edge 24 x 84 nm on M5
(width by height). The east and north edges and the notch carry no pin.
``ofe_pins.csv`` lists each pin with its centre.

.. Generated by scripts/views/pin_table.py from the abstract LEF of run 18 (6_final.odb of the ECO variant); the pins are the same as in releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - position (um)
   * - ``scan_en``
     - input
     - south
     - M5
     - x = 3.996
   * - ``scan_in[7:0]``
     - input
     - south
     - M5
     - x = 6.348 to 22.812
   * - ``scan_out[7:0]``
     - output
     - south
     - M5
     - x = 25.164 to 41.676
   * - ``test_mode``
     - input
     - south
     - M5
     - x = 44.028
   * - ``haddr[11:0]``
     - input
     - south
     - M5
     - x = 87.036 to 97.452
   * - ``hburst[2:0]``
     - input
     - south
     - M5
     - x = 98.412 to 100.284
   * - ``hclk``
     - input
     - south
     - M5
     - x = 101.244
   * - ``hprot[3:0]``
     - input
     - south
     - M5
     - x = 102.204 to 105.036
   * - ``hrdata[31:0]``
     - output
     - south
     - M5
     - x = 105.996 to 135.324
   * - ``hready``
     - input
     - south
     - M5
     - x = 136.284
   * - ``hreadyout``
     - output
     - south
     - M5
     - x = 137.244
   * - ``hresetn``
     - input
     - south
     - M5
     - x = 138.204
   * - ``hresp``
     - output
     - south
     - M5
     - x = 139.116
   * - ``hsel``
     - input
     - south
     - M5
     - x = 140.076
   * - ``hsize[2:0]``
     - input
     - south
     - M5
     - x = 141.036 to 142.908
   * - ``htrans[1:0]``
     - input
     - south
     - M5
     - x = 143.868 to 144.828
   * - ``hwdata[31:0]``
     - input
     - south
     - M5
     - x = 145.788 to 175.116
   * - ``hwrite``
     - input
     - south
     - M5
     - x = 176.076
   * - ``irq``
     - output
     - south
     - M5
     - x = 177.036
   * - ``m_axis_tdata[63:0]``
     - output
     - west
     - M4
     - y = 3.996 to 84.012
   * - ``m_axis_tlast``
     - output
     - west
     - M4
     - y = 42.204
   * - ``m_axis_tready``
     - input
     - west
     - M4
     - y = 43.404
   * - ``m_axis_tuser``
     - output
     - west
     - M4
     - y = 44.604
   * - ``m_axis_tvalid``
     - output
     - west
     - M4
     - y = 45.804
   * - ``rst_n``
     - input
     - west
     - M4
     - y = 87.036
   * - ``clk``
     - input
     - west
     - M4
     - y = 87.996
   * - ``s_axis_tdata[63:0]``
     - input
     - west
     - M4
     - y = 92.028 to 172.044
   * - ``s_axis_tlast``
     - input
     - west
     - M4
     - y = 130.236
   * - ``s_axis_tready``
     - output
     - west
     - M4
     - y = 131.436
   * - ``s_axis_tuser``
     - input
     - west
     - M4
     - y = 132.636
   * - ``s_axis_tvalid``
     - input
     - west
     - M4
     - y = 133.836

Each stream's control pins sit in the middle of its data pins. ``hburst``,
``hprot``, ``haddr[1:0]`` and ``htrans[0]`` are not read by the block, and
``m_axis_tdata`` bits 55:53 and 63:61 are always 0.

Supply
~~~~~~

``VDD`` and ``VSS`` are pins on the block's M9 straps, where the chip's grid
connects. There are 32 straps of each net, 1.6 um wide and running north to south,
with their left edges at x = 9.36 + 8 n um for ``VDD`` and x = 5.36 + 8 n um for
``VSS``, so the two nets alternate every 4 um. In the west half they run from
y = 2.12 to 173.9 um, and right of the notch's edge they end at y = 87.02 um, 1 um
short of the notch. Signals use M2 to M7. M8 holds only the pads of the via stacks
under the M9 straps and over the SRAMs' supply pins.

Static IR drop is specified at 2% of the supply per rail at the workload's power.
Run 18 drops 1.00% (6.97 mV) on ``VDD`` and 1.61% (11.2 mV) on ``VSS``
(release 1.0: 0.78% and 0.94%),
with each net fed over its 32 M9 straps. The chip's own drop to the straps comes on
top of the block's.

Clocks and resets
-----------------

* ``clk`` is the 1.0 GHz core clock and ``hclk`` the 400 MHz AHB-Lite clock. They
  are asynchronous to each other inside the block, so either may come from any
  source. ``hclk``'s period must be at most six ``clk`` periods. Both ports expect
  a BUFx4-class driver, and both clocks run at 100 MHz in scan shift.
* ``rst_n`` may be asserted and released asynchronously. The block synchronizes
  both edges, so the core is in reset 3 to 5 ``clk`` edges after ``rst_n`` falls,
  and ``rst_n`` must stay low over at least five rising ``clk`` edges.
  The stream sink must be reset with the core: a core reset withdraws
  ``m_axis_tvalid`` without a handshake and ends the tile in flight without
  ``tlast``.
* ``hresetn`` must be released synchronously to ``hclk``, as AHB requires, and the
  AHB masters must drive IDLE while it is low. A transfer in the first cycle after
  the release is held, not lost.
* After a core reset the core waits for the configuration bundle from the register
  block. A register-block reset alone does not stop the core, which keeps the
  bundle it holds until the default bundle arrives.
* Both resets are bounded to 1 ns from the port to their synchronizers and carry no
  hold check.

The block's tree starts at its clock pins, and the chip's tree must allow for its
insertion delay. The figures below are from run 18 with extracted parasitics and the
SDC's BUFx4 driver on the port. The mean is over the registers, as sign-off reports
it. Minimum, maximum and skew are from ``report_clock_latency`` on the rising edge
(``reports/clock_latency_*.rpt`` of ``make views``). They are the early and late
latencies with the SDC's 5% derates, and include the SRAMs' clock pins, which the
tree reaches last.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean at the registers (ps)
     - minimum (ps)
     - maximum (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 430.8
     - 373.1
     - 483.7
     - 110.6
   * - ``clk``
     - TT
     - 325.5
     - 279.2
     - 367.5
     - 88.3
   * - ``clk``
     - FF
     - 265.4
     - 225.7
     - 301.4
     - 75.7
   * - ``hclk``
     - SS
     - 195.3
     - 178.5
     - 213.2
     - 34.7
   * - ``hclk``
     - TT
     - 149.5
     - 136.8
     - 163.7
     - 26.9
   * - ``hclk``
     - FF
     - 123.5
     - 113.1
     - 135.5
     - 22.4

``scripts/clock_report.tcl`` on run 18's database with sign-off's parasitics, which
counts only the registers' clock pins, reads ``clk`` at 429.0 to 483.7 ps at SS (54.7
ps of skew), 320.1 to 367.5 ps at TT and 258.1 to 301.4 ps at FF, and ``hclk`` at
205.6 to 213.2 ps, 157.3 to 163.7 ps and 129.9 to 135.5 ps. Release 1.1 (run 16) read
430.8 to 487.2 ps on ``clk`` at SS, so the drawn trunks leave the chip's allowance
where release 1.1 set it. Release 1.0 had 281.8 to 412.7 ps on ``clk`` at SS in the
table's terms, so the chip's tree must allow about 80 ps more insertion delay than
for release 1.0.

Sign-off's port skew for run 18 (the registers on port paths against the mean
arrival) is 19.9 ps on ``clk`` at SS and 4.1 ps on ``hclk``; every clock-network pin
is within 40 ps at SS, TT and FF (``make clock-slew``; release 1.0: 26.9 ps at the
register pins at TT in sign-off).

Port budgets
------------

The budgets are the chip's share of each cycle at the block's boundary. They count
from the clock arrival at a register near the mean of the block's tree, so the
chip's launching and capturing registers should be balanced to that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
   * - both streams, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 450
     - 400
   * - AHB-Lite inputs, ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     - 1250
     - 1250
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 450
     - 400
   * - every data port in ``shift`` but ``scan_en``
     - both at 100 MHz
     - 3000
     - 3000
   * - ``scan_en`` in ``shift``
     - the tester's strobe, a virtual clock in phase with ``clk`` and ``hclk`` at
       their ports, counted from ``clk``'s mean arrival
     - 3000
     - none (an input)

Every minimum delay is 0. The budgets also assume:

* a ``BUFx2_ASAP7_75t_R`` driving each data input and a ``BUFx4_ASAP7_75t_R``
  driving each clock input;
* 10 fF of load on each output;
* 30 ps of setup and 8 ps of hold uncertainty, and 5% of on-chip variation on every
  cell and net delay (15% on the SRAMs, whose views are typical only);
* ``scan_en`` and ``test_mode`` held at 0 in ``func``, and ``test_mode`` held at 1 in
  ``shift``, where ``scan_en`` is timed from its input budget to the registers and
  clock gates of both clocks; ``clk`` and ``hclk`` in phase at their ports in
  ``shift``, as the tester drives them.

Software
--------

* Write ``CONFIG``, then ``CONTROL.APPLY``; the next descriptor uses the bundle.
* Load coefficients with ``COEF_DATA0`` to ``COEF_DATA7`` and a write command in
  ``COEF_CMD``, waiting for ``COEF_PENDING`` to fall between words. The default set
  of the model is in ``tests/cases/coefficients.hex``.
* A set is updated atomically only through a set that is not applied: load a spare
  set, then apply it. A write to a set in use gets an ERROR response.
* ``TILE_DONE`` counts a tile when its last pixel enters the output FIFO, which can
  be before the last beat has left the port.

Streams
-------

* The DMA sends each tile as a descriptor, the 88 x 88 later-frame window, the
  20 x 20 coarse flow and the earlier-frame region, in that order, with ``tuser``
  on the descriptor and ``tlast`` on the last region beat. A malformed tile is
  dropped and counted, and the block resynchronizes at the next ``tuser``.
* Tile origins must be even pixel coordinates of the pyramid level.
* The block sustains one 32 x 32 tile about every 18,700 cycles (54.8 Mpixel/s in
  the testbench's workload run), against the 30.7 Mpixel/s that one camera needs
  through its pyramid.

Timing libraries
----------------

Every Liberty file that the flow, sign-off and ``make views`` read is an aged copy
written by ``scripts/grade_liberty.py`` under ``build/grade/{SS,TT,FF}``, and the kit
itself is never edited. The copies slow every cell and SRAM delay table by 4% for
end-of-life aging and lower each ``max_transition`` to at most 70 ps. Constraint and
transition tables are not changed. The 40 ps limit on clock transitions comes from
the SDC. A chip that reads the kit's own Liberty files next to these views mixes
fresh and aged delays.

What was checked
----------------

``make views`` reads every view back once and stops on the first failure:

* KLayout reads the GDS and finds the single top cell ``ofe`` inside the die.
* ``scripts/views/check_lef.py`` checks the abstract: its size is the die, no pin or
  obstruction enters the notch, no pin touches the notch's edges, every signal pin
  lies on the die edge, and ``VDD`` and ``VSS`` lie on M9 alone. OpenROAD's own
  abstract fails this check, because it writes the notch's blockage into every
  layer, so ``scripts/views/abstract_lef.py`` redraws the obstructions over the L.
  ``make test-check-lef`` shows the check failing on seven damaged copies.
* OpenROAD reads the abstract with the kit's LEF files and links the physical
  netlist, which must hold exactly the database's instances.
* OpenSTA links ``ofe.v`` with each corner's Liberty files, reads that corner's SPEF
  and each mode's SDC, and reports the worst slacks. In ``func`` the worst slacks of
  paths from inputs and to outputs must equal those of the project's own SDC on the
  database. It then reads the corner's timing model and finds every port and its
  setup, hold and clock-to-output arcs.

In run 18 every read-back passed. The worst slacks from the hand-off
netlist, SPEF and SDC against those of sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views (ps)
     - hold, views (ps)
     - setup, sign-off (ps)
     - hold, sign-off (ps)
   * - func, SS
     - 9.0
     - 20.3
     - 9.0
     - 20.3
   * - func, TT
     - 165.3
     - 17.4
     - 165.3
     - 17.4
   * - func, FF
     - 242.5
     - 14.0
     - 242.5
     - 14.0
   * - shift, SS
     - 769.9
     - 37.8
     - 769.9
     - 20.3
   * - shift, TT
     - 841.3
     - 21.6
     - 841.3
     - 17.4
   * - shift, FF
     - 880.2
     - 14.2
     - 880.2
     - 14.0

The differences, hold in ``shift`` at SS and TT (and 0.2 ps at FF), come from the clock gates
described below. The worst hold paths there run between gated units, and in the
``shift`` read-back their registers see no rising clock edge.

What was not checked:

* The SRAMs are the kit's abstracts. There is no layout inside them to check, and
  their timing views are typical only (covered by the 15% derate).
* There is no device-level LVS on this kit. Sign-off's LVS traces metal to pins.
* The timing models were not compared with flat timing of the block at a chip
  level, because no chip level exists yet.
* The ``shift`` read-back uses the kit's clock-gate views, in which OpenSTA passes no
  rising clock edge through a gate whose ``SE`` is held at 1. Registers behind the five clock
  gates are then untimed in ``shift``, which sign-off times with its own copies.
* Run 18 is not signed off: the RTL comparison (a limitation of the comparison,
  which the synthesized netlist passes), the M8 straps, the utilization after
  routing and the clock tree as the specification draws it are open, as listed in ``signoff/pending`` and
  ``doc/release.rst``.
