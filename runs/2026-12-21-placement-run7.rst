Placement run 7: two output slots
=================================

Commit 86c06ab: run 6's flow and RTL, with the output queue ending in two slots that
are refilled on their own state, so that ``m_axis_tready`` reaches only the slot
state and never the slots' load enables. Synthesis gave 95,613 cells (11,648 um2 of
standard cells), and ``make place`` took 25 min 32 s on six threads. The die is
264.06 x 176.04 um with the notch above ``y`` = 88.02 um right of ``x`` = 132.03 um,
as in run 6.

Timed in mode ``func`` at SS with the aged Liberty, 30 ps uncertainty and 5% OCV,
ideal clocks, by ``scripts/placed_paths.tcl`` on ``3_place.odb``::

    wns max -34.92
    tns max -127.53
    failing endpoints by unit (worst slack, count, worst start and end)
    u_velocity -> u_velocity   -34.9   5  u_velocity.operand_a[9] -> u_velocity.u_multiplier.carry_word[26]

.. list-table::
   :header-rows: 1

   * - start -> end
     - run 6 (ps)
     - run 7 (ps)
   * - ``m_axis_tready`` -> output stage
     - -216.7 (68)
     - met
   * - filter products
     - -128.0 (2)
     - met
   * - velocity multiplier, partial products
     - met
     - -34.9 (5)
   * - WNS / TNS
     - -216.7 / -11.6 ns
     - -34.9 / -0.13 ns

The placed design is within 5% of the period (-50 ps). The five remaining endpoints
are partial-product sums of the velocity unit's multiplier, one gate level too deep
for their placement, which the repair after the tree is expected to take.

The floorplan check on ``3_place.odb`` passes every item: 62.2% of the L core
(32,981 um2) after repair, nothing in the notch, 252 pins on their edges, eight
macros unturned and in their places, SLVT 2.3% of the logic cells, eight chains of
1,545 to 1,546 flops on ``clk`` and 448 on ``hclk``.

.. image:: 2026-12-21-placement-run7.png

Not checked here: hold, clock tree, global routing.
