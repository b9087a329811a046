Run 20: third clean make signoff of release 1.2, not finished
=============================================================

Run 20 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 83c4899 (release 1.2) with an empty ``build/`` and the lock
beside the clone, on a 15-core, 47 GB machine (AMD EPYC) that replaced run 18's. It
started at 17:34 UTC. This record was written at 22:10 with the run in its ECO
stage's first round and brought up to 23:00, in its second round; its sign-off verdict and full fingerprint do not exist yet, so
it does not show that release 1.2 repeats.

The machine ran every step slower than run 18's: placement's repair 22 min 51 s
(run 18: 538 s), the tree step 23 min 24 s (622 s), global routing 62 min 13 s
(1,784 s), detailed routing 1 h 42 min 47 s at 949% CPU (38 min 18 s), peak 37.4 GB
(37.6 GB). For about 80 minutes of the global and detailed route, run 21 and two
trials ran beside it on 1 to 3 cores, and from 18:50 to 19:05 a survey on 2 cores;
run 21 was stopped at 21:18.

Fingerprint against run 18's
----------------------------

``scripts/fingerprint.py --compare runs/2026-12-24-run18-fingerprint.txt
runs/2026-12-24-run20-fingerprint-partial.txt`` (the partial file stops in the ECO
stage's first round): every figure up to the tree step is the same, synthesis
netlist, placement checksums, HPWL and the tree and balance lines among them; the
tree step's database checksum differs (the known reordering of objects, implementation
notes, Repeatability), while the global route's lines (wire 765,767 um, vias) are
the same. The first difference in a figure is the detailed route:

==================================  ============  ============  ============
figure                              run 20        run 18        run 19
==================================  ============  ============  ============
trunk nets drawn, repairs           455, 5        455, 5        455, 5
detailed route, first iteration     25,363        25,567        25,435
later iterations                    2,769, 1,713, 2,594, 1,658,
                                    61, 6, 6, 0   57, 2, 2, 0
ECO round 1 opening                 21.9, 9.0,    22.8, 9.0,    21.4, 9.0,
(setup ps, hold ps, nets > mark)    171           176           164
ECO round 1 delay-cell nets kept    9             9             
ECO round 1 transition repair       125 resized,  127 resized,
                                    90 buffers    83 buffers
setup after it, in the session      -102.6 ps     14.8 ps
==================================  ============  ============  ============

The ECO session's setup after its transition repair read -102.6 ps in run 20 and
stayed there through its hold repair and legalizations. Round 1 rerouted in 24
minutes to 0 violations (one attempt). Round 2 opened, on round 1's routed and
extracted database::

    eco: round 2 on .../eco1
    eco: before: setup -86.8 ps, hold 13.8 ps
    eco: 21 nets with a pin above 63.0 ps

so the setup loss is real. ``report_checks`` on round 1's database with its SPEF at
SS (script run by hand, 2 threads) gives the worst path from
``u_array.u_filter_array.g_pair.coef_even[20][1]$_DFFE_PP_`` to
``u_array.u_filter_array.g_pair.product_even[99]$_DFF_P_``. On it, the AOI211x1
``_169533_`` drives a chain of eight ``BUFx4f`` (``wire19155`` to ``wire19148``,
about 21.5 ps each, 1.5 to 1.8 fF each) into the earlier repair buffer ``wire340``:
before the ECO, ``_169533_`` drove one net of 28.6 by 5.1 um to ``wire340`` alone.
The round's transition repair (``repair_design`` on the nets above the mark whose
drivers have 50 ps of setup slack or more) split that net eight times, about 170 ps,
because the repair session judges nets it creates without parasitics (EST-0027,
implementation notes, ECO stage); the 50 ps slack guard does not bound how much delay
the repair adds. The ECO stage repairs no setup, so sign-off's ``slack`` item is
expected to fail on this run unless a later round removes the chain; this was not
known when the record was written. Runs 18 and 19 did not open this net to the
repair (a difference of routing between the runs).

This is a defect of the ECO stage in release 1.2: a transition repair that costs
setup goes on unchecked to sign-off. Its fix (a setup check after the transition
repair that takes back the buffers on failing paths and tries the halfway buffer,
and a stage failure naming the path if setup stays negative) is not written.

At 23:50 the run was in its third ECO round. Round 2's session read setup -86.8 ps
after each of its steps (it repairs no setup) and rerouted 66 nets; its judge then
read::

    eco_judge: worst pin _113137_/A at 65.29 ps; 0 pins above the judge's limit of 69.0 ps
    eco_stage: round 2 leaves 1 nets to its judge, so round 3 runs

Not known: the rest of the ECO stage, the sign-off verdict, the own checks, the
``--release`` run and the full fingerprint. The run's folder is outside the
repository.
