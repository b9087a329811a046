RTL comparison: where it fails
==============================

Run 8 and its rebuild from a clean checkout fail sign-off's ``rtl`` item with 96 of
103 outputs, about 7,530 of 11,374 registers and 41 of 790 macro inputs reported
different from the RTL, while ``equiv`` (final netlist against synthesized) and
``gatesim`` (the bench on both netlists) pass. We took the comparison through the
flow stage by stage to find where it breaks. Every line below ran ``signoff run
signoff/ofe.toml --only rtl`` on a folder that presents one stage's database as
``6_final.odb`` beside the synthesized netlist.

What changes the result
-----------------------

**Read-address registers copied by synthesis.** Yosys's ``memory_dff`` moves the
address register of each memory read port into the memory cell, and ``memory_map``
later builds it again as one unnamed register for each read port. In run 8 this gave
eight registers with no RTL name (``_173192_`` to ``_173199_``: five copies of
``u_stream_out.read_pointer`` and three of ``u_registers.phase_index[2:0]``), which
the comparison cannot pair, and the outputs and macro inputs behind them differ.
Leaving ``memory_dff`` out of the coarse pass (``flow/synth.tcl`` of commit
e9ce666) gives 94,747 cells, and the comparison passes every item on the
synthesized netlist.

**The scan flops, from the floorplan to global placement.** The floorplan stage
swaps every ``DFFHQNx1`` for an ``SDFHx1`` (``flow/scan_swap.tcl``), and from that
stage to global placement the comparison fails again. The kit gives the scan flop
the next state ``(!D * !SE) + (!D * !SI) + (SE * !SI)``. With ``SE`` held at 0, as
the comparison holds it, this is ``!D``, since the middle term is a consensus term.
In these stages, once ``SI`` is driven, registers with a synchronous reset or
enable find no partner (``u_array.u_sequencer.count``, ``u_registers.irq_*``,
``u_stream_out.read_pointer``), and everything they feed is reported different. The
routed database of the same flow does not show this (below).

Stage by stage
--------------

Flow of commit a2da154 with ``memory_dff`` left out (the flow of e9ce666), three
threads. Unpaired counts are the RTL's registers, then the netlist's.

=======================  =========  =======  =========  ======  ========
stage                    verdict    outputs  registers  macros  unpaired
=======================  =========  =======  =========  ======  ========
synthesized (1_synth)    pass       0/103    0/11,441   0/790   0 / 0
2_1_floorplan (swap)     fail       9        7,544      41      122 / 60
2_floorplan              fail       9        7,544      41      122 / 60
3_1_place_gp_skip_io     fail       7        7,527      31      117 / 55
3_3_place_gp             fail       7        7,527      31      117 / 55
=======================  =========  =======  =========  ======  ========

The only item that fails on the synthesized netlist is the pending row's own
(``nothing fails under the pending row ofe:rtl``). At 2_1_floorplan the netlist
differs from synthesis only by the swap (11,260 flops, same names, ``CLK``, ``D`` and
``QN`` unchanged, ``SE`` on ``scan_en``, ``SI`` open) and by 23 tie cells that
``repair_tie_fanout`` split from one. Stitching at 3_1 drives ``SI`` from the
previous flop's ``QN``. The outputs that stay different are ``hreadyout``,
``hresp``, ``irq``, ``m_axis_tvalid`` and ``hrdata[2:0]``.

Variants of 2_1_floorplan, each edited by a short OpenROAD script:

=========================================  ================================
variant                                    ``rtl``
=========================================  ================================
swap undone, the 23 tie cells kept         passes every item
``SI`` of every flop tied low              passes every item
``SE`` tied low, ``SI`` open               fails as 2_1_floorplan
``SI`` of every flop driven by a port      fails as 2_1_floorplan
=========================================  ================================

The comparison passes whenever ``SI`` is a constant and fails whenever it is open or
driven, whatever drives ``SE``. With the graded libraries' next state rewritten as
``(!D * !SE) + (SE * !SI)`` (the same truth table in all eight rows), 2_1_floorplan,
3_1_place_gp_skip_io and 3_3_place_gp pass every item.

On the routed database
----------------------

Run 9 (``2026-12-22-release-run.rst``) took the synthesis fix through the whole
flow. Its sign-off's comparison of the routed database::

    OPEN  rtl          5 of 6 items passed
        fail registers: 429 of 11452 registers' next states differ from the RTL:
             u_array.u_filter_array.g_pair.u_even_tree.group_carry[0][10], ...
        note: 6 registers of the RTL have no partner: u_velocity.sum_carry[0][18], ...

==========================  ==================  ==================
item                        run 8R (release)    run 9
==========================  ==================  ==================
outputs different           96 of 103           0 of 103
registers different         7,531 of 11,374     429 of 11,452
macro inputs different      41 of 790           0 of 790
RTL registers unpaired      120                 6
netlist registers unpaired  63                  0
==========================  ==================  ==================

So the scan flops, which failed the comparison at every stage from the floorplan to
global placement, do not fail it on the routed database, where the chains have been
stitched again by clock leaf and the port buffers placed. We have not isolated
which later step changes the result, and the scan-flop function is therefore not
given as the cause. The 429 registers left are carry and sum words of the
carry-save trees, the same count that ``flow/synth.tcl`` gave on the frozen RTL's
netlist without layout.

The 429 registers on the routed database
----------------------------------------

Two runs of ``signoff run --only rtl`` on run 9's routed database (flow of e9ce666,
``memory_dff`` left out), each with a scratch copy of ``signoff/ofe.toml`` in the
build folder, four jobs:

==================================================  ===========================
variant                                             ``rtl``
==================================================  ===========================
as built (run 9's own sign-off)                     429 registers different
``[[retimed]]`` naming the six RTL registers that   429 registers different,
synthesis merged (``u_velocity.sum_carry[k][18]``   the same list (420 s)
for k = 0 to 2, ``sum_carry[3][24]``,
``sum_carry[4][24]``, ``u_warp.vertical_low[2]``)
corners read from a copy of the graded libraries    PASS, 6 of 6 items
whose scan flops' next state is written             (400 s)
``(!D * !SE) + (SE * !SI)``
==================================================  ===========================

Run 11 (``2026-12-22-run11.rst``, the same synthesis) shows the figures of the
placement stages on its routed and repaired database: 7 outputs, 7,545 registers
and 31 macro inputs different, 122 RTL registers unpaired. The same diagnostic on
that database, the corners read from the copy with the two-term function, passed
every item in 364 s::

    PASS  rtl          6 of 6 items passed, 364 s
        note: compared only with scan_en = 0

The third variant changes nothing in the database or the RTL, and nothing in the
libraries but the written form of one function: the kit writes the scan flop's next
state as ``(!D * !SE) + (!D * !SI) + (SE * !SI)``, whose middle term is the consensus
of the other two, and the copy leaves that term out. Both forms have the same value
in all eight rows of ``D``, ``SE`` and ``SI`` (``make scan-function`` evaluates every
scan flop of the nine graded sequential libraries and passes), so the verdict on the
same netlist depends on how the function is written, not on what it is. The
comparison is therefore wrong on this design, and the ``rtl`` item is listed under
``signoff/pending`` with a reason that starts with ``tool:``. The graded libraries
that the flow and the sign-off read keep the kit's form.

The six RTL registers without a partner are registers that synthesis merged: it
keeps one register for each carry-save pair's top bit, where only the XOR of the
two bits is read, and one product bit of ``u_warp``. Naming them under
``[[retimed]]`` changed nothing, so ``signoff/ofe.toml`` does not carry that entry.

What we take from it
--------------------

The read-address copies are the main cause of release 1.0's figures, and leaving
``memory_dff`` out fixes them. Run 9 is not the release, because its tree missed the
clock transition at TT and its data transitions doubled, so the fix was reverted
for release 1.0 and waits for a run that closes those. The 429 carry-save registers
and the placement-stage failures after the scan swap follow from the way the
comparison reads the kit's scan-flop function (above). The graded libraries
keep the kit's scan-flop function; the rewrite above was a diagnostic only.

Not run: the rewritten libraries through timing, ``equiv`` or ``gatesim``, the
diagnostic variants beyond global placement, and the comparison on the tree stage
of run 9, which would show whether the re-stitch is the step that clears the scan
flops.
