Clock-layer rule, attempt 4: trunk wires drawn as fixed wiring
==============================================================

Question: if the trunk nets are drawn by a script of our own as fixed wiring (one via
stack at each pin up to M6, then M6 branches and an M7 trunk) and the routers are held
off them, does the block pass the clock-layer report with every other net routed clean?

Attempt 3 showed that the detailed router itself draws landings longer than a via
stack and M5 jogs, so the rule cannot be met by guiding it (1,131 problems with the
trunk nets routed alone).

What was run
------------

``scripts/trials/trunk_wires.tcl`` finds the trunk nets with the clock-layer report's
own code and writes each one into its ``dbWire`` with wire type ``FIXED``. It keeps
every shape clear of the supply grid, the notch obstructions, ports, M2 pins of other
cells and the other trunks, by the LEF's spacing, its wide-metal row (0.072 um), its
end-of-line keep-out and the tree's non-default rule. All runs used a copy of run 12's
``5_1_grt.odb`` (base variant, flow 2b96e2b):

* drawing alone, read by ``scripts/clock_layers.tcl`` and by the sign-off's ``routing``
  item (``signoff run signoff/ofe.toml --only routing``), in several rounds while the
  spacing model was corrected;
* the trunk transitions at SS after ``extract_parasitics`` with the platform's RC
  rules, against the same measure on run 12's ``5_route.odb``;
* one full route through the ORFS route step with the drawing as
  ``PRE_DETAIL_ROUTE_TCL`` and the flow's ``detailed_route`` arguments
  (``-droute_end_iter 64``), 8 threads, started 09:50 UTC;
* after the full route failed, a detailed route of the corrected drawing with the
  guides of every other net cleared, so that the router reads the fixed trunks and
  routes nothing else, to see whether it reads them correctly (6 threads, under 8 GB).
  A first try with every guide cleared stopped at once (DRT-0626, guide loading
  failed).

Result
------

Drawing: 198 of 199 trunk nets drawn in about 6.5 minutes (1 GB). The one left over,
``clknet_2_0_0_u_velocity.gated_clk`` (pin ``clkbuf_4_1_0_u_velocity.gated_clk/A`` at
x 13.2 um), draws when alone but not among the others, even after four rounds of
drawing its neighbours again; it was left to the router.

.. list-table::
   :header-rows: 1

   * - figure
     - drawn (trunks only)
     - run 12, routed (``6_final.odb``, base)
   * - trunk problems in the clock-layer report
     - 1 (the net not drawn)
     - 1,156
   * - trunk wire
     - 14,424.6 um (198 nets)
     - 10,382.3 um (201 nets)
   * - on M6 and M7
     - 99.22%
     - 92.47%
   * - wire below M6 (via stacks)
     - 112.6 um
     - 781.9 um
   * - pin accesses, longest segment
     - 1,859, 0.108 um
     - not counted
   * - worst trunk transition at SS
     - 83.2 ps
     - 75.2 ps
   * - trunk nets over 40 ps at SS
     - 33
     - 37
   * - latest arrival at a trunk sink
     - 1,389.5 ps
     - 1,394.6 ps

The transitions are from the same session on both databases (graded SS Liberty,
``flow/layer_rc.tcl``, ``extract_parasitics``), before the ECO stage, which sizes up
the clock drivers. Per net they differ by -16.3 to +19.6 ps (mean -0.4 ps), and
arrivals are 10.5 ps earlier on average. The drawn trunks carry 39% more wire than the
router's, since each net is one M7 trunk with M6 branches.

Sign-off routing check on the drawing alone (opens of the unrouted nets aside): the
first version had 1,545 markers, almost all spacing to the supply stacks' wide pads
and duplicate ``VIA67`` cuts where two branches met the trunk at one point. With the
wide-metal row, the end-of-line keep-out, the notch obstructions and distinct junctions
it fell to 11. Three of those (M6 beside the supply pads) came from the
index's search margin, and seven from pins on M2 (clock gates), both corrected since;
the corrected drawing has not been read by the check again.

Full route: the router ran its pin access and first pass (21,061 violations after it,
against 17,741 in run 12), then stopped in post-processing::

    Error: clknet_4_6_0_u_phase.gated_clk 21 pin not visited #guides = 255
    [ERROR DRT-0206] checkConnectivity error.
    Error: detail_route.tcl, 54 DRT-0206

(7 nets, 26 min, 32.0 GB peak). No routed database, DRC, LVS or sign-off DRC came
from it.

Cause
-----

The router's reader takes each branch path, which opened at a junction of the trunk
with a ``VIA67``, as starting at the end of the path before it, so the branch's
segments land on wrong layers and places in its own copy of the net. Its own
extraction, the clock-layer report and the sign-off's check read the same wiring
correctly. The script now writes each branch as a path of its own that starts with a
point on the trunk, as the router writes its own wiring. Whether the router reads that
correctly is still open. The check run of the corrected wiring was stopped when it
passed 7.5 GB, at the start of its first pass after pin access, so it never reached
the connectivity check.

Not run or not checked
----------------------

* No full route with the corrected wiring: the window for a full-design route had
  closed. The router's violation count with fixed trunks, the sign-off's DRC and LVS
  on a GDS, and the trunk timing after the ECO stage are therefore not known.
* One trunk net is not drawn.
* The transitions compare a drawn database without leaf wiring to a routed one; the
  sinks' input pins are the same, so the trunk figures compare, but the leaf nets are
  not measured.
* The drawing in the ECO stage (wires of other nets kept clear of) was written but
  not run on a routed database.

Flow
----

The method is not taken into the flow yet. For it, the flow would need:

* in ``flow/config.mk``, ``PRE_DETAIL_ROUTE_TCL`` naming the drawing, so that it runs in
  the route stage after global routing and its repair and before ``detailed_route``;
* in ``flow/eco_route.tcl``, the drawing after ``read_db`` and the clearing of
  ``ECO_CLEAR_NETS`` and before ``detailed_route``: the ECO stage clears the wires of
  every net of a resized or new cell (clock drivers sized up, the port buffers), and
  the drawing draws every trunk net without fixed wiring, keeping clear of the routed
  wires.
