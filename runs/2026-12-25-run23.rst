Run 23: make signoff with the register-block reset and status crossings mended
==============================================================================

Run 23 is ``make signoff`` from a fresh clone of commit 30c8241 with an empty
``build/`` and the lock beside the clone, on a 15-core machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

Commit 30c8241 is the first with the RTL of design review C3, N5 and K1 to K3 (the
register-block reset, the bridges' reset fence, ``STATUS.BUSY``, the ``ACTIVE``
field) and with ``scan_en`` timed in the ``shift`` mode. The checkout was brought
forward twice while the flow ran, each time before the stage that reads the changed
files: to f56adb1 (the ECO stage's setup check) during the global route, and to
41c0b42 (the testbench's sweep of an ``APPLY`` cut by ``hresetn``) during the
detailed route. No file that an earlier stage reads changed, so every stage ran on
the files of commit 41c0b42. The run started at 06:51 UTC.

Run 22, a clone of ab37876, was stopped by hand in its tree step: its testbench
still expected ``COEF_DATA0`` to read 0 after ``hresetn``, so its sign-off would have
failed the bench on a wrong check.

Flow
----

* Synthesis to detailed placement in 21 minutes (placement repair 10 min 31 s), the
  tree stage with its repair in 27 minutes.
* Tree stage: the hold delay cells moved beside their loads (1,144 in the first
  pass, the farthest 14.33 um), hold +12.5 ps before the second hold repair, which
  added 11 cells and moved 6 more.
* Global route: 731,045 um, 55 min 7 s.
* Trunk drawing: 533 of 533 trunk nets drawn as fixed wiring (233 on a vertical M7
  spine, 300 on a horizontal M6 spine, 2 repairs) in 895 s.
* Detailed route: 24,256 violations after the first iteration (run 18: 25,567), 0
  at the end. The route stage took 1 h 43 min with a peak of 40.1 GB.

ECO stage
---------

::

    eco: round 1 on .../base
    eco: before: setup 20.1 ps, hold 7.8 ps
    eco: 110 nets with a pin above 63.0 ps
    eco: after the transition repair: setup -35.0 ps, hold 7.8 ps
    eco: after the halfway buffers: setup -767.0 ps, hold 7.8 ps
    eco: target u_array.u_filter_array.g_pair.g_even_multiplier[24].product_next[18] on a path below zero: 5 buffers taken back (wire18434 wire18433 wire18432 wire18431 wire18430)
    eco: target u_array.u_filter_array.g_pair.g_even_multiplier[24].product_next[18] gets a BUFx4f at (144.7 42.8) for its 1 pins above the mark (driver slack 36.9 ps, 5.5 ps of wire unseen)
    eco: after the setup check: setup -767.0 ps, hold 7.8 ps
    eco: after the hold repair: setup 1.1 ps, hold 14.0 ps
    eco: at the end of the round: setup 1.1 ps, hold 14.0 ps
    eco: 255 new, resized or moved cells; wires of 493 nets cleared

The round opened with 110 nets above the mark, against 176 in run 18, the first
run whose tree stage moves the hold delay cells beside their loads. The repair
chained five buffers on a multiplier net, as run 20's round 1 did with eight, and
the new setup check took them back and put one buffer halfway. The -767.0 ps read
after the halfway buffers stayed through the setup check, which found no target net
on that path, and was gone after the guarded net's buffer, two clock size steps and
the hold repair. No path end had it (below: The -767.0 ps reading of round 1).

::

    eco: round 2 on .../eco1
    eco: before: setup 20.8 ps, hold 14.0 ps
    eco: 5 nets with a pin above 63.0 ps
    eco: after the setup check: setup 20.8 ps, hold 14.0 ps
    eco: at the end of the round: setup 20.8 ps, hold 14.0 ps
    eco: 6 new, resized or moved cells; wires of 0 nets cleared
    eco_route: attempt 1 routed
    eco_judge: 18 nets routed again, 18 of them in the result, 0 above the mark
    eco_judge: worst pin u_array.u_filter_array.g_pair.pre_odd[22][2]$_DFF_P_/D at 63.00 ps; 0 pins above the judge's limit of 69.0 ps
    eco_stage: round 2 passes its judge

Round 2 opened at +20.8 ps on round 1's own extraction, where run 20's round 2 had
opened at -86.8 ps after its first round's chain of eight buffers. Both reroutes
passed at their first attempt (no DRT-1231), each in about 35 minutes. Round 2's
five resizes and one hold buffer cleared no wires, since the count found none on
the nets of those cells, and the reroute ended with 0 violations. Why those nets had
no wires at that point was not looked into.

``2026-12-25-run23.png`` is the signed database (ECO variant).

Sign-off
--------

The sign-off of ``make signoff`` (commit 41c0b42) failed two items, both from the
``shift`` mode's new constraint on ``scan_en``::

    FAIL  crossings    11 of 12 items passed, 353 s
        fail unlisted/shift: 2 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_bus_reset_sync.stage1 (hclk), rst_n (asynchronous) to u_core_reset_sync.stage1 (clk). ...
    FAIL  slack        33 of 36 items passed, 558 s
        fail setup/shift/SS: -2.9996 ns (at least 0), scan_en to u_registers.coef_words[2][18]$_DFFE_PP_/SE; 456 of 34630 endpoints miss, by 1326 ns in all

``scan_en``'s input delay was given on ``clk`` alone, so its paths to the 456 scan
flops on ``hclk`` fell under the 1 ns bound of the ``clk`` to ``hclk`` crossing. And
with ``scan_en`` free, the reset pins reach their synchronizers' first stages in the
``shift`` mode, which has no crossing entry for them. The first mend (commit fb08bec:
the same budget on ``hclk``, and each clock's copy of it to the other clock's flops
taken off) passed ``crossings`` and ``slack`` on this database, but a full sign-off
from a clean clone of fb08bec failed ``exceptions`` (the two false paths match no
path) and ``constrained`` (no bound on the ``clk`` to ``hclk`` paths from
``scan_en``), and was stopped. The second mend bounded ``scan_en``'s paths to the ``hclk`` flops by the shift period
less 3 ns (``set_max_delay 7000``, commit 819fa1b). On this database ``signoff run
--only`` then passed ``crossings`` (14 of 14), ``slack`` (36 of 36, ``scan_en`` at
+3.00 ns of setup at SS and +34 ps of hold), ``exceptions`` and ``constrained``, and
failed ``sdc``: ``limits/shift: set_max_delay: 7 (at most 1)``. The limits allow no
bound over 1 ns, so the shift constraints are back to run 23's, with the reset
crossings listed for the ``shift`` mode, and the -3.0 ns miss is listed in
``signoff/pending``. No file of the flow changed, so the layout stands. No full sign-off with
the crossing entries has run.

Every other item of the first sign-off that had ended by 13:17 UTC passed: ``lock``,
``placement``, ``size``, ``structure``, ``design``, ``grid``, ``bench``, ``equiv``,
``coverage``, ``electrical``, ``parasitics``, ``corners``, ``lvs``, ``macros``,
``power``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``gatesim``,
``routing``, ``ir`` and ``drc``. The RTL comparison and the mutants were still
running then. Its figures in mode ``func``: setup
+24.6 ps at SS (run 18: +9.0), hold +13.1 ps at FF (run 18: +14.0), worst data
transition 63.0 ps at SS on ``u_array.u_filter_array.g_pair.pre_odd[22][2]$_DFF_P_/D``
(run 18: 68.99 ps), 51.6 ps at TT and 51.3 ps at FF. The ``--release`` sign-off at
41c0b42 was stopped once the ``shift`` failures were known.

``make signoff``'s own checks on the database passed: the clock-layer report (533
trunk nets on M6 and M7 apart from 2,546 pin accesses), ``make clock-slew`` at SS, TT
and FF (16,470 clock pins at or below 40 ps) and the floorplan check with its two
OPEN rows (utilization 65.3%, no M8 straps). The first sign-off ended SIGNOFF FAIL
on ``crossings`` and ``slack`` with ``rtl`` open on its ``tool:`` row (429 of 11,475
registers, the scan-flop form of the README's open items); ``mutants``, ``drc`` and
``goals`` passed.

``make signoff`` exited 2, from its sign-off's failure. Its own checks, read from
its log: the clock-layer report, ``make clock-slew`` and the floorplan check as
above, scan shift through all eight chains (``RESULT PASS``, 1,546 to 1,547 flops on
``clk``, 456 on ``hclk``), reset unknowns (``RESULT PASS``), scan function (``PASS``,
9 libraries), the GDS read-back and the LEF check passed. The views were written and
read back; the ``shift`` read-back then gave -2,599.1 ps of setup at FF, from the
constraint above. The run ended at about 13:40 UTC, 6 h 50 min after its start, on a
machine shared with the sign-offs and checks above.

The -767.0 ps reading of round 1
--------------------------------

Round 1's repair session was run again on run 23's routed database: the command
that ``make -n eco-session`` prints, at 4 threads, with ``flow/eco.tcl`` replaced by
a copy cut after the halfway buffers with report commands appended, in five
sessions; the copies are not in the repository. It reads -767.0 ps again at
the same point. There, OpenSTA's worst slack (``sta::worst_slack_cmd max``, which
the stage's ``eco:`` lines print) is -767.0 ps and ``report_tns`` -802.0 ps, while
every path search in the same session gives -35.0 ps: ``report_checks`` per corner
and per group, ``find_timing_paths`` over all groups, ``report_check_types -max_delay
-violators``, and the pins' own ``slack_max`` at every ``D``, ``SI``, ``SE``, SRAM
input, clock-gate enable and output (the worst, ``product_even[18]$_DFF_P_/D``, is
the path that the setup check then repaired). The three halfway buffers' pins read
+438.7 to +629.9 ps. So the -767.0 ps is held by the worst-slack and total-slack
queries alone, with no path end behind it, until the hold repair's timing update;
the stage's checks read path searches, not that query. Why the query holds it was
not found.

Sign-off at commit 5b1d02e
--------------------------

Commit 5b1d02e gives ``scan_en`` its 3 ns budget on a virtual clock, the tester's
strobe, in phase with ``clk`` and ``hclk`` at their ports, whose latency is
``clk``'s mean arrival at the registers; no path from ``scan_en`` is then a
crossing, and none has an exception. No flow file changed after 41c0b42, so the
database stands. First, on this database::

    signoff run signoff/ofe.toml --only slack,clocks,constrained,exceptions,sdc,crossings,electrical

passed every item but the pending row, which now matched nothing::

    FAIL  slack        36 of 37 items passed, 732 s
            fail pending/*: nothing fails under the pending row ofe:slack: remove the row

The row was removed. Read on the same parasitics in an OpenROAD session of its own
(the sign-off's libraries, ``find_timing_paths`` from ``scan_en`` to each clock's
registers): setup +6.30 ns to ``clk`` and +6.19 ns to ``hclk`` at SS, hold +113 ps
and +465 ps at SS, +52 ps and +276 ps at FF. The hand-off ``shift`` SDC written by
``scripts/views/write_sdc.py`` from run 23's arrivals read back at +724.5 ps setup
and +24.6 ps hold at SS, +854.5 ps and +13.1 ps at FF, as the sign-off's ``shift``
mode.

The full sign-off, from a clean clone of 5b1d02e with ``make grade NUM_CORES=4``
and ``signoff run signoff/ofe.toml --record -j 10 -D work=<run 23's eco variant>``,
ran from 14:53 to 15:41 UTC::

    OPEN  rtl          3 of 6 items passed, 2800 s
    SIGNOFF OPEN ofe (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item passed but ``rtl``, open on its ``tool:`` row: ``slack`` 36 of 36
(``func`` setup +24.6 ps at SS, hold +13.1 ps at FF; ``shift`` setup +724.5 ps and
hold +13.1 ps), ``crossings`` 14 of 14, ``electrical``, ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``drc``, ``lvs``, ``ir``, ``gatesim``, ``mutants``,
``bench``, ``coverage`` and the rest. ``lock`` was not applicable in that clone,
which had no lock beside it; ``signoff run --only lock`` in the same clone with the
lock beside it passed (2 of 2).

The RTL comparison gave another verdict than at 41c0b42 on the same database: 9 of
103 outputs, 7,553 of 11,390 registers and 41 of 790 macro inputs different with 129
RTL registers unpaired, against 429 of 11,475 registers and every other item passed
in the first sign-off. The miter (``rtl/abc.aig``), ABC's log and its cases
(``abc.cases``) are byte-identical between the two; ``abc.rest.aig`` (same size) and
the point list differ. The ``tool:`` row in ``signoff/pending`` records both.

``signoff run --release -j 6`` in the same clone, beside that sign-off from 15:24 to
16:23 UTC, ended ``SIGNOFF FAIL ofe (not signed off): 27 passed; failed: rtl`` (lock
not applicable, as above), with a third verdict of the RTL comparison: 9 of 103
outputs, 7,565 of 11,405 registers and 41 of 790 macro inputs different, 111 RTL and
49 netlist registers unpaired. Its miter (``rtl/abc.aig``) is byte-identical to the
other two.

``make views VIEWS_RESULTS=<run 23's eco variant>`` in the same clone then wrote the
views again and read each back (exit 0): ``shift`` setup +724.5, +811.1 and +854.5 ps
and hold +24.6, +21.0 and +13.1 ps at SS, TT and FF; ``func`` as the sign-off; the GDS
read-back and the LEF check passed.

CI (``.ci/run``) passed on a clean clone of 5b1d02e with an empty HOME in 27 min 38 s,
beside this sign-off.
