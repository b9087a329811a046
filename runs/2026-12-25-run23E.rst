Run 23E: the ECO stage of commit 05e9fde on run 23's routed database
=====================================================================

Run 23E is the ECO stage and the sign-off of commit 05e9fde on run 23's routed
database (``runs/2026-12-25-run23.rst``), on a 15-core machine with 47 GB shared
with the other runs of this record. Commit 05e9fde changes the ECO stage alone
(implementation notes, ECO stage): the legalization holds unchanged neighbours
beside trunk stacks (design review J3), the ``eco:`` slack lines read path
searches, and the changed-net line counts the nets left without wires. No file that
an earlier stage reads differs from run 23's, so the flow up to the routed
database is run 23's. Run 23's ``base`` results were linked into a work folder of
their own, and in a fresh clone of 05e9fde with the lock beside it::

    make grade NUM_CORES=4
    make eco ECO_WORK=<work folder> NUM_CORES=12
    SIGNED=<work folder>/results/asap7/ofe/eco FLOW_WORK=<work folder> \
      SIGNOFF_OUT=build/signoff/ofe SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record scripts/signoff.sh

``scripts/signoff.sh`` is the sequence that ``make signoff`` runs after the flow:
fingerprint, sign-off, the project's own checks and the views. The ECO stage ran
from 19:00 to 20:18 UTC, the rest from 20:18 to 21:08.

ECO stage
---------

Round 1, against run 23's round 1 on the same database::

    eco: before: setup 20.1 ps, hold 7.8 ps
    eco: 110 nets with a pin above 63.0 ps
    eco: after the transition repair: setup -35.0 ps, hold 7.8 ps
    eco: after the halfway buffers: setup -35.0 ps, hold 7.8 ps      (run 23: -767.0 ps)
    eco: after the setup check: setup 16.3 ps, hold 7.8 ps           (run 23: -767.0 ps)
    eco: after the hold repair: setup 1.1 ps, hold 14.0 ps
    eco: 5330 M1, M2, V1 and V2 shapes of 533 fixed trunk nets hold the cells beside them
    eco: legalization 1: 154 new or resized cells, 5181 unchanged cells beside them free to move, 250 held beside trunk stacks
    eco: legalization 2: 154 new or resized cells, 5500 unchanged cells beside them free to move, 257 held beside trunk stacks
    eco: legalization moved new or resized cells by up to 10.23 um (wire18449), and 97 unchanged cells by up to 4.32 um
    eco: at the end of the round: setup 1.1 ps, hold 14.0 ps
    eco: 251 new, resized or moved cells; 555 of their 555 nets without wires for the router (489 of them cleared here, the rest already without wires)

Up to the legalization every line equals run 23's but the two slack readings,
which now come from a path search: the -767.0 ps of run 23's log was OpenSTA's
worst-slack query, and the path searches read -35.0 ps there (run 23's record, The
-767.0 ps reading of round 1). The held neighbours took run 23's free ones from
5,431 and 5,757 to 5,181 and 5,500, and the moved unchanged cells from 101 to 97;
the round changed 251 cells against run 23's 255. Round 1's reroute ended with 0
violations at its first attempt.

Round 2::

    eco: before: setup 20.8 ps, hold 14.0 ps
    eco: 4 nets with a pin above 63.0 ps
    eco: legalization 1: 5 new or resized cells, 233 unchanged cells beside them free to move, 8 held beside trunk stacks
    eco: at the end of the round: setup 20.8 ps, hold 14.0 ps
    eco: 5 new, resized or moved cells; 16 of their 16 nets without wires for the router (0 of them cleared here, the rest already without wires)
    eco_judge: 16 nets routed again, 16 of them in the result, 0 above the mark
    eco_judge: worst pin u_array.u_filter_array.g_pair.pre_odd[22][2]$_DFF_P_/D at 63.00 ps; 0 pins above the judge's limit of 69.0 ps
    eco_stage: round 2 passes its judge

As in run 23's round 2 ("wires of 0 nets cleared"), every net of the changed cells
had lost its wires before the clearing; the line now says so. The reroute ended
with 0 violations.

``scripts/trials/stack_census.tcl`` on the result found no cell obstruction and no
pin of another net on M1 or M2 within 18 nm of a trunk shape (7,870 shapes of 533
nets), as on run 23's routed and signed databases.

``2026-12-25-run23E.png`` is the signed database.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 534 s
    PASS  electrical   13 of 13 items passed, 530 s
    PASS  drc          3 of 3 items passed, 1409 s
    OPEN  rtl          3 of 6 items passed, 1791 s
    SIGNOFF OPEN ofe (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item passed but ``rtl``, open on its ``tool:`` row with the verdict of run
23's sign-off at 5b1d02e (9 of 103 outputs, 7,553 of 11,390 registers and 41 of 790
macro inputs, 129 RTL registers unpaired); ``lock`` passed. Figures in mode
``func``: setup +25.0 ps at SS (``s_axis_tuser`` to
``u_stream_in.beat_threshold[3]``; run 23: +24.6), hold +13.3 ps at FF (run 23:
+13.1), worst data transition 63.0 ps at SS, 51.6 ps at TT and 51.25 ps at FF, clock
slew 22.5 ps at TT, port skew of ``clk`` 19.9 ps at SS; mode ``shift``: setup
+723.9 ps at SS. Static IR drop 1.01% and 1.38% on the two rails. Cell area 14,925.2
um2, wire length 564,549 um.

The own checks in the sequence: clock-layer report PASS (533 trunk nets on M6 and
M7 apart from 2,546 pin accesses), ``make clock-slew`` PASS at SS, TT and FF (16,470
clock pins at or below 40 ps), scan shift ``RESULT PASS`` (eight chains, 1,546 to
1,547 flops on ``clk``, 456 on ``hclk``), reset unknowns ``RESULT PASS``, scan
function PASS (9 libraries), and the floorplan check with its two OPEN rows
(utilization 65.3%, no M8 straps), which, with the sign-off's OPEN, makes the
sequence exit 1. The views were written and each read back (GDS, LEF, physical
netlist, and ``func`` and ``shift`` at SS, TT and FF; ``shift`` setup +723.8 ps at
SS, hold +13.3 ps at FF).

Run 23E is not a release: its routed database is run 23's, whose checkout moved
during the run.
