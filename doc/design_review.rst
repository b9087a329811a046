Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
read only the requirements and the plan. Each finding below came with a failing
case, and the plan was fixed before the RTL was written. A second reading of the
plan added C1 to C5, and the change of the tile changeover during the first RTL
work added A1. The last column names the test or run that covers the row; where it
has not run yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The warp writes one pixel at a time into 64-bit line-buffer words and the
       macros have no write mask, so each word keeps only its last pixel.
     - high
     - The warp keeps the row's current word in a merge register and writes the
       whole merged word for every pixel. It is the only writer of line buffer 1.
     - Every bench run compares every output beat with the model; the warp's unit
       test compares line-buffer contents after one region.
   * - R2
     - One engine serves one 23 Mpixel/s camera through its whole pyramid, which
       needs 30.7 Mpixel/s; the plan's changeover at 25 multipliers gave 29.6.
     - high
     - Throughput limit set to 30.7. The window section comes before the flow
       section so the banks reload during filtering. See A1 for the changeover as
       built.
     - Bench run ``workload`` (``FIGURE mpixel_per_s``), sign-off goal
       ``bench_mpixel_per_s``.
   * - R3
     - A flat patch of luma 200 gives a pre-add sum of 400, which does not fit a
       9-bit signed operand, and an unsigned operand breaks the odd half.
     - high
     - Pre-add result 10 bits signed, 10 x 10 signed multipliers. The warp
       interpolates as a + f(b - a), so a weight of 32 never needs a sixth bit.
     - Bench run ``extremes`` (flat bright and dark patches).
   * - R4
     - With a 19 x 19 grid, half the pixels on each axis use a neighbour's coarse
       vector, and a model written from the plan agrees with the RTL.
     - medium
     - 20 x 20 grid aligned to even absolute pixels; region pixel ``r`` takes entry
       ``(r + 1) div 2`` and output pixel ``x`` entry ``(x + 4) div 2``.
     - The model's self-test derives both from absolute coordinates; bench runs use
       coarse fields that differ between neighbouring entries.
   * - R5
     - At 49 multipliers the even word of the next orientation lands while frame 1
       still needs the current one, and the coefficient port is busy every cycle.
     - medium
     - A holding register prefetches both words so both staging registers load on
       one edge. Bus access is a posted command taken in a free port cycle; a write
       to a set in use gets ERROR.
     - Bench runs at 49 (the default) and at 25 (CI's second configuration);
       bench run ``coef_tile``.
   * - R6
     - Clock gates that open only on valid input strand the last pixel in the
       CORDIC, and a reset that arrives while a gate is closed is never seen.
     - high
     - Each gate opens on valid input, on any valid pipeline stage, and while its
       reset is asserted.
     - Bench runs ``workload`` (tile ends drain) and ``core_reset``.
   * - R7
     - With the filter overlapping a throttled region section, a malformed tile is
       found after some of its pixels have left.
     - high
     - A tile's output starts only after its last input beat has passed the checks.
     - Bench run ``malformed``.
   * - R8
     - A reset of one domain alone leaves the two copies of the configuration
       different, and two words crossing separately can be shadowed half old.
     - medium
     - One held bundle crosses on ``APPLY`` and again whenever either domain leaves
       reset; the core shadows it at each descriptor; writes to a set in use get
       ERROR.
     - Bench runs ``core_reset`` and ``bus_reset``.
   * - R9
     - The buffer levels below the three quarter trunks are clock nets above the
       last buffer level too, and the stock flow routes clock nets from M4.
     - medium
     - Every clock net above the last buffer level, clock-gate inputs included, is
       routed on M6 and M7 with tracks kept for it.
     - Clock-layer report on the routed database; not run yet (no routed database).
   * - R10
     - A BUFx2 clock driver over 112 um of M6 gives about 155 ps of transition, and
       one SRAM clock pin is 25 fF.
     - medium
     - A strong buffer at each clock pin, one driver for each trunk, a leaf buffer
       for each SRAM; BUFx4 external driver on the clock ports.
     - Sign-off electrical and clock-slew checks; not run yet (no clock tree).
   * - R11
     - With H near 150 um the warp cluster and upright line buffers with halos do
       not fit beside each other facing the window.
     - medium
     - Line buffers side by side at the inner corner, pins facing each other across
       the window strip (see C5 for the orientation).
     - Floorplan check in CI and the placement run record.
   * - C1
     - An odd-height tile's last output row needs a coarse-grid row that the next
       tile's flow section would already have overwritten, if the flow buffer were
       freed for the last two output rows.
     - high
     - The flow section waits until the back end has added the coarse flow to the
       previous tile's last pixel (A1), so the buffer is never freed early.
     - Bench run ``edge``: a 32 x 7 tile followed at once by a tile with a
       different coarse flow.
   * - C2
     - After a core reset the core opened ``s_axis_tready`` before the configuration
       was sent again, so the first tile ran with reset values.
     - high
     - After a core reset ``s_axis_tready`` stays 0 until the re-sent bundle has
       arrived.
     - Bench run ``core_reset`` with a non-default threshold and set, and a
       descriptor waiting across the reset release.
   * - C3
     - A write in the first cycle after ``hresetn`` rises completed with OKAY while
       the register block was still in reset, and was lost.
     - high
     - The address phase is captured by flip-flops held clear only while
       ``hresetn`` is low. Its data phase waits with ``hreadyout`` at 0 from the first
       ``hclk`` edge that sees the pin low until the registers hold their reset
       values, for a pulse of any length, because the hold takes the reset
       synchronizer's second stage and output register as well as the registers' own
       reset.
     - Bench run ``bus_reset``, its sweep of transfers in the first cycles after
       pulses of one to three edges (13 of 27 cases fail on release 1.2's RTL).
   * - C4
     - An asynchronously asserted reset reaches synchronous logic inside a setup
       window, so coefficient address flops can split and a write land in a wrong
       word.
     - medium
     - Both edges of each reset pass through two flip-flops without an asynchronous
       clear, and units and port masks take only registered versions.
     - Sign-off crossing check (reset scheme); a metastable split cannot be shown in
       simulation.
   * - C5
     - A line buffer turned by 90 degrees turns its fins and gates across the
       process's single direction; abstract views would not show it.
     - medium
     - Only R0, R180, MX and MY are allowed. The line buffers sit side by side (MY
       and R0) with the window strip between their pin edges.
     - Floorplan check in CI (orientations).
   * - A1
     - At 25 multipliers the hidden changeover of the plan needed circular line
       buffers, a coarse-row register and a flow buffer freed two rows early (the
       source of C1). The first RTL keeps the memories in turn instead: the flow and
       region sections and the warp wait for the back end, so the changeover is
       about 2,300 cycles and 25 multipliers give about 29 Mpixel/s.
     - high
     - ``MULTIPLIERS`` = 49, as the plan's rule takes when 25 cannot sustain
       30.7 Mpixel/s; at 16 cycles a pixel the same changeover gives about
       54 Mpixel/s.
     - Bench run ``workload`` at both values; cell counts of both in the run
       records.

The specification as built was reviewed again, by a reader who had no part in it,
with the same method. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The ERROR for a coefficient write to a set in use depends on ``hwdata``,
       which arrives 1.25 ns into the data phase, and ``hresp`` is due 1.25 ns
       before its end: -30 ps.
     - high
     - A write whose outcome depends on the data (``APPLY`` while one is pending,
       ``COEF_CMD`` while a set is in use) has one wait state. Every other ERROR is
       decided in the address phase.
     - Bench run ``coef_tile``; sign-off timing of the AHB ports.
   * - N2
     - Software rewrites the applied set word by word; a tile accepted between two
       words is filtered with a mix, and only later writes get ERROR.
     - medium
     - None in hardware. The interface specification states that an update is
       atomic only through a set that is not applied, followed by ``APPLY``.
     - Interface specification, coefficient commands.
   * - N3
     - A core reset shorter than an ``hclk`` period is missed by a level
       synchronizer, the bundle is never sent again and the input stalls.
     - medium
     - The core holds a request level from its reset until a bundle arrives; the
       register block answers that level.
     - Bench run ``core_reset`` with a short reset pulse.
   * - N4
     - A core reset withdraws ``m_axis_tvalid`` without a handshake, which AXI4-Stream
       forbids for a sink that is not in reset.
     - medium
     - None in hardware: no port may offer a transfer while its logic is in reset.
       The interface specification states that the sink is reset with the core.
     - Interface specification, resets.
   * - N5
     - A register-block reset during a posted command clears the held data while the
       core samples it, and a later command can take the old one's acknowledge.
     - medium
     - ``COEF_DATA0`` to ``COEF_DATA7``, the command fields and the bundle have no
       reset. A four-phase reset handshake on each bridge (``ofe_bus_fence``) keeps
       them from being taken while they change. The core raises a fence when it sees
       ``hresetn`` low or the register block's notice, and takes nothing until the
       register block's reset is over, the request's fall has been seen on ``clk``
       and the notice has fallen. The register block drops the request on notice,
       keeps ``COEF_PENDING`` at 1 for a dropped command until it sees the fence, and
       raises no request and changes no bundle until the handshake is idle. Each side
       holds its level until the other side's answer arrives, so the handshake ends at
       any ratio of the clocks, also for a pulse that only one side sees. No new post
       is made until the old acknowledge has fallen.
     - Bench run ``bus_reset``, its sweeps of ``COEF_DATA`` over resets of 1 to 20
       edges and of write commands dropped by ``hresetn`` (every case fails on
       release 1.2's RTL), and its sweep of an ``APPLY`` cut by ``hresetn``, after
       which a tile must use the default bundle. A bundle sampled while it changes
       needs real delays, so that part is argued here, not simulated.
   * - N6
     - After a dropped tile, rules that wait for "the previous tile" would wait for
       events that a dropped tile never reaches.
     - medium
     - The waits refer to the last tile accepted whole; a drop clears the tile's
       ``BUSY`` and ``SETS_IN_USE`` share.
     - Bench run ``malformed``.
   * - N7
     - A radix-2 shared divider needs about 24 cycles a pixel, not 16.
     - low
     - The divider delivers both quotients of a pixel within 16 cycles.
     - Bench run ``workload`` (measured rate).
   * - N8
     - Outcomes of ``hsize`` other than 2, a bundle and a descriptor on one edge, a
       read of ``COEF_DATA`` as a result lands, a read of ``COEF_CMD``, and the event
       that counts a tile were not stated.
     - low
     - Each is stated in the interface specification.
     - Bench run ``registers``.
   * - N9
     - The number of ``clk`` edges from ``rst_n`` falling to the port masks was
       stated two ways.
     - low
     - Stated once, as 3 to 5 edges.
     - Bench run ``core_reset``.

The closure runs changed the implementation, not the specification, on these
findings from run 7's reports. None of them went through an independent reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The SRAM grid's via stacks from M5 to M8 broke V6.S.1-2-3 (717) and M6.W.2
       (22), and VDD dropped 2.48% at the inner corner with M9 straps at 16 um.
     - high
     - M9 straps at 8 um, and each SRAM's M4 pins stacked straight to M9 at a
       0.114 um cut pitch; no M5 or M8 straps (implementation notes, Power grid).
     - Run 8's sign-off (``ir``, ``drc``); the floorplan check lists the missing
       M8 straps.
   * - I2
     - Two SRAM leaf buffers (``BUFx4``) beside their pins, 69 um from their feed,
       gave 50.9 ps on clock pins at TT.
     - medium
     - Each SRAM leaf buffer is a ``BUFx16f`` beside its feed.
     - Run 8's sign-off (``clocks``).
   * - I3
     - Hold repair after the tree needed 8,712 buffers, most on scan QN-to-SI hops
       that the first stitch had made across clock leaves.
     - medium
     - The chains are stitched again after the tree, by clock leaf and then by
       placement, with the same ports, lengths and synchronizer rule.
     - Run 8's tree stage (3,287 hold buffers); ``make scan-shift`` on run 8.
   * - I4
     - Port buffers left by global placement up to 212 um from their pins gave
       421.5 ps on ``scan_out[5]`` and 127.9 ps on ``m_axis_tdata``.
     - medium
     - Every port buffer is moved onto its pin before placement repair.
     - Run 8's sign-off (``electrical``).
   * - I5
     - Repair steps aimed at the transition limit itself, and 573 pins ended less
       than 5 ps over it after extraction.
     - low
     - Global routing's repair aims 10% under the limit, and the ECO stage repairs
       what remains on the routed database.
     - Run 8's sign-off (``electrical``).
   * - I6
     - Register arrays lost their RTL names in synthesis, so the RTL comparison left
       933 registers unpaired.
     - medium
     - Synthesis keeps one word per register and names flops after their bits.
     - Run 8's sign-off (``rtl``).
   * - I7
     - Yosys's ``memory_dff`` rebuilt the eight SRAM read-address registers without
       their RTL names, and the release run's RTL comparison reported 96 of 103
       outputs different.
     - medium
     - Synthesis leaves ``memory_dff`` out (implementation notes, Synthesis).
     - Run 9 (0 outputs different) and runs 11 and 12 (``rtl``, whose remaining
       misses are the tool fault on its pending row).
   * - I8
     - Clock pins far from their drivers: an SRAM clock pin 66 um from its leaf
       buffer at 116.2 ps (release run 8R), two register clock pins at 47.5 ps at
       TT (run 9).
     - medium
     - After the tree, a ``BUFx12`` beside each SRAM clock pin more than 30 um from
       its leaf buffer, and a ``BUFx4`` beside each register or clock-gate clock pin
       more than 35 um from its driver.
     - Runs 11 and 12 (``clocks``, ``electrical``).
   * - I9
     - Hold repair after the tree took 3,559 buffers on run 10's placement.
     - low
     - The hold repair after the tree and the ECO stage's hold repair may use the
       delay cells ``HB1xp67`` to ``HB4xp67``.
     - Run 11 (2,067 cells on the same flow) and run 12.
   * - I10
     - After the ECO stage of run 11, 19 pins stayed over 70 ps at SS: nets whose
       drivers have no larger cell, and upper-level clock nets that no repair
       touches; hold missed by 1.0 ps at FF.
     - medium
     - The ECO stage puts a ``BUFx6f`` beside a guarded driver that has no larger
       cell, upsizes clock tree buffers whose nets have a pin above 63 ps, and
       repairs hold to a 14 ps margin (implementation notes, ECO stage).
     - Run 12 (``electrical``, ``slack``).
   * - I11
     - Run 12's signed database had 405 clock-network pins over the 40 ps clock
       limit at SS (worst 68.4 ps), on nets that no sign-off check holds to it: the
       builder sizes against the Liberty's 70 ps and no repair step touches clock
       nets below 63 ps.
     - high
     - The tree stage puts a ``BUFx24`` beside each clock port and brings every clock
       net to 33 ps at the placement estimate (implementation notes, Clock
       transitions); the ECO stage sizes clock buffers above 38 ps; ``make
       clock-slew`` checks every clock-network pin at SS, TT and FF.
     - Release run 13 (``make clock-slew``); trials in
       ``runs/2026-12-23-clock-transitions-trials.rst``.
   * - I12
     - Clock-layer attempt 4 plan: the M6 keep-out of 0.075 um from a supply stack is
       too small. The stacks' 0.054 um high M6 pads take the LEF's 0.072 um wide-metal
       spacing, so wires 0.080 to 0.112 um away from a pad get spacing markers.
     - high
     - The drawing keeps 0.072 um from every supply shape wider than the layer's wire.
     - Sign-off ``routing`` on the drawing: 1,545 markers before, 11 after
       (``runs/2026-12-23-clock-layers-attempt4.rst``).
   * - I13
     - The plan takes the supply pads as 1.6 um wide and blocks every M7 track under
       a strap, while the pads are 0.168 by 0.054 um on M6 and 0.146 by 0.054 um on
       M7, and it misses the stacks over the SRAMs, which sit on the macros' supply
       pins rather than on rails.
     - medium
     - The drawing reads the supply wires and vias from the database, SRAM pins
       included, instead of deriving them from the rails.
     - Same record; not read again by the check after the last correction.
   * - I14
     - The L's notch is obstructed on M6 and M7. ``clknet_1_1_0_u_phase.gated_clk``
       has its median pin at x 132.498 um and its trunk and a branch run into the
       notch (short markers).
     - medium
     - The notch obstructions are in the drawing's list of occupied space.
     - Same record.
   * - I15
     - The ECO stage's redraw cannot use the stored access points: a new cell has
       none, and a resized cell returns its old master's point, outside the new pin
       (``clkbuf_1_0_0_clk_regs``, BUFx12 to BUFx16f).
     - high
     - The drawing in the flow (commit 83c4899) takes a stored point only where it
       lies inside the pin, and otherwise the track crossings inside the pin; that
       is not enough for every resized buffer (J1).
     - Run 18's ECO redraw of one trunk net after a ``BUFx8`` to ``BUFx10`` size
       step; J1 for the case that fails.
   * - I16
     - ``extract_parasitics`` rewrites the drawn wires as ROUTED and drops patches,
       so a database written after extraction in the same session loses the fixed
       wires' protection.
     - medium
     - None yet; the stock final step writes its database before extracting, and that
       order must stay.
     - Not run.
   * - I17
     - 26 of the 199 trunk nets carry the tree's non-default rule (double spacing),
       and the drawing writes them with the default rule; the checker does not flag
       a wire 0.032 um from such a net.
     - medium
     - The drawing keeps the rule's spacing where it finds room and prints every net
       drawn with the LEF's spacing instead; the rule is not attached to the wires.
     - Same record; transitions of the drawn trunks read from extraction there.
   * - I18
     - The port stacks start from the pin's middle, which lies off the M5 and M6
       tracks for ``clk`` and ``hclk``.
     - low
     - The drawing starts a port's stack on the track crossings inside its pin.
     - Same record.

Rows J1 to J6 come from an independent reading of the trunk drawing as the flow
runs it at commit 83c4899 (the drawing's shapes, its place in the route stage and
the ECO stage's reroute, and how extraction and LVS read the wires), with probes on
copies of the routed trial of the clock-layer rule's attempt 5 and of the gcd
layout case. The reading found that every trunk net of the trial is connected in
its SPEF, that the patches are in its GDS, that the drawing's spacing, minimum area
and end-of-line values are at or above the technology LEF's, that no signal wire
lies closer than the non-default rule's 64 nm to the 28 trunks that carry it, and
that a failed drawing stops the ECO stage. No detailed route, ECO stage, DRC or LVS
was run for it. Release 1.2 (run 18) carries none of the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The ECO redraw takes a resized cell's stored access point only where it lies
       inside the new pin, and otherwise the M1 and M2 track crossings inside the
       pin. For buffers and inverters at an even site from the row origin the ``A``
       pin's bar is off the M1 tracks, so none is found. On a copy of the trial,
       ``clkbuf_1_1_0_clk_regs`` sized from ``BUFx12`` to ``BUFx12f`` (a step the
       clock size step can take), both nets cleared, stopped the drawing with
       "clkbuf_1_1_0_clk_regs/A has no access point". Swapped in place, 92 even-site
       ``BUFx4`` trunk cells found no start for any larger buffer and 705 ``BUFx8``
       none for ``BUFx12f``; a new ``BUFx16f`` finds none at an even site.
     - high
     - ``pin_access`` before the drawing in the ECO's route session was tried first:
       on the trial copy it took 811 s at 4 threads, and the repair of the second
       cleared net had not ended 17 minutes later, when it was stopped. Fixed after
       release 1.2 instead in the drawing's starts: an upright M1 bar that no M1
       track crosses is taken on its centre line, on the M2 tracks inside it, where
       the router's own pin access puts a fresh ``BUFx12f`` at an even site (read on
       the small case: x 0.027 um from the cell's origin, on the 0.045 um M2 track).
     - ``make test-trunk-wires``, case "resized buffers": ``root`` (even site) sized
       to ``BUFx12f`` and ``sink_b`` to ``BUFx16f`` after pin access; the script of
       release 1.2 stops with "root/A has no access point" and "sink_b/A has no access
       point", the fixed one draws all five nets and the clock-layer report passes
       them; the small case then routed with the router reporting no violation. Not
       yet in a full run; the trial copy's reproduction was not run again.
   * - J2
     - With more than 20 trunk nets to draw, the drawing reads every routed wire and
       clears none beside the pins. On the trial copy the 21 trunk nets nearest
       ``clkbuf_leaf_157_u_velocity.gated_clk``, cleared, left 14 undrawn ("no way
       up to M6"); the 20 nearest drew in 50 s after 1,004 signal nets were cleared.
     - medium
     - Clear beside the pins whatever the count, or fail the round with a plain
       message past the count. Fixed after release 1.2: the wires beside the pins
       are cleared whatever the count, the pins' boxes held in 10 um bins so that the
       search does not grow with the number of nets; the 20-net count now only
       decides whether other wires are read by region or all.
     - Reproduced on the trial copy; no ECO round has cleared more than one trunk
       net so far. Run again on run 20's routed database (``5_route.odb``): the 21
       trunk nets nearest ``clkbuf_leaf_157_u_velocity.gated_clk`` lost their
       wiring, then release 1.2's script drew 7 of 21 in its first pass and stopped
       with 14 nets undrawn ("no way up to M6"), and the fixed one cleared the wires of 1,161 signal nets beside their pins and drew
       21 of 21 in its first pass (235 s at 2 threads). The case is a script under
       ``scripts/trials/redraw_nearest.tcl``; it is not in CI (it needs a routed
       block).
   * - J3
     - The ECO legalization moves free neighbours, while an unchanged trunk keeps its
       fixed stack. In the trial 1,341 trunk M2 shapes reach over or within 18 nm of
       a cell with no pin on that net, 230 of them over cells with M2 pins or
       obstructions (``SDFHx1`` 161, ``SDFHx2`` 59). A moved flop's M2 under such a
       shape pairs two fixed shapes, which the detailed router's spacing check does
       not report (read in its public source).
     - medium
     - Lock the cells within 0.2 um of a trunk stack in the ECO legalization, or
       redraw every trunk whose stack stands beside a moved cell. Fixed after
       release 1.2 for unchanged cells (commit 05e9fde): the ECO legalization holds
       every unchanged neighbour within 0.2 um of a fixed trunk net's M1, M2, V1 or
       V2 shape on a net it has no pin on. New and resized cells are not held.
     - Counted on the trial; no moved cell was simulated. Sign-off's ``drc`` passed
       on run 18's signed database. After the fix, ``make test-eco-setup`` on the
       gcd case holds 5 and 4 neighbours, and run 23E's first round 250 and 257.
       ``scripts/trials/stack_census.tcl`` (a trial script, not a check) finds no
       cell obstruction and no pin of another net on M1 or M2 within 18 nm of a
       trunk shape on run 23's routed database nor on its signed ECO database, and 4,904
       within 60 nm on the routed one.
   * - J4
     - The drawing's index holds other cells' M2 pin shapes but no cell obstructions
       and no M1, while the kit's flops, latches and clock gates carry M2
       obstructions. In the trial no trunk M1 or M2 shape came within 18 nm of
       another net's cell metal.
     - low
     - Read the masters' obstructions and M1 pin shapes into the index.
     - Probe on the trial, 0 hits. Not fixed.
   * - J5
     - On a copy of the gcd case ``extract_parasitics`` rewrote the 2 trunk nets from
       105 fixed paths and 27 patches to 5 routed paths without patches, while the
       net's wire type still read ``FIXED`` (I16). The drawing selects by the net's
       type and the router by the first path's, so a database written after
       extraction would be neither drawn again nor protected. No stage writes one
       today (the trial's ``6_final.odb`` keeps 36,733 fixed paths).
     - low
     - Select and check trunks by the paths' wire type, and fail the clock-layer
       report on a routed trunk path.
     - gcd copy and trial census. Not fixed.
   * - J6
     - Nets with the same rule and pin count are drawn in database order, which the
       tree step changes between runs, so the drawing can differ for one design.
     - low
     - Break ties by net name. Fixed after release 1.2: ties by net name, and each
       net's pins in the order of their names.
     - Read in the code; ``make test-trunk-wires`` and the gcd layout checks pass with
       the fix. Whether two tree databases of one run now give one drawing was not
       run.

Rows K1 to K3 are defects of release 1.2 in the status crossing and the scan
constraints, each with its case. C3 and N5 above read as fixed after release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - ``STATUS.BUSY`` was built with ``m_axis_tvalid`` for the output FIFO, and a
       tile's last beat spends one ``clk`` cycle in the queue before it reaches the
       head slot, so a read after that edge could return ``BUSY`` = 0 with a beat
       still to leave.
     - medium
     - The level counts every beat that the FIFO holds, in the queue or in a slot.
     - Bench run ``busy`` at ``clk`` and ``hclk`` periods of 5.0 and 2.5, 10 and 10,
       and 1.0 and 2.5 ns (13 of 20 tiles fail on release 1.2's RTL).
   * - K2
     - ``ACTIVE_VALID`` and ``ACTIVE_SET`` crossed as independent bits, two of which
       change at once when a tile leaves or enters the back end. An ``hclk`` edge
       inside their arrival skew could show ``ACTIVE_VALID`` at 1 with a set that no
       tile used.
     - medium
     - The field's bits change at least two ``clk`` cycles apart, more than the 1 ns
       bound on the crossing, and the set changes only while the valid bit is 0. A
       sample with the valid bit at 1 therefore holds a set that the back end had,
       and the register block shows the set only with the valid bit. This costs up
       to four ``clk`` cycles of latency.
     - Argued here. A zero-delay simulation cannot show the skew.
   * - K3
     - The ``shift`` mode held ``scan_en`` by case analysis, which removes its arcs,
       and ``func`` holds it at 0, so no mode timed ``scan_en`` to the scan flops and
       the clock gates' test enables.
     - medium
     - ``scan_en`` stays free in the ``shift`` mode's constraints and is timed at
       100 MHz from its 3 ns input budget. It reaches registers of both clocks, so its
       input delay is given against a virtual clock, the tester's strobe, in phase
       with ``clk`` and ``hclk`` at their ports, whose latency is ``clk``'s mean
       arrival at the registers. An input delay on ``clk`` alone made its paths to the
       456 ``hclk`` scan flops a crossing under the 1 ns bound (-3.0 ns at SS); false
       paths on either clock's copy fail the sign-off's ``exceptions`` and
       ``constrained``, and a 7 ns bound is refused by the limits. ``test_mode`` is
       static in both modes. With ``scan_en`` free, the reset pins reach their
       synchronizers in ``shift`` too, and their crossings are listed for that mode.
     - Sign-off of run 23's database, ``slack``, ``constrained``, ``exceptions``,
       ``sdc``, ``clocks`` and ``crossings`` with ``--only`` (passed). Read from its
       parasitics in a session of its own: ``scan_en`` has +6.19 ns of setup at SS
       (to an ``hclk`` flop) and +52 ps of hold at FF (to a ``clk`` flop).
