Verification
============

The reference is the bit-exact model in ``model/ofe_model.py``, which implements
the specification's arithmetic and stream rules and checks itself
(``make model-test``). ``tests/make_cases.py`` turns it into the testbench's
vectors in ``tests/cases/`` and checks with ``--check`` that the committed files
are the ones it generates. The self-checking testbench ``tb/ofe_tb.sv`` was written
from the specification by an engineer who did not write the RTL. Every run
compares every output beat with the model, bit for bit, and ends with the tile
counts, ``IRQ_STATUS`` and an idle ``STATUS``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - four back-to-back 32 x 32 tiles with neither stream stalled; prints
       ``FIGURE mpixel_per_s`` and the window for the power activity
   * - ``stalls`` (seeds 1 and 2)
     - random ``tvalid`` gaps and ``m_axis_tready`` stalls; port outputs do not
       change when inputs flip in mid-cycle
   * - ``core_reset``
     - ``rst_n`` alone in mid-tile, and as a one-edge pulse (shorter than the
       interface's least length) with beats in the FIFO and both streams held off
       for eight edges after it;
       the applied configuration survives; a descriptor waits across the release;
       ports closed from the 4th edge after ``rst_n`` falls
   * - ``bus_reset``
     - ``hresetn`` alone in a write's data phase; registers return to defaults while
       ``COEF_DATA`` keeps its word; the core finishes with its shadowed bundle; a
       transfer in the first cycle after the release is held and performed; both
       resets together; then the four register-block reset sweeps below
   * - ``malformed``
     - early ``tlast`` (descriptor, window, flow, region), late ``tlast`` with a
       throttled region, stray beats, ``tuser`` inside a tile, eight bad
       descriptors; no beat of a dropped tile leaves, counts and ``DROPPED``
   * - ``edge``
     - 1 x 1, 7 x 5, 32 x 7 followed at once by a tile with another coarse flow,
       1 x 32, 32 x 1, 31 x 9, 9 x 3, 2 x 2; warps off every window edge; offsets
       0 and 50
   * - ``extremes``
     - flat 255 and 0, phase wrap, stripes, all weights off and on, coarse flow at
       the limits, saturated output flow, singular systems
   * - ``coef_tile``
     - coefficient commands during tiles: ERROR for a set in use, writes to other
       sets and reads performed, the next tile uses the new word
   * - ``registers``
     - ID and reset values, unmapped addresses, all four sets loaded and read back,
       W1C and ``irq`` for each bit, the ERROR cases, ``TILE_COUNT``
   * - ``texture``
     - nine tiles of binary and uniform noise, rotated cells, square waves and 0/255
       patches matched to the kernels, under warps with a strong flow gradient;
       four sets of its own (the default, the default's signs at full scale, two
       random sets, one with random bits in the odd words' unused field), so that
       responses reach 4.3 million where the other runs stay below 0.47 million
   * - ``busy``
     - ``STATUS.BUSY`` read in every ``hclk`` cycle while tiles of up to 8 x 4 pass
       one at a time and the sink holds each tile's last beat for 30 ``hclk``
       cycles, at ``clk``/``hclk`` periods of 5.0/2.5, 10/10 and 1.0/2.5 ns

The ``bus_reset`` run ends with four sweeps that drive the bus by hand. Each prints
its first failures and a count of failed cases.

* ``COEF_DATA`` over ``hresetn`` pulses of 1 to 20 edges, released just after a
  rising edge: all eight registers keep their word and ``CONFIG`` reads its reset
  value.
* A transfer in the first cycle after pulses of one, two and three edges (a
  ``CONFIG`` write and read, a read and a write command, an ``APPLY``) must be held
  for at least one wait state and then performed, and so must ``CONFIG`` writes and
  reads in the second to fourth cycles after one- and two-edge pulses. A command
  must set ``COEF_DONE`` and move its word, and an ``APPLY`` must show in
  ``APPLY_PENDING``.
* A write command is posted and ``hresetn`` falls 0.01 to 4.01 ns after its data
  phase, in 250 ps steps, with 1 to 8 edges low (four rounds of random words and
  phases at four edges, 187 cases). ``COEF_DATA`` must still hold the word, and the
  addressed word must be the old or the written one. Both outcomes occur at every
  edge count.
* An ``APPLY`` of a ``CONFIG`` that differs from the default in both fields
  (``THRESHOLD`` 0x4000, ``COEF_SET`` 1) is followed by an ``hresetn`` pulse of one
  to three edges that falls 0 to 12 ``hclk`` cycles after the write's data phase
  (13 cases). The first read after the release must show ``CORE_READY`` at 1 and
  ``APPLY_PENDING`` at 0, and ``CONFIG`` must read its reset value. 40 ``hclk``
  cycles later the run's last segment, which uses the default bundle, is replayed
  and must match the model, and ``TILE_COUNT`` must read 1. The applied threshold
  alone or the applied set alone changes all 16 beats of that tile. The cases at 0
  and 1 cycles reach the configuration bridge while the bundle's request is up.

In the ``busy`` run a read must show ``BUSY`` at 1 when its address phase comes 2
``hclk`` and 3 ``clk`` cycles or more after the descriptor was accepted and before
the last beat is taken, and at 0 when it comes that long after the last beat left
with no tile since. The run checks that the last beat was held. It ends at the
functional periods, where all twelve of its tiles pass, and the slower pairs take
the first four. The bench's clocks can be stopped after a falling edge and started
again with other periods for this.

On release 1.2's RTL (commit 83c4899) the new checks fail: every reset length loses
``COEF_DATA``, 13 of the 27 cases of the second sweep fail (no wait state, and the
transfer is lost or answered from registers still in reset), 18 of the 68 four-edge
commands leave an all-zero word, and ``BUSY`` reads 0 while the last beat waits in
all tiles at 5.0/2.5 and 10/10 ns and in 5 of 12 at 1.0/2.5 ns. Holding ``BUSY`` at
1 in a scratch copy of the RTL fails the other half of the check. On the RTL of
commit 9f385da all of them pass.

The fourth sweep passes on the RTL of commit 30c8241. In a scratch copy of that RTL
whose configuration bridge keeps ``apply_wanted`` through its reset, the cases at 0
and 1 cycles fail on ``APPLY_PENDING`` and every other check of the run passes. A
scratch copy of the bench without the pulse fails on ``CONFIG`` and on every beat
of the replayed tile.

The twelve runs simulate about 460 us, of which the ``busy`` run takes 124 us (mostly
at the slow clock pairs) and the ``bus_reset`` run 81 us, and the sign-off's bench
check reports 5.6 s of simulation for them. CI also builds the same bench with
``MULTIPLIERS`` = 25 (``make bench-m25``, which defines ``OFE_MULTIPLIERS``): all
twelve runs pass there, and the workload gives 29.19 Mpixel/s, below the 30.7 that
the specification needs, which is why the block is built with 49. The warp has a
unit test of its own (``make unit-test``), which compares line buffer 1 with the
model after eight tiles and a reset.

Coverage and mutants
--------------------

In the sign-off's coverage check of commit 0be6613 (the RTL of commit 30c8241 and
the cut-``APPLY`` sweep) the runs reached 100% of the RTL's lines (1,312) and 478
of its 479 branches (99.8%). The branch not reached is the ``WAIT`` arm of
``state <= credit_ok ? RUN : WAIT`` in the sequencer, where the credits would run
out at a pixel that is not a row's last. No test has been written for it yet.
Before the sweep, the configuration bridge's branch for a bundle that carries an
``APPLY`` when a reset handshake starts was not reached either (99.8% of lines and
99.6% of branches).

The sign-off's ``function`` run of the twelve runs on the RTL of commit 30c8241
caught 26 of 30 mutants over all modules and 18 of 20 in control logic (the bars
are 26 and 14), with two more in each draw proved equivalent. The mutant check of
commit 0be6613, with the cut-``APPLY`` sweep, gives the same verdicts.

The survivors of that draw, and why no test catches them:

* The reset of the coefficient holding register's flags (mutant 10, in
  ``ofe_coef_port``): the register is always reloaded by the even fetch before the
  odd fetch uses it, at least seven cycles after any reset.
* ``|stage_valid`` inverted in the filter's clock-gate enable (13): every pixel
  issues 16 contiguous slots, so the input's valid keeps the gate open for the
  cycles the pipeline needs.
* ``filter_done`` four or fourteen cycles early (18 and 111): at 49 multipliers
  no command is performed while the sequencer fetches, so only the timing of
  ``SETS_IN_USE`` and ``COEF_DONE`` moves, which the interface leaves open.
* A carry term stuck at 0 in the CORDIC's iteration-10 subtractor (29,
  ``u_x_minus``, the term that passes a carry generated in bits 11 to 14 through
  bits 15 to 18). This mutant changes no output for any response, so no test can
  catch it. The subtractor's result is used only when ``y`` is negative, and its
  second operand is then ``-(y >> 10) - 1``. After ten iterations the residual
  angle is at most atan(2^-9), so ``|y|`` is at most about 1.647 x 2^-9 of the
  response's magnitude (76,190 in a dense sweep of 25-bit pairs). The operand
  therefore has no bit set above bit 6, while the term needs one in bits 11 to 14.
  A SymbiYosys proof of iterations 0 to 9 over all pairs of 25-bit responses shows
  that the operand stays below 128 and the term is never 1 when the result is
  used. The proof is kept outside the repository's checks, and the sign-off's own
  proof does not settle the mutant.
* ``start`` inverted as a condition of ``releasing`` in the configuration bridge
  (93). ``releasing`` is then never set, so the next request can rise in the cycle
  after the synchronized acknowledge falls, one ``hclk`` cycle sooner than in the
  RTL. ``start`` still waits for that acknowledge to fall, so the request never
  rises while the core acknowledges, and the held bundle still changes only while
  both lines are low. A bundle that follows another handshake within a few cycles
  (an ``APPLY`` held behind a resend, for example) therefore reaches the core up to
  one ``hclk`` cycle sooner, and its ``APPLY_PENDING`` can fall a cycle sooner. The
  interface specification gives no latency for a bundle or for ``APPLY_PENDING``,
  so no test can tell the mutant from the RTL. In a probed scratch copy with the
  mutant all twelve runs pass, and the only bundle that arrives sooner is the
  ``APPLY`` held by the ``registers`` run's core reset, by two ``clk`` cycles. No
  fall of ``APPLY_PENDING`` moves.

The texture run was written for the iteration-10 survivor. It does not catch it,
but it catches the same term stuck at 0 in iteration 4's subtractor, which only its
larger responses reach and which the other ten runs miss.

Other draws (``--seed 2`` and ``3``) caught 28 and 29 of 30. Their survivors
include a divider remainder bit that matters for about one system in 10,000 near
singularity, which the vectors do not reach either.

Scan shift and reset checks
---------------------------

Two project checks cover what the testbench does not see: the scan chains of the
netlist and the state of the outputs after reset. Each exits with 1 when anything
fails, and also when a tool, a file or a part of its result is missing.

Scan shift
~~~~~~~~~~

``make scan-shift`` checks the eight chains of a netlist. By default it reads the
flow's routed database ``6_final.odb`` and writes it as Verilog with OpenROAD,
leaving out the cells without signal pins (fill, tap and decap). ``SCAN_ODB`` names
another database and ``SCAN_NETLIST`` a Verilog netlist. The report is written to
``build/scanchk/scan_shift.txt``.

The chains are first traced in the netlist. Each starts at ``scan_in[i]`` and runs
from the SI pin of a scan flop through its QN output to the next SI pin, through any
buffers and inverters, until it reaches ``scan_out[i]``. The trace gives the chain's
length and its inversion parity. Every stage inverts, because the SDFH flop has only
a QN output, and so does every inverter on the path. A chain fails when:

* it is broken, forks, loops or ends on another output;
* its flops are on more than one clock, or not on the chain's own clock (``clk``
  for chains 0 to 6, ``hclk`` for chain 7), where a flop's clock is found by walking
  back from its CLK pin through buffers, inverters and clock gates to a port;
* the SE pin of one of its flops is not driven from ``scan_en``;
* it ends on the first stage of a synchronizer.

A scan flop that is on no chain also fails the check.

The netlist is then simulated with Verilator. ``scan_en`` and ``test_mode`` are held
at 1 and both resets are inactive, so no reset sequence is applied (``test_mode``
holds the internal resets inactive in any case). The flops start from random values.
A random pattern is shifted into all eight chains for twice the length of the
longest chain plus 128 cycles, and each ``scan_out`` must return its pattern after
exactly the traced length, inverted when the parity is odd. The netlist is simulated
without delays, so only the ratio of the clock periods matters. ``hclk`` runs at
13 ns against 10 ns for ``clk``, so that a chain that crosses domains loses or
repeats bits.

``scripts/liberty_models.py`` writes the cell models into ``build/scanchk/cells.v``
from the kit's typical Liberty files. Combinational cells take their pins'
``function`` attributes, and flops and latches their ``ff`` and ``latch`` groups.
The Liberty file describes the clock gate only by a state table, so its model (the
enable latched while the clock is low) is written by hand in the generator. The
SRAMs use the project's models. The generated models of the 87 combinational cells
with inputs and the four scan flops of the development netlist were compared once with Yosys's
own reading of the same Liberty files and found equivalent. That comparison is not
part of the check.

On run 7's routed database (``6_final.odb``, commit 86c06ab) every chain passed,
with the same lengths and parities as below, which makes this the check of the
routed netlist.

On run 7's database after the clock tree and its repair (``4_cts.odb``, commit
86c06ab: 119,861 instances, 11,268 scan flops) every chain passed: chains 0 and 3
of 1,545 flops inverting, chains 1, 2 and 4 to 6 of 1,546 non-inverting, chain 7 of
448 on ``hclk``, each with the traced latency in simulation. That run found the
trace too strict: a scan path that also drives a functional output port (the
``s_axis_tready`` flop, whose output net feeds the port and the next SI) was taken
for a fork. The trace now ends a chain only at a scan output, and a functional port
on the way is a load like any other. ``make test-scan-shift`` on the same database
passed all nine expectations.

The check was first developed and run on the placed database ``3_place.odb`` that
an earlier placement run left in ``build/flow``. It
holds an older RTL with the scan flops and the stitched chains: 97,051 instances,
9,999 scan flops and no other flops or latches. Every chain passed.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - parity
     - latency in simulation
     - result
   * - 0, 1, 3, 5
     - ``clk``
     - 1,364
     - non-inverting
     - 1,364, non-inverting
     - pass
   * - 2, 4, 6
     - ``clk``
     - 1,365
     - inverting
     - 1,365, inverting
     - pass
   * - 7
     - ``hclk``
     - 448
     - non-inverting
     - 448, non-inverting
     - pass

The run took 2 min 29 s: 2 s to write the netlist, 11 s to trace it and write the
models, 132 s for the Verilator build and 2 s for the simulation. The model's C++ is
compiled without optimization, which shortens the build from about 160 s to 40 s
and leaves the simulation at about a second.

``make test-scan-shift`` shows the check failing. It runs the check on the database,
then on a copy of its netlist with three faults:

* the SI pin of the middle flop of chain 6 tied low;
* the middle flop of chain 7 clocked from ``clk``;
* the clock gate whose flops lie on the fewest chains held closed, with its enable
  and test enable tied low.

On the development database the check passed on the original and exited with 1 on
the copy. Chain 6 was reported broken after 682 flops and chain 7 as mixing one
``clk`` flop with 447 ``hclk`` flops. Chains 0 and 1, which hold the flops behind the
output FIFO's clock gate, failed in the simulation alone, with no consistent
latency. Chains 2 to 5 passed. The test took 5 min 35 s.

Reset unknowns
~~~~~~~~~~~~~~

``make reset-unknowns`` simulates the RTL through a reset in Icarus Verilog, which
is four-state, and checks that no control output is unknown afterwards. The report
is written to ``build/resetchk/reset_unknowns.txt``.

Icarus cannot read the RTL's SystemVerilog (array constants, variable selects into
arrays, implicit casts and variables driven by ports stop it), so the files that ``design.json`` lists are first
elaborated with ``read_slang`` into word-level Verilog. The clock gate cell and the
SRAM macros stay black boxes and are simulated with the warp unit test's clock gate
model and the project's SRAM models. Only optimization passes that keep four-state
behaviour are run. In the elaborated form an ``if`` becomes a multiplexer, which
merges both inputs on an unknown select where a simulation of the source would take
the ``else`` branch. A ``case`` still takes its default on an unknown select. The
check is therefore somewhat more pessimistic than a simulation of the source would
be. The RTL's immediate assertions survive the elaboration, and a failing assertion
fails the check.

The testbench drives every input to a known value (functional mode, no input beats,
``m_axis_tready`` at 1, the AHB idle) and leaves every register at X. The clocks run
at their functional periods. Both resets are asserted at time 0, and ``rst_n`` is
released after 10 ``clk`` edges and ``hresetn`` after 5 ``hclk`` edges, each just
after a rising edge of its clock. Each output is sampled at the falling edge of its
clock for 200 cycles from the 5th edge after its reset's release, because the two
synchronizer stages, the synchronizer's register and the unit's own reset register
take four edges. After 100 ``hclk`` cycles of that window every register word from
0x000 to 0x040 is read once, so that ``hreadyout``, ``hresp`` and ``hrdata`` are also
seen in data phases. ``m_axis_tdata`` and ``hrdata`` are data and are listed for
information only.

On the RTL of commit 9cd1801 the check fails. ``m_axis_tlast`` and ``m_axis_tuser``
stay unknown after reset until the first output beat, because the output register
of the stream output's FIFO has no reset. The run took 33 s (18 s elaboration, 13 s
compilation, 2 s simulation).

.. list-table::
   :header-rows: 1

   * - output
     - clock
     - unknown samples of 200
     - last unknown
     - result
   * - ``s_axis_tready``
     - ``clk``
     - 0
     - in reset, 3rd edge
     - pass
   * - ``m_axis_tvalid``
     - ``clk``
     - 0
     - in reset, 2nd edge
     - pass
   * - ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk``
     - 200
     - to the end of the run
     - fail
   * - ``scan_out`` (0 in the RTL)
     - ``clk``
     - 0
     - never
     - pass
   * - ``hreadyout``, ``hresp``
     - ``hclk``
     - 0
     - never
     - pass
   * - ``irq``
     - ``hclk``
     - 0
     - in reset, 4th edge
     - pass
   * - ``m_axis_tdata``
     - ``clk``
     - 200
     - to the end of the run
     - information
   * - ``hrdata``
     - ``hclk``
     - 1 of 17 reads
     - the read of ``STATUS``
     - information

The read of ``STATUS`` returns ``ACTIVE_SET`` (bits 5:4) unknown while
``ACTIVE_VALID`` is 0, because the sequencer's set register has no reset. Every
other register reads its reset value or 0.

Commit 86c06ab clears the output slots' ``tlast`` and ``tuser`` bits with the queue
and gives ``ACTIVE_SET`` as 0 while ``ACTIVE_VALID`` is 0. From there the check
passes, with no control output unknown after the 4th edge, and CI runs it (the clean
CI run of commit 74d68df passed it).

``make test-reset-unknowns`` shows the check failing. It copies the RTL into
``build/resetchk/test`` twice and removes one reset term from each copy: the clear
of the core's configuration flag in the configuration crossing, and the clear of
the velocity unit's beat valid. Both outputs passed on the RTL. On the copies
``s_axis_tready`` was unknown for 13 cycles of the window and ``m_axis_tvalid`` for
199, and the check exited with 1. The second copy also
fails RTL assertions. The test took 1 min 48 s.

Random start
~~~~~~~~~~~~

``make random-start`` (``tests/run_bench_random_start.sh``, in CI) builds the
testbench at 25 multipliers with Verilator's random initial values and runs its
first run with eight seeds. On commit 2536bed seven of the eight seeds failed at the
first or second clock edge: ``flow_users``, ``line_users`` and ``bank_users`` in the
top level, the warp's line-write check and the sequencer's checks. Their
``disable iff`` terms were the synchronized reset, which is itself random for the
first edges after power-up. Since commit 29d60de each module with assertions counts
four edges of held reset before its checks arm. The counter feeds nothing but
assertions, so synthesis removes it. All eight seeds pass.

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

* The scan simulation runs without delays and in two states. Shift timing and hold
  belong to static timing, and an undriven or unknown net is found only by the
  trace.
* The capture cycle, with ``scan_en`` at 0 in test mode, is not simulated.
* The check on a chain's last flop reads instance names (a ``sync`` module and a
  ``stage1`` flop).
* The reset simulation covers one reset of both inputs together with idle streams.
  A reset of one input alone, and a reset in the middle of a tile, are left to the
  testbench's ``core_reset`` and ``bus_reset`` runs, which run in two states.
* Icarus simulates the elaborated RTL rather than the source.

Known weaknesses
----------------

* Memory ordering rules are seen only through the output data.
* ``scan_out`` is checked only by the scan-shift check, and only on the placed
  database of an older RTL until a routed database exists.
* The 16-bit wrap of ``TILE_COUNT`` and a drop and a completion in the same cycle
  are not forced.
* The race in which a write passes the ``SETS_IN_USE`` check as a tile is accepted
  has two allowed outcomes and is not tested.
* The default bundle's arrival after ``hresetn`` cannot be seen, because
  ``CORE_READY`` stays 1, so the cut-``APPLY`` sweep replays its tile 40 ``hclk``
  cycles after the release and does not test a descriptor accepted as the bundle
  arrives. The bench has no delays, so the core cannot sample a bundle while it
  changes, and an ``APPLY`` held after a short ``hresetn`` pulse is seen only in
  ``APPLY_PENDING``, not in the bundle that a tile uses.
* ``BUSY`` is judged only with one tile in the block at a time, and ``ACTIVE_SET``,
  ``ACTIVE_VALID``, ``SETS_IN_USE`` and ``CORE_READY`` are not held to the latency
  rule of the synchronized levels.
* The abandoned commands are write commands on an idle core. A read command, or a
  command that waits behind the filter, abandoned by ``hresetn`` is not tested.
* No gate-level simulation of functional mode has run yet.
* Carry terms of the CORDIC's adders that no response reaches count against the
  mutant bar like the iteration-10 survivor, because the sign-off's proof does not
  settle them.
