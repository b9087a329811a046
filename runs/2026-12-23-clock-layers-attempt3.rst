Clock-layer rule, attempt 3: trunk nets routed alone
===================================================

Question: are the trunk wires below M6 that the clock-layer report counts caused by
the signal nets around the clock pins (congestion at the pins), so that routing the
trunk nets first, before any signal net, would keep them to pin access?

Attempts 1 and 2 (run 7's MIN_CLK_ROUTING_LAYER and run 8's clock layer range in
``flow/pre_grt.tcl``) bind the global router only; run 11 still had 1,148 problems on
201 trunk nets with 92.5% of 10,375 um of trunk wire on M6 and M7
(``2026-12-22-run11.rst``).

What was run
------------

``scripts/trials/trunk_preroute.tcl`` on run 11's globally routed database
(``5_1_grt.odb`` of the base variant, flow 087607e; placement and tree as signed off
in run 11, before the ECO stage): every net's guides cleared, the trunk nets found
by the clock-layer report's own code, the clock layer range of ``flow/pre_grt.tcl``,
``set_nets_to_route`` with the 199 trunk nets, ``global_route``, then
``detailed_route -droute_end_iter 64`` with nothing else routed. The result was read
by ``scripts/clock_layers.tcl``, which also lists the 1,388 leaf nets as unrouted
(each one a problem of its own, left out of the figures below). 8 threads, 13 min,
20.4 GB peak. An earlier run of the same steps at 4 threads gave the same problem
counts in every class.

Result
------

The detailed router finished with 0 violations. Trunk wire: 10,203.7 um, 93.3% on
M6 and M7 (679.2 um on M2 to M5). Problems on the trunk nets, by the report's
classes, against run 11's routed database with every net routed:

.. list-table::
   :header-rows: 1

   * - problem
     - trunks alone (this trial)
     - run 11, all nets
   * - a segment beyond the landing pads (over 0.144 um)
     - 542
     - 570
   * - a piece with more than one via stack up to M6
     - 371
     - 380
   * - M4 or M5 wire away from every pin (jogs between M6 tracks)
     - 218
     - 198
   * - total
     - 1,131
     - 1,148

Excerpt of the report::

    Clock layer report for /var/cache/ofe-cl/trial3.odb
    Clock network: roots clk, hclk; trunk nets 199, leaf nets 1388.
    clk           port clk                      2 0 0  88.506  -      -  0.018  0.480  0.204  82.620   5.184  FAIL
    clknet_0_clk  clkbuf_0_clk (BUFx8_ASAP7_75t_L)  3 0 0  71.924  -  0.018  0.108  1.758  0.760  52.192  17.088  FAIL
    FAIL clknet_0_clk: 0.128 um on M5 away from every pin, near 110.581,76.085
    FAIL clknet_0_clk: 0.408 um on M4, M5 away from every pin, near 101.941,91.295
    FAIL clknet_0_clk: a segment of 0.441 um on M1, M2, M3, M4, M5 from ofe_gate_feed_u_array_u_filter_array_u_clock_gate_u_icg/A, beyond the landing pads, near 129.973,76.207
    Pin accesses: 777, the most wire in one 0.352 um, the longest segment 0.144 um.
    clock_layers: FAIL (2519 problems on 199 trunk nets; clock nets not routed: 1388)

(columns shortened; 2,519 = 1,131 trunk problems and 1,388 unrouted leaf nets.)

Cause
-----

With no other signal wire in the block the trunk nets show as many problems as in
the routed block, so congestion at the pins is not the cause. The detailed router
itself draws the pin landings longer than a via stack needs (the 542 segments beyond
the landing pads are 0.147 to 1.881 um long, median 0.308 um) and drops from M6 to M5 for short jogs
between M6 tracks; neither the guides' layer range nor routing order bind it there.
A pre-route stage would not pass the rule, so it is not taken into the flow, and the
clock-layer row stays pending after three attempts with run 11's figures (1,148
problems, 92.5% of the trunk wire on M6 and M7).

Not tried: drawing the trunk nets' via stacks and M6/M7 wires by script as fixed
wiring, with the detailed router held off them; that would also need the ECO stage's
reroute to leave them alone.

The placement of this trial is run 11's (picture ``2026-12-22-run11.png``); no
picture of its own was drawn, since the layout picture shows cells by unit, not
wires.
