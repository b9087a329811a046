Run 12: make signoff from a clean checkout with ECO attempt 7, then attempts 8 to 10
=====================================================================================

Run 12 is ``make signoff`` from a fresh clone of commit 39f9fcb with an empty
``build/`` and the lock beside the clone, on the 15-core machine with 47 GB::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

Against run 11 (``2026-12-22-run11.rst``) it carries ECO attempts 6 and 7
(``2026-12-22-eco-trials.rst``) and no electrical pending row. Its sign-off missed
the data transition on five pins, so the ECO stage was changed twice, and each
time the clone was pulled and ``make signoff`` run again: only the ECO stage and
what follows it ran again, since the routed database's inputs were unchanged.

=====  =========  ===========================================  ==========================
pass   commit     ECO stage                                    sign-off
=====  =========  ===========================================  ==========================
12a    39f9fcb    attempt 7                                    SIGNOFF FAIL: electrical
12b    71b0243    attempt 8: repair buffers BUFx4 or larger    SIGNOFF FAIL: electrical
12c    b27b144    attempt 9: BUFx6f beside HB delay drivers    SIGNOFF FAIL: electrical
12d    2b96e2b    attempt 10: delay-cell nets within 70 ps     SIGNOFF OPEN: rtl only
                  stay as routed
=====  =========  ===========================================  ==========================

Attempt 9 is reverted (commit c303290). Attempt 10, on top of attempt 8, is the
flow's ECO stage, and the figures of the README come from pass 12d. The electrical
pending row was taken out in the commit of attempt 10, ahead of pass 12d.

Flow
----

The run started at 01:47 UTC; synthesis to the routed database took about 80 minutes,
detailed routing 31 min 46 s at a peak of 34.2 GB (0 violations at the end, 601,032
um of wire). Synthesis gave 94,739 cells, and the steps that add buffers gave the
same counts as run 11: 631 after the tree, 2,067 hold cells after the tree, 3,191
after global routing and 54 hold buffers. Pass 12a took 2 h 16 min in all.

The ECO session, the same in all three passes up to its repair::

    eco: before: setup 13.6 ps, hold 9.5 ps
    eco: 3 nets near the limit left closed, their drivers under 50.0 ps of slack
    eco: 179 nets with a pin above 63.0 ps
    eco: after the hold repair: setup 15.7 ps, hold 14.1 ps

The repair inserted 80 buffers in 57 nets in 12a (79 of them BUFx2), 130 BUFx4f in
63 nets in 12b, and 77 BUFx4f in 51 nets after 12 BUFx6f beside delay cells in 12c.
Each reroute routed in its first attempt.

Sign-off
--------

Every item but ``electrical`` and ``rtl`` passed in each pass (26 passed). 12a::

    FAIL  electrical   11 of 13 items passed, 312 s
        fail slew/func/SS: 5 pins over; worst _108525_/B 0.07541 ns (at most 0.07), _108534_/B 0.07537 ns (at most 0.07)
        fail slew/shift/SS: 5 pins over; worst _108525_/B 0.07541 ns (at most 0.07), _108534_/B 0.07537 ns (at most 0.07)
    PASS  slack        36 of 36 items passed, 315 s
    OPEN  rtl          3 of 6 items passed, 1326 s
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

12b::

    FAIL  electrical   11 of 13 items passed, 269 s
        fail slew/func/SS: 4 pins over; worst wire19295/A 0.07692 ns (at most 0.07), hold14077/Y 0.0769 ns (at most 0.07)
        fail slew/shift/SS: 4 pins over; worst wire19295/A 0.07692 ns (at most 0.07), hold14077/Y 0.0769 ns (at most 0.07)
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

12c::

    FAIL  electrical   11 of 13 items passed, 314 s
        fail slew/func/SS: 10 pins over; worst ofe_eco_delay_drive_519186/A 0.07577 ns (at most 0.07), hold14235/Y 0.07574 ns (at most 0.07)
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release sign-off beside 12a (``--release``) ended ``SIGNOFF FAIL ofe (not signed
off): 27 passed; failed: rtl, electrical``; the one beside 12b was stopped to free
memory for the next ECO session, and none ran beside 12c.

What the misses come from
-------------------------

* **12a.** The five pins are the BUFx2 ``wire19209`` that the repair inserted and the
  four NOR2 inputs it drives (75.4 ps). The ECO session prints EST-0027 ("no
  estimated parasitics. Using wire load models") before ``repair_design``: the nets
  it creates are judged with no wire, so it takes the smallest buffer that drives
  the pins alone. The flow's own extraction on the ECO variant reads the same
  75.41 ps as sign-off. Attempt 8 forbids BUFx2 and BUFx3 in the repair.
* **12b.** Two nets driven by ``HB4xp67`` hold delay cells of the tree stage
  (``hold14077``, ``hold14235``), whose first repair buffer (``BUFx4f``) stands about
  10 um away, reached 76.9 and 75.9 ps. 12 of the 179 target nets have such drivers.
  Attempt 9 puts a ``BUFx6f`` beside each of them instead.
* **12c.** The delay cells' own outputs into the ``BUFx6f`` inputs are over (up to
  75.8 ps): an HB4xp67 at SS does not drive a BUFx6f input within the limit, and 10
  pins are over. Attempt 9 is reverted.

* **12d.** Attempt 10 leaves the 12 delay-cell target nets as routed, since each
  was within the limit itself (63.1 to 69.3 ps in the flow's extraction); every
  transition item passes at every corner::

    PASS  electrical   13 of 13 items passed, 374 s
    PASS  slack        36 of 36 items passed, 379 s
    OPEN  rtl          3 of 6 items passed, 1318 s
    SIGNOFF OPEN ofe (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Setup +11.4 ps, hold +2.1 ps, cell area 14,952.7 um2, 89.90 mW, 600,975 um of
  wire. The ECO stage changed 222 cells (77 buffers in 51 nets, 128 resized, 10 hold
  buffers). No ``--release`` sign-off ran beside it.

Not tried: judging the nets that the stage changes after its own reroute and
extraction, and repairing those again in a second round; attempt 10 leaves nets of
63 to 70 ps of delay cells as they are, so their margin to the limit is under 1 ps
at worst (69.3 ps).

Project checks (12b; 12c and 12d gave the same)
---------------------------------------

* floorplan check: every item passes but ``utilization`` (65.4% of the L core,
  32,981 um2, against 65%; 12a 65.3%) and ``layers`` (no M8 straps), both OPEN on
  their rows;
* clock layers: FAIL, 1,156 problems on 201 trunk nets (run 11: 1,148);
* scan shift: all eight chains pass; reset unknowns, scan function: pass;
* views: written from the ECO variant and read back (FF: input hold slack 2.1 ps).

Figures
-------

=========================  =================  =================  =================
figure                     run 11 (087607e)   12a (39f9fcb)      12b (71b0243)
=========================  =================  =================  =================
setup, func SS             +14.1 ps           +11.4 ps           +11.8 ps
hold, worst (FF)           -1.0 ps            +2.0 ps            +2.1 ps
data pins over 70 ps, SS   19                 5                  4
worst data pin             135.5 ps           75.4 ps            76.9 ps
cell area                  14,946.7 um2       14,948.6 um2       14,958.8 um2
power                      89.88 mW           89.89 mW           89.91 mW
wire length                601,041 um         600,934 um         601,194 um
utilization after routing  65.3%              65.3%              65.4%
=========================  =================  =================  =================

12c: setup +11.6 ps, hold +2.1 ps, 10 pins, 14,954.4 um2.

The layout is ``2026-12-23-run12.png``: run 12's routed database before the ECO
stage, which all three passes share (the ECO stage changes 232 to 275 cells).

Not run or not checked
----------------------

* The clock figures of ``scripts/clock_report.tcl`` were not taken for run 12; the
  sign-off's ``clocks`` item passed in each pass.
* The sign-off folders of 12a and 12b were overwritten by the later passes; their
  summaries above come from the make logs. A ``make -n signoff`` in the clone after
  12a ran the sign-off recipe for a few seconds (make runs recipes that call
  ``$(MAKE)`` under ``-n``) and was stopped; it emptied 12a's sign-off folder.
