Run 20: third clean make signoff of release 1.2, not finished
=============================================================

Run 20 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 83c4899 (release 1.2) with an empty ``build/`` and the lock
beside the clone, on a 15-core, 47 GB machine (AMD EPYC) that replaced run 18's. It
started at 17:34 UTC. This record was written at 22:10 with the run in its ECO
stage's first round; its sign-off verdict and full fingerprint do not exist yet, so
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
stayed there through its hold repair and legalizations. The session has no
parasitics for the nets that its repair creates (EST-0027, wire load models), so
this figure is the session's own estimate; the next round's opening line, after the
reroute and extraction, is the one that counts, and it was not known when this record
was written. The path behind it was not read.

Not known: the rest of the ECO stage, the sign-off verdict, the own checks, the
``--release`` run and the full fingerprint. The run's folder is outside the
repository.
